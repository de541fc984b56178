module bagley_sram_512x16 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write_enable,
    input  wire [8:0]  address,
    input  wire [15:0] write_data,
    output reg  [15:0] read_data
);

    wire [15:0] macro_data;

    RM_IHPSG13_1P_512x16_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (enable & write_enable),
        .A_REN       (enable & ~write_enable),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        (16'hffff),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0)
    );

    always @(posedge clk)
        read_data <= macro_data;

endmodule
