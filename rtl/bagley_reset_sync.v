module bagley_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg first;
    reg second;

    always @(posedge clk or negedge rst_n_in)
        if (!rst_n_in) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= 1'b1;
            second <= first;
        end

    // scan shifting needs the reset under pin control. The bypass is a kit mux so that synthesis
    // cannot merge RST_N into the reset logic behind it.
    sg13g2_mux2_2 u_bypass (
        .X  (rst_n_out),
        .A0 (second),
        .A1 (rst_n_in),
        .S  (test_mode)
    );

endmodule
