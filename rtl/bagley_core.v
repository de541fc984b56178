module bagley_core #(
    parameter DIST_ENTRIES = 16
) (
    input  wire        clk_in,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_enable,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,

    input  wire        sck,
    input  wire [3:0]  sd,
    input  wire        sd_valid,
    input  wire        sd_start,

    input  wire        sclk,
    input  wire        cs_n,
    input  wire        mosi,
    output wire        miso,
    output wire        irq,

    output wire [4:0]  cmd,
    input  wire        rck,
    input  wire        dq_valid,
    input  wire [15:0] dq
);

    wire clk = clk_in;

    // chains are stitched after placement
    assign scan_out = 4'd0;

    // test clock muxes
    wire rck_clock;
    wire sck_clock;
    wire sclk_clock;

    bagley_test_clock_mux u_rck_mux (
        .test_mode        (test_mode),
        .test_clock       (clk),
        .functional_clock (rck),
        .clock_out        (rck_clock)
    );

    bagley_test_clock_mux u_sck_mux (
        .test_mode        (test_mode),
        .test_clock       (clk),
        .functional_clock (sck),
        .clock_out        (sck_clock)
    );

    bagley_test_clock_mux u_sclk_mux (
        .test_mode        (test_mode),
        .test_clock       (clk),
        .functional_clock (sclk),
        .clock_out        (sclk_clock)
    );

    // reset synchronizers
    // SCORE_RESET holds the sck domain through its synchronizer, and is kept off
    // that reset in test mode so that only RST_N reaches it there
    wire clk_rst_n;
    wire rck_rst_n;
    wire sck_rst_n;
    wire score_domain_reset;
    wire sck_reset_in_n = rst_n & ~(score_domain_reset & ~test_mode);

    bagley_reset_sync u_clk_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (clk_rst_n)
    );

    bagley_reset_sync u_rck_reset (
        .clk       (rck_clock),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rck_rst_n)
    );

    bagley_reset_sync u_sck_reset (
        .clk       (sck_clock),
        .rst_n_in  (sck_reset_in_n),
        .test_mode (test_mode),
        .rst_n_out (sck_rst_n)
    );

    // host registers
    wire        run;
    wire [23:0] start_node;
    wire [4:0]  beam_shift;
    wire [3:0]  decay_shift;
    wire [5:0]  threshold_init;
    wire        beam_write;
    wire        engine_reset_request;
    wire        score_reset_request;
    wire        wlr_pop;

    // engine control
    wire        engine_clk;
    wire        engine_clear;
    wire        engine_reset_busy;
    wire        take_bank;
    wire        release_bank;
    wire        cache_sweep_start;
    wire        cache_ready;
    wire        mem_port_abort;
    wire        mem_port_idle;
    wire        frame_start;
    wire        sweep_done;
    wire        expand_start;
    wire        front_done;
    wire        back_idle;
    wire        frame_swap;
    wire        frame_active;
    wire        frame_zero;
    wire [15:0] frame_number;
    wire [15:0] frame_count;
    wire [31:0] cost_base;
    wire        frame_done;

    // score side
    wire [2:0]  fifo_write_gray;
    wire [1:0]  fifo_read_index;
    wire [64:0] fifo_read_data;
    wire        score_reset_busy;
    wire [1:0]  bank_full;
    wire        oldest_full_bank;
    wire        held_bank;
    wire        held_valid;
    wire [3:0]  bank_state;
    wire        score_write_enable;
    wire        score_write_bank;
    wire [9:0]  score_write_address;
    wire [63:0] score_write_data;
    wire [31:0] score_dropped;
    wire        score_frame_dropped;
    wire        score_read_enable;
    wire        score_read_bank;
    wire [9:0]  score_read_address;
    wire [63:0] score_read_data;

    // SPI
    wire [6:0]  spi_write_address;
    wire [31:0] spi_write_data;
    wire        spi_write_toggle;
    wire [6:0]  spi_read_address;
    wire        spi_read_toggle;
    wire [31:0] spi_read_data;

    // token reading and arc fetch
    wire [351:0] current_bin_head;
    wire [383:0] current_bin_count;
    wire [15:0]  current_best_cost;
    wire         current_empty;
    wire         token_read_enable;
    wire [10:0]  token_read_index;
    wire [63:0]  token_read_data;
    wire [2:0]   token_space;
    wire         token_valid;
    wire [23:0]  token_node;
    wire [15:0]  token_cost;
    wire [9:0]   token_wlink;
    wire         token_wlink_valid;
    wire         reader_done;

    // cache and memory port
    wire        cache_request_valid;
    wire        cache_request_pair;
    wire        cache_request_single;
    wire [23:0] cache_request_address;
    wire        cache_request_ready;
    wire        cache_response_valid;
    wire        cache_response_pair;
    wire        cache_response_single;
    wire [63:0] cache_response_data0;
    wire [63:0] cache_response_data1;
    wire [31:0] cache_misses;
    wire        fill_request;
    wire [21:0] fill_address;
    wire        fill_accept;
    wire        fill_word_valid;
    wire [1:0]  fill_word_index;
    wire [63:0] fill_word_data;

    // arc stream
    wire        arc_valid;
    wire [23:0] arc_dest;
    wire [11:0] arc_weight;
    wire [11:0] arc_ilabel;
    wire [15:0] arc_olabel;
    wire [15:0] arc_cost;
    wire [9:0]  arc_wlink;
    wire        arc_wlink_valid;
    wire        arc_ready;

    // back end
    wire        lookup_enable;
    wire [9:0]  lookup_set;
    wire        successor_valid;
    wire [15:0] successor_cost;
    wire [23:0] successor_dest;
    wire [15:0] successor_olabel;
    wire [9:0]  successor_wlink;
    wire        successor_wlink_valid;
    wire        successor_take;
    wire        datapath_busy;
    wire        divider_done;
    wire [6:0]  beam_level;
    wire [3:0]  key_shift;
    wire [6:0]  test_level;
    wire        test_fire;
    wire        beam_pass;
    wire        current_bank;
    wire        next_token_enable;
    wire        next_token_write;
    wire [10:0] next_token_address;
    wire [63:0] next_token_write_data;
    wire [63:0] next_token_write_mask;
    wire [63:0] next_token_read_data;

    // word-link records
    wire        slot_ready;
    wire [9:0]  slot;
    wire        all_live;
    wire        record_write;
    wire [15:0] record_word;
    wire [9:0]  record_pred;
    wire        record_pred_valid;
    wire [15:0] record_cost;
    wire        mark_enable;
    wire [9:0]  mark_slot;
    wire        record_wait;
    wire        record_drop;
    wire        wlr_busy;
    wire [10:0] wlr_count;
    wire [9:0]  wlr_head;
    wire [63:0] wlr_record;
    wire        wlr_stalled;
    wire        record_written;
    wire        record_dropped;

    // results
    wire [24:0] best_final_word;
    wire [26:0] best_final_cost_word;
    wire [23:0] best_node;
    wire [26:0] best_cost_word;
    wire [11:0] token_count;
    wire [31:0] arc_sum;
    wire [31:0] arc_cycles;
    wire [31:0] threshold_word;
    wire [15:0] share_now;
    wire [31:0] counter_pruned;
    wire [31:0] counter_merged;
    wire [31:0] counter_merge_dropped;
    wire [31:0] counter_pushed;
    wire [31:0] counter_replaced;
    wire [31:0] counter_dropped_full;
    wire [31:0] counter_set_conflicts;
    wire [31:0] counter_moved;
    wire [31:0] counter_wlr_dropped;

    // SPI and registers
    spi_slave u_spi_slave (
        .sclk          (sclk_clock),
        .rst_n         (rst_n),
        .cs_n          (cs_n),
        .mosi          (mosi),
        .miso          (miso),
        .write_address (spi_write_address),
        .write_data    (spi_write_data),
        .write_toggle  (spi_write_toggle),
        .read_address  (spi_read_address),
        .read_toggle   (spi_read_toggle),
        .read_data     (spi_read_data)
    );

    reg_file #(
        .DIST_ENTRIES (DIST_ENTRIES)
    ) u_reg_file (
        .clk                   (clk),
        .rst_n                 (clk_rst_n),
        .scan_enable           (scan_enable),
        .spi_write_address     (spi_write_address),
        .spi_write_data        (spi_write_data),
        .spi_write_toggle      (spi_write_toggle),
        .spi_read_address      (spi_read_address),
        .spi_read_toggle       (spi_read_toggle),
        .spi_read_data         (spi_read_data),
        .run                   (run),
        .start_node            (start_node),
        .beam_shift            (beam_shift),
        .decay_shift           (decay_shift),
        .threshold_init        (threshold_init),
        .beam_write            (beam_write),
        .engine_reset_request  (engine_reset_request),
        .score_reset_request   (score_reset_request),
        .wlr_pop               (wlr_pop),
        .irq                   (irq),
        .frame_active          (frame_active),
        .engine_reset_busy     (engine_reset_busy),
        .frame_zero            (frame_zero),
        .frame_count           (frame_count),
        .cost_base             (cost_base),
        .frame_done            (frame_done),
        .best_node             (best_node),
        .best_cost_word        (best_cost_word),
        .best_final_word       (best_final_word),
        .best_final_cost_word  (best_final_cost_word),
        .token_count           (token_count),
        .arc_sum               (arc_sum),
        .arc_cycles            (arc_cycles),
        .threshold_word        (threshold_word),
        .share_now             (share_now),
        .counter_pruned        (counter_pruned),
        .counter_merged        (counter_merged),
        .counter_merge_dropped (counter_merge_dropped),
        .counter_pushed        (counter_pushed),
        .counter_replaced      (counter_replaced),
        .counter_dropped_full  (counter_dropped_full),
        .counter_set_conflicts (counter_set_conflicts),
        .counter_moved         (counter_moved),
        .counter_wlr_dropped   (counter_wlr_dropped),
        .wlr_count             (wlr_count),
        .wlr_head              (wlr_head),
        .wlr_record            (wlr_record),
        .wlr_stalled           (wlr_stalled),
        .record_written        (record_written),
        .record_dropped        (record_dropped),
        .cache_misses          (cache_misses),
        .score_dropped         (score_dropped),
        .score_reset_busy      (score_reset_busy),
        .bank_state            (bank_state),
        .score_frame_dropped   (score_frame_dropped)
    );

    // score input
    score_port u_score_port (
        .sck             (sck_clock),
        .rst_n           (sck_rst_n),
        .scan_enable     (scan_enable),
        .sd              (sd),
        .sd_valid        (sd_valid),
        .sd_start        (sd_start),
        .fifo_write_gray (fifo_write_gray),
        .fifo_read_index (fifo_read_index),
        .fifo_read_data  (fifo_read_data)
    );

    score_writer u_score_writer (
        .clk                 (clk),
        .rst_n               (clk_rst_n),
        .scan_enable         (scan_enable),
        .fifo_write_gray     (fifo_write_gray),
        .fifo_read_index     (fifo_read_index),
        .fifo_read_data      (fifo_read_data),
        .score_reset_request (score_reset_request),
        .sck_rst_n           (sck_rst_n),
        .score_domain_reset  (score_domain_reset),
        .score_reset_busy    (score_reset_busy),
        .take_bank           (take_bank),
        .release_bank        (release_bank),
        .bank_full           (bank_full),
        .oldest_full_bank    (oldest_full_bank),
        .held_bank           (held_bank),
        .held_valid          (held_valid),
        .bank_state          (bank_state),
        .score_write_enable  (score_write_enable),
        .score_write_bank    (score_write_bank),
        .score_write_address (score_write_address),
        .score_write_data    (score_write_data),
        .score_dropped       (score_dropped),
        .score_frame_dropped (score_frame_dropped)
    );

    score_store u_score_store (
        .clk                 (clk),
        .rst_n               (clk_rst_n),
        .scan_enable         (scan_enable),
        .score_write_enable  (score_write_enable),
        .score_write_bank    (score_write_bank),
        .score_write_address (score_write_address),
        .score_write_data    (score_write_data),
        .score_read_enable   (score_read_enable),
        .score_read_bank     (score_read_bank),
        .score_read_address  (score_read_address),
        .score_read_data     (score_read_data)
    );

    // frame sequencing
    // the engine clock also runs in the cycle of a BEAM write, which sets the
    // threshold state between frames
    engine_ctrl u_engine_ctrl (
        .clk                  (clk),
        .rst_n                (clk_rst_n),
        .scan_enable          (scan_enable),
        .run                  (run),
        .engine_reset_request (engine_reset_request),
        .engine_clock_request (beam_write),
        .engine_clear         (engine_clear),
        .engine_reset_busy    (engine_reset_busy),
        .engine_clk           (engine_clk),
        .bank_full            (bank_full),
        .held_valid           (held_valid),
        .take_bank            (take_bank),
        .release_bank         (release_bank),
        .cache_sweep_start    (cache_sweep_start),
        .cache_ready          (cache_ready),
        .mem_port_abort       (mem_port_abort),
        .mem_port_idle        (mem_port_idle),
        .current_best_cost    (current_best_cost),
        .current_empty        (current_empty),
        .frame_start          (frame_start),
        .sweep_done           (sweep_done),
        .expand_start         (expand_start),
        .front_done           (front_done),
        .back_idle            (back_idle),
        .frame_swap           (frame_swap),
        .frame_active         (frame_active),
        .frame_zero           (frame_zero),
        .frame_number         (frame_number),
        .frame_count          (frame_count),
        .cost_base            (cost_base),
        .frame_done           (frame_done)
    );

    // front end
    token_reader u_token_reader (
        .clk               (engine_clk),
        .rst_n             (clk_rst_n),
        .engine_clear      (engine_clear),
        .frame_start       (frame_start),
        .expand_start      (expand_start),
        .frame_zero        (frame_zero),
        .start_node        (start_node),
        .current_bin_head  (current_bin_head),
        .current_bin_count (current_bin_count),
        .current_best_cost (current_best_cost),
        .current_empty     (current_empty),
        .token_read_enable (token_read_enable),
        .token_read_index  (token_read_index),
        .token_read_data   (token_read_data),
        .token_space       (token_space),
        .token_valid       (token_valid),
        .token_node        (token_node),
        .token_cost        (token_cost),
        .token_wlink       (token_wlink),
        .token_wlink_valid (token_wlink_valid),
        .reader_done       (reader_done)
    );

    arc_fetch u_arc_fetch (
        .clk                   (engine_clk),
        .rst_n                 (clk_rst_n),
        .engine_clear          (engine_clear),
        .frame_start           (frame_start),
        .frame_swap            (frame_swap),
        .token_valid           (token_valid),
        .token_node            (token_node),
        .token_cost            (token_cost),
        .token_wlink           (token_wlink),
        .token_wlink_valid     (token_wlink_valid),
        .reader_done           (reader_done),
        .token_space           (token_space),
        .cache_request_valid   (cache_request_valid),
        .cache_request_pair    (cache_request_pair),
        .cache_request_single  (cache_request_single),
        .cache_request_address (cache_request_address),
        .cache_request_ready   (cache_request_ready),
        .cache_response_valid  (cache_response_valid),
        .cache_response_pair   (cache_response_pair),
        .cache_response_single (cache_response_single),
        .cache_response_data0  (cache_response_data0),
        .cache_response_data1  (cache_response_data1),
        .arc_valid             (arc_valid),
        .arc_dest              (arc_dest),
        .arc_weight            (arc_weight),
        .arc_ilabel            (arc_ilabel),
        .arc_olabel            (arc_olabel),
        .arc_cost              (arc_cost),
        .arc_wlink             (arc_wlink),
        .arc_wlink_valid       (arc_wlink_valid),
        .arc_ready             (arc_ready),
        .front_done            (front_done),
        .best_final_word       (best_final_word),
        .best_final_cost_word  (best_final_cost_word)
    );

    cache_ctrl u_cache_ctrl (
        .clk                   (engine_clk),
        .rst_n                 (clk_rst_n),
        .engine_clear          (engine_clear),
        .cache_sweep_start     (cache_sweep_start),
        .cache_ready           (cache_ready),
        .cache_misses          (cache_misses),
        .cache_request_valid   (cache_request_valid),
        .cache_request_pair    (cache_request_pair),
        .cache_request_single  (cache_request_single),
        .cache_request_address (cache_request_address),
        .cache_request_ready   (cache_request_ready),
        .cache_response_valid  (cache_response_valid),
        .cache_response_pair   (cache_response_pair),
        .cache_response_single (cache_response_single),
        .cache_response_data0  (cache_response_data0),
        .cache_response_data1  (cache_response_data1),
        .fill_request          (fill_request),
        .fill_address          (fill_address),
        .fill_accept           (fill_accept),
        .fill_word_valid       (fill_word_valid),
        .fill_word_index       (fill_word_index),
        .fill_word_data        (fill_word_data)
    );

    mem_port u_mem_port (
        .clk             (clk),
        .rst_n           (clk_rst_n),
        .rck             (rck_clock),
        .rck_rst_n       (rck_rst_n),
        .scan_enable     (scan_enable),
        .mem_port_abort  (mem_port_abort),
        .mem_port_idle   (mem_port_idle),
        .fill_request    (fill_request),
        .fill_address    (fill_address),
        .fill_accept     (fill_accept),
        .fill_word_valid (fill_word_valid),
        .fill_word_index (fill_word_index),
        .fill_word_data  (fill_word_data),
        .cmd             (cmd),
        .dq              (dq),
        .dq_valid        (dq_valid)
    );

    // back end
    datapath u_datapath (
        .clk                   (engine_clk),
        .rst_n                 (clk_rst_n),
        .engine_clear          (engine_clear),
        .frame_start           (frame_start),
        .frame_swap            (frame_swap),
        .held_bank             (held_bank),
        .arc_valid             (arc_valid),
        .arc_dest              (arc_dest),
        .arc_weight            (arc_weight),
        .arc_ilabel            (arc_ilabel),
        .arc_olabel            (arc_olabel),
        .arc_cost              (arc_cost),
        .arc_wlink             (arc_wlink),
        .arc_wlink_valid       (arc_wlink_valid),
        .arc_ready             (arc_ready),
        .score_read_enable     (score_read_enable),
        .score_read_bank       (score_read_bank),
        .score_read_address    (score_read_address),
        .score_read_data       (score_read_data),
        .lookup_enable         (lookup_enable),
        .lookup_set            (lookup_set),
        .successor_valid       (successor_valid),
        .successor_cost        (successor_cost),
        .successor_dest        (successor_dest),
        .successor_olabel      (successor_olabel),
        .successor_wlink       (successor_wlink),
        .successor_wlink_valid (successor_wlink_valid),
        .successor_take        (successor_take),
        .datapath_busy         (datapath_busy),
        .arc_sum               (arc_sum),
        .arc_cycles            (arc_cycles)
    );

    // the distribution table sits behind a clock gate, and loading it while reset
    // is held gives it its initial values also in a simulation that starts in reset
    wire beam_load = beam_write | ~clk_rst_n;

    threshold_unit #(
        .DIST_ENTRIES (DIST_ENTRIES)
    ) u_threshold_unit (
        .clk            (engine_clk),
        .rst_n          (clk_rst_n),
        .engine_clear   (engine_clear),
        .scan_enable    (scan_enable),
        .beam_shift     (beam_shift),
        .decay_shift    (decay_shift),
        .threshold_init (threshold_init),
        .beam_write     (beam_load),
        .frame_start    (frame_start),
        .arc_sum        (arc_sum),
        .divider_done   (divider_done),
        .beam_cost      (successor_cost),
        .beam_level     (beam_level),
        .key_shift      (key_shift),
        .test_level     (test_level),
        .test_fire      (test_fire),
        .beam_pass      (beam_pass),
        .threshold_word (threshold_word),
        .share_now      (share_now)
    );

    insert_unit u_insert_unit (
        .clk                   (engine_clk),
        .rst_n                 (clk_rst_n),
        .engine_clear          (engine_clear),
        .scan_enable           (scan_enable),
        .frame_start           (frame_start),
        .frame_swap            (frame_swap),
        .sweep_done            (sweep_done),
        .back_idle             (back_idle),
        .divider_done          (divider_done),
        .key_shift             (key_shift),
        .lookup_enable         (lookup_enable),
        .lookup_set            (lookup_set),
        .successor_valid       (successor_valid),
        .successor_cost        (successor_cost),
        .successor_dest        (successor_dest),
        .successor_olabel      (successor_olabel),
        .successor_wlink       (successor_wlink),
        .successor_wlink_valid (successor_wlink_valid),
        .successor_take        (successor_take),
        .datapath_busy         (datapath_busy),
        .beam_level            (beam_level),
        .test_level            (test_level),
        .test_fire             (test_fire),
        .beam_pass             (beam_pass),
        .current_bank          (current_bank),
        .next_token_enable     (next_token_enable),
        .next_token_write      (next_token_write),
        .next_token_address    (next_token_address),
        .next_token_write_data (next_token_write_data),
        .next_token_write_mask (next_token_write_mask),
        .next_token_read_data  (next_token_read_data),
        .slot_ready            (slot_ready),
        .slot                  (slot),
        .all_live              (all_live),
        .record_write          (record_write),
        .record_word           (record_word),
        .record_pred           (record_pred),
        .record_pred_valid     (record_pred_valid),
        .record_cost           (record_cost),
        .mark_enable           (mark_enable),
        .mark_slot             (mark_slot),
        .record_wait           (record_wait),
        .record_drop           (record_drop),
        .wlr_busy              (wlr_busy),
        .current_bin_head      (current_bin_head),
        .current_bin_count     (current_bin_count),
        .current_best_cost     (current_best_cost),
        .current_empty         (current_empty),
        .best_node             (best_node),
        .best_cost_word        (best_cost_word),
        .token_count           (token_count),
        .counter_pruned        (counter_pruned),
        .counter_merged        (counter_merged),
        .counter_merge_dropped (counter_merge_dropped),
        .counter_pushed        (counter_pushed),
        .counter_replaced      (counter_replaced),
        .counter_dropped_full  (counter_dropped_full),
        .counter_set_conflicts (counter_set_conflicts),
        .counter_moved         (counter_moved),
        .counter_wlr_dropped   (counter_wlr_dropped)
    );

    token_store u_token_store (
        .clk                   (engine_clk),
        .rst_n                 (clk_rst_n),
        .current_bank          (current_bank),
        .token_read_enable     (token_read_enable),
        .token_read_index      (token_read_index),
        .token_read_data       (token_read_data),
        .next_token_enable     (next_token_enable),
        .next_token_write      (next_token_write),
        .next_token_address    (next_token_address),
        .next_token_write_data (next_token_write_data),
        .next_token_write_mask (next_token_write_mask),
        .next_token_read_data  (next_token_read_data)
    );

    // the host drains records between frames, so this unit keeps the free-running clock
    wlr_unit u_wlr_unit (
        .clk               (clk),
        .rst_n             (clk_rst_n),
        .engine_clear      (engine_clear),
        .scan_enable       (scan_enable),
        .frame_swap        (frame_swap),
        .frame_number      (frame_number),
        .slot_ready        (slot_ready),
        .slot              (slot),
        .all_live          (all_live),
        .record_write      (record_write),
        .record_word       (record_word),
        .record_pred       (record_pred),
        .record_pred_valid (record_pred_valid),
        .record_cost       (record_cost),
        .mark_enable       (mark_enable),
        .mark_slot         (mark_slot),
        .record_wait       (record_wait),
        .record_drop       (record_drop),
        .wlr_busy          (wlr_busy),
        .wlr_pop           (wlr_pop),
        .wlr_count         (wlr_count),
        .wlr_head          (wlr_head),
        .wlr_record        (wlr_record),
        .wlr_stalled       (wlr_stalled),
        .record_written    (record_written),
        .record_dropped    (record_dropped)
    );

endmodule
