`timescale 1ns/1ps

// every register of the beam threshold unit but the divider's step count, one line a cycle of
// the unit's clock; the step count is left out because mutant 12 runs it in another order
module threshold_state_trace #(
    parameter integer ENTRIES = 16
) (
    input wire                  clk,
    input wire                  rst_n,
    input wire [4:0]            shift_clip,
    input wire [3:0]            key_shift,
    input wire [3:0]            decay,
    input wire [5:0]            index,
    input wire [16*ENTRIES-1:0] table_value,
    input wire                  divide_busy,
    input wire [31:0]           divide_rest,
    input wire [14:0]           divide_quotient,
    input wire [15:0]           limit
);

    localparam integer WORDS = 18;

    wire [1023:0] table_bits = {{(1024 - 16 * ENTRIES){1'b0}}, table_value};

    wire [64 * WORDS - 1:0] state = {
        45'd0, table_bits,
        shift_clip, key_shift, decay, index, divide_busy, divide_rest, divide_quotient, limit
    };

    integer handle = 0;
    integer cycle = 0;
    string  path;

    initial
        if ($value$plusargs("threshold_trace=%s", path)) begin
            handle = $fopen(path, "w");
            if (handle == 0)
                $fatal(1, "threshold state trace: cannot open %s", path);
        end

    // the same signature as the word-link record unit's trace
    function automatic [63:0] signature(input [64 * WORDS - 1:0] bits);
        integer word;
        begin
            signature = 64'hcbf29ce484222325;
            for (word = 0; word < WORDS; word = word + 1)
                signature = ({signature[58:0], signature[63:59]} ^ bits[64 * word +: 64]) * 64'h100000001b3;
        end
    endfunction

    always @(negedge clk) begin
        cycle = cycle + 1;
        if (handle != 0 && rst_n)
            $fwrite(handle, "%0d %0d %0d %016h\n", cycle, index, limit, signature(state));
    end

    final
        if (handle != 0)
            $fclose(handle);

endmodule

bind threshold_unit threshold_state_trace #(.ENTRIES(DIST_ENTRIES)) u_state_trace (
    .clk             (clk),
    .rst_n           (rst_n),
    .shift_clip      (shift_clip),
    .key_shift       (key_shift),
    .decay           (decay),
    .index           (index),
    .table_value     (table_value),
    .divide_busy     (divide_busy),
    .divide_rest     (divide_rest),
    .divide_quotient (divide_quotient),
    .limit           (limit)
);
