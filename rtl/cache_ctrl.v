module cache_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        engine_clear,
    input  wire        cache_sweep_start,
    output reg         cache_ready,
    output reg  [31:0] cache_misses,

    input  wire        cache_request_valid,
    input  wire        cache_request_pair,
    input  wire        cache_request_single,
    input  wire [23:0] cache_request_address,
    output reg         cache_request_ready,

    output wire        cache_response_valid,
    output wire        cache_response_pair,
    output wire        cache_response_single,
    output wire [63:0] cache_response_data0,
    output wire [63:0] cache_response_data1,

    output wire        fill_request,
    output wire [21:0] fill_address,
    input  wire        fill_accept,
    input  wire        fill_word_valid,
    input  wire [1:0]  fill_word_index,
    input  wire [63:0] fill_word_data
);

    localparam STATE_SWEEP = 3'd0;
    localparam STATE_RUN   = 3'd1;
    localparam STATE_FETCH = 3'd2;
    localparam STATE_FILL  = 3'd3;
    localparam STATE_TAG   = 3'd4;

    reg  [2:0]  state;
    reg  [8:0]  sweep_index;

    // requests not yet answered, oldest at queue_head
    reg         queue_pair    [0:3];
    reg         queue_single  [0:3];
    reg  [23:0] queue_address [0:3];
    reg  [1:0]  queue_head;
    reg  [1:0]  queue_issue;
    reg  [1:0]  queue_tail;
    reg  [2:0]  queue_count;
    reg  [2:0]  queue_pending;

    // access pipeline
    reg         stage1_valid;
    reg         stage1_pair;
    reg         stage1_single;
    reg         stage1_odd;
    reg  [12:0] stage1_tag;
    reg         stage2_valid;
    reg         stage2_pair;
    reg         stage2_single;
    reg         stage2_odd;
    reg  [12:0] stage2_tag;

    reg  [23:2] miss_line;

    wire [63:0] data0_read;
    wire [63:0] data1_read;
    wire [15:0] tag_read;

    integer i;

    // tag test
    wire tag_hit = (tag_read == {3'b100, stage2_tag});
    wire miss = stage2_valid & ~tag_hit;

    assign cache_response_valid = stage2_valid & tag_hit;
    assign cache_response_pair = stage2_pair;
    assign cache_response_single = stage2_single;
    assign cache_response_data0 = (~stage2_pair & stage2_odd) ? data1_read : data0_read;
    assign cache_response_data1 = data1_read;

    // access source
    wire accept = cache_request_valid & cache_request_ready;
    wire replay = (state == STATE_RUN) & (queue_pending != 3'd0);
    wire issue_valid = accept | replay;
    wire        issue_pair = replay ? queue_pair[queue_issue] : cache_request_pair;
    wire        issue_single = replay ? queue_single[queue_issue] : cache_request_single;
    wire [23:0] issue_address = replay ? queue_address[queue_issue] : cache_request_address;

    wire fill_write = (state == STATE_FILL) & fill_word_valid;
    wire tag_write = (state == STATE_TAG);
    wire sweep_write = (state == STATE_SWEEP);

    assign fill_request = (state == STATE_FETCH);
    assign fill_address = miss_line;

    // macro ports
    wire        data0_enable = (issue_valid & (issue_pair | ~issue_address[0])) | (fill_write & ~fill_word_index[0]);
    wire        data1_enable = (issue_valid & (issue_pair | issue_address[0])) | (fill_write & fill_word_index[0]);
    wire [9:0]  data_address = fill_write ? {miss_line[10:2], fill_word_index[1]} : {issue_address[10:2], issue_address[1]};
    wire        tag_enable = issue_valid | tag_write | sweep_write;
    wire        tag_write_enable = tag_write | sweep_write;
    wire [8:0]  tag_address = sweep_write ? sweep_index : (tag_write ? miss_line[10:2] : issue_address[10:2]);
    wire [15:0] tag_write_data = sweep_write ? 16'h0000 : {3'b100, miss_line[23:11]};

    bagley_sram_1024x64 u_data0 (
        .clk          (clk),
        .scan_enable  (1'b0),
        .enable       (data0_enable),
        .write_enable (fill_write),
        .address      (data_address),
        .write_data   (fill_word_data),
        .write_mask   ({64{1'b1}}),
        .read_data    (data0_read)
    );

    bagley_sram_1024x64 u_data1 (
        .clk          (clk),
        .scan_enable  (1'b0),
        .enable       (data1_enable),
        .write_enable (fill_write),
        .address      (data_address),
        .write_data   (fill_word_data),
        .write_mask   ({64{1'b1}}),
        .read_data    (data1_read)
    );

    bagley_sram_512x16 u_tags (
        .clk          (clk),
        .enable       (tag_enable),
        .write_enable (tag_write_enable),
        .address      (tag_address),
        .write_data   (tag_write_data),
        .read_data    (tag_read)
    );

    // queue bookkeeping
    wire       answered = cache_response_valid;
    wire [2:0] count_after = queue_count + {2'b00, accept} - {2'b00, answered};
    wire [2:0] pending_after = queue_pending - {2'b00, replay};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 4; i = i + 1) begin
                queue_pair[i] <= 1'b0;
                queue_single[i] <= 1'b0;
                queue_address[i] <= 24'd0;
            end
        end else if (accept) begin
            queue_pair[queue_tail] <= cache_request_pair;
            queue_single[queue_tail] <= cache_request_single;
            queue_address[queue_tail] <= cache_request_address;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= 2'd0;
            queue_issue <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
            queue_pending <= 3'd0;
        end else if (engine_clear) begin
            queue_head <= 2'd0;
            queue_issue <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
            queue_pending <= 3'd0;
        end else begin
            queue_tail <= queue_tail + {1'b0, accept};
            queue_head <= queue_head + {1'b0, answered};
            queue_count <= count_after;
            if (miss) begin
                // replay from the missed access once its line is in
                queue_issue <= queue_head;
                queue_pending <= count_after;
            end else begin
                queue_issue <= queue_issue + {1'b0, issue_valid};
                queue_pending <= pending_after;
            end
        end
    end

    // access pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_pair <= 1'b0;
            stage1_single <= 1'b0;
            stage1_odd <= 1'b0;
            stage1_tag <= 13'd0;
            stage2_valid <= 1'b0;
            stage2_pair <= 1'b0;
            stage2_single <= 1'b0;
            stage2_odd <= 1'b0;
            stage2_tag <= 13'd0;
        end else begin
            stage1_valid <= issue_valid & ~miss & ~engine_clear;
            stage1_pair <= issue_pair;
            stage1_single <= issue_single;
            stage1_odd <= issue_address[0];
            stage1_tag <= issue_address[23:11];
            stage2_valid <= stage1_valid & ~miss & ~engine_clear;
            stage2_pair <= stage1_pair;
            stage2_single <= stage1_single;
            stage2_odd <= stage1_odd;
            stage2_tag <= stage1_tag;
        end
    end

    // miss handling and sweep
    reg [2:0] state_next;

    always @(*) begin
        state_next = state;
        case (state)
            STATE_SWEEP: begin
                if (sweep_index == 9'd511) begin
                    state_next = STATE_RUN;
                end
            end
            STATE_RUN: begin
                if (miss) begin
                    state_next = STATE_FETCH;
                end
            end
            STATE_FETCH: begin
                if (fill_accept) begin
                    state_next = STATE_FILL;
                end
            end
            STATE_FILL: begin
                if (fill_word_valid & (fill_word_index == 2'd3)) begin
                    state_next = STATE_TAG;
                end
            end
            default: begin
                state_next = STATE_RUN;
            end
        endcase
        if (engine_clear) begin
            state_next = STATE_RUN;
        end
        if (cache_sweep_start) begin
            state_next = STATE_SWEEP;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_SWEEP;
            sweep_index <= 9'd0;
        end else begin
            state <= state_next;
            if ((state == STATE_SWEEP) & ~cache_sweep_start) begin
                sweep_index <= sweep_index + 9'd1;
            end else begin
                sweep_index <= 9'd0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            miss_line <= 22'd0;
            cache_misses <= 32'd0;
        end else if (cache_sweep_start | engine_clear) begin
            cache_misses <= 32'd0;
        end else if (state == STATE_RUN & miss) begin
            miss_line <= queue_address[queue_head][23:2];
            cache_misses <= cache_misses + 32'd1;
        end
    end

    // new requests wait until every replayed access is reissued
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cache_ready <= 1'b0;
            cache_request_ready <= 1'b0;
        end else begin
            cache_ready <= (state_next != STATE_SWEEP);
            cache_request_ready <= (state_next == STATE_RUN) & ~miss & ~engine_clear & (pending_after == 3'd0);
        end
    end

endmodule
