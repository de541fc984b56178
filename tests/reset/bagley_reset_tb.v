`timescale 1ns/1ps

module bagley_reset_tb;

    localparam integer RESET_CYCLES = 5;

    // The last reset to end is that of the score side, two SCK periods and then two clk flops.
    localparam integer SETTLE_CYCLES = 10;
    localparam integer IDLE_CYCLES = 600;
    localparam integer REPORT_LIMIT = 10;

    // pins
    reg         clk_in = 1'b0;
    reg         rck = 1'b0;
    reg         sck = 1'b0;
    reg         rst_n = 1'b1;
    reg         test_mode = 1'b0;
    reg         scan_enable = 1'b0;
    reg  [3:0]  scan_in = 4'd0;
    wire [3:0]  scan_out;
    reg  [3:0]  sd = 4'd0;
    reg         sd_valid = 1'b0;
    reg         sd_start = 1'b0;
    reg         sclk = 1'b0;
    reg         cs_n = 1'b1;
    reg         mosi = 1'b0;
    wire        miso;
    wire        irq;
    wire        ck_out;
    wire [4:0]  cmd;
    reg         dq_valid = 1'b0;
    reg  [15:0] dq = 16'd0;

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

    // the enable into the MISO pad, by the pad instance name that the netlist keeps
    wire miso_enable = dut.u_pad_MISO.c2p_en;

    // clocks, with RCK and SCK edges apart from CLK_IN edges
    always #5 clk_in = ~clk_in;

    initial begin
        #2.5;
        forever #5 rck = ~rck;
    end

    initial begin
        #3;
        forever #10 sck = ~sck;
    end

    // checks
    integer cycle = 0;
    integer samples = 0;
    integer failures = 0;
    integer release_cycle = 0;
    reg     checking = 1'b0;
    reg     skip_reset;

    always @(posedge clk_in)
        cycle <= cycle + 1;

    // SCAN_OUT is left out. In the netlist it shows the last register of a chain, which can be a
    // data register without reset, and the tester reads it only while shifting.
    task check_outputs;
        begin
            samples = samples + 1;
            if ((^cmd) === 1'bx || (^ck_out) === 1'bx || (^irq) === 1'bx || (^miso_enable) === 1'bx
                    || miso === 1'bx) begin
                failures = failures + 1;
                if (failures <= REPORT_LIMIT)
                    $error("unknown output %0d cycles after the reset phase: CMD=%b CK_OUT=%b IRQ=%b MISO enable=%b MISO=%b",
                           cycle - release_cycle, cmd, ck_out, irq, miso_enable, miso);
            end
        end
    endtask

    // both phases of CK_OUT
    always @(posedge clk_in)
        if (checking) begin
            #2.5;
            check_outputs;
            #5;
            check_outputs;
        end

    // reset, then idle
    initial begin
        skip_reset = $test$plusargs("no_reset");
        if (skip_reset)
            $display("RST_N is never asserted");

        #1;
        rst_n = skip_reset;
        repeat (RESET_CYCLES)
            @(posedge clk_in);
        @(negedge clk_in);
        rst_n = 1'b1;
        release_cycle = cycle;

        repeat (SETTLE_CYCLES)
            @(posedge clk_in);
        @(negedge clk_in);
        checking = 1'b1;
        repeat (IDLE_CYCLES)
            @(posedge clk_in);
        @(negedge clk_in);
        checking = 1'b0;
        #5;

        $display("checked CMD[4:0], CK_OUT, IRQ, the MISO pad enable and MISO twice a cycle, %0d to %0d cycles after the reset phase, %0d samples",
                 SETTLE_CYCLES + 1, SETTLE_CYCLES + IDLE_CYCLES, samples);
        $display("at the end: CMD=%b CK_OUT=%b IRQ=%b MISO enable=%b MISO=%b, unchecked SCAN_OUT=%b",
                 cmd, ck_out, irq, miso_enable, miso, scan_out);
        if (failures == 0 && samples > 0)
            $display("RESET PASS");
        else
            $error("RESET FAIL: %0d of %0d samples with an unknown output", failures, samples);
        $finish;
    end

endmodule
