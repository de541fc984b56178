module datapath (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        engine_clear,
    input  wire        frame_start,
    input  wire        frame_swap,
    input  wire        held_bank,

    input  wire        arc_valid,
    input  wire [23:0] arc_dest,
    input  wire [11:0] arc_weight,
    input  wire [11:0] arc_ilabel,
    input  wire [15:0] arc_olabel,
    input  wire [15:0] arc_cost,
    input  wire [9:0]  arc_wlink,
    input  wire        arc_wlink_valid,
    output reg         arc_ready,

    output wire        score_read_enable,
    output wire        score_read_bank,
    output wire [9:0]  score_read_address,
    input  wire [63:0] score_read_data,

    output wire        lookup_enable,
    output wire [9:0]  lookup_set,

    output wire        successor_valid,
    output wire [15:0] successor_cost,
    output wire [23:0] successor_dest,
    output wire [15:0] successor_olabel,
    output wire [9:0]  successor_wlink,
    output wire        successor_wlink_valid,
    input  wire        successor_take,
    output wire        datapath_busy,

    output reg  [31:0] arc_sum,
    output reg  [31:0] arc_cycles
);

    localparam ITEM = 67;

    wire        accept;
    wire [16:0] weighted_sum;
    wire [15:0] weighted_cost;

    reg         read_valid;
    reg  [15:0] read_cost;
    reg  [1:0]  read_lane;
    reg  [23:0] read_dest;
    reg  [15:0] read_olabel;
    reg  [9:0]  read_wlink;
    reg         read_wlink_valid;

    reg         score_valid;
    reg  [15:0] score_cost;
    reg  [1:0]  score_lane;
    reg  [23:0] score_dest;
    reg  [15:0] score_olabel;
    reg  [9:0]  score_wlink;
    reg         score_wlink_valid;

    reg  [15:0] lane_score;
    wire [16:0] total_sum;
    wire [15:0] total_cost;

    wire [ITEM-1:0] score_item;
    reg  [1:0]  queue_count;
    reg  [3*ITEM-1:0] queue_item;
    wire [ITEM-1:0] head_item;
    wire        from_queue;
    wire        pop;
    wire        push;
    wire [1:0]  push_position;

    reg  [1:0]  backlog;
    wire [1:0]  backlog_next;

    reg  [31:0] arc_count;
    reg  [31:0] arc_timer;
    reg  [31:0] arc_span;
    reg         arc_seen;

    // arc issue
    assign accept = arc_valid & arc_ready;
    assign weighted_sum = {1'b0, arc_cost} + {5'd0, arc_weight};
    assign weighted_cost = weighted_sum[16] ? 16'hffff : weighted_sum[15:0];

    assign score_read_enable = accept;
    assign score_read_bank = held_bank;
    assign score_read_address = arc_ilabel[11:2];

    assign lookup_enable = accept;
    assign lookup_set = arc_dest[9:0] ^ arc_dest[19:10];

    // macro read stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_cost <= 16'd0;
            read_lane <= 2'd0;
            read_dest <= 24'd0;
            read_olabel <= 16'd0;
            read_wlink <= 10'd0;
            read_wlink_valid <= 1'b0;
        end else begin
            read_valid <= accept & !engine_clear;
            if (accept) begin
                read_cost <= weighted_cost;
                read_lane <= arc_ilabel[1:0];
                read_dest <= arc_dest;
                read_olabel <= arc_olabel;
                read_wlink <= arc_wlink;
                read_wlink_valid <= arc_wlink_valid;
            end
        end
    end

    // score stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            score_valid <= 1'b0;
            score_cost <= 16'd0;
            score_lane <= 2'd0;
            score_dest <= 24'd0;
            score_olabel <= 16'd0;
            score_wlink <= 10'd0;
            score_wlink_valid <= 1'b0;
        end else begin
            score_valid <= read_valid & !engine_clear;
            if (read_valid) begin
                score_cost <= read_cost;
                score_lane <= read_lane;
                score_dest <= read_dest;
                score_olabel <= read_olabel;
                score_wlink <= read_wlink;
                score_wlink_valid <= read_wlink_valid;
            end
        end
    end

    // decision cycle
    always @(*) begin
        case (score_lane)
            2'd0: lane_score = score_read_data[15:0];
            2'd1: lane_score = score_read_data[31:16];
            2'd2: lane_score = score_read_data[47:32];
            default: lane_score = score_read_data[63:48];
        endcase
    end

    assign total_sum = {1'b0, score_cost} + {1'b0, lane_score};
    assign total_cost = total_sum[16] ? 16'hffff : total_sum[15:0];

    // a successor that is not taken in its first cycle waits in the queue, which
    // then serves it and those behind it in order
    assign from_queue = queue_count != 2'd0;
    assign pop = from_queue & successor_take;
    assign push = score_valid & (from_queue | !successor_take);
    assign push_position = queue_count - {1'b0, pop};

    assign score_item = {score_wlink_valid, score_wlink, score_olabel, score_dest, total_cost};
    assign head_item = queue_item[ITEM-1:0];

    assign successor_valid = from_queue | score_valid;
    assign successor_cost = from_queue ? head_item[15:0] : total_cost;
    assign successor_dest = from_queue ? head_item[39:16] : score_dest;
    assign successor_olabel = from_queue ? head_item[55:40] : score_olabel;
    assign successor_wlink = from_queue ? head_item[65:56] : score_wlink;
    assign successor_wlink_valid = from_queue ? head_item[66] : score_wlink_valid;
    assign datapath_busy = read_valid | score_valid | from_queue;

    genvar e;
    generate
        for (e = 0; e < 3; e = e + 1) begin : g_queue
            wire [ITEM-1:0] kept_item;

            if (e < 2) begin : g_shift
                assign kept_item = pop ? queue_item[ITEM*(e+1) +: ITEM] : queue_item[ITEM*e +: ITEM];
            end else begin : g_last
                assign kept_item = queue_item[ITEM*e +: ITEM];
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    queue_item[ITEM*e +: ITEM] <= {ITEM{1'b0}};
                end else if (push & (push_position == e)) begin
                    queue_item[ITEM*e +: ITEM] <= score_item;
                end else begin
                    queue_item[ITEM*e +: ITEM] <= kept_item;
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

    // flow control
    // arc_ready is registered, and the read and score stages cannot hold, so every
    // successor still on its way when the insertion stops must fit in the queue
    assign backlog_next = backlog + {1'b0, accept} - {1'b0, successor_take};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            backlog <= 2'd0;
            arc_ready <= 1'b1;
        end else if (engine_clear) begin
            backlog <= 2'd0;
            arc_ready <= 1'b1;
        end else begin
            backlog <= backlog_next;
            arc_ready <= backlog_next != 2'd3;
        end
    end

    // arc counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arc_count <= 32'd0;
            arc_timer <= 32'd0;
            arc_span <= 32'd0;
            arc_seen <= 1'b0;
        end else if (engine_clear | frame_start) begin
            arc_count <= 32'd0;
            arc_timer <= 32'd0;
            arc_span <= 32'd0;
            arc_seen <= 1'b0;
        end else begin
            if (accept) begin
                arc_count <= arc_count + 32'd1;
                arc_seen <= 1'b1;
            end
            if (arc_seen | accept) begin
                arc_timer <= arc_timer + 32'd1;
            end
            if (accept) begin
                arc_span <= arc_timer + 32'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arc_sum <= 32'd0;
            arc_cycles <= 32'd0;
        end else if (engine_clear) begin
            arc_sum <= 32'd0;
            arc_cycles <= 32'd0;
        end else if (frame_swap) begin
            arc_sum <= arc_count;
            arc_cycles <= arc_span;
        end
    end

endmodule
