module score_writer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_enable,

    input  wire [2:0]  fifo_write_gray,
    output wire [1:0]  fifo_read_index,
    input  wire [64:0] fifo_read_data,

    input  wire        score_reset_request,
    input  wire        sck_rst_n,
    output reg         score_domain_reset,
    output wire        score_reset_busy,

    input  wire        take_bank,
    input  wire        release_bank,
    output wire [1:0]  bank_full,
    output wire        oldest_full_bank,
    output reg         held_bank,
    output reg         held_valid,
    output wire [3:0]  bank_state,

    output wire        score_write_enable,
    output wire        score_write_bank,
    output wire [9:0]  score_write_address,
    output wire [63:0] score_write_data,

    output reg  [31:0] score_dropped,
    output reg         score_frame_dropped
);

    localparam [1:0] EMPTY = 2'd0;
    localparam [1:0] FILLING = 2'd1;
    localparam [1:0] FULL = 2'd2;
    localparam [1:0] HELD = 2'd3;

    localparam [1:0] RESET_IDLE = 2'd0;
    localparam [1:0] RESET_ASSERT = 2'd1;
    localparam [1:0] RESET_RELEASE = 2'd2;
    localparam [1:0] RESET_SETTLE = 2'd3;

    // score reset sequence
    // the sck side is held in reset until its release is seen here, so the FIFO
    // restarts empty on both sides
    localparam [2:0] SETTLE_CYCLES = 3'd7;

    reg  [1:0] reset_state;
    reg  [2:0] settle_count;
    wire       sck_running;

    bagley_sync u_sck_reset_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (sck_rst_n),
        .data_out (sck_running)
    );

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            reset_state <= RESET_IDLE;
            settle_count <= 3'd0;
        end else
            case (reset_state)
                RESET_IDLE:
                    if (score_reset_request)
                        reset_state <= RESET_ASSERT;
                RESET_ASSERT:
                    if (!sck_running)
                        reset_state <= RESET_RELEASE;
                RESET_RELEASE:
                    if (sck_running) begin
                        reset_state <= RESET_SETTLE;
                        settle_count <= SETTLE_CYCLES;
                    end
                default:
                    if (settle_count == 3'd0)
                        reset_state <= RESET_IDLE;
                    else
                        settle_count <= settle_count - 3'd1;
            endcase

    // the sck side's reset comes from a flop, high exactly while the sequence is in ASSERT,
    // because it clears that side asynchronously and a decode of the state could pulse
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            score_domain_reset <= 1'b0;
        else if (reset_state == RESET_IDLE)
            score_domain_reset <= score_reset_request;
        else if (reset_state == RESET_ASSERT)
            score_domain_reset <= sck_running;

    // a start beat taken on the first SCK edge after the release reaches the bank
    // states within the settle cycles, so STATUS shows the reset ended only once
    // such a frame has its bank
    assign score_reset_busy = (reset_state != RESET_IDLE);

    wire score_clear = score_reset_request & (reset_state == RESET_IDLE);
    wire read_blocked = (reset_state == RESET_ASSERT) | (reset_state == RESET_RELEASE) | score_clear;

    // FIFO read side
    wire [2:0] write_gray_sync;
    reg  [2:0] read_pointer;
    wire [2:0] read_gray = read_pointer ^ (read_pointer >> 1);
    wire       pop = ~read_blocked & (read_gray != write_gray_sync);

    bagley_sync u_pointer0_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (fifo_write_gray[0]),
        .data_out (write_gray_sync[0])
    );

    bagley_sync u_pointer1_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (fifo_write_gray[1]),
        .data_out (write_gray_sync[1])
    );

    bagley_sync u_pointer2_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (fifo_write_gray[2]),
        .data_out (write_gray_sync[2])
    );

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            read_pointer <= 3'd0;
        else if (read_blocked)
            read_pointer <= 3'd0;
        else if (pop)
            read_pointer <= read_pointer + 3'd1;

    assign fifo_read_index = read_pointer[1:0];

    // bank choice
    reg  [1:0] bank0_state;
    reg  [1:0] bank1_state;
    reg        filling_valid;
    reg        filling_bank;
    reg  [9:0] fill_address;
    reg        last_filled;
    reg        first_full;

    wire       entry_start = fifo_read_data[64];
    wire [1:0] bank_empty = {bank1_state == EMPTY, bank0_state == EMPTY};
    wire       empty_choice = (bank_empty == 2'b11) ? ~last_filled : bank_empty[1];
    wire       frame_open = pop & entry_start & ~filling_valid & (bank_empty != 2'b00);
    wire       frame_drop = pop & entry_start & ~filling_valid & (bank_empty == 2'b00);
    wire       frame_restart = pop & entry_start & filling_valid;
    wire       frame_word = pop & ~entry_start & filling_valid;
    wire       frame_complete = frame_word & (fill_address == 10'd1023);
    wire       other_full = filling_bank ? bank_full[0] : bank_full[1];
    wire       take_valid = take_bank;

    assign bank_state = {bank1_state, bank0_state};
    assign bank_full = {bank1_state == FULL, bank0_state == FULL};
    assign oldest_full_bank = (bank_full == 2'b11) ? first_full : bank_full[1];

    assign score_write_enable = frame_word;
    assign score_write_bank = filling_bank;
    assign score_write_address = fill_address;
    assign score_write_data = fifo_read_data[63:0];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            filling_valid <= 1'b0;
            filling_bank <= 1'b0;
            fill_address <= 10'd0;
            last_filled <= 1'b1;
            first_full <= 1'b0;
        end else if (score_clear) begin
            filling_valid <= 1'b0;
            filling_bank <= 1'b0;
            fill_address <= 10'd0;
            last_filled <= 1'b1;
            first_full <= 1'b0;
        end else begin
            if (frame_open) begin
                filling_valid <= 1'b1;
                filling_bank <= empty_choice;
                last_filled <= empty_choice;
            end
            if (frame_open | frame_restart)
                fill_address <= 10'd0;
            else if (frame_word)
                fill_address <= fill_address + 10'd1;
            if (frame_complete) begin
                filling_valid <= 1'b0;
                first_full <= other_full ? ~filling_bank : filling_bank;
            end
        end

    // bank states
    wire take0 = take_valid & ~oldest_full_bank;
    wire take1 = take_valid & oldest_full_bank;
    wire release0 = release_bank & held_valid & ~held_bank;
    wire release1 = release_bank & held_valid & held_bank;
    wire open0 = frame_open & ~empty_choice;
    wire open1 = frame_open & empty_choice;
    wire complete0 = frame_complete & ~filling_bank;
    wire complete1 = frame_complete & filling_bank;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            bank0_state <= EMPTY;
        else if (take0)
            bank0_state <= HELD;
        else if (release0)
            bank0_state <= EMPTY;
        else if (score_clear && bank0_state != HELD)
            bank0_state <= EMPTY;
        else if (open0)
            bank0_state <= FILLING;
        else if (complete0)
            bank0_state <= FULL;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            bank1_state <= EMPTY;
        else if (take1)
            bank1_state <= HELD;
        else if (release1)
            bank1_state <= EMPTY;
        else if (score_clear && bank1_state != HELD)
            bank1_state <= EMPTY;
        else if (open1)
            bank1_state <= FILLING;
        else if (complete1)
            bank1_state <= FULL;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            held_bank <= 1'b0;
            held_valid <= 1'b0;
        end else if (take_valid) begin
            held_bank <= oldest_full_bank;
            held_valid <= 1'b1;
        end else if (release_bank) begin
            held_valid <= 1'b0;
        end

    // dropped frames
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            score_frame_dropped <= 1'b0;
        else
            score_frame_dropped <= frame_drop;

    // a drop needs a waiting entry while no bank is empty. The start flag of that entry is
    // read from the sck side of the FIFO, so the enable leaves it out.
    wire drop_enable = ~rst_n | score_reset_request
                     | (~filling_valid & (bank_empty == 2'b00) & (read_gray != write_gray_sync));
    wire score_dropped_clk;

    bagley_clock_gate u_score_dropped_gate (
        .clk         (clk),
        .enable      (drop_enable),
        .scan_enable (scan_enable),
        .gated_clk   (score_dropped_clk)
    );

    always @(posedge score_dropped_clk or negedge rst_n)
        if (!rst_n)
            score_dropped <= 32'd0;
        else if (score_clear)
            score_dropped <= 32'd0;
        else if (frame_drop)
            score_dropped <= score_dropped + 32'd1;

endmodule
