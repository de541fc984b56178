module bagley_sram_1024x64 #(
    parameter GATED_READ = 0
) (
    input  wire        clk,
    input  wire        scan_enable,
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

    // the macro output holds its last read and changes only at the edge that takes a read, so
    // the register samples it every edge, or behind a gate in the cycle after each read
    generate
        if (GATED_READ) begin : gated_read
            reg  read_issued;
            wire read_clk;

            always @(posedge clk)
                read_issued <= enable & ~write_enable;

            bagley_clock_gate u_read_gate (
                .clk         (clk),
                .enable      (read_issued),
                .scan_enable (scan_enable),
                .gated_clk   (read_clk)
            );

            always @(posedge read_clk)
                read_data <= macro_data;
        end else begin : free_read
            always @(posedge clk)
                read_data <= macro_data;
        end
    endgenerate

endmodule
