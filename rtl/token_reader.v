module token_reader (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         engine_clear,
    input  wire         frame_start,
    input  wire         expand_start,
    input  wire         frame_zero,
    input  wire [23:0]  start_node,

    input  wire [351:0] current_bin_head,
    input  wire [383:0] current_bin_count,
    input  wire [15:0]  current_best_cost,
    input  wire         current_empty,

    output wire         token_read_enable,
    output wire [10:0]  token_read_index,
    input  wire [63:0]  token_read_data,

    input  wire [2:0]   token_space,
    output wire         token_valid,
    output wire [23:0]  token_node,
    output wire [15:0]  token_cost,
    output wire [9:0]   token_wlink,
    output wire         token_wlink_valid,
    output reg          reader_done
);

    integer b;
    integer n;

    reg  [15:0] base;
    reg         walking;
    reg         inject_pending;
    reg  [31:0] bins_pending;

    // next non-empty bin, found one step ahead
    reg         ahead_valid;
    reg  [10:0] ahead_head;
    reg  [11:0] ahead_count;

    // list walk
    reg  [11:0] list_left;
    reg         hold_valid;
    reg  [10:0] hold_index;

    // reads in flight
    reg         read1_valid;
    reg         read1_follow;
    reg         read1_inject;
    reg         read2_valid;
    reg         read2_follow;
    reg         read2_inject;

    wire [1:0]  in_flight = {1'b0, read1_valid} + {1'b0, read2_valid};
    wire        credit = (token_space > {1'b0, in_flight});

    wire        follow_now = read2_valid & read2_follow;
    wire [10:0] data_next = token_read_data[60:50];
    wire        list_next_ready = follow_now | hold_valid;

    wire        issue_inject = inject_pending & credit;
    wire        issue_list = ~inject_pending & (list_left != 12'd0) & list_next_ready & credit;
    wire        issue_bin = ~inject_pending & (list_left == 12'd0) & ahead_valid & credit;
    wire        issue_read = issue_list | issue_bin;

    assign token_read_enable = issue_read;
    assign token_read_index = issue_bin ? ahead_head : (hold_valid ? hold_index : data_next);

    wire [11:0] left_after = issue_bin ? (ahead_count - 12'd1) : (list_left - 12'd1);

    // token to the arc fetch, base removed
    assign token_valid = read2_valid;
    assign token_node = read2_inject ? start_node : token_read_data[23:0];
    assign token_cost = read2_inject ? 16'd0 : (token_read_data[39:24] - base);
    assign token_wlink = read2_inject ? 10'd0 : token_read_data[49:40];
    assign token_wlink_valid = read2_inject ? 1'b0 : token_read_data[61];

    // lowest pending bin
    reg  [31:0] bins_nonempty;
    reg  [4:0]  lowest_bin;

    always @(*) begin
        lowest_bin = 5'd0;
        for (b = 31; b >= 0; b = b - 1) begin
            if (bins_pending[b]) begin
                lowest_bin = b[4:0];
            end
        end
    end

    wire [10:0] lowest_head = current_bin_head[11 * lowest_bin +: 11];
    wire [11:0] lowest_count = current_bin_count[12 * lowest_bin +: 12];
    wire [31:0] lowest_pending = 32'd1 << lowest_bin;

    // bins holding tokens
    always @(*) begin
        for (n = 0; n < 32; n = n + 1) begin
            bins_nonempty[n] = (current_bin_count[12 * n +: 12] != 12'd0);
        end
    end

    wire ahead_load = (~ahead_valid | issue_bin) & (bins_pending != 32'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base <= 16'd0;
        end else if (frame_start) begin
            base <= (frame_zero | current_empty) ? 16'd0 : current_best_cost;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walking <= 1'b0;
            inject_pending <= 1'b0;
            bins_pending <= 32'd0;
            ahead_valid <= 1'b0;
            ahead_head <= 11'd0;
            ahead_count <= 12'd0;
            list_left <= 12'd0;
            hold_valid <= 1'b0;
            hold_index <= 11'd0;
            reader_done <= 1'b0;
        end else if (engine_clear | frame_start) begin
            walking <= 1'b0;
            inject_pending <= 1'b0;
            bins_pending <= 32'd0;
            ahead_valid <= 1'b0;
            list_left <= 12'd0;
            hold_valid <= 1'b0;
            reader_done <= 1'b0;
        end else if (expand_start) begin
            walking <= 1'b1;
            inject_pending <= frame_zero;
            bins_pending <= frame_zero ? 32'd0 : bins_nonempty;
            ahead_valid <= 1'b0;
            list_left <= 12'd0;
            hold_valid <= 1'b0;
            reader_done <= 1'b0;
        end else begin
            if (issue_inject) begin
                inject_pending <= 1'b0;
            end

            if (ahead_load) begin
                ahead_valid <= 1'b1;
                ahead_head <= lowest_head;
                ahead_count <= lowest_count;
                bins_pending <= bins_pending & ~lowest_pending;
            end else if (issue_bin) begin
                ahead_valid <= 1'b0;
            end

            if (issue_read) begin
                list_left <= left_after;
            end

            // keep the next index while the token queue is full
            if (issue_list) begin
                hold_valid <= 1'b0;
            end else if (follow_now) begin
                hold_valid <= 1'b1;
                hold_index <= data_next;
            end

            if (walking & ~inject_pending & (bins_pending == 32'd0) & ~ahead_valid & (list_left == 12'd0) & ~read1_valid & ~read2_valid) begin
                walking <= 1'b0;
                reader_done <= 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read1_valid <= 1'b0;
            read1_follow <= 1'b0;
            read1_inject <= 1'b0;
            read2_valid <= 1'b0;
            read2_follow <= 1'b0;
            read2_inject <= 1'b0;
        end else if (engine_clear | frame_start) begin
            read1_valid <= 1'b0;
            read2_valid <= 1'b0;
        end else begin
            read1_valid <= issue_read | issue_inject;
            read1_follow <= issue_read & (left_after != 12'd0);
            read1_inject <= issue_inject;
            read2_valid <= read1_valid;
            read2_follow <= read1_follow;
            read2_inject <= read1_inject;
        end
    end

endmodule
