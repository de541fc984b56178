module threshold_unit #(
    parameter DIST_ENTRIES = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        engine_clear,
    input  wire        scan_enable,

    input  wire [4:0]  beam_shift,
    input  wire [3:0]  decay_shift,
    input  wire [5:0]  threshold_init,
    input  wire        beam_write,

    input  wire        frame_start,
    input  wire [31:0] arc_sum,
    output wire        divider_done,

    input  wire [15:0] beam_cost,
    output wire [6:0]  beam_level,
    output reg  [3:0]  key_shift,

    input  wire [6:0]  test_level,
    input  wire        test_fire,
    output wire        beam_pass,

    output wire [31:0] threshold_word,
    output wire [15:0] share_now
);

    localparam integer LAST_FULL = DIST_ENTRIES - 1;
    localparam integer HALF_FULL = DIST_ENTRIES / 2;
    localparam integer ENTRIES_FULL = DIST_ENTRIES;
    localparam [5:0] LAST = LAST_FULL[5:0];
    localparam [5:0] HALF = HALF_FULL[5:0];
    localparam [6:0] ENTRIES = ENTRIES_FULL[6:0];

    reg  [4:0]  shift_clip;
    reg  [3:0]  decay;
    wire [5:0]  init_index;
    wire [15:0] decay_mask;
    wire        table_init;

    wire [22:0] scaled_cost;
    wire [22:0] level_full;

    reg  [31:0] pass_threshold;

    reg  [5:0]  index;
    reg  [15:0] limit;
    reg  [15:0] share;
    wire        step_down;
    wire        step_up;

    wire        table_enable;
    wire        table_clk;

    reg         divide_busy;
    reg  [4:0]  divide_count;
    reg  [31:0] divide_rest;
    reg  [14:0] divide_quotient;
    wire [32:0] divide_shifted;
    wire [31:0] divide_difference;
    wire        divide_fits;

    wire [16*DIST_ENTRIES-1:0] table_value;

    integer e;
    integer s;

    function [31:0] entry_threshold;
        input integer entry;
        input integer shift;
        begin
            entry_threshold = (((entry + 1) << shift) + DIST_ENTRIES - 1) / DIST_ENTRIES;
        end
    endfunction

    // beam settings
    // the clipped shifts are registered, so they follow a write of the register one
    // cycle late; the register is written between frames
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_clip <= 5'd12;
            key_shift <= 4'd6;
            decay <= 4'd6;
        end else begin
            shift_clip <= (beam_shift < 5'd6) ? 5'd6 : ((beam_shift > 5'd16) ? 5'd16 : beam_shift);
            key_shift <= (beam_shift < 5'd6) ? 4'd0 : ((beam_shift > 5'd16) ? 4'd10 : beam_shift[3:0] - 4'd6);
            decay <= (decay_shift == 4'd0) ? 4'd1 : decay_shift;
        end
    end

    assign init_index = (threshold_init > LAST) ? LAST : threshold_init;
    assign decay_mask = 16'hffff >> decay;
    assign table_init = engine_clear | beam_write;

    // beam level of the incoming successor
    assign scaled_cost = beam_cost * ENTRIES;
    assign level_full = scaled_cost >> shift_clip;
    assign beam_level = (level_full > 23'd64) ? 7'd64 : level_full[6:0];

    // beam test
    // q <= idx holds exactly when the cost is below ceil((idx + 1) * 2^s / N), so the
    // test compares the cost with a threshold taken from the settings and the index
    always @(*) begin
        pass_threshold = 32'd0;
        for (e = 0; e < DIST_ENTRIES; e = e + 1) begin
            for (s = 6; s <= 16; s = s + 1) begin
                if ((index == e[5:0]) & (shift_clip == s[4:0])) begin
                    pass_threshold = pass_threshold | entry_threshold(e, s);
                end
            end
        end
    end

    assign beam_pass = {16'd0, beam_cost} < pass_threshold;

    always @(*) begin
        share = 16'd0;
        for (e = 0; e < DIST_ENTRIES; e = e + 1) begin
            if (index == e[5:0]) begin
                share = table_value[16*e +: 16];
            end
        end
    end

    assign share_now = share;
    assign step_down = (share > limit) & (index != 6'd0);
    assign step_up = (share < limit) & (index != LAST);
    assign threshold_word = {limit, 10'd0, index};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= HALF;
        end else if (table_init) begin
            index <= init_index;
        end else if (test_fire & step_down) begin
            index <= index - 6'd1;
        end else if (test_fire & step_up) begin
            index <= index + 6'd1;
        end
    end

    // distribution table
    assign table_enable = table_init | test_fire | !rst_n;

    bagley_clock_gate u_table_gate (
        .clk         (clk),
        .enable      (table_enable),
        .scan_enable (scan_enable),
        .gated_clk   (table_clk)
    );

    genvar i;
    generate
        for (i = 0; i < DIST_ENTRIES; i = i + 1) begin : g_entry
            localparam integer SHARE = ((i + 1) * 65535) / DIST_ENTRIES;
            localparam [15:0] START = SHARE[15:0];
            reg  [15:0] value;
            wire        below;
            wire [15:0] decayed;
            wire [15:0] raised;
            wire [15:0] lowered;

            // (65535 - P) >> K equals ~(P >> K) within the low 16 - K bits. Both results
            // are formed apart from the level, which arrives late and only selects one.
            assign table_value[16*i +: 16] = value;
            assign below = test_level <= i;
            assign decayed = value >> decay;
            assign raised = value + (~decayed & decay_mask);
            assign lowered = value - decayed;

            always @(posedge table_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= START;
                end else if (table_init) begin
                    value <= START;
                end else begin
                    value <= below ? raised : lowered;
                end
            end
        end
    endgenerate

    // limit from the previous frame's arc sum
    // a divisor up to 2048 gives a quotient of 65536 or more, so only the low
    // sixteen quotient bits are developed, starting from 2^27 >> 16
    assign divide_shifted = {divide_rest, 1'b0};
    assign divide_difference = divide_shifted[31:0] - arc_sum;
    assign divide_fits = divide_shifted >= {1'b0, arc_sum};
    assign divider_done = !divide_busy & !frame_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_busy <= 1'b0;
            divide_count <= 5'd0;
            divide_rest <= 32'd0;
            divide_quotient <= 15'd0;
            limit <= 16'hffff;
        end else if (engine_clear) begin
            divide_busy <= 1'b0;
            divide_count <= 5'd0;
            divide_rest <= 32'd0;
            divide_quotient <= 15'd0;
            limit <= 16'hffff;
        end else if (frame_start) begin
            if (arc_sum <= 32'd2048) begin
                limit <= 16'hffff;
            end else begin
                divide_busy <= 1'b1;
            end
            divide_count <= 5'd16;
            divide_rest <= 32'd2048;
            divide_quotient <= 15'd0;
        end else if (divide_busy) begin
            divide_rest <= divide_fits ? divide_difference : divide_shifted[31:0];
            divide_quotient <= {divide_quotient[13:0], divide_fits};
            divide_count <= divide_count - 5'd1;
            if (divide_count == 5'd1) begin
                divide_busy <= 1'b0;
                limit <= {divide_quotient[14:0], divide_fits};
            end
        end
    end

endmodule
