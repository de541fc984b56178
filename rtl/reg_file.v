module reg_file #(
    parameter DIST_ENTRIES = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_enable,

    input  wire [6:0]  spi_write_address,
    input  wire [31:0] spi_write_data,
    input  wire        spi_write_toggle,
    input  wire [6:0]  spi_read_address,
    input  wire        spi_read_toggle,
    output reg  [31:0] spi_read_data,

    output reg         run,
    output reg  [23:0] start_node,
    output reg  [4:0]  beam_shift,
    output reg  [3:0]  decay_shift,
    output reg  [5:0]  threshold_init,
    output reg         beam_write,
    output reg         engine_reset_request,
    output reg         score_reset_request,
    output reg         wlr_pop,
    output reg         irq,

    input  wire        frame_active,
    input  wire        engine_reset_busy,
    input  wire        frame_zero,
    input  wire [15:0] frame_count,
    input  wire [31:0] cost_base,
    input  wire        frame_done,

    input  wire [23:0] best_node,
    input  wire [26:0] best_cost_word,
    input  wire [24:0] best_final_word,
    input  wire [26:0] best_final_cost_word,
    input  wire [11:0] token_count,
    input  wire [31:0] arc_sum,
    input  wire [31:0] arc_cycles,
    input  wire [31:0] threshold_word,
    input  wire [15:0] share_now,
    input  wire [31:0] counter_pruned,
    input  wire [31:0] counter_merged,
    input  wire [31:0] counter_merge_dropped,
    input  wire [31:0] counter_pushed,
    input  wire [31:0] counter_replaced,
    input  wire [31:0] counter_dropped_full,
    input  wire [31:0] counter_set_conflicts,
    input  wire [31:0] counter_moved,
    input  wire [31:0] counter_wlr_dropped,

    input  wire [10:0] wlr_count,
    input  wire [9:0]  wlr_head,
    input  wire [63:0] wlr_record,
    input  wire        wlr_stalled,
    input  wire        record_written,
    input  wire        record_dropped,

    input  wire [31:0] cache_misses,

    input  wire [31:0] score_dropped,
    input  wire        score_reset_busy,
    input  wire [3:0]  bank_state,
    input  wire        score_frame_dropped
);

    localparam [6:0] ADDRESS_ID = 7'h00;
    localparam [6:0] ADDRESS_CTRL = 7'h01;
    localparam [6:0] ADDRESS_STATUS = 7'h02;
    localparam [6:0] ADDRESS_IRQ_STATUS = 7'h03;
    localparam [6:0] ADDRESS_IRQ_ENABLE = 7'h04;
    localparam [6:0] ADDRESS_START_NODE = 7'h05;
    localparam [6:0] ADDRESS_BEAM = 7'h06;
    localparam [6:0] ADDRESS_FRAME_COUNT = 7'h07;
    localparam [6:0] ADDRESS_BEST_NODE = 7'h08;
    localparam [6:0] ADDRESS_BEST_COST = 7'h09;
    localparam [6:0] ADDRESS_COST_BASE = 7'h0a;
    localparam [6:0] ADDRESS_TOKEN_COUNT = 7'h0b;
    localparam [6:0] ADDRESS_ARC_SUM = 7'h0c;
    localparam [6:0] ADDRESS_THRESHOLD = 7'h0d;
    localparam [6:0] ADDRESS_BEST_FINAL_NODE = 7'h0e;
    localparam [6:0] ADDRESS_BEST_FINAL_COST = 7'h0f;
    localparam [6:0] ADDRESS_PRUNED = 7'h10;
    localparam [6:0] ADDRESS_MERGED = 7'h11;
    localparam [6:0] ADDRESS_MERGE_DROPPED = 7'h12;
    localparam [6:0] ADDRESS_PUSHED = 7'h13;
    localparam [6:0] ADDRESS_REPLACED = 7'h14;
    localparam [6:0] ADDRESS_DROPPED_FULL = 7'h15;
    localparam [6:0] ADDRESS_SET_CONFLICTS = 7'h16;
    localparam [6:0] ADDRESS_MOVED = 7'h17;
    localparam [6:0] ADDRESS_WLR_DROPPED = 7'h18;
    localparam [6:0] ADDRESS_SCORE_DROPPED = 7'h19;
    localparam [6:0] ADDRESS_CACHE_MISSES = 7'h1a;
    localparam [6:0] ADDRESS_ARC_CYCLES = 7'h1b;
    localparam [6:0] ADDRESS_DIST_SHARE = 7'h1c;
    localparam [6:0] ADDRESS_WLR_COUNT = 7'h20;
    localparam [6:0] ADDRESS_WLR_HEAD = 7'h21;
    localparam [6:0] ADDRESS_WLR_WORD = 7'h22;
    localparam [6:0] ADDRESS_WLR_INFO = 7'h23;
    localparam [6:0] ADDRESS_WLR_POP = 7'h24;

    localparam [31:0] ID_VALUE = 32'h42414731;
    localparam [5:0] THRESHOLD_RESET = DIST_ENTRIES / 2;

    // request toggles from the SPI side
    wire write_toggle_sync;
    wire read_toggle_sync;
    reg  write_toggle_seen;
    reg  read_toggle_seen;

    bagley_sync u_write_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (spi_write_toggle),
        .data_out (write_toggle_sync)
    );

    bagley_sync u_read_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (spi_read_toggle),
        .data_out (read_toggle_sync)
    );

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_toggle_seen <= 1'b0;
            read_toggle_seen <= 1'b0;
        end else begin
            write_toggle_seen <= write_toggle_sync;
            read_toggle_seen <= read_toggle_sync;
        end

    // address and data were settled in SCLK before the toggle was launched
    wire write_strobe = write_toggle_sync ^ write_toggle_seen;
    wire read_strobe = read_toggle_sync ^ read_toggle_seen;

    wire write_ctrl = write_strobe & (spi_write_address == ADDRESS_CTRL);
    wire write_irq_status = write_strobe & (spi_write_address == ADDRESS_IRQ_STATUS);
    wire write_irq_enable = write_strobe & (spi_write_address == ADDRESS_IRQ_ENABLE);
    wire write_start_node = write_strobe & (spi_write_address == ADDRESS_START_NODE);
    wire write_beam = write_strobe & (spi_write_address == ADDRESS_BEAM);
    wire write_wlr_pop = write_strobe & (spi_write_address == ADDRESS_WLR_POP);

    // configuration registers
    // the gate also opens during reset, so that a simulation starting with RST_N
    // already low still loads the reset values
    wire config_clk;
    reg  [3:0] irq_enable;

    bagley_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (write_strobe | ~rst_n),
        .scan_enable (scan_enable),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk or negedge rst_n)
        if (!rst_n) begin
            run <= 1'b0;
            irq_enable <= 4'd0;
            start_node <= 24'd0;
            beam_shift <= 5'd12;
            decay_shift <= 4'd6;
            threshold_init <= THRESHOLD_RESET;
        end else begin
            if (write_ctrl)
                run <= spi_write_data[0];
            if (write_irq_enable)
                irq_enable <= spi_write_data[3:0];
            if (write_start_node)
                start_node <= spi_write_data[23:0];
            if (write_beam) begin
                beam_shift <= spi_write_data[4:0];
                decay_shift <= spi_write_data[8:5];
                threshold_init <= spi_write_data[14:9];
            end
        end

    // command pulses
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            beam_write <= 1'b0;
            engine_reset_request <= 1'b0;
            score_reset_request <= 1'b0;
            wlr_pop <= 1'b0;
        end else begin
            beam_write <= write_beam;
            engine_reset_request <= write_ctrl & spi_write_data[1];
            score_reset_request <= write_ctrl & spi_write_data[2];
            wlr_pop <= write_wlr_pop;
        end

    // interrupt status, set wins over clear
    reg  [3:0] irq_status;
    wire [3:0] irq_events = {record_dropped, score_frame_dropped, record_written, frame_done};
    wire [3:0] irq_clear = write_irq_status ? spi_write_data[3:0] : 4'd0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            irq_status <= 4'd0;
            irq <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_events;
            irq <= |(irq_status & irq_enable);
        end

    // read value, taken once the command byte is in
    wire [31:0] status_word = {23'd0, frame_zero, wlr_stalled, bank_state, score_reset_busy, engine_reset_busy, frame_active};
    reg  [31:0] read_value;

    always @(*) begin
        case (spi_read_address)
            ADDRESS_ID:              read_value = ID_VALUE;
            ADDRESS_CTRL:            read_value = {31'd0, run};
            ADDRESS_STATUS:          read_value = status_word;
            ADDRESS_IRQ_STATUS:      read_value = {28'd0, irq_status};
            ADDRESS_IRQ_ENABLE:      read_value = {28'd0, irq_enable};
            ADDRESS_START_NODE:      read_value = {8'd0, start_node};
            ADDRESS_BEAM:            read_value = {17'd0, threshold_init, decay_shift, beam_shift};
            ADDRESS_FRAME_COUNT:     read_value = {16'd0, frame_count};
            ADDRESS_BEST_NODE:       read_value = {8'd0, best_node};
            ADDRESS_BEST_COST:       read_value = {5'd0, best_cost_word};
            ADDRESS_COST_BASE:       read_value = cost_base;
            ADDRESS_TOKEN_COUNT:     read_value = {20'd0, token_count};
            ADDRESS_ARC_SUM:         read_value = arc_sum;
            ADDRESS_THRESHOLD:       read_value = threshold_word;
            ADDRESS_BEST_FINAL_NODE: read_value = {best_final_word[24], 7'd0, best_final_word[23:0]};
            ADDRESS_BEST_FINAL_COST: read_value = {5'd0, best_final_cost_word};
            ADDRESS_PRUNED:          read_value = counter_pruned;
            ADDRESS_MERGED:          read_value = counter_merged;
            ADDRESS_MERGE_DROPPED:   read_value = counter_merge_dropped;
            ADDRESS_PUSHED:          read_value = counter_pushed;
            ADDRESS_REPLACED:        read_value = counter_replaced;
            ADDRESS_DROPPED_FULL:    read_value = counter_dropped_full;
            ADDRESS_SET_CONFLICTS:   read_value = counter_set_conflicts;
            ADDRESS_MOVED:           read_value = counter_moved;
            ADDRESS_WLR_DROPPED:     read_value = counter_wlr_dropped;
            ADDRESS_SCORE_DROPPED:   read_value = score_dropped;
            ADDRESS_CACHE_MISSES:    read_value = cache_misses;
            ADDRESS_ARC_CYCLES:      read_value = arc_cycles;
            ADDRESS_DIST_SHARE:      read_value = {16'd0, share_now};
            ADDRESS_WLR_COUNT:       read_value = {21'd0, wlr_count};
            ADDRESS_WLR_HEAD:        read_value = {22'd0, wlr_head};
            ADDRESS_WLR_WORD:        read_value = wlr_record[31:0];
            ADDRESS_WLR_INFO:        read_value = wlr_record[63:32];
            default:                 read_value = 32'd0;
        endcase
    end

    // SCLK shifts this out from the end of the dummy byte on
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            spi_read_data <= 32'd0;
        else if (read_strobe)
            spi_read_data <= read_value;

endmodule
