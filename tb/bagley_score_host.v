`timescale 1ns/1ps

module bagley_score_host (
    output reg       sck,
    output reg [3:0] sd,
    output reg       sd_valid,
    output reg       sd_start
);

    localparam integer FRAME_BEATS = 16384;

    reg [15:0] scores [0:65535];

    reg     abort = 1'b0;
    reg     hold_start = 1'b0;
    reg     busy = 1'b0;
    integer gap_every = 97;
    integer lead_idle = 0;
    integer beats_sent = 0;
    real    done_time = 0.0;
    real    sck_phase = 0.0;
    reg     sd_jitter = 1'b0;
    real    sd_delay;

    initial begin
        sck = 1'b0;
        sd = 4'd0;
        sd_valid = 1'b0;
        sd_start = 1'b0;
        sd_jitter = $test$plusargs("sd_jitter");
        if ($value$plusargs("sck_phase=%f", sck_phase) && sck_phase > 0.0)
            #(sck_phase);
        forever #10 sck = ~sck;
    end

    task automatic load(input string path);
        $readmemh(path, scores);
    endtask

    // one SCK cycle; inputs change 5 ns after the rising edge, or anywhere in 2..9 ns per beat
    task automatic drive(input reg valid, input reg start, input reg [3:0] nibble);
        @(posedge sck);
        sd_delay = sd_jitter ? 2.0 + ($urandom % 71) / 10.0 : 5.0;
        #(sd_delay);
        sd_valid = valid;
        sd_start = start;
        sd = valid ? nibble : 4'($urandom);
    endtask

    task automatic idle();
        drive(1'b0, 1'b0, 4'd0);
    endtask

    function automatic [3:0] nibble_of(input integer frame, input integer beat);
        reg [15:0] score;
        begin
            score = scores[frame * 4096 + beat / 4];
            nibble_of = score[4 * (beat % 4) +: 4];
        end
    endfunction

    // beats first..last-1 of a frame; SD_START on beat 0 (repeated while hold_start)
    task automatic send_range(input integer frame, input integer first, input integer last);
        integer beat;
        busy = 1'b1;
        beats_sent = first;
        beat = first;
        while (lead_idle > 0 && !abort) begin
            idle();
            lead_idle = lead_idle - 1;
        end
        while (beat < last && !abort) begin
            if (beat == 0) begin
                drive(1'b1, 1'b1, nibble_of(frame, 0));
                if (!hold_start)
                    beat = 1;
            end else begin
                if (gap_every > 0 && beat % gap_every == 0)
                    idle();
                drive(1'b1, 1'b0, nibble_of(frame, beat));
                beat = beat + 1;
            end
            beats_sent = beat;
        end
        idle();
        @(posedge sck);
        done_time = $realtime;
        busy = 1'b0;
    endtask

    task automatic send_frame(input integer frame);
        send_range(frame, 0, FRAME_BEATS);
    endtask

    // random nibbles, optionally opened by SD_START
    task automatic send_garbage(input integer count, input reg with_start);
        integer beat;
        busy = 1'b1;
        beats_sent = 0;
        for (beat = 0; beat < count && !abort; beat = beat + 1) begin
            drive(1'b1, with_start && beat == 0, 4'($urandom));
            beats_sent = beat + 1;
        end
        idle();
        @(posedge sck);
        done_time = $realtime;
        busy = 1'b0;
    endtask

    task automatic stop();
        abort = 1'b1;
        while (busy)
            @(posedge sck);
        abort = 1'b0;
    endtask

endmodule
