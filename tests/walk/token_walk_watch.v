`timescale 1ns/1ps

// The token reader reads the token store and hands tokens to the arc fetch only in the
// expansion of a frame: from the cycle after expand_start until reader_done, frame_start,
// engine_clear or RST_N ends it. The window is kept here from those control inputs alone, not
// from the reader's own state.
//
// The bench of release 1.0 alone cannot see a token that leaks out of a walk cut by RST_N: the
// arc fetch holds it until the next frame, whose sweep takes its successors, and the bench's next
// RST_N cuts that frame too. This watch sees the leak where it starts; the restart watch of the
// design's bench (tests/restart) sees it at the pins, as the first memory request after RST_N. It also counts the RST_N assertions that
// fall inside a walk while the reader holds a looked-ahead bin, so that a run which never puts
// RST_N there cannot pass as a test of it.
module token_walk_watch (
    input wire clk,
    input wire rst_n,
    input wire engine_clear,
    input wire frame_start,
    input wire expand_start,
    input wire reader_done,
    input wire token_read_enable,
    input wire token_valid,
    input wire ahead_valid
);

    reg     window = 1'b0;
    integer reads = 0;
    integer tokens = 0;
    integer walks = 0;
    integer resets_in_walk = 0;
    integer resets_looked_ahead = 0;
    integer violations = 0;
    string  what;

    always @(negedge rst_n) begin
        if (window) begin
            resets_in_walk = resets_in_walk + 1;
            if (ahead_valid === 1'b1)
                resets_looked_ahead = resets_looked_ahead + 1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= 1'b0;
        end else begin
            if (token_read_enable === 1'b1)
                reads = reads + 1;
            if (token_valid === 1'b1)
                tokens = tokens + 1;
            if ((token_read_enable !== 1'b0 || token_valid !== 1'b0) && !window) begin
                violations = violations + 1;
                if (violations == 1) begin
                    if (token_read_enable !== 1'b0)
                        what = "token store read";
                    else
                        what = "token to the arc fetch";
                    $display("token walk watch: %s at %0.1f ns, outside the walk of a frame", what, $realtime);
                    bagley_tb.fail("token walk watch: the token reader ran outside the walk of a frame");
                end
            end
            if (engine_clear | frame_start | reader_done) begin
                window <= 1'b0;
            end else if (expand_start) begin
                window <= 1'b1;
                walks = walks + 1;
            end
        end
    end

    final
        $display("token walk watch: walks %0d, store reads %0d, tokens %0d, RST_N in a walk %0d (with a bin looked ahead %0d), violations %0d",
                 walks, reads, tokens, resets_in_walk, resets_looked_ahead, violations);

endmodule

bind token_reader token_walk_watch u_walk_watch (
    .clk               (clk),
    .rst_n             (rst_n),
    .engine_clear      (engine_clear),
    .frame_start       (frame_start),
    .expand_start      (expand_start),
    .reader_done       (reader_done),
    .token_read_enable (token_read_enable),
    .token_valid       (token_valid),
    .ahead_valid       (ahead_valid)
);
