module bagley_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire data_in,
    output wire data_out
);

    reg first;
    reg second;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= data_in;
            second <= first;
        end

    assign data_out = second;

endmodule
