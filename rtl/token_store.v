module token_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        current_bank,

    input  wire        token_read_enable,
    input  wire [10:0] token_read_index,
    output wire [63:0] token_read_data,

    input  wire        next_token_enable,
    input  wire        next_token_write,
    input  wire [10:0] next_token_address,
    input  wire [63:0] next_token_write_data,
    input  wire [63:0] next_token_write_mask,
    output wire [63:0] next_token_read_data
);

    wire        current_a;
    wire        enable_a0;
    wire        enable_a1;
    wire        enable_b0;
    wire        enable_b1;
    wire        write_a;
    wire        write_b;
    wire [9:0]  address_a;
    wire [9:0]  address_b;
    wire [63:0] data_a0;
    wire [63:0] data_a1;
    wire [63:0] data_b0;
    wire [63:0] data_b1;

    reg  [1:0]  current_half;
    reg  [1:0]  next_half;
    reg  [1:0]  current_role;

    // bank roles
    assign current_a = !current_bank;

    assign enable_a0 = current_a ? (token_read_enable & !token_read_index[10]) : (next_token_enable & !next_token_address[10]);
    assign enable_a1 = current_a ? (token_read_enable & token_read_index[10]) : (next_token_enable & next_token_address[10]);
    assign enable_b0 = current_a ? (next_token_enable & !next_token_address[10]) : (token_read_enable & !token_read_index[10]);
    assign enable_b1 = current_a ? (next_token_enable & next_token_address[10]) : (token_read_enable & token_read_index[10]);
    assign write_a = !current_a & next_token_write;
    assign write_b = current_a & next_token_write;
    assign address_a = current_a ? token_read_index[9:0] : next_token_address[9:0];
    assign address_b = current_a ? next_token_address[9:0] : token_read_index[9:0];

    bagley_sram_1024x64 u_bank_a0 (
        .clk          (clk),
        .scan_enable  (1'b0),
        .enable       (enable_a0),
        .write_enable (write_a),
        .address      (address_a),
        .write_data   (next_token_write_data),
        .write_mask   (next_token_write_mask),
        .read_data    (data_a0)
    );

    bagley_sram_1024x64 u_bank_a1 (
        .clk          (clk),
        .scan_enable  (1'b0),
        .enable       (enable_a1),
        .write_enable (write_a),
        .address      (address_a),
        .write_data   (next_token_write_data),
        .write_mask   (next_token_write_mask),
        .read_data    (data_a1)
    );

    bagley_sram_1024x64 u_bank_b0 (
        .clk          (clk),
        .scan_enable  (1'b0),
        .enable       (enable_b0),
        .write_enable (write_b),
        .address      (address_b),
        .write_data   (next_token_write_data),
        .write_mask   (next_token_write_mask),
        .read_data    (data_b0)
    );

    bagley_sram_1024x64 u_bank_b1 (
        .clk          (clk),
        .scan_enable  (1'b0),
        .enable       (enable_b1),
        .write_enable (write_b),
        .address      (address_b),
        .write_data   (next_token_write_data),
        .write_mask   (next_token_write_mask),
        .read_data    (data_b1)
    );

    // read data select, two cycles behind the request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_half <= 2'd0;
            next_half <= 2'd0;
            current_role <= 2'd0;
        end else begin
            current_half <= {current_half[0], token_read_index[10]};
            next_half <= {next_half[0], next_token_address[10]};
            current_role <= {current_role[0], current_a};
        end
    end

    assign token_read_data = current_role[1] ? (current_half[1] ? data_a1 : data_a0) : (current_half[1] ? data_b1 : data_b0);
    assign next_token_read_data = current_role[1] ? (next_half[1] ? data_b1 : data_b0) : (next_half[1] ? data_a1 : data_a0);

endmodule
