module engine_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_enable,

    input  wire        run,
    input  wire        engine_reset_request,
    input  wire        engine_clock_request,
    output reg         engine_clear,
    output reg         engine_reset_busy,
    output wire        engine_clk,

    input  wire [1:0]  bank_full,
    input  wire        held_valid,
    output wire        take_bank,
    output reg         release_bank,

    output reg         cache_sweep_start,
    input  wire        cache_ready,
    output reg         mem_port_abort,
    input  wire        mem_port_idle,

    input  wire [15:0] current_best_cost,
    input  wire        current_empty,
    output reg         frame_start,
    input  wire        sweep_done,
    output reg         expand_start,
    input  wire        front_done,
    input  wire        back_idle,
    output reg         frame_swap,

    output wire        frame_active,
    output reg         frame_zero,
    output wire [15:0] frame_number,
    output reg  [15:0] frame_count,
    output reg  [31:0] cost_base,
    output reg         frame_done
);

    localparam STATE_IDLE   = 3'd0;
    localparam STATE_TAKE   = 3'd1;
    localparam STATE_SWEEP  = 3'd2;
    localparam STATE_EXPAND = 3'd3;
    localparam STATE_DRAIN  = 3'd4;
    localparam STATE_SWAP   = 3'd5;

    reg  [2:0] state;
    reg  [1:0] sweep_guard;
    reg        reset_settle;
    reg        release_pending;

    wire [15:0] base = (frame_zero | current_empty) ? 16'd0 : current_best_cost;
    wire        start_frame = (state == STATE_IDLE) & run & (bank_full != 2'b00) & ~held_valid & ~engine_reset_busy & ~engine_reset_request;

    // the bank is taken in the cycle of the decision, so a score reset in that cycle meets the
    // take and not an empty bank one cycle later
    assign take_bank = start_frame;

    assign frame_active = (state != STATE_IDLE);
    assign frame_number = frame_count;

    // frame sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            sweep_guard <= 2'd0;
            frame_start <= 1'b0;
            expand_start <= 1'b0;
            frame_swap <= 1'b0;
            frame_done <= 1'b0;
        end else if (engine_reset_request) begin
            state <= STATE_IDLE;
            frame_start <= 1'b0;
            expand_start <= 1'b0;
            frame_swap <= 1'b0;
            frame_done <= 1'b0;
        end else begin
            frame_start <= 1'b0;
            expand_start <= 1'b0;
            frame_swap <= 1'b0;
            frame_done <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (start_frame)
                        state <= STATE_TAKE;
                end
                STATE_TAKE: begin
                    frame_start <= 1'b1;
                    sweep_guard <= 2'd2;
                    state <= STATE_SWEEP;
                end
                STATE_SWEEP: begin
                    // sweep_done may show the last frame for two cycles after frame_start
                    if (sweep_guard != 2'd0) begin
                        sweep_guard <= sweep_guard - 2'd1;
                    end else if (sweep_done) begin
                        expand_start <= 1'b1;
                        state <= STATE_EXPAND;
                    end
                end
                STATE_EXPAND: begin
                    if (front_done & ~expand_start) begin
                        state <= STATE_DRAIN;
                    end
                end
                STATE_DRAIN: begin
                    if (back_idle) begin
                        frame_swap <= 1'b1;
                        frame_done <= 1'b1;
                        state <= STATE_SWAP;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // cost base, added when the bank is taken
    wire cost_base_clk;

    bagley_clock_gate u_cost_base_gate (
        .clk         (clk),
        .enable      (~rst_n | engine_reset_request | (state == STATE_TAKE)),
        .scan_enable (scan_enable),
        .gated_clk   (cost_base_clk)
    );

    always @(posedge cost_base_clk or negedge rst_n) begin
        if (!rst_n)
            cost_base <= 32'd0;
        else if (engine_reset_request)
            cost_base <= 32'd0;
        else if (state == STATE_TAKE)
            cost_base <= cost_base + {16'd0, base};
    end

    // frame count, stepped as the frame ends
    wire frame_count_clk;

    bagley_clock_gate u_frame_count_gate (
        .clk         (clk),
        .enable      (~rst_n | engine_reset_request | (state >= STATE_SWAP)),
        .scan_enable (scan_enable),
        .gated_clk   (frame_count_clk)
    );

    always @(posedge frame_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_zero <= 1'b1;
            frame_count <= 16'd0;
        end else if (engine_reset_request) begin
            frame_zero <= 1'b1;
            frame_count <= 16'd0;
        end else if (state >= STATE_SWAP) begin
            frame_zero <= 1'b0;
            frame_count <= frame_count + 16'd1;
        end
    end

    // release of the held bank at the frame end or on an engine reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_bank <= 1'b0;
            release_pending <= 1'b0;
        end else begin
            release_bank <= 1'b0;
            if (engine_reset_request & (state != STATE_IDLE)) begin
                release_pending <= 1'b1;
            end else if (state == STATE_DRAIN & back_idle) begin
                release_pending <= 1'b1;
            end else if (release_pending & held_valid & ~release_bank) begin
                release_bank <= 1'b1;
                release_pending <= 1'b0;
            end
        end
    end

    // engine reset sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_clear <= 1'b0;
            cache_sweep_start <= 1'b0;
            mem_port_abort <= 1'b0;
            engine_reset_busy <= 1'b1;
            reset_settle <= 1'b1;
        end else begin
            engine_clear <= engine_reset_request;
            cache_sweep_start <= engine_reset_request;
            mem_port_abort <= engine_reset_request;
            if (engine_reset_request) begin
                engine_reset_busy <= 1'b1;
                reset_settle <= 1'b1;
            end else if (reset_settle) begin
                reset_settle <= engine_clear;
            end else if (cache_ready & mem_port_idle & ~release_pending) begin
                engine_reset_busy <= 1'b0;
            end
        end
    end

    // engine clock runs during a frame, a reset sequence or a host access
    bagley_clock_gate u_engine_gate (
        .clk         (clk),
        .enable      (frame_active | engine_reset_busy | engine_clock_request),
        .scan_enable (scan_enable),
        .gated_clk   (engine_clk)
    );

endmodule
