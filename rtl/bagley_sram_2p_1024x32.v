module bagley_sram_2p_1024x32 (
    input  wire        clk,
    input  wire        read_enable,
    input  wire [9:0]  read_address,
    output reg  [31:0] read_data,
    input  wire        write_enable,
    input  wire [9:0]  write_address,
    input  wire [31:0] write_data
);

    wire [31:0] macro_data;
    wire [31:0] unused_data;

    RM_IHPSG13_2P_1024x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (read_enable),
        .A_WEN       (1'b0),
        .A_REN       (read_enable),
        .A_ADDR      (read_address),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        (32'hffffffff),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (write_enable),
        .B_WEN       (write_enable),
        .B_REN       (1'b0),
        .B_ADDR      (write_address),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (unused_data),
        .B_BM        (32'hffffffff),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (10'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    always @(posedge clk)
        read_data <= macro_data;

endmodule
