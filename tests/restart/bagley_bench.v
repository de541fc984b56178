`timescale 1ns/1ps

// The design's bench: the bench of release 1.0 (bagley_tb, which holds the chip as dut), run as
// it is, beside a watch of its pins.
//
// Restart watch. RST_N abandons all work in flight: after its release the chip starts again
// from frame 0, whose first token is START_NODE, so the first memory request that completes
// after RST_N must read the line that holds the start node. A token, a node request or an arc
// request kept through RST_N shows here as an earlier request for another line. The watch reads
// only the bench's side of the pins: RST_N, and the line that the bench's memory has decoded
// from CMD. A request cut by RST_N before its sixth CMD beat is not counted, and the watch then
// waits for the next release.
module bagley_bench;

    bagley_tb u_tb ();

    reg     armed = 1'b0;
    integer base = 0;
    integer checked = 0;
    integer wrong = 0;

    always @(posedge u_tb.rst_n) begin
        armed = 1'b1;
        base = u_tb.u_memory.requests;
    end

    always @(negedge u_tb.rst_n)
        armed = 1'b0;

    always @(u_tb.u_memory.requests) begin
        if (armed && u_tb.rst_n === 1'b1 && u_tb.u_memory.requests == base + 1) begin
            armed = 1'b0;
            checked = checked + 1;
            if (u_tb.u_memory.line !== u_tb.config_words[1][23:2]) begin
                wrong = wrong + 1;
                if (wrong == 1) begin
                    $display("restart watch: the first request after RST_N reads line %h at %0.1f ns, the start node's line is %h",
                             u_tb.u_memory.line, $realtime, u_tb.config_words[1][23:2]);
                    u_tb.fail("restart watch: the first memory request after RST_N is not for the start node");
                end
            end
        end
    end

    final
        $display("restart watch: releases checked %0d, wrong first requests %0d", checked, wrong);

endmodule
