module score_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_enable,

    input  wire        score_write_enable,
    input  wire        score_write_bank,
    input  wire [9:0]  score_write_address,
    input  wire [63:0] score_write_data,

    input  wire        score_read_enable,
    input  wire        score_read_bank,
    input  wire [9:0]  score_read_address,
    output wire [63:0] score_read_data
);

    // the writer never fills the bank the engine holds, so a bank sees one port a cycle
    wire        write0 = score_write_enable & ~score_write_bank;
    wire        write1 = score_write_enable & score_write_bank;
    wire        read0 = score_read_enable & ~score_read_bank;
    wire        read1 = score_read_enable & score_read_bank;
    wire [63:0] bank0_data;
    wire [63:0] bank1_data;

    bagley_sram_1024x64 #(
        .GATED_READ (1)
    ) u_bank0 (
        .clk          (clk),
        .scan_enable  (scan_enable),
        .enable       (write0 | read0),
        .write_enable (write0),
        .address      (write0 ? score_write_address : score_read_address),
        .write_data   (score_write_data),
        .write_mask   ({64{1'b1}}),
        .read_data    (bank0_data)
    );

    bagley_sram_1024x64 #(
        .GATED_READ (1)
    ) u_bank1 (
        .clk          (clk),
        .scan_enable  (scan_enable),
        .enable       (write1 | read1),
        .write_enable (write1),
        .address      (write1 ? score_write_address : score_read_address),
        .write_data   (score_write_data),
        .write_mask   ({64{1'b1}}),
        .read_data    (bank1_data)
    );

    // bank select follows the data through the macro and its register
    reg read_bank_sampled;
    reg read_bank_registered;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            read_bank_sampled <= 1'b0;
            read_bank_registered <= 1'b0;
        end else begin
            if (score_read_enable)
                read_bank_sampled <= score_read_bank;
            read_bank_registered <= read_bank_sampled;
        end

    assign score_read_data = read_bank_registered ? bank1_data : bank0_data;

endmodule
