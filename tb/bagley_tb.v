`timescale 1ns/1ps

module bagley_tb;

    localparam [6:0] ID              = 7'h00;
    localparam [6:0] CTRL            = 7'h01;
    localparam [6:0] STATUS          = 7'h02;
    localparam [6:0] IRQ_STATUS      = 7'h03;
    localparam [6:0] IRQ_ENABLE      = 7'h04;
    localparam [6:0] START_NODE      = 7'h05;
    localparam [6:0] BEAM            = 7'h06;
    localparam [6:0] FRAME_COUNT     = 7'h07;
    localparam [6:0] BEST_NODE       = 7'h08;
    localparam [6:0] BEST_COST       = 7'h09;
    localparam [6:0] COST_BASE       = 7'h0A;
    localparam [6:0] TOKEN_COUNT     = 7'h0B;
    localparam [6:0] ARC_SUM         = 7'h0C;
    localparam [6:0] THRESHOLD       = 7'h0D;
    localparam [6:0] BEST_FINAL_NODE = 7'h0E;
    localparam [6:0] BEST_FINAL_COST = 7'h0F;
    localparam [6:0] PRUNED          = 7'h10;
    localparam [6:0] WLR_DROPPED     = 7'h18;
    localparam [6:0] SCORE_DROPPED   = 7'h19;
    localparam [6:0] CACHE_MISSES    = 7'h1A;
    localparam [6:0] ARC_CYCLES      = 7'h1B;
    localparam [6:0] DIST_SHARE      = 7'h1C;
    localparam [6:0] WLR_COUNT       = 7'h20;
    localparam [6:0] WLR_HEAD        = 7'h21;
    localparam [6:0] WLR_WORD        = 7'h22;
    localparam [6:0] WLR_INFO        = 7'h23;
    localparam [6:0] WLR_POP         = 7'h24;

    localparam [31:0] CHIP_ID = 32'h42414731;

    localparam integer MAX_FRAMES  = 16;
    localparam integer MAX_RECORDS = 16384;

    localparam integer DRAIN_CONTINUOUS = 0;
    localparam integer DRAIN_AT_END     = 1;
    localparam integer DRAIN_NONE       = 2;

    // pins
    real       period_ns;
    reg        clk_in = 1'b0;
    reg        rck = 1'b0;
    reg        rst_n = 1'b0;
    reg        test_mode = 1'b0;
    reg        scan_enable = 1'b0;
    reg  [3:0] scan_in = 4'd0;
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

    pullup (miso);

    bagley_chip dut (
        .CLK_IN    (clk_in),
        .RST_N     (rst_n),
        .TEST_MODE (test_mode),
        .SCAN_EN   (scan_enable),
        .SCAN_IN   (scan_in),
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

    // clocks
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 10.0;
        forever #(period_ns / 2.0) clk_in = ~clk_in;
    end

    // RCK rises as clk falls unless a run moves it
    real       rck_phase = 0.0;

    initial begin
        rck = 1'b1;
        if ($value$plusargs("rck_phase=%f", rck_phase) && rck_phase > 0.0) begin
            rck = 1'b0;
            #(rck_phase);
            rck = 1'b1;
        end
        forever #5 rck = ~rck;
    end

    // case data
    string     test_name;
    string     case_name;
    string     case_path;
    reg [31:0] config_words [0:15];
    reg [31:0] expect_words [0:MAX_FRAMES * 32 - 1];
    reg [31:0] record_words [0:MAX_RECORDS * 3 - 1];
    integer    frames;
    integer    flags;
    integer    records_total;
    integer    dist_entries = 32;
    integer    record_sample = 1;

    // run state
    string     where = "setup";
    integer    failures = 0;
    integer    cycle_limit;
    integer    drain_policy = DRAIN_CONTINUOUS;
    integer    record_index = 0;
    integer    records_taken = 0;
    integer    figure_min = -1;
    integer    figure_frames = 0;
    integer    score_drops = 0;
    reg        expect_drop_irq = 1'b0;
    reg        exact_irq_status = 1'b1;
    reg        strays_between_frames = 1'b0;
    reg        stall_seen = 1'b0;
    reg        watch_stall = 1'b0;
    integer    irq_rises = 0;
    integer    irq_before = 0;
    real       irq_time = 0.0;
    real       ready_time = 0.0;
    real       done_time = 0.0;
    integer    misses_before = 0;
    integer    held_bank = 0;
    integer    misses_expected_total = 0;
    reg        misses_predicted = 1'b1;
    reg        align_run = 1'b0;

    // engine clock gate windows, read by tb/bagley_gate_watch.v
    reg        engine_idle_window = 1'b0;
    reg        engine_frame_window = 1'b0;

    // reset points of the reset test, and the lead of the frame sent at the bank swap, which
    // puts its first beat at the boundary between its two outcomes
    integer    walk_request = 4;
    integer    expand_first = 6;
    integer    expand_last = 7;
    integer    drain_lead = 4;
    real       swap_lead = 55.0;
    real       run_edge_time = 0.0;

    // watchdog
    initial begin
        if (!$value$plusargs("limit_cycles=%d", cycle_limit))
            cycle_limit = 1500000;
        #1;
        #(period_ns * cycle_limit);
        failures = failures + 1;
        $display("BENCH FAIL watchdog: %0d cycles reached in %s", cycle_limit, where);
        stop_run();
    end

    always @(u_memory.errors)
        if (u_memory.errors != 0) begin
            failures = failures + 1;
            #100;
            stop_run();
        end

    always @(posedge irq) begin
        irq_rises = irq_rises + 1;
        irq_time = $realtime;
    end

    // MISO is released whenever CS_N is high
    always @(posedge cs_n) begin
        #1;
        if (cs_n && miso !== 1'b1)
            fail("MISO driven after CS_N rose");
    end

    // first request beat after a RUN write
    reg        watch_command = 1'b0;
    real       first_command_time = -1.0;

    always @(posedge ck_out)
        if (watch_command && cmd[4] && first_command_time < 0.0)
            first_command_time = $realtime;

    // score host and staged SPI write run beside the main sequence
    event      score_go;
    integer    score_kind = 0;
    integer    score_frame = 0;
    integer    score_count = 0;
    reg        score_with_start = 1'b0;

    always @(score_go) begin
        case (score_kind)
            0: u_score.send_frame(score_frame);
            default: u_score.send_garbage(score_count, score_with_start);
        endcase
    end

    event      staged_go;
    reg [6:0]  staged_address;
    reg [31:0] staged_data;

    always @(staged_go)
        u_spi.write_staged(staged_address, staged_data);

    task automatic send_frame(input integer frame);
        score_kind = 0;
        score_frame = frame;
        -> score_go;
        wait (u_score.busy);
    endtask

    task automatic send_garbage(input integer count, input reg with_start);
        score_kind = 1;
        score_count = count;
        score_with_start = with_start;
        -> score_go;
        wait (u_score.busy);
    endtask

    task automatic wait_score_idle();
        wait (!u_score.busy);
    endtask

    // failure reporting
    // $finish ends the run at the end of the time step, so nothing after it may print a pass
    reg        halted = 1'b0;

    task automatic stop_run();
        if (!halted)
            $display("bench stopped after %0d failures in %s", failures, where);
        halted = 1'b1;
        $finish;
    endtask

    task automatic fail(input string what);
        failures = failures + 1;
        $display("BENCH FAIL %s: %s at %0.1f ns", where, what, $realtime);
        if (failures >= 20)
            stop_run();
    endtask

    task automatic stop_on_failure();
        if (failures != 0)
            stop_run();
    endtask

    task automatic check(input string name, input [31:0] expected, input [31:0] seen);
        if (expected !== seen)
            fail($sformatf("%s expected %h seen %h", name, expected, seen));
    endtask

    function automatic string register_name(input [6:0] address);
        case (address)
            ID:              register_name = "ID";
            CTRL:            register_name = "CTRL";
            STATUS:          register_name = "STATUS";
            IRQ_STATUS:      register_name = "IRQ_STATUS";
            IRQ_ENABLE:      register_name = "IRQ_ENABLE";
            START_NODE:      register_name = "START_NODE";
            BEAM:            register_name = "BEAM";
            FRAME_COUNT:     register_name = "FRAME_COUNT";
            BEST_NODE:       register_name = "BEST_NODE";
            BEST_COST:       register_name = "BEST_COST";
            COST_BASE:       register_name = "COST_BASE";
            TOKEN_COUNT:     register_name = "TOKEN_COUNT";
            ARC_SUM:         register_name = "ARC_SUM";
            THRESHOLD:       register_name = "THRESHOLD";
            BEST_FINAL_NODE: register_name = "BEST_FINAL_NODE";
            BEST_FINAL_COST: register_name = "BEST_FINAL_COST";
            7'h10:           register_name = "PRUNED";
            7'h11:           register_name = "MERGED";
            7'h12:           register_name = "MERGE_DROPPED";
            7'h13:           register_name = "PUSHED";
            7'h14:           register_name = "REPLACED";
            7'h15:           register_name = "DROPPED_FULL";
            7'h16:           register_name = "SET_CONFLICTS";
            7'h17:           register_name = "MOVED";
            WLR_DROPPED:     register_name = "WLR_DROPPED";
            SCORE_DROPPED:   register_name = "SCORE_DROPPED";
            CACHE_MISSES:    register_name = "CACHE_MISSES";
            ARC_CYCLES:      register_name = "ARC_CYCLES";
            DIST_SHARE:      register_name = "DIST_SHARE";
            WLR_COUNT:       register_name = "WLR_COUNT";
            WLR_HEAD:        register_name = "WLR_HEAD";
            WLR_WORD:        register_name = "WLR_WORD";
            WLR_INFO:        register_name = "WLR_INFO";
            WLR_POP:         register_name = "WLR_POP";
            default:         register_name = $sformatf("register %h", address);
        endcase
    endfunction

    // register access
    task automatic reg_read(input [6:0] address, output reg [31:0] value);
        u_spi.read_register(address, value);
    endtask

    task automatic reg_write(input [6:0] address, input [31:0] value);
        u_spi.write_register(address, value);
    endtask

    task automatic do_expect_register(input [6:0] address, input [31:0] mask, input [31:0] expected);
        reg [31:0] value;
        reg_read(address, value);
        check(register_name(address), expected & mask, value & mask);
    endtask

    function automatic [1:0] bank_state(input [31:0] status, input integer bank);
        bank_state = bank == 0 ? status[4:3] : status[6:5];
    endfunction

    // per-frame expectations
    function automatic [31:0] expected(input integer frame, input integer index);
        expected = expect_words[frame * 32 + index];
    endfunction

    function automatic integer records_through(input integer frame);
        integer f;
        records_through = 0;
        for (f = 0; f <= frame; f = f + 1)
            records_through = records_through + expected(f, 19);
    endfunction

    task automatic load_case();
        integer handle;
        string  names [0:4];
        integer i;
        names[0] = "config.hex";
        names[1] = "expect.hex";
        names[2] = "records.hex";
        names[3] = "scores.hex";
        names[4] = "mem.hex";
        for (i = 0; i < 5; i = i + 1) begin
            handle = $fopen($sformatf("%s/%s", case_path, names[i]), "r");
            if (handle == 0) begin
                fail($sformatf("case file %s/%s is missing", case_path, names[i]));
                stop_run();
            end
            $fclose(handle);
        end
        for (i = 0; i < 16; i = i + 1)
            config_words[i] = 32'd0;
        $readmemh($sformatf("%s/config.hex", case_path), config_words);
        $readmemh($sformatf("%s/expect.hex", case_path), expect_words);
        $readmemh($sformatf("%s/records.hex", case_path), record_words);
        u_score.load($sformatf("%s/scores.hex", case_path));
        u_memory.load($sformatf("%s/mem.hex", case_path));
        frames = config_words[0];
        flags = config_words[4];
        records_total = config_words[5];
        if (frames < 1 || frames > MAX_FRAMES)
            fail($sformatf("case has %0d frames, the bench holds 1 to %0d", frames, MAX_FRAMES));
        if (records_total > MAX_RECORDS)
            fail($sformatf("case has %0d records, the bench holds %0d", records_total, MAX_RECORDS));
        if (records_through(frames - 1) != records_total)
            fail($sformatf("records per frame add up to %0d, config says %0d",
                           records_through(frames - 1), records_total));
        stop_on_failure();

        // a long record run may read WLR_HEAD and WLR_INFO of every Nth record only, to save SPI time
        if ($value$plusargs("record_sample=%d", i) && i >= 1)
            record_sample = i;

        // a run may stop after the first frames of its case
        if ($value$plusargs("frames=%d", i) && i >= 1 && i < frames) begin
            frames = i;
            records_total = records_through(frames - 1);
        end
        $display("case %s: %0d frames run, START_NODE %h, BEAM %h, latency %0d, flags %h, %0d records",
                 case_name, frames, config_words[1], config_words[2], config_words[3], flags,
                 records_total);
    endtask

    // resets
    task automatic release_reset();
        @(posedge clk_in);
        #(period_ns * 0.37);
        rst_n = 1'b1;
        #1;
    endtask

    task automatic assert_reset();
        rst_n = 1'b0;
        u_score.abort = 1'b1;
        repeat (6)
            @(posedge clk_in);
        wait_score_idle();
        u_score.abort = 1'b0;
    endtask

    task automatic do_check_reset_values();
        reg [31:0] value;
        integer    init;
        do_expect_register(ID, 32'hFFFFFFFF, CHIP_ID);
        do_expect_register(CTRL, 32'h7, 32'd0);
        do_expect_register(IRQ_STATUS, 32'hF, 32'd0);
        do_expect_register(IRQ_ENABLE, 32'hF, 32'd0);
        do_expect_register(START_NODE, 32'hFFFFFF, 32'd0);
        reg_read(BEAM, value);
        init = value[14:9];
        check("BEAM SHIFT after reset", 32'd12, {27'd0, value[4:0]});
        check("BEAM DECAY_SHIFT after reset", 32'd6, {28'd0, value[8:5]});
        if (init < 8 || init > 32)
            fail($sformatf("BEAM THRESHOLD_INIT after reset is %0d, not DIST_ENTRIES/2 within 8..32", init));
        else
            dist_entries = 2 * init;
        do_expect_register(FRAME_COUNT, 32'hFFFFFFFF, 32'd0);
        do_expect_register(COST_BASE, 32'hFFFFFFFF, 32'd0);
        do_expect_register(WLR_COUNT, 32'h7FF, 32'd0);
        do_expect_register(SCORE_DROPPED, 32'hFFFFFFFF, 32'd0);
        do_expect_register(CACHE_MISSES, 32'hFFFFFFFF, 32'd0);
        do_expect_register(THRESHOLD, 32'h3F, init);
        do_expect_register(DIST_SHARE, 32'hFFFF, ((init + 1) * 65535) / dist_entries);
        reg_read(STATUS, value);
        check("STATUS frame active after reset", 32'd0, {31'd0, value[0]});
        check("STATUS record stall after reset", 32'd0, {31'd0, value[7]});
        check("STATUS frame 0 pending after reset", 32'd1, {31'd0, value[8]});
    endtask

    task automatic do_configure();
        reg_write(START_NODE, config_words[1]);
        reg_write(BEAM, config_words[2]);
        reg_write(IRQ_ENABLE, 32'h1);
        reg_write(IRQ_STATUS, 32'hF);
        do_expect_register(START_NODE, 32'hFFFFFF, config_words[1]);
        do_expect_register(BEAM, 32'h7FFF, config_words[2]);
        do_expect_register(IRQ_ENABLE, 32'hF, 32'h1);
        u_memory.latency = config_words[3];
    endtask

    // word-link records, oldest first
    task automatic drain_records(input integer limit);
        reg [31:0] count;
        reg [31:0] head;
        reg [31:0] word;
        reg [31:0] info;
        integer    taken;
        reg_read(WLR_COUNT, count);
        count = count & 32'h7FF;
        taken = 0;
        while (taken < count && (limit < 0 || taken < limit)) begin
            reg_read(WLR_WORD, word);
            if (record_index % record_sample == 0) begin
                reg_read(WLR_HEAD, head);
                reg_read(WLR_INFO, info);
            end else begin
                head = record_words[3 * record_index];
                info = record_words[3 * record_index + 2];
            end
            if (record_index >= records_total) begin
                fail($sformatf("record %0d beyond the %0d expected: slot %h word %h info %h",
                               record_index, records_total, head & 32'h3FF, word, info));
            end else begin
                check($sformatf("record %0d WLR_HEAD", record_index),
                      record_words[3 * record_index], head & 32'h3FF);
                check($sformatf("record %0d WLR_WORD", record_index),
                      record_words[3 * record_index + 1], word);
                check($sformatf("record %0d WLR_INFO", record_index),
                      record_words[3 * record_index + 2], info);
            end
            reg_write(WLR_POP, 32'd0);
            record_index = record_index + 1;
            taken = taken + 1;
        end
        records_taken = taken;
    endtask

    task automatic do_drain_all();
        reg [31:0] count;
        reg_read(WLR_COUNT, count);
        while ((count & 32'h7FF) != 0) begin
            drain_records(-1);
            reg_read(WLR_COUNT, count);
        end
    endtask

    // banks and frames
    task automatic do_wait_bank_full();
        reg [31:0] status;
        integer    polls;
        wait_score_idle();
        reg_read(STATUS, status);
        polls = 0;
        while (bank_state(status, 0) != 2'd2 && bank_state(status, 1) != 2'd2 && polls < 50) begin
            reg_read(STATUS, status);
            polls = polls + 1;
        end
        if (polls == 50) begin
            fail($sformatf("no score bank full after the frame was sent, STATUS %h", status));
            stop_run();
        end
    endtask

    task automatic do_start_frame(input integer frame);
        reg [31:0] value;
        where = $sformatf("%s/%s frame %0d", test_name, case_name, frame);
        reg_read(CACHE_MISSES, value);
        misses_before = value;
        u_memory.stray_enable = 1'b0;
        irq_before = irq_rises;
        done_time = u_score.done_time;
        if (align_run) begin
            #100;
            @(posedge clk_in);
            #1.3;
            first_command_time = -1.0;
            watch_command = 1'b1;
        end
        reg_write(CTRL, 32'h1);
        run_edge_time = u_spi.last_edge_time;
        ready_time = u_spi.last_edge_time > done_time ? u_spi.last_edge_time : done_time;
        reg_write(CTRL, 32'h0);
        reg_read(STATUS, value);
        if (!value[0] && irq_rises == irq_before)
            fail($sformatf("frame did not start, STATUS %h", value));
        if (bank_state(value, 0) == 2'd3)
            held_bank = 0;
        else if (bank_state(value, 1) == 2'd3)
            held_bank = 1;
    endtask

    task automatic check_record_stall();
        reg [31:0] status;
        reg [31:0] first_count;
        reg [31:0] second_count;
        reg_read(STATUS, status);
        if (status[7]) begin
            stall_seen = 1'b1;
            $display("%s: record stall seen at %0.1f ns", where, $realtime);
            check("STATUS frame active during the record stall", 32'd1, {31'd0, status[0]});
            reg_read(WLR_COUNT, first_count);
            if ((first_count & 32'h7FF) == 0)
                fail("WLR_COUNT is 0 during a record stall");
            #(3000 * period_ns);
            reg_read(STATUS, status);
            check("STATUS record stall 3000 cycles later", 32'd1, {31'd0, status[7]});
            reg_read(WLR_COUNT, second_count);
            check("WLR_COUNT while stalled", first_count & 32'h7FF, second_count & 32'h7FF);
            if (irq_rises != irq_before)
                fail("frame done while the record stall was held");
            watch_stall = 1'b0;
            drain_policy = DRAIN_CONTINUOUS;
        end
    endtask

    // an idle host polls WLR_COUNT once in a while rather than back to back
    task automatic pause_for_irq(input integer cycles);
        integer step;
        for (step = 0; step < cycles / 100 && irq_rises == irq_before; step = step + 1)
            #(100 * period_ns);
    endtask

    task automatic do_wait_frame_done();
        while (irq_rises == irq_before) begin
            if (watch_stall)
                check_record_stall();
            else if (drain_policy == DRAIN_CONTINUOUS) begin
                drain_records(16);
                if (records_taken == 0)
                    pause_for_irq(1000);
            end else
                wait (irq_rises != irq_before);
        end
        if (irq_rises != irq_before + 1)
            fail($sformatf("IRQ rose %0d times in one frame", irq_rises - irq_before));
    endtask

    task automatic check_irq_status(input integer frame);
        reg [31:0] status;
        reg_read(IRQ_STATUS, status);
        check("IRQ_STATUS frame done", 32'd1, {31'd0, status[0]});
        if (exact_irq_status) begin
            check("IRQ_STATUS record written", expected(frame, 19) != 0, {31'd0, status[1]});
            check("IRQ_STATUS score frame dropped", expect_drop_irq, {31'd0, status[2]});
            check("IRQ_STATUS record dropped", expected(frame, 16) != 0, {31'd0, status[3]});
        end
        reg_write(IRQ_STATUS, status);
        expect_drop_irq = 1'b0;
        repeat (10)
            @(posedge clk_in);
        if (irq !== 1'b0)
            fail($sformatf("IRQ still high after IRQ_STATUS %h was cleared", status));
    endtask

    task automatic compare_frame(input integer frame);
        reg [6:0]  addresses [0:18];
        reg [31:0] value;
        reg [31:0] arc_sum;
        reg [31:0] arc_cycles;
        integer    misses;
        integer    bound;
        integer    figure;
        integer    i;
        addresses[0] = TOKEN_COUNT;
        addresses[1] = BEST_NODE;
        addresses[2] = BEST_COST;
        addresses[3] = COST_BASE;
        addresses[4] = THRESHOLD;
        addresses[5] = ARC_SUM;
        addresses[6] = BEST_FINAL_NODE;
        addresses[7] = BEST_FINAL_COST;
        for (i = 8; i <= 16; i = i + 1)
            addresses[i] = PRUNED + 7'(i - 8);
        addresses[17] = FRAME_COUNT;
        addresses[18] = DIST_SHARE;
        arc_sum = 32'd0;
        for (i = 0; i <= 18; i = i + 1) begin
            reg_read(addresses[i], value);
            check(register_name(addresses[i]), expected(frame, i), value);
            if (addresses[i] == ARC_SUM)
                arc_sum = value;
        end

        reg_read(CACHE_MISSES, value);
        misses = value - misses_before;
        if (expected(frame, 20) == 32'hFFFFFFFF)
            misses_predicted = 1'b0;
        else begin
            check("CACHE_MISSES in the frame", expected(frame, 20), misses);
            misses_expected_total = misses_expected_total + expected(frame, 20);
        end

        reg_read(ARC_CYCLES, arc_cycles);
        bound = int'((irq_time - ready_time) / period_ns);
        if (arc_cycles > bound)
            fail($sformatf("ARC_CYCLES %0d exceeds the %0d cycles from bank full and RUN to IRQ",
                           arc_cycles, bound));
        if (arc_sum != 0 && arc_cycles < arc_sum)
            fail($sformatf("ARC_CYCLES %0d is below ARC_SUM %0d (more than one arc a cycle)",
                           arc_cycles, arc_sum));
        $display("%s: %0d arcs, %0d arc cycles, %0d cycles to IRQ, %0d misses", where, arc_sum,
                 arc_cycles, bound, misses);
        if (flags[1] && misses == 0 && arc_sum != 0 && arc_cycles != 0) begin
            figure = (1000 * arc_sum) / arc_cycles;
            figure_frames = figure_frames + 1;
            if (figure_min < 0 || figure < figure_min)
                figure_min = figure;
        end
    endtask

    task automatic frame_records(input integer frame);
        reg [31:0] count;
        if (drain_policy == DRAIN_NONE) begin
            reg_read(WLR_COUNT, count);
            check("WLR_COUNT pending at the frame end", records_through(frame) - record_index,
                  count & 32'h7FF);
        end else begin
            do_drain_all();
            check("records drained through the frame", records_through(frame), record_index);

            // a pop with nothing pending is ignored
            reg_write(WLR_POP, 32'd0);
            do_expect_register(WLR_COUNT, 32'h7FF, 32'd0);
        end
    endtask

    task automatic do_finish_frame(input integer frame);
        check_irq_status(frame);
        compare_frame(frame);
        frame_records(frame);
        u_memory.stray_enable = strays_between_frames;
        stop_on_failure();
    endtask

    // frames first..frames-1; the scores of frame first are sent or on their way
    task automatic do_run_frames(input integer first);
        integer frame;
        for (frame = first; frame < frames; frame = frame + 1) begin
            where = $sformatf("%s/%s frame %0d", test_name, case_name, frame);
            do_wait_bank_full();
            do_start_frame(frame);
            if (frame + 1 < frames)
                send_frame(frame + 1);
            do_wait_frame_done();
            do_finish_frame(frame);
        end
    endtask

    // one process runs each long sequence, so the simulation model holds a single copy of it
    localparam integer DO_EXPECT       = 1;
    localparam integer DO_RESET_VALUES = 2;
    localparam integer DO_CONFIGURE    = 3;
    localparam integer DO_BANK_FULL    = 4;
    localparam integer DO_START        = 5;
    localparam integer DO_WAIT_DONE    = 6;
    localparam integer DO_FINISH       = 7;
    localparam integer DO_RUN          = 8;
    localparam integer DO_DRAIN        = 9;

    reg        server_pending = 1'b0;
    integer    server_command;
    integer    server_argument;
    reg [6:0]  server_address;
    reg [31:0] server_mask;
    reg [31:0] server_expected;

    always begin
        wait (server_pending);
        case (server_command)
            DO_EXPECT:       do_expect_register(server_address, server_mask, server_expected);
            DO_RESET_VALUES: do_check_reset_values();
            DO_CONFIGURE:    do_configure();
            DO_BANK_FULL:    do_wait_bank_full();
            DO_START:        do_start_frame(server_argument);
            DO_WAIT_DONE:    do_wait_frame_done();
            DO_FINISH:       do_finish_frame(server_argument);
            DO_RUN:          do_run_frames(server_argument);
            default:         do_drain_all();
        endcase
        server_pending = 1'b0;
    end

    task automatic serve(input integer command, input integer argument);
        server_command = command;
        server_argument = argument;
        server_pending = 1'b1;
        wait (!server_pending);
    endtask

    task automatic expect_register(input [6:0] address, input [31:0] mask, input [31:0] expected);
        server_address = address;
        server_mask = mask;
        server_expected = expected;
        serve(DO_EXPECT, 0);
    endtask

    task automatic check_reset_values();
        serve(DO_RESET_VALUES, 0);
    endtask

    task automatic configure();
        serve(DO_CONFIGURE, 0);
    endtask

    task automatic wait_bank_full();
        serve(DO_BANK_FULL, 0);
    endtask

    task automatic start_frame(input integer frame);
        serve(DO_START, frame);
    endtask

    task automatic wait_frame_done();
        serve(DO_WAIT_DONE, 0);
    endtask

    task automatic finish_frame(input integer frame);
        serve(DO_FINISH, frame);
    endtask

    task automatic run_frames(input integer first);
        serve(DO_RUN, first);
    endtask

    task automatic drain_all();
        serve(DO_DRAIN, 0);
    endtask

    task automatic finish_case();
        reg [31:0] value;
        where = $sformatf("%s/%s end", test_name, case_name);
        if (drain_policy != DRAIN_NONE)
            drain_all();
        check("records drained in total", records_total, record_index);
        expect_register(WLR_COUNT, 32'h7FF, 32'd0);
        expect_register(FRAME_COUNT, 32'hFFFFFFFF, frames);
        if (misses_predicted)
            expect_register(CACHE_MISSES, 32'hFFFFFFFF, misses_expected_total);
        expect_register(SCORE_DROPPED, 32'hFFFFFFFF, score_drops);
        reg_read(STATUS, value);
        check("STATUS at the end (frame active, reset, banks, stall, frame 0)", 32'd0, value & 32'h1FF);
        if (u_memory.owed || u_memory.command_beats != 0)
            fail("memory port left a request open");
        if (watch_stall || (test_name == "records" && !stall_seen))
            fail("the record stall was never reached");
    endtask

    task automatic report_figure();
        if (flags[1]) begin
            if (figure_min < 0) begin
                fail("no frame without cache misses for the throughput figure");
            end else begin
                $display("%0d frames without cache misses, the lowest rate is taken", figure_frames);
                $display("FIGURE hit_arcs_per_kcycle %0d", figure_min);
                if (figure_min < 990)
                    fail($sformatf("hit_arcs_per_kcycle %0d is below the specification's 990",
                                   figure_min));
            end
        end
    endtask

    task automatic restart_case();
        record_index = 0;
        misses_expected_total = 0;
        misses_predicted = 1'b1;
    endtask

    // a plain run of the case
    task automatic test_frames();
        configure();
        if (flags[0])
            drain_policy = DRAIN_AT_END;
        send_frame(0);
        run_frames(0);
    endtask

    // the host holds back until the engine stalls on a pending record
    task automatic test_records();
        configure();
        drain_policy = DRAIN_NONE;
        watch_stall = 1'b1;
        send_frame(0);
        run_frames(0);
    endtask

    // RST_N in mid-traffic: at CMD beat 3, in the latency gap, at DQ beat 7
    task automatic reset_episode(input integer point, input integer latency);
        reg [31:0] value;
        where = $sformatf("%s/%s reset point %0d", test_name, case_name, point);
        configure();
        u_memory.latency = latency;
        wait_bank_full();
        irq_before = irq_rises;
        reg_write(CTRL, 32'h1);
        send_frame(1);
        u_spi.open_transfer(20, {1'b0, IRQ_ENABLE, 32'hFFFFFFFF, 8'd0});
        case (point)
            0: wait (u_memory.command_beats == 3 || irq_rises != irq_before);
            1: wait ((u_memory.owed && u_memory.beats_sent == 0 && u_memory.wait_count == latency / 2)
                     || irq_rises != irq_before);
            default: wait ((u_memory.owed && u_memory.beats_sent == 7) || irq_rises != irq_before);
        endcase
        if (irq_rises != irq_before) begin
            fail("frame ended before the reset point was reached");
            stop_run();
        end
        #1;
        if (!u_score.busy)
            fail("score frame not in flight at the reset");
        assert_reset();
        u_spi.finish_open();
        release_reset();
        reg_read(CTRL, value);
        check("CTRL in the first cycle after RST_N", 32'd0, value & 32'h7);
        check_tag_sweep();
        u_score.hold_start = 1'b1;
        send_frame(0);
        check_reset_values();
        u_score.hold_start = 1'b0;
        restart_case();
    endtask

    // STATUS shows the tag sweep after RST_N, which ends within its 512 cycles
    task automatic check_tag_sweep();
        reg [31:0] value;
        real       release_time;
        release_time = $realtime;
        reg_read(STATUS, value);
        check("STATUS (frame active, resets, stall, frame 0) in the tag sweep after RST_N", 32'h102,
              value & 32'h187);
        while (value[1] && $realtime - release_time < 3000 * period_ns)
            reg_read(STATUS, value);
        if (value[1])
            fail("STATUS engine reset still 1 3000 cycles after RST_N");
    endtask

    task automatic test_reset_rst();
        send_frame(0);
        reset_episode(0, config_words[3]);
        reset_episode(1, 40);
        reset_episode(2, config_words[3]);
        where = $sformatf("%s/%s after the resets", test_name, case_name);
        if (frames < 3)
            fail("the reset test needs a case of three frames or more");
        reset_phases();
    endtask

    // RST_N released just before a rising SCK edge; frame 0 begins on the third edge, the first
    // beat that the sck side takes, so a port that takes a later beat never fills a bank
    task automatic phase_release();
        assert_reset();
        @(negedge sck);
        #3.0;
        rst_n = 1'b1;
        u_score.lead_idle = 1;
        send_frame(0);
        check_tag_sweep();
        restart_case();
        configure();
    endtask

    // RST_N at a time after the RUN write of frame 0, optionally in the middle of an SPI read
    task automatic phase_episode(input string label, input real offset, input reg cut_read);
        real reset_time;
        where = $sformatf("%s/%s RST_N %s", test_name, case_name, label);
        wait_bank_full();
        #100;
        @(posedge clk_in);
        #1.3;
        irq_before = irq_rises;
        reg_write(CTRL, 32'h1);
        reset_time = u_spi.last_edge_time + offset;
        if (cut_read) begin
            #(reset_time - 1300.0 - $realtime);
            u_spi.open_transfer(30, {1'b1, ID, 40'd0});
        end
        if (reset_time < $realtime)
            fail($sformatf("RST_N point %0.1f ns is already past", reset_time));
        else
            #(reset_time - $realtime);
        if (irq_rises != irq_before)
            fail("frame ended before the reset point was reached");
        if (cut_read) begin
            rst_n = 1'b0;
            #(3 * period_ns);
            u_spi.finish_open();
        end
        phase_release();
        if (cut_read)
            expect_register(ID, 32'hFFFFFFFF, CHIP_ID);
    endtask

    // RST_N in the token walk, at the end of the sweep, in the drain; then frames 0 and 1 fill
    // both banks and frame 2 arrives as the engine releases frame 0's
    task automatic reset_phases();
        reg [31:0] value;
        real       command_offset;
        real       irq_offset;
        integer    requests_before;
        integer    step;
        integer    dropped;

        // frame 0, already on its way, from a clk-aligned RUN gives the times that later frames 0
        // repeat
        configure();
        wait_bank_full();
        align_run = 1'b1;
        start_frame(0);
        align_run = 1'b0;
        send_frame(1);
        wait_frame_done();
        watch_command = 1'b0;
        command_offset = first_command_time - run_edge_time;
        irq_offset = irq_time - run_edge_time;
        $display("%s: first request %0.1f ns and IRQ %0.1f ns after the RUN edge", where,
                 command_offset, irq_offset);
        if (first_command_time < 0.0)
            fail("frame 0 made no memory request");
        finish_frame(0);
        stop_on_failure();

        // in the token walk of frame 1, at a DQ beat of its fourth request
        wait_bank_full();
        start_frame(1);
        where = $sformatf("%s/%s RST_N in the token walk", test_name, case_name);
        requests_before = u_memory.requests;
        wait ((u_memory.requests == requests_before + walk_request && u_memory.beats_sent == 6)
              || irq_rises != irq_before);
        if (irq_rises != irq_before)
            fail("frame 1 ended before the reset point was reached");
        phase_release();

        // as the expansion starts and in the last sweep cycle, the latter during an SPI read
        for (step = expand_first; step <= expand_last; step = step + 1)
            phase_episode($sformatf("%0d cycles before the first request", step),
                          command_offset - step * period_ns, step == expand_last);
        phase_episode("in the drain", irq_offset - drain_lead * period_ns, 1'b0);

        // frames 0 and 1 fill both banks, and frame 2 arrives as the engine releases frame 0's;
        // it is either discarded or filed in that bank, and the host resends a discarded one
        where = $sformatf("%s/%s score frame at the bank swap", test_name, case_name);
        wait_bank_full();
        send_frame(1);
        wait_score_idle();
        reg_read(STATUS, value);
        check("bank 0 state with frames 0 and 1 sent", 32'd2, bank_state(value, 0));
        check("bank 1 state with frames 0 and 1 sent", 32'd2, bank_state(value, 1));
        align_run = 1'b1;
        start_frame(0);
        align_run = 1'b0;
        if (run_edge_time + irq_offset - swap_lead > $realtime)
            #(run_edge_time + irq_offset - swap_lead - $realtime);
        send_frame(2);
        wait_frame_done();
        wait (u_score.beats_sent >= 64 || !u_score.busy);
        reg_read(SCORE_DROPPED, value);
        dropped = value;
        $display("%s: frame 2 %s", where, dropped != 0 ? "discarded" : "taken");
        if (dropped > 1)
            fail($sformatf("SCORE_DROPPED %0d after one frame at the swap", dropped));
        score_drops = dropped;
        expect_drop_irq = dropped != 0;
        finish_frame(0);
        if (dropped != 0) begin
            wait_score_idle();
            send_frame(2);
        end
        wait_bank_full();
        start_frame(1);
        wait_frame_done();
        finish_frame(1);
        run_frames(2);
    endtask

    // ENGINE_RESET at CMD beat 3, in the latency gap, at DQ beat 7, then frame 0 at once
    task automatic engine_episode(input integer point, input integer latency);
        reg [31:0] value;
        real       reset_time;
        where = $sformatf("%s/%s engine reset point %0d latency %0d", test_name, case_name, point, latency);
        u_memory.latency = latency;

        // an idle ENGINE_RESET empties the cache, so the frame below misses at once
        reg_write(CTRL, 32'h2);
        reg_read(STATUS, value);
        while (value[1])
            reg_read(STATUS, value);
        check("STATUS frame active after an idle ENGINE_RESET", 32'd0, {31'd0, value[0]});

        // the engine is idle while both banks fill, with no register access
        engine_idle_window = 1'b1;
        send_frame(0);
        wait_score_idle();
        send_frame(0);
        wait_score_idle();
        engine_idle_window = 1'b0;

        reg_read(STATUS, value);
        check("bank 0 state before the reset", 32'd2, bank_state(value, 0));
        check("bank 1 state before the reset", 32'd2, bank_state(value, 1));
        irq_before = irq_rises;
        reg_write(CTRL, 32'h1);
        engine_frame_window = 1'b1;
        staged_address = CTRL;
        staged_data = 32'h3;
        -> staged_go;
        wait (u_spi.staged);

        // the write lands a few clk cycles after its last SCLK edge, so the edge leads the target beat
        case (point)
            0: wait (u_memory.command_beats == 1 || irq_rises != irq_before);
            1: wait ((u_memory.owed && u_memory.beats_sent == 0 && u_memory.wait_count == latency / 2)
                     || irq_rises != irq_before);
            default: wait ((u_memory.owed && u_memory.beats_sent == 4) || irq_rises != irq_before);
        endcase
        if (irq_rises != irq_before) begin
            fail("frame ended before the reset point was reached");
            stop_run();
        end
        u_spi.stage_go = 1'b1;
        wait (!u_spi.busy);
        reset_time = u_spi.last_edge_time;

        reg_write(IRQ_ENABLE, 32'h5);
        reg_read(STATUS, value);
        check("STATUS engine reset in progress", 32'd1, {31'd0, value[1]});
        expect_register(IRQ_ENABLE, 32'hF, 32'h5);
        while (value[1])
            reg_read(STATUS, value);
        expect_register(CACHE_MISSES, 32'hFFFFFFFF, 32'd0);
        check("STATUS frame active once the reset ends", 32'd1, {31'd0, value[0]});
        expect_register(FRAME_COUNT, 32'hFFFFFFFF, 32'd0);
        expect_register(COST_BASE, 32'hFFFFFFFF, 32'd0);
        expect_register(WLR_COUNT, 32'h7FF, 32'd0);
        expect_register(CTRL, 32'h7, 32'h1);

        restart_case();
        where = $sformatf("%s/%s frame 0 after engine reset point %0d latency %0d", test_name, case_name,
                          point, latency);
        wait_frame_done();
        engine_frame_window = 1'b0;
        reg_write(CTRL, 32'h0);
        misses_before = 0;
        ready_time = reset_time;
        exact_irq_status = 1'b0;
        finish_frame(0);
        exact_irq_status = 1'b1;
        reg_write(IRQ_ENABLE, 32'h1);
    endtask

    task automatic test_reset_engine();
        configure();
        engine_episode(0, 0);
        engine_episode(0, 20);
        engine_episode(0, 200);
        engine_episode(1, 20);
        engine_episode(1, 200);
        engine_episode(2, 0);
        engine_episode(2, 20);
        engine_episode(2, 200);
        u_memory.latency = config_words[3];
        if (frames > 1) begin
            send_frame(1);
            run_frames(1);
        end
    endtask

    // SCORE_RESET while a bank fills and the engine holds the other
    task automatic test_reset_score();
        reg [31:0] value;
        integer    held;
        configure();

        // a slow memory keeps frame 0 running while the other bank fills
        u_memory.latency = 2000;
        send_frame(0);
        wait_bank_full();
        start_frame(0);
        send_frame(1);
        wait (u_score.beats_sent >= 1000);
        reg_read(STATUS, value);
        held = bank_state(value, 0) == 2'd3 ? 0 : 1;
        check("held bank state before SCORE_RESET", 32'd3, bank_state(value, held));
        check("filling bank state before SCORE_RESET", 32'd1, bank_state(value, 1 - held));
        reg_write(CTRL, 32'h4);
        u_score.stop();
        u_score.hold_start = 1'b1;
        send_frame(1);
        reg_read(STATUS, value);
        while (value[2])
            reg_read(STATUS, value);
        check("held bank state after SCORE_RESET", 32'd3, bank_state(value, held));
        check("refilled bank state after SCORE_RESET", 32'd1, bank_state(value, 1 - held));
        u_score.hold_start = 1'b0;
        wait_frame_done();
        finish_frame(0);
        u_memory.latency = config_words[3];
        if (frames < 3) begin
            run_frames(1);
        end else begin
            wait_bank_full();
            start_frame(1);
            wait_frame_done();
            finish_frame(1);

            // a full bank not yet taken is emptied, and beats during the reset are ignored
            where = $sformatf("%s/%s full bank reset", test_name, case_name);
            send_frame(2);
            wait_bank_full();
            send_garbage(400, 1'b1);
            reg_write(CTRL, 32'h4);
            reg_read(STATUS, value);
            while (value[2])
                reg_read(STATUS, value);
            u_score.stop();
            check("bank 0 state after SCORE_RESET", 32'd0, bank_state(value, 0));
            check("bank 1 state after SCORE_RESET", 32'd0, bank_state(value, 1));
            send_frame(2);
            run_frames(2);
        end
    endtask

    // a WLR_POP that meets the first record written into an empty queue either drains it or
    // is ignored. Frame 2 of the case starts from a clk-aligned RUN after ENGINE_RESET in every
    // pass, so its first record comes at the cycle that the IRQ of the first pass gives. The
    // first pass pops early in the sweep, and the next two pop 1 and 2 cycles after the
    // record write, while the read-out still moves to the new record.
    real       race_offset = 0.0;
    integer    race_drained = 0;
    integer    race_ignored = 0;

    task automatic race_pass(input reg timing, input integer step, input reg last);
        reg [31:0] value;
        reg [31:0] count;
        real       pop_time;
        integer    written;

        // ENGINE_RESET, then frames 0 and 1 as usual
        where = $sformatf("%s/%s pass at %0d cycles", test_name, case_name, step);
        reg_write(CTRL, 32'h2);
        reg_read(STATUS, value);
        while (value[1])
            reg_read(STATUS, value);
        restart_case();
        if (timing)
            send_frame(0);
        wait_bank_full();
        start_frame(0);
        send_frame(1);
        wait_frame_done();
        finish_frame(0);
        wait_bank_full();
        start_frame(1);
        send_frame(2);
        wait_frame_done();
        finish_frame(1);

        // frame 2, with the IRQ on its first record and frame 0 of the next pass on its way
        wait_bank_full();
        drain_policy = DRAIN_AT_END;
        reg_write(IRQ_ENABLE, 32'h2);
        align_run = 1'b1;
        start_frame(2);
        align_run = 1'b0;
        where = $sformatf("%s/%s frame 2, pop at %0d cycles", test_name, case_name, step);
        staged_address = WLR_POP;
        staged_data = 32'd0;
        -> staged_go;
        wait (u_spi.staged);
        if (!timing) begin
            pop_time = run_edge_time + race_offset + step * period_ns + 3.0;
            if (pop_time < $realtime)
                fail($sformatf("WLR_POP point %0.1f ns is already past", pop_time));
            else
                #(pop_time - $realtime);
        end
        u_spi.stage_go = 1'b1;
        wait (!u_spi.busy);
        if (!last)
            send_frame(0);
        wait (irq_rises != irq_before);
        if (timing)
            race_offset = irq_time - run_edge_time;
        else if (irq_time - run_edge_time > race_offset + 0.5 || irq_time - run_edge_time < race_offset - 0.5)
            fail($sformatf("first record IRQ %0.1f ns after RUN, %0.1f ns in the first pass",
                           irq_time - run_edge_time, race_offset));
        reg_read(IRQ_STATUS, value);
        while (!value[0])
            reg_read(IRQ_STATUS, value);
        irq_time = $realtime;
        reg_write(IRQ_ENABLE, 32'h1);

        // the pop took the first record of the frame or none
        written = expected(2, 19);
        reg_read(WLR_COUNT, count);
        count = count & 32'h7FF;
        if (count == written - 1) begin
            race_drained = race_drained + 1;
            record_index = record_index + 1;
        end else if (count == written) begin
            race_ignored = race_ignored + 1;
        end else begin
            fail($sformatf("WLR_COUNT %0d after frame 2 of %0d records", count, written));
        end
        finish_frame(2);
        drain_policy = DRAIN_CONTINUOUS;
    endtask

    task automatic test_record_race();
        integer    step;
        configure();
        if (frames < 3 || expected(1, 19) == 0 || expected(2, 19) == 0)
            fail("the race test needs records in frames 1 and 2");
        stop_on_failure();
        frames = 3;
        records_total = records_through(2);
        race_pass(1'b1, 0, 1'b0);
        for (step = -6; step <= -5; step = step + 1)
            race_pass(1'b0, step, step == -5);
        $display("%s/%s: WLR_POP drained the first record in %0d passes, ignored in %0d",
                 test_name, case_name, race_drained, race_ignored);
        if (race_drained == 0 || race_ignored == 0)
            fail("the WLR_POP passes did not cross the first record");
    endtask

    // SPI framing, CS_N, IRQ enable and status
    task automatic expect_unchanged(input string step);
        where = $sformatf("%s/%s %s", test_name, case_name, step);
        expect_register(CTRL, 32'h7, 32'd0);
        expect_register(IRQ_ENABLE, 32'hF, 32'd0);
        expect_register(START_NODE, 32'hFFFFFF, 32'd0);
        expect_register(BEAM, 32'h7FFF, {17'd0, 6'(dist_entries / 2), 4'd6, 5'd12});
        expect_register(ID, 32'hFFFFFFFF, CHIP_ID);
        #1;
        if (miso !== 1'b1)
            fail("MISO driven while CS_N is high");
    endtask

    task automatic test_spi();
        reg [7:0]  command;
        reg [31:0] value;
        reg [31:0] last;
        reg [31:0] pattern;
        integer    phase;
        integer    distinct;
        integer    special;
        integer    all_frames;
        where = $sformatf("%s/%s after RST_N", test_name, case_name);
        u_spi.filler = 1'b1;
        check_reset_values();
        expect_unchanged("reads after RST_N");

        u_spi.cs_pulse();
        expect_unchanged("after a one-period CS_N pulse");

        u_spi.partial(12, {1'b0, IRQ_ENABLE, 32'hFFFFFFFF, 8'd0});
        u_spi.partial(39, {1'b0, START_NODE, 32'h00FFFFFF, 8'd0});
        u_spi.partial(5, {1'b1, IRQ_ENABLE, 40'd0});
        expect_unchanged("after cut transactions");
        u_spi.filler = 1'b0;

        // CS_N rises as SCLK falls after the last write bit, at ten clk phases
        where = $sformatf("%s/%s CS_N at the last bit", test_name, case_name);
        u_spi.cs_rise_delay = 0.0;
        for (phase = 0; phase < 10; phase = phase + 1) begin
            pattern = (32'h00A5C3E1 ^ (32'h00111111 * phase)) & 32'hFFFFFF;
            @(posedge clk_in);
            #(0.35 + period_ns * phase / 10.0);
            reg_write(START_NODE, pattern);
            reg_write(IRQ_ENABLE, phase % 2 == 0 ? 32'h0 : 32'h8);
            expect_register(START_NODE, 32'hFFFFFF, pattern);
            expect_register(IRQ_ENABLE, 32'hF, phase % 2 == 0 ? 32'h0 : 32'h8);
        end
        u_spi.cs_rise_delay = 5.0;

        // in test mode the SPI registers run on clk, one bit a cycle, as the chains need
        where = $sformatf("%s/%s write in test mode", test_name, case_name);
        pattern = 32'h005A3C96;
        command = {1'b0, START_NODE};
        repeat (4) @(negedge clk_in);
        test_mode = 1'b1;
        repeat (2) @(negedge clk_in);
        u_spi.cs_n = 1'b0;
        for (phase = 0; phase < 40; phase = phase + 1) begin
            u_spi.mosi = phase < 8 ? command[7 - phase] : pattern[39 - phase];
            @(negedge clk_in);
        end
        u_spi.cs_n = 1'b1;
        u_spi.mosi = 1'b0;
        repeat (10) @(negedge clk_in);
        test_mode = 1'b0;
        repeat (10) @(negedge clk_in);
        expect_register(START_NODE, 32'hFFFFFF, pattern);

        // unlisted addresses and read-only registers
        where = $sformatf("%s/%s address map", test_name, case_name);
        reg_write(7'h30, 32'hFFFFFFFF);
        reg_write(ID, 32'h0);
        reg_write(FRAME_COUNT, 32'h5);
        expect_register(7'h30, 32'hFFFFFFFF, 32'd0);
        expect_register(7'h1D, 32'hFFFFFFFF, 32'd0);
        expect_register(7'h7F, 32'hFFFFFFFF, 32'd0);
        expect_register(ID, 32'hFFFFFFFF, CHIP_ID);
        expect_register(FRAME_COUNT, 32'hFFFFFFFF, 32'd0);
        reg_write(IRQ_ENABLE, 32'hFFFFFFFF);
        expect_register(IRQ_ENABLE, 32'hF, 32'hF);

        // frame 2 with IRQ disabled, CACHE_MISSES read while it counts
        configure();
        strays_between_frames = 1'b1;
        special = frames > 2 ? 2 : frames - 1;
        if (special > 0) begin
            all_frames = frames;
            frames = special;
            send_frame(0);
            run_frames(0);
            frames = all_frames;
        end
        where = $sformatf("%s/%s frame %0d", test_name, case_name, special);
        reg_write(IRQ_ENABLE, 32'h0);
        send_frame(special);
        wait_bank_full();
        start_frame(special);
        if (special + 1 < frames)
            send_frame(special + 1);
        last = misses_before;
        distinct = 0;
        value = 32'd0;
        while (!value[0]) begin
            reg_read(CACHE_MISSES, pattern);
            if (pattern < last)
                fail($sformatf("CACHE_MISSES read %h after %h while counting", pattern, last));
            if (pattern != last)
                distinct = distinct + 1;
            last = pattern;
            reg_read(IRQ_STATUS, value);
        end
        irq_time = $realtime;
        $display("%s: %0d CACHE_MISSES values read while counting", where, distinct);
        if (irq_rises != irq_before)
            fail("IRQ rose with IRQ_ENABLE 0");
        reg_write(IRQ_STATUS, 32'h0);
        expect_register(IRQ_STATUS, 32'h1, 32'h1);
        if (irq !== 1'b0)
            fail("IRQ high with IRQ_ENABLE 0");
        reg_write(IRQ_ENABLE, 32'h1);
        repeat (10)
            @(posedge clk_in);
        if (irq !== 1'b1)
            fail("IRQ low with frame done pending and enabled");
        finish_frame(special);
        reg_read(CACHE_MISSES, value);
        if (value < last)
            fail($sformatf("CACHE_MISSES %h at the frame end is below %h read while counting", value, last));
        if (special + 1 < frames)
            run_frames(special + 1);
    endtask

    // score port: beats before SD_START, a restart, a frame with no empty bank
    task automatic test_score_port();
        reg [31:0] value;
        configure();
        strays_between_frames = 1'b1;
        u_memory.stray_enable = 1'b1;
        where = $sformatf("%s/%s beats before SD_START", test_name, case_name);
        send_garbage(600, 1'b0);
        wait_score_idle();
        reg_read(STATUS, value);
        check("bank 0 state after beats with no SD_START", 32'd0, bank_state(value, 0));
        check("bank 1 state after beats with no SD_START", 32'd0, bank_state(value, 1));

        where = $sformatf("%s/%s SD_START in mid-frame", test_name, case_name);
        send_garbage(3000, 1'b1);
        wait_score_idle();
        reg_read(STATUS, value);
        check("bank 0 state in the first frame", 32'd1, bank_state(value, 0));
        check("bank 1 state in the first frame", 32'd0, bank_state(value, 1));
        send_frame(0);
        wait_bank_full();
        send_frame(1);
        wait_bank_full();
        reg_read(STATUS, value);
        check("bank 0 state with two frames", 32'd2, bank_state(value, 0));
        check("bank 1 state with two frames", 32'd2, bank_state(value, 1));

        where = $sformatf("%s/%s frame with no empty bank", test_name, case_name);
        send_garbage(2000, 1'b1);
        wait_score_idle();
        score_drops = 1;
        expect_register(SCORE_DROPPED, 32'hFFFFFFFF, 32'd1);
        expect_register(IRQ_STATUS, 32'h4, 32'h4);
        reg_read(STATUS, value);
        check("bank 0 state after the dropped frame", 32'd2, bank_state(value, 0));
        check("bank 1 state after the dropped frame", 32'd2, bank_state(value, 1));
        expect_drop_irq = 1'b1;

        start_frame(0);
        wait_frame_done();
        finish_frame(0);
        where = $sformatf("%s/%s rest of the dropped frame", test_name, case_name);
        send_garbage(2000, 1'b0);
        wait_score_idle();
        reg_read(STATUS, value);
        check("bank 0 state after the rest of the dropped frame", 32'd0, bank_state(value, 0));
        check("bank 1 state after the rest of the dropped frame", 32'd2, bank_state(value, 1));
        if (frames > 1) begin
            wait_bank_full();
            start_frame(1);
            if (frames > 2) begin
                send_frame(2);
                repeat (200)
                    @(posedge clk_in);
                reg_read(STATUS, value);
                check("bank 0 state while bank 1 is held", 32'd1, bank_state(value, 0));
            end
            wait_frame_done();
            finish_frame(1);
            run_frames(2);
        end

        // with both banks empty the next frame goes to the bank not filled last
        where = $sformatf("%s/%s bank choice", test_name, case_name);
        expect_register(SCORE_DROPPED, 32'hFFFFFFFF, 32'd1);
        send_garbage(300, 1'b1);
        wait_score_idle();
        reg_read(STATUS, value);
        check("state of the bank filled last", 32'd0, bank_state(value, held_bank));
        check("state of the other bank", 32'd1, bank_state(value, 1 - held_bank));
        reg_write(CTRL, 32'h4);
        score_drops = 0;
        reg_read(STATUS, value);
        while (value[2])
            reg_read(STATUS, value);
        check("bank 0 state after SCORE_RESET", 32'd0, bank_state(value, 0));
        check("bank 1 state after SCORE_RESET", 32'd0, bank_state(value, 1));
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "frames";
        if (!$value$plusargs("case=%s", case_name))
            case_name = "basic";
        case_path = $sformatf("tests/cases/%s", case_name);
        where = $sformatf("%s/%s setup", test_name, case_name);
        load_case();

        rst_n = 1'b0;
        repeat (20)
            @(posedge clk_in);
        release_reset();
        if (test_name != "spi") begin
            check_reset_values();
            stop_on_failure();
        end

        case (test_name)
            "frames":       test_frames();
            "records":      test_records();
            "reset_rst":    test_reset_rst();
            "reset_engine": test_reset_engine();
            "reset_score":  test_reset_score();
            "spi":          test_spi();
            "score_port":   test_score_port();
            "record_race":  test_record_race();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase

        finish_case();
        report_figure();
        stop_on_failure();
        if (!halted) begin
            $display("%s/%s: %0d frames, %0d records, %0d memory requests, %0d DQ gaps, %0d cycles",
                     test_name, case_name, frames, record_index, u_memory.requests, u_memory.gaps,
                     int'($realtime / period_ns));
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
