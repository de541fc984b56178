`timescale 1ns/1ps

module bagley_race_bench;

    localparam [6:0] CTRL          = 7'h01;
    localparam [6:0] STATUS        = 7'h02;
    localparam [6:0] IRQ_STATUS    = 7'h03;
    localparam [6:0] IRQ_ENABLE    = 7'h04;
    localparam [6:0] START_NODE    = 7'h05;
    localparam [6:0] BEAM          = 7'h06;
    localparam [6:0] FRAME_COUNT   = 7'h07;
    localparam [6:0] BEST_NODE     = 7'h08;
    localparam [6:0] BEST_COST     = 7'h09;
    localparam [6:0] COST_BASE     = 7'h0A;
    localparam [6:0] TOKEN_COUNT   = 7'h0B;
    localparam [6:0] ARC_SUM       = 7'h0C;
    localparam [6:0] THRESHOLD     = 7'h0D;
    localparam [6:0] BEST_FINAL    = 7'h0E;
    localparam [6:0] BEST_FINAL_C  = 7'h0F;
    localparam [6:0] PRUNED        = 7'h10;
    localparam [6:0] REPLACED      = 7'h14;
    localparam [6:0] DROPPED_FULL  = 7'h15;
    localparam [6:0] MOVED         = 7'h17;
    localparam [6:0] CACHE_MISSES  = 7'h1A;
    localparam [6:0] ARC_CYCLES    = 7'h1B;
    localparam [6:0] DIST_SHARE    = 7'h1C;
    localparam [6:0] WLR_COUNT     = 7'h20;
    localparam [6:0] WLR_HEAD      = 7'h21;
    localparam [6:0] WLR_WORD      = 7'h22;
    localparam [6:0] WLR_INFO      = 7'h23;
    localparam [6:0] WLR_POP       = 7'h24;

    localparam real    PERIOD      = 10.0;
    localparam real    SCK_PERIOD  = 20.0;
    localparam integer FRAME_BEATS = 16384;
    localparam integer MAX_FRAMES  = 16;
    localparam integer MAX_RECORDS = 4096;

    // a frame of the cases here ends within this many cycles of taking its bank
    localparam integer FRAME_BOUND = 60000;
    localparam integer RESET_BOUND = 3000;

    // pins
    reg        clk_in = 1'b0;
    reg        rck = 1'b1;
    wire [3:0] scan_out;
    wire       sck;
    wire [3:0] sd;
    wire       sd_valid;
    wire       sd_start;
    wire       sclk;
    wire       cs_n;
    wire       mosi;
    wire       miso;
    wire       irq;
    wire       ck_out;
    wire [4:0] cmd;
    wire       dq_valid;
    wire [15:0] dq;
    reg        rst_n = 1'b0;

    pullup (miso);

    bagley_chip dut (
        .CLK_IN    (clk_in),
        .RST_N     (rst_n),
        .TEST_MODE (1'b0),
        .SCAN_EN   (1'b0),
        .SCAN_IN   (4'd0),
        .SCAN_OUT  (scan_out),
        .SCK       (sck),
        .SD        (sd),
        .SD_VALID  (sd_valid),
        .SD_START  (sd_start),
        .SCLK      (sclk),
        .CS_N      (cs_n),
        .MOSI      (mosi),
        .MISO      (miso),
        .IRQ       (irq),
        .CK_OUT    (ck_out),
        .CMD       (cmd),
        .RCK       (rck),
        .DQ_VALID  (dq_valid),
        .DQ        (dq)
    );

    bagley_memory u_memory (
        .rst_n    (rst_n),
        .ck_out   (ck_out),
        .cmd      (cmd),
        .rck      (rck),
        .dq_valid (dq_valid),
        .dq       (dq)
    );

    bagley_score_host u_score (
        .sck      (sck),
        .sd       (sd),
        .sd_valid (sd_valid),
        .sd_start (sd_start)
    );

    bagley_spi_host u_spi (
        .sclk (sclk),
        .cs_n (cs_n),
        .mosi (mosi),
        .miso (miso)
    );

    // clk rises at 5 ns and every 10 ns after; RCK rises as clk falls
    always #(PERIOD / 2.0) clk_in = ~clk_in;
    always #(PERIOD / 2.0) rck = ~rck;

    // case data
    string     test_name;
    string     case_path;
    reg [31:0] config_words [0:15];
    reg [31:0] expect_words [0:MAX_FRAMES * 32 - 1];
    reg [31:0] record_words [0:MAX_RECORDS * 3 - 1];
    integer    frames;
    integer    records_total;

    // run state
    string     where = "setup";
    integer    failures = 0;
    reg        halted = 1'b0;
    integer    record_index = 0;
    integer    misses_before = 0;

    // pin watches: IRQ, request starts and beats at the memory port, score beats
    integer    irq_rises = 0;
    real       irq_time = 0.0;
    integer    requests_seen = 0;
    real       request_start [0:63];
    reg        command_before = 1'b0;
    integer    beats_seen = 0;
    integer    sd_beats = 0;
    real       sd_first_time = -1.0;
    real       sd_last_time = -1.0;

    always @(posedge irq) begin
        irq_rises = irq_rises + 1;
        irq_time = $realtime;
    end

    always @(posedge ck_out) begin
        if (cmd[4] && !command_before) begin
            request_start[requests_seen % 64] = $realtime;
            requests_seen = requests_seen + 1;
        end
        command_before = cmd[4];
    end

    // DQ changes after RCK rises, so the value seen at the edge is the beat taken there
    always @(posedge rck)
        if (rst_n && dq_valid)
            beats_seen = beats_seen + 1;

    always @(posedge sck)
        if (sd_valid) begin
            if (sd_start) begin
                sd_beats = 1;
                sd_first_time = $realtime;
            end else begin
                sd_beats = sd_beats + 1;
            end
            if (sd_beats == FRAME_BEATS)
                sd_last_time = $realtime;
        end

    // score host and staged SPI write beside the main sequence
    event      score_go;
    integer    score_frame = 0;
    event      staged_go;
    reg [6:0]  staged_address;
    reg [31:0] staged_data;

    always @(score_go)
        u_score.send_frame(score_frame);

    always @(staged_go)
        u_spi.write_staged(staged_address, staged_data);

    // failure reporting
    task automatic stop_run();
        if (!halted)
            $display("bench stopped after %0d failures in %s", failures, where);
        halted = 1'b1;
        $finish;
    endtask

    task automatic fail(input string what);
        failures = failures + 1;
        $display("BENCH FAIL %s: %s at %0.1f ns", where, what, $realtime);
        if (failures >= 60)
            stop_run();
    endtask

    task automatic check(input string name, input [31:0] expected, input [31:0] seen);
        if (expected !== seen)
            fail($sformatf("%s expected %h seen %h", name, expected, seen));
    endtask

    task automatic stop_on_failure();
        if (failures != 0)
            stop_run();
    endtask

    // times
    task automatic wait_until(input real moment);
        if (moment > $realtime)
            #(moment - $realtime);
    endtask

    // the first time at or after a moment that lies 3 ns after a rising clk edge
    function automatic real clk_phase(input real moment);
        integer edges;
        edges = int'($ceil((moment - 8.0) / PERIOD));
        clk_phase = 8.0 + edges * PERIOD;
    endfunction

    // register access
    task automatic reg_read(input [6:0] address, output reg [31:0] value);
        u_spi.read_register(address, value);
    endtask

    task automatic reg_write(input [6:0] address, input [31:0] value);
        u_spi.write_register(address, value);
    endtask

    // a write whose last SCLK edge comes 3 ns after a clk edge: CS_N falls at such a time, 1,580 ns
    // ahead of that edge; returns the edge's time
    task automatic aligned_write(input [6:0] address, input [31:0] value, output real last_edge);
        real start;
        start = $realtime > u_spi.cs_rise_time + 40.0 ? $realtime : u_spi.cs_rise_time + 40.0;
        wait_until(clk_phase(start));
        reg_write(address, value);
        last_edge = u_spi.last_edge_time;
    endtask

    // a staged write of CTRL, held before its last SCLK edge
    task automatic stage_ctrl(input [31:0] value);
        staged_address = CTRL;
        staged_data = value;
        -> staged_go;
        wait (u_spi.staged);
    endtask

    task automatic release_staged(output real last_edge);
        u_spi.stage_go = 1'b1;
        wait (!u_spi.busy);
        last_edge = u_spi.last_edge_time;
    endtask

    task automatic wait_status_clear(input [31:0] mask, input integer cycles, input string what,
                                     output reg [31:0] status);
        real limit;
        limit = $realtime + cycles * PERIOD;
        reg_read(STATUS, status);
        while ((status & mask) != 0 && $realtime < limit)
            reg_read(STATUS, status);
        if ((status & mask) != 0)
            fail($sformatf("%s: STATUS %h %0d cycles later", what, status, cycles));
    endtask

    task automatic wait_irq(input integer irq_before, input integer cycles, output reg seen);
        integer step;
        for (step = 0; step < cycles / 10 && irq_rises == irq_before; step = step + 1)
            #(10 * PERIOD);
        seen = irq_rises != irq_before;
    endtask

    task automatic wait_frame_count(input integer count, input integer cycles, output reg seen);
        reg [31:0] value;
        real       limit;
        limit = $realtime + cycles * PERIOD;
        reg_read(FRAME_COUNT, value);
        while (value < count && $realtime < limit)
            reg_read(FRAME_COUNT, value);
        seen = value >= count;
    endtask

    function automatic [1:0] bank_state(input [31:0] status, input integer bank);
        bank_state = bank == 0 ? status[4:3] : status[6:5];
    endfunction

    // score frames
    task automatic send_frame(input integer frame);
        score_frame = frame;
        sd_first_time = -1.0;
        sd_last_time = -1.0;
        -> score_go;
        wait (u_score.busy);
    endtask

    task automatic wait_score_idle();
        wait (!u_score.busy);
    endtask

    // the last beat of a frame whose first beat has been seen: the host leaves one idle SCK
    // cycle before every beat that is a multiple of its gap spacing
    function automatic real last_beat_time();
        last_beat_time = sd_first_time
            + ((FRAME_BEATS - 1) + (FRAME_BEATS - 1) / u_score.gap_every) * SCK_PERIOD;
    endfunction

    // case files and expectations
    function automatic [31:0] expected(input integer frame, input integer index);
        expected = expect_words[frame * 32 + index];
    endfunction

    function automatic integer records_through(input integer frame);
        integer f;
        records_through = 0;
        for (f = 0; f <= frame; f = f + 1)
            records_through = records_through + expected(f, 19);
    endfunction

    task automatic load_case(input string name);
        integer handle;
        integer i;
        string  files [0:4];
        case_path = $sformatf("tests/cases/%s", name);
        files[0] = "config.hex";
        files[1] = "expect.hex";
        files[2] = "records.hex";
        files[3] = "scores.hex";
        files[4] = "mem.hex";
        for (i = 0; i < 5; i = i + 1) begin
            handle = $fopen($sformatf("%s/%s", case_path, files[i]), "r");
            if (handle == 0) begin
                fail($sformatf("case file %s/%s is missing", case_path, files[i]));
                stop_run();
            end
            $fclose(handle);
        end
        for (i = 0; i < 16; i = i + 1)
            config_words[i] = 32'd0;
        $readmemh($sformatf("%s/config.hex", case_path), config_words);
        $readmemh($sformatf("%s/expect.hex", case_path), expect_words);
        frames = config_words[0];
        records_total = config_words[5];
        if (records_total > 0)
            $readmemh($sformatf("%s/records.hex", case_path), record_words);
        u_score.load($sformatf("%s/scores.hex", case_path));
        u_memory.load($sformatf("%s/mem.hex", case_path));
        if (frames < 1 || frames > MAX_FRAMES || records_total > MAX_RECORDS
            || records_through(frames - 1) != records_total)
            fail($sformatf("case %s: %0d frames and %0d records do not fit the bench", name, frames,
                           records_total));
        stop_on_failure();
        $display("case %s: %0d frames, START_NODE %h, BEAM %h, latency %0d, %0d records", name, frames,
                 config_words[1], config_words[2], config_words[3], records_total);
    endtask

    task automatic configure();
        reg [31:0] status;
        wait_status_clear(32'h2, RESET_BOUND, "tag sweep after RST_N", status);
        reg_write(START_NODE, config_words[1]);
        reg_write(BEAM, config_words[2]);
        reg_write(IRQ_ENABLE, 32'h1);
        reg_write(IRQ_STATUS, 32'hF);
        u_memory.latency = config_words[3];
    endtask

    // RST_N after a failed trial, so that the next one starts from a known state
    task automatic fresh_start();
        rst_n = 1'b0;
        u_score.abort = 1'b1;
        repeat (6)
            @(posedge clk_in);
        wait_score_idle();
        u_score.abort = 1'b0;
        @(posedge clk_in);
        #3.7;
        rst_n = 1'b1;
        #1;
        configure();
        record_index = 0;
    endtask

    // the registers of a frame against the reference model
    task automatic compare_frame(input integer frame);
        reg [6:0]  addresses [0:18];
        reg [31:0] value;
        integer    i;
        addresses[0] = TOKEN_COUNT;
        addresses[1] = BEST_NODE;
        addresses[2] = BEST_COST;
        addresses[3] = COST_BASE;
        addresses[4] = THRESHOLD;
        addresses[5] = ARC_SUM;
        addresses[6] = BEST_FINAL;
        addresses[7] = BEST_FINAL_C;
        for (i = 8; i <= 16; i = i + 1)
            addresses[i] = PRUNED + 7'(i - 8);
        addresses[17] = FRAME_COUNT;
        addresses[18] = DIST_SHARE;
        for (i = 0; i <= 18; i = i + 1) begin
            reg_read(addresses[i], value);
            check($sformatf("frame %0d register %h", frame, addresses[i]), expected(frame, i), value);
        end
    endtask

    // every pending record, oldest first: WLR_HEAD in the first transaction after each pop
    task automatic drain_records(input integer through_frame);
        reg [31:0] count;
        reg [31:0] head;
        reg [31:0] word;
        reg [31:0] info;
        integer    taken;
        reg_read(WLR_COUNT, count);
        count = count & 32'h7FF;
        check($sformatf("WLR_COUNT after frame %0d", through_frame),
              records_through(through_frame) - record_index, count);
        for (taken = 0; taken < count && record_index < records_total; taken = taken + 1) begin
            reg_read(WLR_HEAD, head);
            reg_read(WLR_WORD, word);
            reg_read(WLR_INFO, info);
            check($sformatf("record %0d WLR_HEAD", record_index), record_words[3 * record_index],
                  head & 32'h3FF);
            check($sformatf("record %0d WLR_WORD", record_index), record_words[3 * record_index + 1], word);
            check($sformatf("record %0d WLR_INFO", record_index), record_words[3 * record_index + 2], info);
            reg_write(WLR_POP, 32'd0);
            record_index = record_index + 1;
        end
        reg_read(WLR_COUNT, count);
        check($sformatf("WLR_COUNT after draining frame %0d", through_frame), 32'd0, count & 32'h7FF);
    endtask

    // a frame of its own: RUN for one take, the next frame's scores on their way
    task automatic run_frame(input integer frame, input reg send_next);
        reg [31:0] status;
        reg [31:0] value;
        reg        seen;
        integer    irq_before;
        integer    polls;
        where = $sformatf("%s frame %0d", test_name, frame);
        wait_score_idle();
        reg_read(STATUS, status);
        polls = 0;
        while (polls < 50 && bank_state(status, 0) != 2 && bank_state(status, 1) != 2) begin
            reg_read(STATUS, status);
            polls = polls + 1;
        end
        if (polls == 50) begin
            fail($sformatf("no score bank full, STATUS %h", status));
            stop_run();
        end
        reg_read(CACHE_MISSES, value);
        misses_before = value;
        irq_before = irq_rises;
        reg_write(CTRL, 32'h1);
        reg_write(CTRL, 32'h0);
        if (send_next && frame + 1 < frames)
            send_frame(frame + 1);
        wait_irq(irq_before, FRAME_BOUND, seen);
        if (!seen) begin
            reg_read(STATUS, status);
            fail($sformatf("frame did not end within %0d cycles, STATUS %h", FRAME_BOUND, status));
            stop_run();
        end
        reg_write(IRQ_STATUS, 32'hF);
        compare_frame(frame);
        reg_read(CACHE_MISSES, value);
        if (expected(frame, 20) != 32'hFFFFFFFF)
            check($sformatf("frame %0d CACHE_MISSES", frame), expected(frame, 20), value - misses_before);
        drain_records(frame);
    endtask

    // ENGINE_RESET across the end of a line
    // In a trial both banks hold frame 0's scores and the cache is empty, so frame 0 misses on
    // every line of the start node's 220 arcs. The last SCLK edge of the CTRL write steps one clk
    // cycle a trial from before the first request to the start of the second line.
    real       run_edge = 0.0;
    real       request_offset = 0.0;
    real       line_period = 0.0;
    real       end_offset = 0.0;

    task automatic engine_trial(input integer latency, input integer step, input reg calibrate);
        reg [31:0] status;
        reg [31:0] value;
        reg        seen;
        real       last_edge;
        integer    irq_before;
        integer    requests_before;
        integer    beats_before;
        integer    requests_at_reset;
        integer    failed;
        failed = failures;
        where = calibrate ? $sformatf("engine_line latency %0d calibration", latency)
                          : $sformatf("engine_line latency %0d step %0d", latency, step);

        // idle ENGINE_RESET with RUN 0: empty cache, frame 0 pending
        reg_write(CTRL, 32'h2);
        wait_status_clear(32'h2, RESET_BOUND, "ENGINE_RESET before the trial", status);
        reg_write(IRQ_STATUS, 32'hF);
        record_index = 0;
        u_memory.latency = latency;
        send_frame(0);
        wait_score_idle();
        send_frame(calibrate ? 1 : 0);
        wait_score_idle();
        reg_read(STATUS, status);
        check("STATUS with both banks full", 32'h150, status & 32'h1FF);

        irq_before = irq_rises;
        requests_before = requests_seen;
        beats_before = beats_seen;
        aligned_write(CTRL, 32'h1, run_edge);
        if (calibrate) begin
            reg_write(CTRL, 32'h0);
            wait_irq(irq_before, FRAME_BOUND, seen);
            if (!seen || requests_seen - requests_before < 3) begin
                fail($sformatf("frame 0 made %0d requests and %s", requests_seen - requests_before,
                               seen ? "ended" : "did not end"));
                stop_run();
            end
            request_offset = request_start[requests_before % 64] - run_edge;
            line_period = request_start[(requests_before + 1) % 64] - request_start[requests_before % 64];
            end_offset = irq_time - run_edge;
            $display("%s: first request %0.1f ns after the RUN edge, line period %0.1f ns, IRQ %0.1f ns, %0d requests",
                     where, request_offset, line_period, end_offset, requests_seen - requests_before);
            reg_write(IRQ_STATUS, 32'hF);
            compare_frame(0);
            drain_records(0);

            // frame 1 empties the other bank
            reg_write(CTRL, 32'h1);
            wait_frame_count(2, FRAME_BOUND, seen);
            if (!seen)
                fail("frame 1 did not end");
            reg_write(CTRL, 32'h0);
            reg_write(IRQ_STATUS, 32'hF);
            compare_frame(1);
            drain_records(1);
            return;
        end

        stage_ctrl(32'h3);
        wait_until(clk_phase(run_edge + request_offset + step * PERIOD));
        if (irq_rises != irq_before || requests_seen == requests_before && step > 0) begin
            fail("frame 0 is not on its first lines at the write");
            stop_run();
        end
        requests_at_reset = requests_seen - requests_before;
        $display("%s: last SCLK edge with request %0d sent and %0d of its beats taken", where,
                 requests_at_reset, beats_seen - beats_before - 16 * (requests_at_reset - 1));
        release_staged(last_edge);

        // the reset ends, and the waiting bank's frame 0 runs to its end
        wait_status_clear(32'h2, RESET_BOUND, "STATUS.engine_reset after the write", status);
        requests_before = requests_seen;
        wait_irq(irq_before, FRAME_BOUND, seen);
        if (!seen) begin
            reg_read(STATUS, status);
            reg_read(FRAME_COUNT, value);
            fail($sformatf("frame 0 from the waiting bank did not end within %0d cycles: STATUS %h, FRAME_COUNT %0d, %0d requests since the reset",
                           FRAME_BOUND, status, value, requests_seen - requests_before));
        end else begin
            reg_write(IRQ_STATUS, 32'hF);
            compare_frame(0);
            drain_records(0);
            reg_read(STATUS, status);
            check("STATUS after frame 0", 32'h000, status & 32'h1FF);
        end
        if (failures != failed)
            fresh_start();
    endtask

    task automatic test_engine_line();
        integer latencies [0:1];
        integer pass;
        integer step;
        integer first;
        integer last;
        integer spare;
        integer failed;
        load_case("workload");
        configure();
        latencies[0] = 0;
        latencies[1] = 12;
        for (pass = 0; pass < 2; pass = pass + 1) begin
            failed = failures;
            engine_trial(latencies[pass], 0, 1'b1);
            if (failures != failed)
                stop_run();

            // the write lands a few clk cycles after its last edge, so the sweep runs past the
            // line period by as many, and it stops well before the frame would end
            first = -2;
            last = int'(line_period / PERIOD) + 10;
            spare = int'((end_offset - request_offset) / PERIOD) - 40;
            if (last > spare)
                last = spare;
            $display("engine_line latency %0d: sweep of steps %0d to %0d, line period %0d cycles",
                     latencies[pass], first, last, int'(line_period / PERIOD));
            if (last - first < int'(line_period / PERIOD) + 4) begin
                where = $sformatf("engine_line latency %0d", latencies[pass]);
                fail("the sweep does not cover a line period");
            end
            for (step = first; step <= last; step = step + 1)
                engine_trial(latencies[pass], step, 1'b0);
        end
    endtask

    // ENGINE_RESET against the first record write of frame 0
    // A WLR_POP and a CTRL write whose last SCLK edges fall at one clk phase are performed in the
    // same clk cycle. The last step whose pop is ignored, with WLR_COUNT still 0, is therefore the
    // step of the first record write. A reset at that step or earlier discards the record and must
    // leave IRQ_STATUS.record_written clear; after a later one the bit stays set.
    real       record_offset = 0.0;
    integer    record_step = 0;

    task automatic record_trial(input integer kind, input integer step, output reg outcome);
        reg [31:0] status;
        reg [31:0] value;
        reg [31:0] count;
        reg        seen;
        real       moment;
        real       last_edge;
        integer    irq_before;
        integer    failed;
        string     write_name;
        failed = failures;
        outcome = 1'b0;
        write_name = kind == 1 ? "pop" : "reset";
        where = kind == 0 ? "engine_record calibration"
                          : $sformatf("engine_record %s step %0d", write_name, step);

        // idle ENGINE_RESET with RUN 0: empty cache, frame 0 in one bank
        reg_write(CTRL, 32'h2);
        wait_status_clear(32'h2, RESET_BOUND, "ENGINE_RESET before the trial", status);
        reg_write(IRQ_ENABLE, kind == 0 ? 32'h2 : 32'h1);
        reg_write(IRQ_STATUS, 32'hF);
        record_index = 0;
        send_frame(0);
        wait_score_idle();
        reg_read(STATUS, status);
        if ((status & 32'h1FF) != 32'h110 && (status & 32'h1FF) != 32'h140)
            fail($sformatf("STATUS %h with one bank full", status));

        irq_before = irq_rises;
        aligned_write(CTRL, 32'h1, run_edge);
        if (kind == 0) begin
            wait_irq(irq_before, FRAME_BOUND, seen);
            if (!seen) begin
                fail("frame 0 raised no record_written interrupt");
                stop_run();
            end
            record_offset = irq_time - run_edge;
            $display("%s: IRQ of the first record %0.1f ns after the RUN edge", where, record_offset);
            reg_write(IRQ_ENABLE, 32'h1);
            wait_frame_count(1, FRAME_BOUND, seen);
            if (!seen)
                fail("frame 0 did not end");
            reg_write(IRQ_STATUS, 32'hF);
            compare_frame(0);
            drain_records(0);
            stop_on_failure();
            return;
        end

        staged_address = kind == 1 ? WLR_POP : CTRL;
        staged_data = kind == 1 ? 32'h0 : 32'h3;
        -> staged_go;
        wait (u_spi.staged);
        moment = clk_phase(run_edge + record_offset + step * PERIOD);
        if ($realtime > moment || irq_rises != irq_before) begin
            fail("the write is not staged before the first record");
            stop_run();
        end
        wait_until(moment);
        release_staged(last_edge);

        // a pop drains the first record unless it met its write
        if (kind == 1) begin
            wait_frame_count(1, FRAME_BOUND, seen);
            if (!seen)
                fail("frame 0 did not end");
            reg_read(WLR_COUNT, count);
            count = count & 32'h7FF;
            outcome = count == records_through(0) - 1;
            if (!outcome && count != records_through(0))
                fail($sformatf("WLR_COUNT %0d after frame 0, not %0d or one fewer", count,
                               records_through(0)));
            if (outcome)
                $display("%s: the pop drained the first record", where);
            else
                $display("%s: the pop was ignored", where);
        end

        // the held bank is released and no frame follows, so no record is written after the reset
        if (kind == 2) begin
            wait_status_clear(32'h2, RESET_BOUND, "STATUS.engine_reset after the write", status);
            reg_read(IRQ_STATUS, value);
            reg_read(WLR_COUNT, count);
            reg_read(STATUS, status);
            check("WLR_COUNT after the reset", 32'd0, count & 32'h7FF);
            check("STATUS after the reset", 32'h100, status & 32'h1FF);
            outcome = value[1];
            $display("%s: IRQ_STATUS %h after the reset", where, value);
            if (outcome && step <= record_step)
                fail($sformatf("IRQ_STATUS.record_written set by a record the reset discarded (the pop is ignored up to step %0d)",
                               record_step));
            else if (!outcome && step > record_step)
                fail($sformatf("IRQ_STATUS.record_written clear though the first record was written before the reset (step %0d)",
                               record_step));
        end
        if (failures != failed)
            fresh_start();
    endtask

    task automatic test_engine_record();
        integer step;
        integer ignored;
        integer drained;
        integer set_trials;
        reg     outcome;
        reg     drained_before;
        load_case("records");
        configure();
        record_trial(0, 0, outcome);

        // the write lands a few clk cycles after its last edge and the IRQ follows the record
        // write by a few more
        ignored = 0;
        drained = 0;
        record_step = -100;
        drained_before = 1'b0;
        for (step = -16; step <= 2; step = step + 1) begin
            record_trial(1, step, outcome);
            if (outcome)
                drained = drained + 1;
            else begin
                ignored = ignored + 1;
                record_step = step;
                if (drained_before) begin
                    where = "engine_record pop";
                    fail($sformatf("the pop at step %0d is ignored after one that drained", step));
                end
            end
            drained_before = outcome;
        end
        where = "engine_record pop";
        $display("engine_record: pop ignored in %0d trials, up to step %0d, and drained in %0d",
                 ignored, record_step, drained);
        if (ignored == 0 || drained == 0)
            fail("the pop sweep did not cross the first record write");
        stop_on_failure();

        set_trials = 0;
        for (step = record_step - 4; step <= record_step + 4; step = step + 1) begin
            record_trial(2, step, outcome);
            if (outcome)
                set_trials = set_trials + 1;
        end
        where = "engine_record reset";
        $display("engine_record: record_written set in %0d of 9 reset trials", set_trials);
    endtask

    // SCORE_RESET across the take of a bank
    integer    take_count [0:1];
    integer    empty_count [0:1];
    integer    frames_run = 0;

    // after either order a later bank is taken and its frame ends, and ENGINE_RESET ends
    task automatic score_recover();
        reg [31:0] status;
        reg [31:0] value;
        reg        seen;
        reg_read(FRAME_COUNT, value);
        frames_run = value;
        send_frame(frames_run);
        wait_score_idle();
        wait_frame_count(frames_run + 1, FRAME_BOUND, seen);
        if (!seen) begin
            reg_read(STATUS, status);
            fail($sformatf("a later full bank did not run a frame: STATUS %h", status));
        end else begin
            reg_write(IRQ_STATUS, 32'hF);
            compare_frame(frames_run);
            drain_records(frames_run);
        end
        reg_write(CTRL, 32'h3);
        wait_status_clear(32'h2, RESET_BOUND, "ENGINE_RESET after the trial", status);
        check("STATUS after ENGINE_RESET", 32'h100, status & 32'h1FF);
        reg_write(IRQ_STATUS, 32'hF);
        record_index = 0;
        frames_run = 0;
    endtask

    // the outcome once the score reset is over: the bank taken and its frame run, or emptied
    task automatic score_outcome(input integer part, input integer frame);
        reg [31:0] status;
        reg [31:0] value;
        reg        seen;
        wait_status_clear(32'h4, RESET_BOUND, "STATUS.score_reset", status);
        reg_read(FRAME_COUNT, value);
        if (status[0] || value > frame) begin
            wait_frame_count(frame + 1, FRAME_BOUND, seen);
            if (!seen) begin
                reg_read(STATUS, status);
                fail($sformatf("the bank was taken but its frame did not end: STATUS %h", status));
                return;
            end
            take_count[part] = take_count[part] + 1;
            reg_write(IRQ_STATUS, 32'hF);
            compare_frame(frame);
            drain_records(frame);
            $display("%s: bank taken, frame %0d ran", where, frame);
        end else begin
            check("STATUS with the bank emptied", frame == 0 ? 32'h100 : 32'h000, status & 32'h1FF);
            #(2000 * PERIOD);
            reg_read(STATUS, status);
            check("STATUS 2000 cycles after the bank was emptied", frame == 0 ? 32'h100 : 32'h000,
                  status & 32'h1FF);
            check("FRAME_COUNT with the bank emptied", frame, value);
            if (frame > 0)
                drain_records(frame - 1);
            empty_count[part] = empty_count[part] + 1;
            $display("%s: bank emptied, no frame", where);
        end
    endtask

    // the bank fills while the engine is idle with RUN set
    task automatic take_trial(input integer step);
        reg [31:0] status;
        real       last_edge;
        real       last_beat;
        integer    failed;
        failed = failures;
        where = $sformatf("score_take filled bank step %0d", step);
        reg_write(CTRL, 32'h1);
        reg_read(STATUS, status);
        check("STATUS before the frame", frames_run == 0 ? 32'h100 : 32'h000, status & 32'h1FF);
        stage_ctrl(32'h5);
        send_frame(frames_run);
        wait (sd_first_time >= 0.0);
        last_beat = last_beat_time();
        wait_until(clk_phase(last_beat + step * PERIOD));
        release_staged(last_edge);
        wait_score_idle();
        if (sd_last_time != last_beat)
            fail($sformatf("the frame's last beat came at %0.1f ns, not at %0.1f ns", sd_last_time,
                           last_beat));
        $display("%s: last SCLK edge %0.1f ns after the last SCK beat", where, last_edge - last_beat);
        score_outcome(0, frames_run);
        score_recover();
        if (failures != failed) begin
            fresh_start();
            frames_run = 0;
        end
    endtask

    // frame 0 ends while the other bank waits full
    real       swap_offset = 0.0;

    task automatic swap_trial(input integer step, input reg calibrate);
        reg [31:0] status;
        reg        seen;
        real       last_edge;
        integer    irq_before;
        integer    failed;
        failed = failures;
        where = calibrate ? "score_take frame end calibration"
                          : $sformatf("score_take frame end step %0d", step);
        reg_write(CTRL, 32'h2);
        wait_status_clear(32'h2, RESET_BOUND, "ENGINE_RESET before the trial", status);
        reg_write(IRQ_STATUS, 32'hF);
        record_index = 0;
        send_frame(0);
        wait_score_idle();
        send_frame(1);
        wait_score_idle();
        reg_read(STATUS, status);
        check("STATUS with both banks full", 32'h150, status & 32'h1FF);
        irq_before = irq_rises;
        aligned_write(CTRL, 32'h1, run_edge);
        if (calibrate) begin
            wait_irq(irq_before, FRAME_BOUND, seen);
            swap_offset = irq_time - run_edge;
            $display("%s: IRQ of frame 0 %0.1f ns after the RUN edge", where, swap_offset);
            wait_frame_count(2, FRAME_BOUND, seen);
            if (!seen)
                fail("frame 1 did not follow frame 0");
            reg_write(IRQ_STATUS, 32'hF);
            compare_frame(1);
            drain_records(1);
            return;
        end
        stage_ctrl(32'h5);
        wait_until(clk_phase(run_edge + swap_offset + step * PERIOD));
        release_staged(last_edge);
        wait_irq(irq_before, FRAME_BOUND, seen);
        if (!seen)
            fail("frame 0 did not end");
        else if (irq_time - run_edge != swap_offset)
            fail($sformatf("IRQ of frame 0 %0.1f ns after the RUN edge, %0.1f ns in the calibration",
                           irq_time - run_edge, swap_offset));
        $display("%s: last SCLK edge %0.1f ns before the IRQ of frame 0", where, irq_time - last_edge);
        if (seen) begin
            score_outcome(1, 1);
            score_recover();
        end
        if (failures != failed)
            fresh_start();
    endtask

    task automatic test_score_take();
        integer frame;
        integer step;
        integer part;
        load_case("basic");
        configure();

        // three frames as a host runs them, then the engine idles with RUN set
        send_frame(0);
        for (frame = 0; frame < 3; frame = frame + 1)
            run_frame(frame, frame < 2);
        stop_on_failure();
        reg_write(CTRL, 32'h1);
        frames_run = 3;
        for (part = 0; part < 2; part = part + 1) begin
            take_count[part] = 0;
            empty_count[part] = 0;
        end

        // the take is two clk cycles after the last SCK beat, and the write lands a few cycles
        // after its last SCLK edge
        for (step = -8; step <= 8; step = step + 1)
            take_trial(step);
        swap_trial(0, 1'b1);
        for (step = -12; step <= 4; step = step + 1)
            swap_trial(step, 1'b0);

        where = "score_take";
        $display("score_take: filled bank taken in %0d trials, emptied in %0d; at the frame end taken in %0d, emptied in %0d",
                 take_count[0], empty_count[0], take_count[1], empty_count[1]);
        for (part = 0; part < 2; part = part + 1)
            if (take_count[part] == 0 || empty_count[part] == 0)
                fail($sformatf("the sweep %s did not cross the take",
                               part == 0 ? "of the filled bank" : "at the frame end"));
    endtask

    // pops read back at the fastest legal SPI timing: 25 MHz, CS_N high one SCLK period, and
    // CS_N rising at the falling edge after the last bit of each write
    task automatic test_record_gap();
        integer frame;
        load_case("races/record_gap");
        configure();
        u_spi.cs_rise_delay = 0.0;
        send_frame(0);
        for (frame = 0; frame < frames; frame = frame + 1)
            run_frame(frame, 1'b1);
        where = "record_gap";
        check("records drained", records_total, record_index);
    endtask

    // all-hit frames with a full bank and replacements, against 990 arcs per 1,000 cycles
    task automatic test_full_rate(input string name);
        reg [31:0] arcs;
        reg [31:0] cycles;
        reg [31:0] replaced;
        reg [31:0] dropped;
        reg [31:0] moved;
        reg [31:0] tokens;
        integer    frame;
        integer    first;
        integer    checked;
        integer    rate;
        integer    lowest;
        load_case(name);
        configure();
        send_frame(0);
        first = -1;
        checked = 0;
        lowest = 1000;
        for (frame = 0; frame < frames; frame = frame + 1) begin
            run_frame(frame, 1'b1);
            if (first < 0 && expected(frame, 20) == 0 && expected(frame, 0) == 2048)
                first = frame;
            if (first >= 0) begin
                reg_read(ARC_SUM, arcs);
                reg_read(ARC_CYCLES, cycles);
                reg_read(REPLACED, replaced);
                reg_read(DROPPED_FULL, dropped);
                reg_read(MOVED, moved);
                reg_read(TOKEN_COUNT, tokens);
                rate = cycles == 0 ? 0 : (1000 * arcs) / cycles;
                $display("%s: %0d arcs, %0d ARC_CYCLES, %0d arcs per 1,000 cycles, REPLACED %0d, DROPPED_FULL %0d, MOVED %0d, TOKEN_COUNT %0d",
                         where, arcs, cycles, rate, replaced, dropped, moved, tokens);
                if (expected(frame, 20) != 0 || tokens != 2048 || replaced <= 500)
                    fail($sformatf("not an all-hit frame into a full bank with over 500 replacements (%0d misses predicted)",
                                   expected(frame, 20)));
                if (cycles == 0 || 1000 * arcs < 990 * cycles)
                    fail($sformatf("%0d arcs in %0d ARC_CYCLES is below 990 arcs per 1,000 cycles",
                                   arcs, cycles));
                if (rate < lowest)
                    lowest = rate;
                checked = checked + 1;
            end
        end
        where = name;
        $display("%s: %0d all-hit full-bank frames from frame %0d, the lowest rate %0d arcs per 1,000 cycles",
                 name, checked, first, lowest);
        if (checked < 3)
            fail($sformatf("%0d all-hit full-bank frames, at least 3 needed", checked));
    endtask

    // watchdog
    integer    cycle_limit;

    initial begin
        if (!$value$plusargs("limit_cycles=%d", cycle_limit))
            cycle_limit = 20000000;
        #1;
        #(PERIOD * cycle_limit);
        fail($sformatf("watchdog: %0d cycles reached", cycle_limit));
        stop_run();
    end

    always @(u_memory.errors)
        if (u_memory.errors != 0) begin
            fail("the memory model flagged the port");
            #100;
            stop_run();
        end

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "none";
        repeat (20)
            @(posedge clk_in);
        #3.7;
        rst_n = 1'b1;
        #1;

        case (test_name)
            "engine_line":   test_engine_line();
            "engine_record": test_engine_record();
            "score_take":    test_score_take();
            "record_gap":    test_record_gap();
            "full_rate":     test_full_rate("races/full_rate");
            "full_rate_low": test_full_rate("races/full_rate_low");
            "full_rate_moved": test_full_rate("races/full_rate_moved");
            default:         fail($sformatf("unknown test %s", test_name));
        endcase

        stop_on_failure();
        if (!halted) begin
            $display("%s: %0d memory requests, %0d cycles", test_name, u_memory.requests,
                     int'($realtime / PERIOD));
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
