module bagley_chip (
    input  wire        CLK_IN,
    input  wire        RST_N,
    input  wire        TEST_MODE,
    input  wire        SCAN_EN,
    input  wire [3:0]  SCAN_IN,
    output wire [3:0]  SCAN_OUT,
    input  wire        SCK,
    input  wire [3:0]  SD,
    input  wire        SD_VALID,
    input  wire        SD_START,
    input  wire        SCLK,
    input  wire        CS_N,
    input  wire        MOSI,
    output wire        MISO,
    output wire        IRQ,
    output wire        CK_OUT,
    output wire [4:0]  CMD,
    input  wire        RCK,
    input  wire        DQ_VALID,
    input  wire [15:0] DQ
);

    // core side of the pads
    wire        clk_in_core;
    wire        rst_n_core;
    wire        test_mode_core;
    wire        scan_en_core;
    wire [3:0]  scan_in_core;
    wire [3:0]  scan_out_core;
    wire        sck_core;
    wire [3:0]  sd_core;
    wire        sd_valid_core;
    wire        sd_start_core;
    wire        sclk_core;
    wire        cs_n_core;
    wire        mosi_core;
    wire        miso_core;
    wire        irq_core;
    wire        ck_out_core;
    wire [4:0]  cmd_core;
    wire        rck_core;
    wire        dq_valid_core;
    wire [15:0] dq_core;

    // the pad pin is bidirectional in the kit's model, and input pads only read it
    /* verilator lint_off ASSIGNIN */

    // north
    sg13g2_IOPadIn u_pad_CLK_IN (
        .pad (CLK_IN),
        .p2c (clk_in_core)
    );

    sg13g2_IOPadIn u_pad_RST_N (
        .pad (RST_N),
        .p2c (rst_n_core)
    );

    sg13g2_IOPadIn u_pad_TEST_MODE (
        .pad (TEST_MODE),
        .p2c (test_mode_core)
    );

    sg13g2_IOPadIn u_pad_SCAN_EN (
        .pad (SCAN_EN),
        .p2c (scan_en_core)
    );

    sg13g2_IOPadIn u_pad_SCAN_IN_3 (
        .pad (SCAN_IN[3]),
        .p2c (scan_in_core[3])
    );

    sg13g2_IOPadIn u_pad_SCAN_IN_2 (
        .pad (SCAN_IN[2]),
        .p2c (scan_in_core[2])
    );

    sg13g2_IOPadIn u_pad_SCAN_IN_1 (
        .pad (SCAN_IN[1]),
        .p2c (scan_in_core[1])
    );

    sg13g2_IOPadIn u_pad_SCAN_IN_0 (
        .pad (SCAN_IN[0]),
        .p2c (scan_in_core[0])
    );

    sg13g2_IOPadOut30mA u_pad_SCAN_OUT_3 (
        .pad (SCAN_OUT[3]),
        .c2p (scan_out_core[3])
    );

    sg13g2_IOPadOut30mA u_pad_SCAN_OUT_2 (
        .pad (SCAN_OUT[2]),
        .c2p (scan_out_core[2])
    );

    sg13g2_IOPadOut30mA u_pad_SCAN_OUT_1 (
        .pad (SCAN_OUT[1]),
        .c2p (scan_out_core[1])
    );

    sg13g2_IOPadOut30mA u_pad_SCAN_OUT_0 (
        .pad (SCAN_OUT[0]),
        .c2p (scan_out_core[0])
    );

    // east
    sg13g2_IOPadIn u_pad_SCK (
        .pad (SCK),
        .p2c (sck_core)
    );

    sg13g2_IOPadIn u_pad_SD_3 (
        .pad (SD[3]),
        .p2c (sd_core[3])
    );

    sg13g2_IOPadIn u_pad_SD_2 (
        .pad (SD[2]),
        .p2c (sd_core[2])
    );

    sg13g2_IOPadIn u_pad_SD_1 (
        .pad (SD[1]),
        .p2c (sd_core[1])
    );

    sg13g2_IOPadIn u_pad_SD_0 (
        .pad (SD[0]),
        .p2c (sd_core[0])
    );

    sg13g2_IOPadIn u_pad_SD_VALID (
        .pad (SD_VALID),
        .p2c (sd_valid_core)
    );

    sg13g2_IOPadIn u_pad_SD_START (
        .pad (SD_START),
        .p2c (sd_start_core)
    );

    sg13g2_IOPadIn u_pad_SCLK (
        .pad (SCLK),
        .p2c (sclk_core)
    );

    sg13g2_IOPadIn u_pad_CS_N (
        .pad (CS_N),
        .p2c (cs_n_core)
    );

    sg13g2_IOPadIn u_pad_MOSI (
        .pad (MOSI),
        .p2c (mosi_core)
    );

    // MISO drives only while CS_N is low
    sg13g2_IOPadTriOut30mA u_pad_MISO (
        .pad    (MISO),
        .c2p    (miso_core),
        .c2p_en (~cs_n_core)
    );

    sg13g2_IOPadOut30mA u_pad_IRQ (
        .pad (IRQ),
        .c2p (irq_core)
    );

    // west and south
    bagley_clock_invert u_ck_out_invert (
        .clock_in  (clk_in_core),
        .clock_out (ck_out_core)
    );

    sg13g2_IOPadOut30mA u_pad_CK_OUT (
        .pad (CK_OUT),
        .c2p (ck_out_core)
    );

    sg13g2_IOPadOut30mA u_pad_CMD_4 (
        .pad (CMD[4]),
        .c2p (cmd_core[4])
    );

    sg13g2_IOPadOut30mA u_pad_CMD_3 (
        .pad (CMD[3]),
        .c2p (cmd_core[3])
    );

    sg13g2_IOPadOut30mA u_pad_CMD_2 (
        .pad (CMD[2]),
        .c2p (cmd_core[2])
    );

    sg13g2_IOPadOut30mA u_pad_CMD_1 (
        .pad (CMD[1]),
        .c2p (cmd_core[1])
    );

    sg13g2_IOPadOut30mA u_pad_CMD_0 (
        .pad (CMD[0]),
        .c2p (cmd_core[0])
    );

    sg13g2_IOPadIn u_pad_RCK (
        .pad (RCK),
        .p2c (rck_core)
    );

    sg13g2_IOPadIn u_pad_DQ_VALID (
        .pad (DQ_VALID),
        .p2c (dq_valid_core)
    );

    sg13g2_IOPadIn u_pad_DQ_15 (
        .pad (DQ[15]),
        .p2c (dq_core[15])
    );

    sg13g2_IOPadIn u_pad_DQ_14 (
        .pad (DQ[14]),
        .p2c (dq_core[14])
    );

    sg13g2_IOPadIn u_pad_DQ_13 (
        .pad (DQ[13]),
        .p2c (dq_core[13])
    );

    sg13g2_IOPadIn u_pad_DQ_12 (
        .pad (DQ[12]),
        .p2c (dq_core[12])
    );

    sg13g2_IOPadIn u_pad_DQ_11 (
        .pad (DQ[11]),
        .p2c (dq_core[11])
    );

    sg13g2_IOPadIn u_pad_DQ_10 (
        .pad (DQ[10]),
        .p2c (dq_core[10])
    );

    sg13g2_IOPadIn u_pad_DQ_9 (
        .pad (DQ[9]),
        .p2c (dq_core[9])
    );

    sg13g2_IOPadIn u_pad_DQ_8 (
        .pad (DQ[8]),
        .p2c (dq_core[8])
    );

    sg13g2_IOPadIn u_pad_DQ_7 (
        .pad (DQ[7]),
        .p2c (dq_core[7])
    );

    sg13g2_IOPadIn u_pad_DQ_6 (
        .pad (DQ[6]),
        .p2c (dq_core[6])
    );

    sg13g2_IOPadIn u_pad_DQ_5 (
        .pad (DQ[5]),
        .p2c (dq_core[5])
    );

    sg13g2_IOPadIn u_pad_DQ_4 (
        .pad (DQ[4]),
        .p2c (dq_core[4])
    );

    sg13g2_IOPadIn u_pad_DQ_3 (
        .pad (DQ[3]),
        .p2c (dq_core[3])
    );

    sg13g2_IOPadIn u_pad_DQ_2 (
        .pad (DQ[2]),
        .p2c (dq_core[2])
    );

    sg13g2_IOPadIn u_pad_DQ_1 (
        .pad (DQ[1]),
        .p2c (dq_core[1])
    );

    sg13g2_IOPadIn u_pad_DQ_0 (
        .pad (DQ[0]),
        .p2c (dq_core[0])
    );

    /* verilator lint_on ASSIGNIN */

    // supplies
    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_1 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_2 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_3 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_4 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_5 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_1 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_2 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_3 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_4 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_5 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_1 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_2 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_3 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_4 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_5 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_1 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_2 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_3 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_4 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_5 ();

    bagley_core u_core (
        .clk_in      (clk_in_core),
        .rst_n       (rst_n_core),
        .test_mode   (test_mode_core),
        .scan_enable (scan_en_core),
        .scan_in     (scan_in_core),
        .scan_out    (scan_out_core),
        .sck         (sck_core),
        .sd          (sd_core),
        .sd_valid    (sd_valid_core),
        .sd_start    (sd_start_core),
        .sclk        (sclk_core),
        .cs_n        (cs_n_core),
        .mosi        (mosi_core),
        .miso        (miso_core),
        .irq         (irq_core),
        .cmd         (cmd_core),
        .rck         (rck_core),
        .dq_valid    (dq_valid_core),
        .dq          (dq_core)
    );

endmodule
