module bagley_sram_1024x64 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write_enable,
    input  wire [9:0]  address,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask,
    output reg  [63:0] read_data
);

    wire [63:0] macro_data;

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (enable & write_enable),
        .A_REN       (enable & ~write_enable),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // the macro output holds its last read, so the register samples it every edge
    always @(posedge clk)
        read_data <= macro_data;

endmodule
