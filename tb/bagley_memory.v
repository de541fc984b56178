`timescale 1ns/1ps

module bagley_memory (
    input  wire        rst_n,
    input  wire        ck_out,
    input  wire [4:0]  cmd,
    input  wire        rck,
    output reg         dq_valid,
    output reg  [15:0] dq
);

    // sparse, so that a run does not fill 16 Mi words at start; absent words read 0
    reg [63:0] words [int];

    integer    latency = 0;
    reg        stray_enable = 1'b0;

    // return timing, fixed for a run by plusargs
    integer    gap_percent = 0;
    integer    gap_seed = 0;
    reg        dq_jitter = 1'b0;
    integer    gap_left = 0;
    integer    gap_beat = -1;
    integer    gaps = 0;
    real       dq_delay;

    integer    command_beats = 0;
    reg [23:0] command_field = 24'd0;
    reg [21:0] line = 22'd0;
    reg        owed = 1'b0;
    integer    wait_count = 0;
    integer    beats_sent = 0;
    integer    requests = 0;
    integer    errors = 0;

    reg        next_valid;
    reg [15:0] next_data;
    reg [63:0] word;

    initial begin
        dq_valid = 1'b0;
        dq = 16'd0;
        if (!$value$plusargs("dq_gaps=%d", gap_percent))
            gap_percent = 0;
        if (!$value$plusargs("gap_seed=%d", gap_seed))
            gap_seed = 0;
        dq_jitter = $test$plusargs("dq_jitter");
    end

    // a gap depends only on the line, the beat and the seed, so a repeated request sequence
    // returns with the same timing
    function automatic integer gap_length(input [21:0] address, input integer beat);
        reg [31:0] hash;
        begin
            hash = {10'd0, address} * 32'h9E3779B1 + beat * 32'h85EBCA77 + gap_seed * 32'hC2B2AE3D;
            hash = hash ^ (hash >> 15);
            hash = hash * 32'h2C1B3C6D;
            hash = hash ^ (hash >> 13);
            gap_length = (hash[15:8] % 100) < gap_percent ? 1 + hash[2:0] : 0;
        end
    endfunction

    task automatic load(input string path);
        $readmemh(path, words);
    endtask

    task automatic flag(input string what);
        errors = errors + 1;
        $display("BENCH FAIL memory: %s (CMD beats %0d, line %h owed %0d, beats sent %0d) at %0.1f ns",
                 what, command_beats, line, owed, beats_sent, $realtime);
    endtask

    // abandon a partial request and every owed beat
    always @(negedge rst_n) begin
        command_beats = 0;
        owed = 1'b0;
        wait_count = 0;
        beats_sent = 0;
        gap_left = 0;
        gap_beat = -1;
        dq_valid = 1'b0;
    end

    // request beats on the forwarded clock
    always @(posedge ck_out) begin
        if (rst_n) begin
            if (cmd[4]) begin
                if (command_beats == 0 && owed)
                    flag($sformatf("request while line %h is outstanding", line));
                command_field = {command_field[19:0], cmd[3:0]};
                command_beats = command_beats + 1;
                if (command_beats == 6) begin
                    if (command_field[23:22] != 2'b00)
                        flag($sformatf("malformed request, address field %h", command_field));
                    line = command_field[21:0];
                    owed = 1'b1;
                    wait_count = latency;
                    beats_sent = 0;
                    gap_left = 0;
                    gap_beat = -1;
                    requests = requests + 1;
                    command_beats = 0;
                end
            end else begin
                if (command_beats != 0)
                    flag($sformatf("partial request of %0d beats", command_beats));
                if (cmd[3:0] != 4'd0)
                    flag($sformatf("CMD %h while idle", cmd));
                command_beats = 0;
            end
        end
    end

    // line return, low halfword of each word first; the process sleeps while nothing is owed
    always begin
        if (!owed && !stray_enable && !dq_valid)
            wait (owed || stray_enable);
        @(posedge rck);
        next_valid = 1'b0;
        next_data = 16'($urandom);
        if (rst_n && owed) begin
            if (wait_count > 0) begin
                wait_count = wait_count - 1;
            end else if (beats_sent > 0 && gap_beat != beats_sent && gap_length(line, beats_sent) > 0) begin
                // DQ_VALID low for a stretch inside the line
                gap_beat = beats_sent;
                gap_left = gap_length(line, beats_sent) - 1;
                gaps = gaps + 1;
            end else if (gap_left > 0) begin
                gap_left = gap_left - 1;
            end else begin
                word = words[{8'd0, line, 2'(beats_sent / 4)}];
                next_valid = 1'b1;
                next_data = word[16 * (beats_sent % 4) +: 16];
                beats_sent = beats_sent + 1;
                if (beats_sent == 16)
                    owed = 1'b0;
            end
        end else if (rst_n && stray_enable && command_beats == 0 && ($urandom % 3) == 0) begin
            next_valid = 1'b1;
        end
        // DQ changes 2.5 ns after RCK rises, or anywhere in 1.0..4.5 ns per beat
        dq_delay = dq_jitter ? 1.0 + ($urandom % 36) / 10.0 : 2.5;
        #(dq_delay);
        if (rst_n) begin
            dq_valid = next_valid;
            dq = next_data;
        end
    end

endmodule
