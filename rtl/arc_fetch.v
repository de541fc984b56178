module arc_fetch (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        engine_clear,
    input  wire        frame_start,
    input  wire        frame_swap,

    input  wire        token_valid,
    input  wire [23:0] token_node,
    input  wire [15:0] token_cost,
    input  wire [9:0]  token_wlink,
    input  wire        token_wlink_valid,
    input  wire        reader_done,
    output wire [2:0]  token_space,

    output wire        cache_request_valid,
    output wire        cache_request_pair,
    output wire        cache_request_single,
    output wire [23:0] cache_request_address,
    input  wire        cache_request_ready,
    input  wire        cache_response_valid,
    input  wire        cache_response_pair,
    input  wire        cache_response_single,
    input  wire [63:0] cache_response_data0,
    input  wire [63:0] cache_response_data1,

    output wire        arc_valid,
    output wire [23:0] arc_dest,
    output wire [11:0] arc_weight,
    output wire [11:0] arc_ilabel,
    output wire [15:0] arc_olabel,
    output wire [15:0] arc_cost,
    output wire [9:0]  arc_wlink,
    output wire        arc_wlink_valid,
    input  wire        arc_ready,

    output reg         front_done,
    output reg  [24:0] best_final_word,
    output reg  [26:0] best_final_cost_word
);

    localparam NODE_DEPTH = 3;
    localparam ARC_DEPTH = 5;

    integer i;
    integer j;
    integer k;

    // node queue holds each token until its last pair is issued
    reg  [23:0] entry_node        [0:NODE_DEPTH-1];
    reg  [15:0] entry_cost        [0:NODE_DEPTH-1];
    reg  [9:0]  entry_wlink       [0:NODE_DEPTH-1];
    reg         entry_wlink_valid [0:NODE_DEPTH-1];
    reg  [22:0] entry_first       [0:NODE_DEPTH-1];
    reg  [15:0] entry_count       [0:NODE_DEPTH-1];

    reg  [1:0]  queue_head;
    reg  [1:0]  queue_commit;
    reg  [1:0]  queue_issue;
    reg  [1:0]  queue_tail;
    reg  [2:0]  queue_total;
    reg  [2:0]  ready_count;
    reg  [2:0]  flight_count;
    reg  [2:0]  wait_count;

    // entries at the queue pointers, which stay below NODE_DEPTH
    reg  [22:0] head_entry_first;
    reg  [15:0] head_entry_count;
    reg  [26:0] head_entry_token;
    reg  [23:0] issue_entry_node;
    reg  [23:0] commit_entry_node;
    reg  [26:0] commit_entry_token;

    always @(*) begin
        head_entry_first = entry_first[NODE_DEPTH-1];
        head_entry_count = entry_count[NODE_DEPTH-1];
        head_entry_token = {entry_wlink_valid[NODE_DEPTH-1], entry_wlink[NODE_DEPTH-1], entry_cost[NODE_DEPTH-1]};
        issue_entry_node = entry_node[NODE_DEPTH-1];
        commit_entry_node = entry_node[NODE_DEPTH-1];
        commit_entry_token = {entry_wlink_valid[NODE_DEPTH-1], entry_wlink[NODE_DEPTH-1], entry_cost[NODE_DEPTH-1]};
        for (j = 0; j < NODE_DEPTH - 1; j = j + 1) begin
            if (queue_head == j[1:0]) begin
                head_entry_first = entry_first[j];
                head_entry_count = entry_count[j];
                head_entry_token = {entry_wlink_valid[j], entry_wlink[j], entry_cost[j]};
            end
            if (queue_issue == j[1:0]) begin
                issue_entry_node = entry_node[j];
            end
            if (queue_commit == j[1:0]) begin
                commit_entry_node = entry_node[j];
                commit_entry_token = {entry_wlink_valid[j], entry_wlink[j], entry_cost[j]};
            end
        end
    end

    reg         head_started;
    reg  [22:0] pair_address;
    reg  [15:0] pair_left;

    // arc buffer, slots reserved when the pair is issued
    reg  [63:0] slot_arc         [0:ARC_DEPTH-1];
    reg  [15:0] slot_cost        [0:ARC_DEPTH-1];
    reg  [9:0]  slot_wlink       [0:ARC_DEPTH-1];
    reg         slot_wlink_valid [0:ARC_DEPTH-1];

    reg  [2:0]  slot_read;
    reg  [2:0]  slot_fill;
    reg  [2:0]  slot_reserve;
    reg  [3:0]  slots_used;
    reg  [3:0]  slots_filled;

    // responses
    wire        node_response = cache_response_valid & ~cache_response_pair;
    wire        pair_response = cache_response_valid & cache_response_pair;
    wire [22:0] response_first = cache_response_data0[23:1];
    wire [15:0] response_count = cache_response_data0[39:24];
    wire [11:0] response_final = cache_response_data0[51:40];

    // pair read for the oldest token with arcs left
    wire        head_ready = (ready_count != 3'd0);
    wire        head_bypass = ~head_ready & node_response;
    wire        head_valid = head_ready | head_bypass;
    wire [22:0] head_first = head_started ? pair_address : (head_ready ? head_entry_first : response_first);
    wire [15:0] head_left = head_started ? pair_left : (head_ready ? head_entry_count : response_count);
    wire        head_zero = (head_left == 16'd0);
    wire        head_single = (head_left == 16'd1);
    wire [3:0]  pair_arcs = head_single ? 4'd1 : 4'd2;
    wire        room = (slots_used <= (ARC_DEPTH[3:0] - pair_arcs));

    // node read for the next token
    wire [2:0]  nodes_issued = ready_count + flight_count;
    wire        node_from_queue = (wait_count != 3'd0);
    wire        node_wanted = (node_from_queue | token_valid) & (nodes_issued < 3'd2);

    // the first pair of the oldest token goes as soon as its node word is in, to keep its
    // first arc early. A node read that can be issued goes ahead of the later pairs, so the
    // pairs of the next token follow with no empty slot.
    wire        pair_wanted = head_valid & ~head_zero & room & (~head_started | ~node_wanted);
    wire        head_skip = head_valid & head_zero;
    wire [23:0] node_request = node_from_queue ? issue_entry_node : token_node;

    assign cache_request_valid = pair_wanted | node_wanted;
    assign cache_request_pair = pair_wanted;
    assign cache_request_single = head_single;
    assign cache_request_address = pair_wanted ? {head_first, 1'b0} : node_request;

    wire        pair_issue = pair_wanted & cache_request_ready;
    wire        node_issue = ~pair_wanted & node_wanted & cache_request_ready;
    wire [15:0] left_after = head_left - {12'd0, pair_arcs};
    wire        head_done = (pair_issue & (left_after == 16'd0)) | head_skip;

    assign token_space = NODE_DEPTH[2:0] - queue_total;

    // node queue entries
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < NODE_DEPTH; i = i + 1) begin
                entry_node[i] <= 24'd0;
                entry_cost[i] <= 16'd0;
                entry_wlink[i] <= 10'd0;
                entry_wlink_valid[i] <= 1'b0;
                entry_first[i] <= 23'd0;
                entry_count[i] <= 16'd0;
            end
        end else begin
            if (token_valid) begin
                entry_node[queue_tail] <= token_node;
                entry_cost[queue_tail] <= token_cost;
                entry_wlink[queue_tail] <= token_wlink;
                entry_wlink_valid[queue_tail] <= token_wlink_valid;
            end
            if (node_response) begin
                entry_first[queue_commit] <= response_first;
                entry_count[queue_commit] <= response_count;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= 2'd0;
            queue_commit <= 2'd0;
            queue_issue <= 2'd0;
            queue_tail <= 2'd0;
            queue_total <= 3'd0;
            ready_count <= 3'd0;
            flight_count <= 3'd0;
            wait_count <= 3'd0;
            head_started <= 1'b0;
            pair_address <= 23'd0;
            pair_left <= 16'd0;
        end else if (engine_clear) begin
            queue_head <= 2'd0;
            queue_commit <= 2'd0;
            queue_issue <= 2'd0;
            queue_tail <= 2'd0;
            queue_total <= 3'd0;
            ready_count <= 3'd0;
            flight_count <= 3'd0;
            wait_count <= 3'd0;
            head_started <= 1'b0;
        end else begin
            if (token_valid) begin
                queue_tail <= (queue_tail == NODE_DEPTH[1:0] - 2'd1) ? 2'd0 : queue_tail + 2'd1;
            end
            if (node_issue) begin
                queue_issue <= (queue_issue == NODE_DEPTH[1:0] - 2'd1) ? 2'd0 : queue_issue + 2'd1;
            end
            if (node_response) begin
                queue_commit <= (queue_commit == NODE_DEPTH[1:0] - 2'd1) ? 2'd0 : queue_commit + 2'd1;
            end
            if (head_done) begin
                queue_head <= (queue_head == NODE_DEPTH[1:0] - 2'd1) ? 2'd0 : queue_head + 2'd1;
            end
            queue_total <= queue_total + {2'd0, token_valid} - {2'd0, head_done};
            wait_count <= wait_count + {2'd0, token_valid} - {2'd0, node_issue};
            flight_count <= flight_count + {2'd0, node_issue} - {2'd0, node_response};
            ready_count <= ready_count + {2'd0, node_response} - {2'd0, head_done};
            if (head_done) begin
                head_started <= 1'b0;
            end else if (pair_issue) begin
                head_started <= 1'b1;
                pair_address <= head_first + 23'd1;
                pair_left <= left_after;
            end
        end
    end

    // arc buffer
    wire        arc_pop = arc_valid & arc_ready;
    wire [2:0]  reserve_next = (slot_reserve == ARC_DEPTH[2:0] - 3'd1) ? 3'd0 : slot_reserve + 3'd1;
    wire [2:0]  fill_next = (slot_fill == ARC_DEPTH[2:0] - 3'd1) ? 3'd0 : slot_fill + 3'd1;
    wire [2:0]  read_next = (slot_read == ARC_DEPTH[2:0] - 3'd1) ? 3'd0 : slot_read + 3'd1;
    wire [2:0]  reserve_after = (slot_reserve >= ARC_DEPTH[2:0] - 3'd2) ? slot_reserve - (ARC_DEPTH[2:0] - 3'd2) : slot_reserve + 3'd2;
    wire [2:0]  fill_after = (slot_fill >= ARC_DEPTH[2:0] - 3'd2) ? slot_fill - (ARC_DEPTH[2:0] - 3'd2) : slot_fill + 3'd2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < ARC_DEPTH; i = i + 1) begin
                slot_arc[i] <= 64'd0;
                slot_cost[i] <= 16'd0;
                slot_wlink[i] <= 10'd0;
                slot_wlink_valid[i] <= 1'b0;
            end
        end else begin
            for (i = 0; i < ARC_DEPTH; i = i + 1) begin
                if (pair_issue & ((slot_reserve == i[2:0]) | (~head_single & (reserve_next == i[2:0])))) begin
                    slot_cost[i] <= head_entry_token[15:0];
                    slot_wlink[i] <= head_entry_token[25:16];
                    slot_wlink_valid[i] <= head_entry_token[26];
                end
                if (pair_response & (slot_fill == i[2:0])) begin
                    slot_arc[i] <= cache_response_data0;
                end
                if (pair_response & ~cache_response_single & (fill_next == i[2:0])) begin
                    slot_arc[i] <= cache_response_data1;
                end
            end
        end
    end

    wire [3:0] reserved_arcs = pair_issue ? pair_arcs : 4'd0;
    wire [3:0] filled_arcs = pair_response ? (cache_response_single ? 4'd1 : 4'd2) : 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_read <= 3'd0;
            slot_fill <= 3'd0;
            slot_reserve <= 3'd0;
            slots_used <= 4'd0;
            slots_filled <= 4'd0;
        end else if (engine_clear) begin
            slot_read <= 3'd0;
            slot_fill <= 3'd0;
            slot_reserve <= 3'd0;
            slots_used <= 4'd0;
            slots_filled <= 4'd0;
        end else begin
            if (arc_pop) begin
                slot_read <= read_next;
            end
            if (pair_response) begin
                slot_fill <= cache_response_single ? fill_next : fill_after;
            end
            if (pair_issue) begin
                slot_reserve <= head_single ? reserve_next : reserve_after;
            end
            slots_used <= slots_used + reserved_arcs - {3'd0, arc_pop};
            slots_filled <= slots_filled + filled_arcs - {3'd0, arc_pop};
        end
    end

    // oldest arc (slot_read stays below ARC_DEPTH)
    reg  [63:0] slot_head_arc;
    reg  [26:0] head_token;

    // an empty buffer hands the arriving pair straight to the back end
    wire        arc_bypass = (slots_filled == 4'd0);
    wire [63:0] head_arc = arc_bypass ? cache_response_data0 : slot_head_arc;

    always @(*) begin
        slot_head_arc = slot_arc[ARC_DEPTH-1];
        head_token = {slot_wlink_valid[ARC_DEPTH-1], slot_wlink[ARC_DEPTH-1], slot_cost[ARC_DEPTH-1]};
        for (k = 0; k < ARC_DEPTH - 1; k = k + 1) begin
            if (slot_read == k[2:0]) begin
                slot_head_arc = slot_arc[k];
                head_token = {slot_wlink_valid[k], slot_wlink[k], slot_cost[k]};
            end
        end
    end

    assign arc_valid = ~arc_bypass | pair_response;
    assign arc_dest = head_arc[23:0];
    assign arc_weight = head_arc[35:24];
    assign arc_ilabel = head_arc[47:36];
    assign arc_olabel = head_arc[63:48];
    assign arc_cost = head_token[15:0];
    assign arc_wlink = head_token[25:16];
    assign arc_wlink_valid = head_token[26];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_done <= 1'b0;
        end else begin
            front_done <= reader_done & ~token_valid & (queue_total == 3'd0) & (slots_used == 4'd0) & ~engine_clear & ~frame_start;
        end
    end

    // best final token, checked in token order as node words arrive
    wire [16:0] final_sum = {1'b0, commit_entry_token[15:0]} + {5'd0, response_final};

    reg         final_candidate;
    reg  [23:0] final_node;
    reg  [15:0] final_cost;
    reg  [9:0]  final_wlink;
    reg         final_wlink_valid;
    reg         best_found;
    reg  [23:0] best_node;
    reg  [15:0] best_cost;
    reg  [9:0]  best_wlink;
    reg         best_wlink_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_candidate <= 1'b0;
            final_node <= 24'd0;
            final_cost <= 16'd0;
            final_wlink <= 10'd0;
            final_wlink_valid <= 1'b0;
        end else begin
            final_candidate <= node_response & (response_final != 12'hfff) & ~engine_clear;
            final_node <= commit_entry_node;
            final_cost <= final_sum[16] ? 16'hffff : final_sum[15:0];
            final_wlink <= commit_entry_token[25:16];
            final_wlink_valid <= commit_entry_token[26];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_found <= 1'b0;
            best_node <= 24'd0;
            best_cost <= 16'hffff;
            best_wlink <= 10'd0;
            best_wlink_valid <= 1'b0;
        end else if (engine_clear | frame_start) begin
            best_found <= 1'b0;
            best_node <= 24'd0;
            best_cost <= 16'hffff;
            best_wlink <= 10'd0;
            best_wlink_valid <= 1'b0;
        end else if (final_candidate & (~best_found | (final_cost < best_cost))) begin
            best_found <= 1'b1;
            best_node <= final_node;
            best_cost <= final_cost;
            best_wlink <= final_wlink;
            best_wlink_valid <= final_wlink_valid;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_final_word <= 25'd0;
            best_final_cost_word <= {11'd0, 16'hffff};
        end else if (engine_clear) begin
            best_final_word <= 25'd0;
            best_final_cost_word <= {11'd0, 16'hffff};
        end else if (frame_swap) begin
            best_final_word <= {best_found, best_node};
            best_final_cost_word <= {best_wlink_valid, best_wlink, best_cost};
        end
    end

endmodule
