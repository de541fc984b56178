module insert_unit (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         engine_clear,
    input  wire         scan_enable,

    input  wire         frame_start,
    input  wire         frame_swap,
    output wire         sweep_done,
    output wire         back_idle,
    input  wire         divider_done,
    input  wire [3:0]   key_shift,

    input  wire         lookup_enable,
    input  wire [9:0]   lookup_set,

    input  wire         successor_valid,
    input  wire [15:0]  successor_cost,
    input  wire [23:0]  successor_dest,
    input  wire [15:0]  successor_olabel,
    input  wire [9:0]   successor_wlink,
    input  wire         successor_wlink_valid,
    output wire         successor_take,
    input  wire         datapath_busy,

    input  wire [6:0]   beam_level,
    output wire [6:0]   test_level,
    output wire         test_fire,
    input  wire         beam_pass,

    output reg          current_bank,
    output wire         next_token_enable,
    output wire         next_token_write,
    output wire [10:0]  next_token_address,
    output wire [63:0]  next_token_write_data,
    output wire [63:0]  next_token_write_mask,
    input  wire [63:0]  next_token_read_data,

    input  wire         slot_ready,
    input  wire [9:0]   slot,
    input  wire         all_live,
    output wire         record_write,
    output wire [15:0]  record_word,
    output wire [9:0]   record_pred,
    output wire         record_pred_valid,
    output wire [15:0]  record_cost,
    output wire         mark_enable,
    output wire [9:0]   mark_slot,
    output wire         record_wait,
    output wire         record_drop,
    input  wire         wlr_busy,

    output wire [351:0] current_bin_head,
    output wire [383:0] current_bin_count,
    output reg  [15:0]  current_best_cost,
    output reg          current_empty,

    output reg  [23:0]  best_node,
    output reg  [26:0]  best_cost_word,
    output reg  [11:0]  token_count,
    output reg  [31:0]  counter_pruned,
    output reg  [31:0]  counter_merged,
    output reg  [31:0]  counter_merge_dropped,
    output reg  [31:0]  counter_pushed,
    output reg  [31:0]  counter_replaced,
    output reg  [31:0]  counter_dropped_full,
    output reg  [31:0]  counter_set_conflicts,
    output reg  [31:0]  counter_moved,
    output reg  [31:0]  counter_wlr_dropped
);

    localparam [63:0] MERGE_MASK = 64'h2003ffffff000000;
    localparam [63:0] NEXT_MASK = 64'h1ffc000000000000;

    // hash write ports
    reg          hash_write0;
    reg          hash_write1;
    reg  [9:0]   hash_address0;
    reg  [9:0]   hash_address1;
    reg  [31:0]  hash_data0;
    reg  [31:0]  hash_data1;
    wire [31:0]  way0_data;
    wire [31:0]  way1_data;

    reg          sweep_active;
    reg  [9:0]   sweep_index;

    // lookup tracking
    reg          read_seen;
    reg  [9:0]   read_set;
    reg          read_fix0;
    reg          read_fix1;
    reg  [31:0]  read_fix_data0;
    reg  [31:0]  read_fix_data1;
    reg          score_seen;
    reg  [9:0]   score_set;
    reg          score_fix0;
    reg          score_fix1;
    reg  [31:0]  score_fix_data0;
    reg  [31:0]  score_fix_data1;
    wire [31:0]  score_way0;
    wire [31:0]  score_way1;
    wire [31:0]  in_way0;
    wire [31:0]  in_way1;

    // lookup copies of the successors waiting in the datapath queue
    reg  [1:0]   queue_count;
    reg  [29:0]  queue_set;
    reg  [95:0]  queue_way0;
    reg  [95:0]  queue_way1;
    wire [95:0]  fixed_way0;
    wire [95:0]  fixed_way1;
    wire         from_queue;
    wire         pop;
    wire         push;
    wire [1:0]   push_position;

    // successor under decision
    wire         stage_valid;
    wire [31:0]  stage_way0;
    wire [31:0]  stage_way1;
    wire [15:0]  stage_cost;
    wire [15:0]  shifted_cost;
    wire [5:0]   stage_key;
    wire [4:0]   stage_bin;
    wire [23:0]  stage_dest;
    wire [15:0]  stage_olabel;
    wire [9:0]   stage_wlink;
    wire         stage_wlink_valid;
    wire [9:0]   stage_set;
    wire [13:0]  stage_tag;

    wire         hit0;
    wire         hit1;
    wire         hit;
    wire [10:0]  entry_index;
    wire [5:0]   entry_key;
    wire         improve;
    wire         full;
    wire         is_merge;
    wire         is_merge_dropped;
    wire         is_new;
    wire         is_push;
    wire         is_full_miss;
    wire         victim_placed;
    wire         victim_better;
    wire         is_replace;
    wire         is_dropped_full;
    wire         writes;
    wire         needs_record;
    wire         is_wlr_dropped;
    wire         waits_record;
    wire         waits_victim;
    wire         fire;
    wire         commit;
    wire         do_merge;
    wire         do_push;
    wire         do_replace;
    wire         do_insert;
    wire [9:0]   wout;
    wire         wout_valid;
    wire [10:0]  insert_index;

    wire         victim_here0;
    wire         victim_here1;
    wire         victim_else0;
    wire         victim_else1;
    wire         free0;
    wire         free1;
    wire         insert0;
    wire         insert1;
    wire         conflict;
    wire         invalidate0;
    wire         invalidate1;
    wire [31:0]  new_entry;

    // bin tables
    wire [351:0] next_head;
    wire [383:0] next_count;
    reg  [351:0] held_head;
    reg  [383:0] held_count;
    reg  [11:0]  total;
    wire [31:0]  bin_used;
    reg  [10:0]  stage_bin_head;
    reg  [10:0]  move_bin_head;
    wire         table_clear;
    wire         push_enable;
    wire [4:0]   push_bin;
    wire [10:0]  push_index;
    wire         pop_enable;
    wire         current_enable;
    wire         current_clk;

    // victim queue, slot 0 the victim, then the tokens after it in victim order
    localparam integer ORDER_DEPTH = 3;

    reg  [ORDER_DEPTH-1:0]    order_valid;
    reg  [11*ORDER_DEPTH-1:0] order_index;
    reg  [10*ORDER_DEPTH-1:0] order_set;
    reg  [16*ORDER_DEPTH-1:0] order_cost;
    reg  [11*ORDER_DEPTH-1:0] order_next;
    reg  [ORDER_DEPTH-1:0]    order_has;
    reg  [ORDER_DEPTH-1:0]    order_way;
    reg  [5*ORDER_DEPTH-1:0]  order_bin;
    reg  [5*ORDER_DEPTH-1:0]  order_level;
    reg  [ORDER_DEPTH-1:0]    order_new_valid;
    reg  [11*ORDER_DEPTH-1:0] order_new_index;
    reg  [10*ORDER_DEPTH-1:0] order_new_set;
    reg  [16*ORDER_DEPTH-1:0] order_new_cost;
    reg  [11*ORDER_DEPTH-1:0] order_new_next;
    reg  [ORDER_DEPTH-1:0]    order_new_has;
    reg  [ORDER_DEPTH-1:0]    order_new_way;
    reg  [5*ORDER_DEPTH-1:0]  order_new_bin;
    reg  [5*ORDER_DEPTH-1:0]  order_new_level;
    reg  [ORDER_DEPTH-1:0]    order_shifted_valid;
    reg  [11*ORDER_DEPTH-1:0] order_shifted_index;
    reg  [10*ORDER_DEPTH-1:0] order_shifted_set;
    reg  [16*ORDER_DEPTH-1:0] order_shifted_cost;
    reg  [11*ORDER_DEPTH-1:0] order_shifted_next;
    reg  [ORDER_DEPTH-1:0]    order_shifted_has;
    reg  [ORDER_DEPTH-1:0]    order_shifted_way;
    reg  [5*ORDER_DEPTH-1:0]  order_shifted_bin;
    reg  [5*ORDER_DEPTH-1:0]  order_shifted_level;
    reg  [ORDER_DEPTH-1:0]    order_shifted_after;
    reg          filed_insert;
    reg          filed_fits;

    wire         victim_valid;
    wire [10:0]  victim_index;
    wire [9:0]   victim_set;
    wire [15:0]  victim_cost;
    wire [10:0]  victim_next;
    wire         victim_has;
    wire         victim_way;
    wire [4:0]   victim_bin;
    wire [4:0]   victim_level_bin;
    wire         victim_pop;
    wire         victim_file;
    wire [10:0]  filed_index;
    wire [10:0]  filed_next;
    wire [9:0]   filed_set;
    wire [15:0]  filed_cost;
    wire         filed_has;
    wire         filed_way;
    wire [4:0]   filed_bin;

    // read target
    wire         known;
    reg  [4:0]   last_bin;
    reg  [10:0]  last_next;
    reg  [3:0]   last_same;
    reg  [5:0]   lower_limit;
    reg  [11:0]  last_count;
    reg          lower_any;
    reg  [4:0]   lower_bin;
    reg  [10:0]  lower_head;
    wire         last_more;
    wire         target_any;
    wire         room;
    wire [10:0]  target_index;
    wire [4:0]   target_bin;
    wire [15:0]  fetched_cost;
    wire [15:0]  fetched_shifted;
    wire [4:0]   fetched_level_bin;
    wire         move;
    reg          fetch_issue;
    reg          fetch_wait;
    reg  [10:0]  fetch_index;
    reg  [4:0]   fetch_bin;
    reg          fetch_fix;
    reg  [15:0]  fetch_fix_cost;
    wire         fetch_start;
    wire         merge_fetched;

    // token write
    wire         token_write;
    wire [10:0]  token_address;
    wire [10:0]  token_next;
    wire [63:0]  token_data;

    // best and counters
    reg          best_valid;
    reg  [23:0]  best_live_node;
    reg  [15:0]  best_live_cost;
    reg  [9:0]   best_live_wlink;
    reg          best_live_wlink_valid;
    wire         best_improve;
    reg  [31:0]  count_pruned;
    reg  [31:0]  count_merged;
    reg  [31:0]  count_merge_dropped;
    reg  [31:0]  count_pushed;
    reg  [31:0]  count_replaced;
    reg  [31:0]  count_dropped_full;
    reg  [31:0]  count_set_conflicts;
    reg  [31:0]  count_moved;
    reg  [31:0]  count_wlr_dropped;

    integer b;
    integer q;

    // hash ways
    bagley_sram_2p_1024x32 u_way0 (
        .clk           (clk),
        .read_enable   (lookup_enable),
        .read_address  (lookup_set),
        .read_data     (way0_data),
        .write_enable  (hash_write0),
        .write_address (hash_address0),
        .write_data    (hash_data0)
    );

    bagley_sram_2p_1024x32 u_way1 (
        .clk           (clk),
        .read_enable   (lookup_enable),
        .read_address  (lookup_set),
        .read_data     (way1_data),
        .write_enable  (hash_write1),
        .write_address (hash_address1),
        .write_data    (hash_data1)
    );

    // frame start sweep
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active <= 1'b0;
            sweep_index <= 10'd0;
        end else if (engine_clear) begin
            sweep_active <= 1'b0;
            sweep_index <= 10'd0;
        end else if (frame_start) begin
            sweep_active <= 1'b1;
            sweep_index <= 10'd0;
        end else if (sweep_active) begin
            sweep_index <= sweep_index + 10'd1;
            if (sweep_index == 10'd1023) begin
                sweep_active <= 1'b0;
            end
        end
    end

    assign sweep_done = !sweep_active & divider_done & !frame_start;

    // lookup forwarding
    // a lookup reads the ways at the edge that ends its issue cycle, so every hash
    // write presented from that cycle on is folded into the successor's copy
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_seen <= 1'b0;
            read_set <= 10'd0;
            read_fix0 <= 1'b0;
            read_fix1 <= 1'b0;
            read_fix_data0 <= 32'd0;
            read_fix_data1 <= 32'd0;
            score_seen <= 1'b0;
            score_set <= 10'd0;
            score_fix0 <= 1'b0;
            score_fix1 <= 1'b0;
            score_fix_data0 <= 32'd0;
            score_fix_data1 <= 32'd0;
        end else begin
            read_seen <= lookup_enable & !engine_clear;
            read_set <= lookup_set;
            read_fix0 <= hash_write0 & (hash_address0 == lookup_set);
            read_fix1 <= hash_write1 & (hash_address1 == lookup_set);
            read_fix_data0 <= hash_data0;
            read_fix_data1 <= hash_data1;
            score_seen <= read_seen & !engine_clear;
            score_set <= read_set;
            if (hash_write0 & (hash_address0 == read_set)) begin
                score_fix0 <= 1'b1;
                score_fix_data0 <= hash_data0;
            end else begin
                score_fix0 <= read_fix0;
                score_fix_data0 <= read_fix_data0;
            end
            if (hash_write1 & (hash_address1 == read_set)) begin
                score_fix1 <= 1'b1;
                score_fix_data1 <= hash_data1;
            end else begin
                score_fix1 <= read_fix1;
                score_fix_data1 <= read_fix_data1;
            end
        end
    end

    assign score_way0 = score_fix0 ? score_fix_data0 : way0_data;
    assign score_way1 = score_fix1 ? score_fix_data1 : way1_data;
    assign in_way0 = (hash_write0 & (hash_address0 == score_set)) ? hash_data0 : score_way0;
    assign in_way1 = (hash_write1 & (hash_address1 == score_set)) ? hash_data1 : score_way1;

    // queue
    // the datapath keeps the successors that were not taken in their first cycle,
    // and this copy keeps their hash ways in step with the writes that follow
    assign from_queue = queue_count != 2'd0;
    assign pop = from_queue & fire;
    assign push = score_seen & (from_queue | !fire);
    assign push_position = queue_count - {1'b0, pop};
    assign successor_take = fire;

    genvar e;
    generate
        for (e = 0; e < 3; e = e + 1) begin : g_queue
            wire [9:0]  entry_set;
            wire [9:0]  kept_set;
            wire [31:0] kept_way0;
            wire [31:0] kept_way1;

            assign entry_set = queue_set[10*e +: 10];
            assign fixed_way0[32*e +: 32] = (hash_write0 & (hash_address0 == entry_set)) ? hash_data0 : queue_way0[32*e +: 32];
            assign fixed_way1[32*e +: 32] = (hash_write1 & (hash_address1 == entry_set)) ? hash_data1 : queue_way1[32*e +: 32];

            if (e < 2) begin : g_shift
                assign kept_set = pop ? queue_set[10*(e+1) +: 10] : entry_set;
                assign kept_way0 = pop ? fixed_way0[32*(e+1) +: 32] : fixed_way0[32*e +: 32];
                assign kept_way1 = pop ? fixed_way1[32*(e+1) +: 32] : fixed_way1[32*e +: 32];
            end else begin : g_last
                assign kept_set = entry_set;
                assign kept_way0 = fixed_way0[32*e +: 32];
                assign kept_way1 = fixed_way1[32*e +: 32];
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    queue_set[10*e +: 10] <= 10'd0;
                    queue_way0[32*e +: 32] <= 32'd0;
                    queue_way1[32*e +: 32] <= 32'd0;
                end else if (push & (push_position == e)) begin
                    queue_set[10*e +: 10] <= score_set;
                    queue_way0[32*e +: 32] <= in_way0;
                    queue_way1[32*e +: 32] <= in_way1;
                end else begin
                    queue_set[10*e +: 10] <= kept_set;
                    queue_way0[32*e +: 32] <= kept_way0;
                    queue_way1[32*e +: 32] <= kept_way1;
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
        end else if (engine_clear) begin
            queue_count <= 2'd0;
        end else begin
            queue_count <= push_position + {1'b0, push};
        end
    end

    // successor under decision
    assign stage_valid = successor_valid;
    assign stage_cost = successor_cost;
    assign stage_dest = successor_dest;
    assign stage_olabel = successor_olabel;
    assign stage_wlink = successor_wlink;
    assign stage_wlink_valid = successor_wlink_valid;
    assign stage_set = from_queue ? queue_set[9:0] : score_set;
    assign stage_tag = successor_dest[23:10];
    assign stage_way0 = from_queue ? queue_way0[31:0] : score_way0;
    assign stage_way1 = from_queue ? queue_way1[31:0] : score_way1;
    assign shifted_cost = stage_cost >> key_shift;
    assign stage_key = (shifted_cost > 16'd63) ? 6'd63 : shifted_cost[5:0];
    assign stage_bin = stage_key[5:1];

    // beam test
    assign test_level = beam_level;
    assign test_fire = fire;

    // lookup result
    assign hit0 = stage_way0[31] & (stage_way0[30:17] == stage_tag);
    assign hit1 = stage_way1[31] & (stage_way1[30:17] == stage_tag);
    assign hit = hit0 | hit1;
    assign entry_index = hit0 ? stage_way0[16:6] : stage_way1[16:6];
    assign entry_key = hit0 ? stage_way0[5:0] : stage_way1[5:0];
    assign improve = stage_key < entry_key;
    assign full = total[11];

    // action
    assign is_merge = beam_pass & hit & improve;
    assign is_merge_dropped = beam_pass & hit & !improve;
    assign is_new = beam_pass & !hit;
    assign is_push = is_new & !full;
    assign is_full_miss = is_new & full;
    assign victim_placed = victim_valid & !(victim_level_bin < victim_bin);
    assign victim_better = stage_cost < victim_cost;
    assign is_replace = is_full_miss & victim_placed & victim_better;
    assign is_dropped_full = is_full_miss & victim_placed & !victim_better;
    assign writes = is_merge | is_push | is_replace;
    assign needs_record = writes & (stage_olabel != 16'd0);
    assign is_wlr_dropped = needs_record & all_live;
    assign waits_record = needs_record & !all_live & !slot_ready;
    assign waits_victim = is_full_miss & !victim_placed;
    assign fire = stage_valid & !waits_victim & !waits_record;
    assign commit = fire & writes & !is_wlr_dropped;
    assign do_merge = commit & is_merge;
    assign do_push = commit & is_push;
    assign do_replace = commit & is_replace;
    assign do_insert = do_push | do_replace;
    assign wout = needs_record ? slot : stage_wlink;
    assign wout_valid = needs_record | stage_wlink_valid;
    assign insert_index = do_push ? total[10:0] : victim_index;

    // word-link records
    assign record_write = commit & needs_record;
    assign record_word = stage_olabel;
    assign record_pred = stage_wlink;
    assign record_pred_valid = stage_wlink_valid;
    assign record_cost = stage_cost;
    assign mark_enable = commit & !needs_record & stage_wlink_valid;
    assign mark_slot = stage_wlink;
    assign record_wait = stage_valid & waits_record & !waits_victim;
    assign record_drop = fire & is_wlr_dropped;

    // hash ways for the new entry
    // a victim entry in another set takes that way's only write port, so the
    // way is not offered to the survivor
    assign victim_here0 = victim_has & !victim_way & (victim_set == stage_set);
    assign victim_here1 = victim_has & victim_way & (victim_set == stage_set);
    assign victim_else0 = victim_has & !victim_way & (victim_set != stage_set);
    assign victim_else1 = victim_has & victim_way & (victim_set != stage_set);
    assign free0 = do_replace ? ((!stage_way0[31] | victim_here0) & !victim_else0) : !stage_way0[31];
    assign free1 = do_replace ? ((!stage_way1[31] | victim_here1) & !victim_else1) : !stage_way1[31];
    assign insert0 = do_insert & free0;
    assign insert1 = do_insert & !free0 & free1;
    assign conflict = do_insert & !free0 & !free1;
    assign invalidate0 = do_replace & victim_has & !victim_way & !insert0;
    assign invalidate1 = do_replace & victim_has & victim_way & !(insert1 & victim_here1);
    assign new_entry = {1'b1, stage_tag, do_merge ? entry_index : insert_index, stage_key};

    always @(*) begin
        if (sweep_active) begin
            hash_write0 = 1'b1;
            hash_address0 = sweep_index;
            hash_data0 = 32'd0;
            hash_write1 = 1'b1;
            hash_address1 = sweep_index;
            hash_data1 = 32'd0;
        end else begin
            hash_write0 = (do_merge & hit0) | insert0 | invalidate0;
            hash_address0 = invalidate0 ? victim_set : stage_set;
            hash_data0 = invalidate0 ? 32'd0 : new_entry;
            hash_write1 = (do_merge & !hit0) | insert1 | invalidate1;
            hash_address1 = invalidate1 ? victim_set : stage_set;
            hash_data1 = invalidate1 ? 32'd0 : new_entry;
        end
    end

    // bin tables
    assign table_clear = engine_clear | frame_start | frame_swap;

    genvar k;
    generate
        for (k = 0; k < 32; k = k + 1) begin : g_bin_used
            assign bin_used[k] = next_count[12*k +: 12] != 12'd0;
        end
    endgenerate

    always @(*) begin
        stage_bin_head = 11'd0;
        move_bin_head = 11'd0;
        for (b = 0; b < 32; b = b + 1) begin
            if (stage_bin == b[4:0]) begin
                stage_bin_head = next_head[11*b +: 11];
            end
            if (victim_level_bin == b[4:0]) begin
                move_bin_head = next_head[11*b +: 11];
            end
        end
    end

    assign push_enable = do_insert | move;
    assign push_bin = move ? victim_level_bin : stage_bin;
    assign push_index = move ? victim_index : insert_index;
    assign pop_enable = do_replace | move;

    generate
        for (k = 0; k < 32; k = k + 1) begin : g_bin
            wire        pushed;
            wire        popped;
            wire        bin_enable;
            wire        bin_clk;
            reg  [10:0] head;
            reg  [11:0] count;

            assign pushed = push_enable & (push_bin == k);
            assign popped = pop_enable & (victim_bin == k);
            assign bin_enable = pushed | popped | table_clear;
            assign next_head[11*k +: 11] = head;
            assign next_count[12*k +: 12] = count;

            bagley_clock_gate u_gate (
                .clk         (clk),
                .enable      (bin_enable),
                .scan_enable (scan_enable),
                .gated_clk   (bin_clk)
            );

            always @(posedge bin_clk or negedge rst_n) begin
                if (!rst_n) begin
                    head <= 11'd0;
                    count <= 12'd0;
                end else if (table_clear) begin
                    head <= 11'd0;
                    count <= 12'd0;
                end else begin
                    head <= pushed ? push_index : victim_next;
                    if (pushed & !popped) begin
                        count <= count + 12'd1;
                    end else if (popped & !pushed) begin
                        count <= count - 12'd1;
                    end
                end
            end
        end
    endgenerate

    // current bank tables, loaded at the swap
    assign current_enable = engine_clear | frame_swap;

    bagley_clock_gate u_current_gate (
        .clk         (clk),
        .enable      (current_enable),
        .scan_enable (scan_enable),
        .gated_clk   (current_clk)
    );

    always @(posedge current_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_head <= 352'd0;
            held_count <= 384'd0;
        end else if (engine_clear) begin
            held_head <= 352'd0;
            held_count <= 384'd0;
        end else begin
            held_head <= next_head;
            held_count <= next_count;
        end
    end

    assign current_bin_head = held_head;
    assign current_bin_count = held_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total <= 12'd0;
        end else if (table_clear) begin
            total <= 12'd0;
        end else if (do_push) begin
            total <= total + 12'd1;
        end
    end

    // victim queue
    assign victim_valid = order_valid[0];
    assign victim_index = order_index[10:0];
    assign victim_set = order_set[9:0];
    assign victim_cost = order_cost[15:0];
    assign victim_next = order_next[10:0];
    assign victim_has = order_has[0];
    assign victim_way = order_way[0];
    assign victim_bin = order_bin[4:0];
    assign victim_level_bin = order_level[4:0];

    assign fetched_cost = merge_fetched ? stage_cost : (fetch_fix ? fetch_fix_cost : next_token_read_data[39:24]);
    assign fetched_shifted = fetched_cost >> key_shift;
    assign fetched_level_bin = (fetched_shifted > 16'd63) ? 5'd31 : fetched_shifted[5:1];
    assign move = stage_valid & is_full_miss & victim_valid & (victim_level_bin < victim_bin);
    assign token_write = do_merge | do_insert;
    assign merge_fetched = do_merge & (entry_index == fetch_index) & (fetch_issue | fetch_wait);

    // token filed by a push, a replacement or a move
    assign victim_pop = do_replace | move;
    assign victim_file = do_insert | move;
    assign filed_index = move ? victim_index : insert_index;
    assign filed_next = move ? move_bin_head : token_next;
    assign filed_set = move ? victim_set : stage_set;
    assign filed_cost = move ? victim_cost : stage_cost;
    assign filed_has = move ? victim_has : (insert0 | insert1);
    assign filed_way = move ? victim_way : insert1;
    assign filed_bin = move ? victim_level_bin : stage_bin;

    // read target: the token after the last held one, the arriving record included
    assign known = order_valid[0] | fetch_wait;

    always @(*) begin
        last_bin = 5'd0;
        last_next = 11'd0;
        for (q = 0; q < ORDER_DEPTH; q = q + 1) begin
            if (order_valid[q]) begin
                last_bin = order_bin[5*q +: 5];
                last_next = order_next[11*q +: 11];
            end
        end
        if (fetch_wait) begin
            last_bin = fetch_bin;
            last_next = next_token_read_data[60:50];
        end
        last_same = {3'd0, fetch_wait};
        for (q = 0; q < ORDER_DEPTH; q = q + 1) begin
            if (order_valid[q] & (order_bin[5*q +: 5] == last_bin)) begin
                last_same = last_same + 4'd1;
            end
        end
        lower_limit = known ? {1'b0, last_bin} : 6'd32;
        last_count = 12'd0;
        lower_any = 1'b0;
        lower_bin = 5'd0;
        for (b = 0; b < 32; b = b + 1) begin
            if (last_bin == b[4:0]) begin
                last_count = next_count[12*b +: 12];
            end
            if (bin_used[b] & (b[5:0] < lower_limit)) begin
                lower_any = 1'b1;
                lower_bin = b[4:0];
            end
        end
        lower_head = 11'd0;
        for (b = 0; b < 32; b = b + 1) begin
            if (lower_bin == b[4:0]) begin
                lower_head = next_head[11*b +: 11];
            end
        end
    end

    assign last_more = known & (last_count != {8'd0, last_same});
    assign target_any = last_more | lower_any;
    assign target_index = last_more ? last_next : lower_head;
    assign target_bin = last_more ? last_bin : lower_bin;
    assign room = fetch_wait ? !order_valid[ORDER_DEPTH-2] : !order_valid[ORDER_DEPTH-1];
    assign fetch_start = full & room & target_any & !fetch_issue & !token_write & !move & !table_clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_issue <= 1'b0;
            fetch_wait <= 1'b0;
            fetch_index <= 11'd0;
            fetch_bin <= 5'd0;
            fetch_fix <= 1'b0;
            fetch_fix_cost <= 16'd0;
        end else if (table_clear) begin
            fetch_issue <= 1'b0;
            fetch_wait <= 1'b0;
            fetch_fix <= 1'b0;
        end else begin
            fetch_issue <= fetch_start;
            fetch_wait <= fetch_issue;
            if (fetch_start) begin
                fetch_index <= target_index;
                fetch_bin <= target_bin;
                fetch_fix <= 1'b0;
            end else if (merge_fetched) begin
                fetch_fix <= 1'b1;
                fetch_fix_cost <= stage_cost;
            end
        end
    end

    // merges, arriving record, pop, then the filed token goes before the first
    // token of a bin not above its own, held, in flight or the read target
    always @(*) begin
        order_new_valid = order_valid;
        order_new_index = order_index;
        order_new_set = order_set;
        order_new_cost = order_cost;
        order_new_next = order_next;
        order_new_has = order_has;
        order_new_way = order_way;
        order_new_bin = order_bin;
        order_new_level = order_level;
        for (q = 0; q < ORDER_DEPTH; q = q + 1) begin
            if (do_merge & order_valid[q] & (order_index[11*q +: 11] == entry_index)) begin
                order_new_cost[16*q +: 16] = stage_cost;
                order_new_level[5*q +: 5] = stage_bin;
            end
            if (fetch_wait & !order_valid[q] & ((q == 0) || order_valid[(q == 0) ? 0 : q - 1])) begin
                order_new_valid[q] = 1'b1;
                order_new_index[11*q +: 11] = fetch_index;
                order_new_set[10*q +: 10] = next_token_read_data[9:0] ^ next_token_read_data[19:10];
                order_new_cost[16*q +: 16] = fetched_cost;
                order_new_next[11*q +: 11] = next_token_read_data[60:50];
                order_new_has[q] = next_token_read_data[62];
                order_new_way[q] = next_token_read_data[63];
                order_new_bin[5*q +: 5] = fetch_bin;
                order_new_level[5*q +: 5] = fetched_level_bin;
            end
        end

        if (victim_pop) begin
            order_shifted_valid = {1'b0, order_new_valid[ORDER_DEPTH-1:1]};
            order_shifted_index = {11'd0, order_new_index[11*ORDER_DEPTH-1:11]};
            order_shifted_set = {10'd0, order_new_set[10*ORDER_DEPTH-1:10]};
            order_shifted_cost = {16'd0, order_new_cost[16*ORDER_DEPTH-1:16]};
            order_shifted_next = {11'd0, order_new_next[11*ORDER_DEPTH-1:11]};
            order_shifted_has = {1'b0, order_new_has[ORDER_DEPTH-1:1]};
            order_shifted_way = {1'b0, order_new_way[ORDER_DEPTH-1:1]};
            order_shifted_bin = {5'd0, order_new_bin[5*ORDER_DEPTH-1:5]};
            order_shifted_level = {5'd0, order_new_level[5*ORDER_DEPTH-1:5]};
        end else begin
            order_shifted_valid = order_new_valid;
            order_shifted_index = order_new_index;
            order_shifted_set = order_new_set;
            order_shifted_cost = order_new_cost;
            order_shifted_next = order_new_next;
            order_shifted_has = order_new_has;
            order_shifted_way = order_new_way;
            order_shifted_bin = order_new_bin;
            order_shifted_level = order_new_level;
        end
        filed_fits = !target_any | !(target_bin > filed_bin);
        filed_insert = filed_fits;
        for (q = 0; q < ORDER_DEPTH; q = q + 1) begin
            order_shifted_after[q] = order_shifted_valid[q] & (order_shifted_bin[5*q +: 5] > filed_bin);
            if (order_shifted_valid[q] & !order_shifted_after[q]) begin
                filed_insert = 1'b1;
            end
        end

        if (victim_file) begin
            for (q = 0; q < ORDER_DEPTH; q = q + 1) begin
                if (order_shifted_after[q] | !filed_insert) begin
                    order_new_valid[q] = order_shifted_valid[q];
                    order_new_index[11*q +: 11] = order_shifted_index[11*q +: 11];
                    order_new_set[10*q +: 10] = order_shifted_set[10*q +: 10];
                    order_new_cost[16*q +: 16] = order_shifted_cost[16*q +: 16];
                    order_new_next[11*q +: 11] = order_shifted_next[11*q +: 11];
                    order_new_has[q] = order_shifted_has[q];
                    order_new_way[q] = order_shifted_way[q];
                    order_new_bin[5*q +: 5] = order_shifted_bin[5*q +: 5];
                    order_new_level[5*q +: 5] = order_shifted_level[5*q +: 5];
                end else if ((q == 0) || order_shifted_after[(q == 0) ? 0 : q - 1]) begin
                    order_new_valid[q] = 1'b1;
                    order_new_index[11*q +: 11] = filed_index;
                    order_new_set[10*q +: 10] = filed_set;
                    order_new_cost[16*q +: 16] = filed_cost;
                    order_new_next[11*q +: 11] = filed_next;
                    order_new_has[q] = filed_has;
                    order_new_way[q] = filed_way;
                    order_new_bin[5*q +: 5] = filed_bin;
                    order_new_level[5*q +: 5] = filed_bin;
                end else begin
                    order_new_valid[q] = order_shifted_valid[q - 1];
                    order_new_index[11*q +: 11] = order_shifted_index[11*(q-1) +: 11];
                    order_new_set[10*q +: 10] = order_shifted_set[10*(q-1) +: 10];
                    order_new_cost[16*q +: 16] = order_shifted_cost[16*(q-1) +: 16];
                    order_new_next[11*q +: 11] = order_shifted_next[11*(q-1) +: 11];
                    order_new_has[q] = order_shifted_has[q - 1];
                    order_new_way[q] = order_shifted_way[q - 1];
                    order_new_bin[5*q +: 5] = order_shifted_bin[5*(q-1) +: 5];
                    order_new_level[5*q +: 5] = order_shifted_level[5*(q-1) +: 5];
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_valid <= {ORDER_DEPTH{1'b0}};
            order_index <= {11*ORDER_DEPTH{1'b0}};
            order_set <= {10*ORDER_DEPTH{1'b0}};
            order_cost <= {16*ORDER_DEPTH{1'b0}};
            order_next <= {11*ORDER_DEPTH{1'b0}};
            order_has <= {ORDER_DEPTH{1'b0}};
            order_way <= {ORDER_DEPTH{1'b0}};
            order_bin <= {5*ORDER_DEPTH{1'b0}};
            order_level <= {5*ORDER_DEPTH{1'b0}};
        end else if (table_clear) begin
            order_valid <= {ORDER_DEPTH{1'b0}};
        end else begin
            order_valid <= order_new_valid;
            order_index <= order_new_index;
            order_set <= order_new_set;
            order_cost <= order_new_cost;
            order_next <= order_new_next;
            order_has <= order_new_has;
            order_way <= order_new_way;
            order_bin <= order_new_bin;
            order_level <= order_new_level;
        end
    end

    // next bank token port
    assign token_next = (do_replace & (stage_bin == victim_bin)) ? victim_next : stage_bin_head;
    assign token_address = do_merge ? entry_index : insert_index;
    assign token_data = {insert1, insert0 | insert1, wout_valid, token_next, wout, stage_cost, stage_dest};

    assign next_token_enable = token_write | move | fetch_start;
    assign next_token_write = token_write | move;
    assign next_token_address = token_write ? token_address : (move ? victim_index : target_index);
    assign next_token_write_data = move ? {3'd0, move_bin_head, 50'd0} : token_data;
    assign next_token_write_mask = move ? NEXT_MASK : (do_merge ? MERGE_MASK : {64{1'b1}});

    // best token
    assign best_improve = commit & (!best_valid | (stage_cost < best_live_cost));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_valid <= 1'b0;
            best_live_node <= 24'd0;
            best_live_cost <= 16'd0;
            best_live_wlink <= 10'd0;
            best_live_wlink_valid <= 1'b0;
        end else if (table_clear) begin
            best_valid <= 1'b0;
        end else if (best_improve) begin
            best_valid <= 1'b1;
            best_live_node <= stage_dest;
            best_live_cost <= stage_cost;
            best_live_wlink <= wout;
            best_live_wlink_valid <= wout_valid;
        end
    end

    // frame counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_pruned <= 32'd0;
            count_merged <= 32'd0;
            count_merge_dropped <= 32'd0;
            count_pushed <= 32'd0;
            count_replaced <= 32'd0;
            count_dropped_full <= 32'd0;
            count_set_conflicts <= 32'd0;
            count_moved <= 32'd0;
            count_wlr_dropped <= 32'd0;
        end else if (engine_clear | frame_start) begin
            count_pruned <= 32'd0;
            count_merged <= 32'd0;
            count_merge_dropped <= 32'd0;
            count_pushed <= 32'd0;
            count_replaced <= 32'd0;
            count_dropped_full <= 32'd0;
            count_set_conflicts <= 32'd0;
            count_moved <= 32'd0;
            count_wlr_dropped <= 32'd0;
        end else begin
            if (fire & !beam_pass) begin
                count_pruned <= count_pruned + 32'd1;
            end
            if (do_merge) begin
                count_merged <= count_merged + 32'd1;
            end
            if (fire & is_merge_dropped) begin
                count_merge_dropped <= count_merge_dropped + 32'd1;
            end
            if (do_push) begin
                count_pushed <= count_pushed + 32'd1;
            end
            if (do_replace) begin
                count_replaced <= count_replaced + 32'd1;
            end
            if (fire & is_dropped_full) begin
                count_dropped_full <= count_dropped_full + 32'd1;
            end
            if (conflict) begin
                count_set_conflicts <= count_set_conflicts + 32'd1;
            end
            if (move) begin
                count_moved <= count_moved + 32'd1;
            end
            if (record_drop) begin
                count_wlr_dropped <= count_wlr_dropped + 32'd1;
            end
        end
    end

    // frame results, latched at the swap
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_bank <= 1'b0;
            current_best_cost <= 16'd0;
            current_empty <= 1'b1;
            best_node <= 24'd0;
            best_cost_word <= 27'd0;
            token_count <= 12'd0;
            counter_pruned <= 32'd0;
            counter_merged <= 32'd0;
            counter_merge_dropped <= 32'd0;
            counter_pushed <= 32'd0;
            counter_replaced <= 32'd0;
            counter_dropped_full <= 32'd0;
            counter_set_conflicts <= 32'd0;
            counter_moved <= 32'd0;
            counter_wlr_dropped <= 32'd0;
        end else if (engine_clear) begin
            current_bank <= 1'b0;
            current_best_cost <= 16'd0;
            current_empty <= 1'b1;
            best_node <= 24'd0;
            best_cost_word <= 27'd0;
            token_count <= 12'd0;
            counter_pruned <= 32'd0;
            counter_merged <= 32'd0;
            counter_merge_dropped <= 32'd0;
            counter_pushed <= 32'd0;
            counter_replaced <= 32'd0;
            counter_dropped_full <= 32'd0;
            counter_set_conflicts <= 32'd0;
            counter_moved <= 32'd0;
            counter_wlr_dropped <= 32'd0;
        end else if (frame_swap) begin
            current_bank <= !current_bank;
            current_best_cost <= best_valid ? best_live_cost : 16'hffff;
            current_empty <= total == 12'd0;
            best_node <= best_valid ? best_live_node : 24'd0;
            best_cost_word <= best_valid ? {best_live_wlink_valid, best_live_wlink, best_live_cost} : {11'd0, 16'hffff};
            token_count <= total;
            counter_pruned <= count_pruned;
            counter_merged <= count_merged;
            counter_merge_dropped <= count_merge_dropped;
            counter_pushed <= count_pushed;
            counter_replaced <= count_replaced;
            counter_dropped_full <= count_dropped_full;
            counter_set_conflicts <= count_set_conflicts;
            counter_moved <= count_moved;
            counter_wlr_dropped <= count_wlr_dropped;
        end
    end

    assign back_idle = !datapath_busy & !wlr_busy;

endmodule
