module token_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        current_bank,

    input  wire        token_read_enable,
    input  wire [10:0] token_read_index,
    output wire [63:0] token_read_data,

    input  wire        next_token_enable,      // a write: the insert unit reads only by the fetch port
    input  wire [10:0] next_token_address,
    input  wire [63:0] next_token_write_data,
    input  wire [63:0] next_token_write_mask,
    output wire [63:0] next_token_read_data,

    input  wire        fetch_enable,
    input  wire [10:0] fetch_address
);

    wire        current_a;
    wire        write_port0;
    wire        write_port1;
    wire        next_enable0;
    wire        next_enable1;
    wire [9:0]  next_row0;
    wire [9:0]  next_row1;
    wire        enable_a0;
    wire        enable_a1;
    wire        enable_b0;
    wire        enable_b1;
    wire        write_a0;
    wire        write_a1;
    wire        write_b0;
    wire        write_b1;
    wire [9:0]  address_a0;
    wire [9:0]  address_a1;
    wire [9:0]  address_b0;
    wire [9:0]  address_b1;
    wire [63:0] data_a0;
    wire [63:0] data_a1;
    wire [63:0] data_b0;
    wire [63:0] data_b1;

    reg  [1:0]  current_half;
    reg  [1:0]  next_half;
    reg  [1:0]  current_role;

    // bank roles. Bit 0 of a token index selects the macro of its bank and bits 10:1 the row,
    // so tokens filed one after another alternate between the two macros.
    assign current_a = !current_bank;

    // next bank: the write port (writes and moves) takes its macro, and the fetch port reads
    // the bank's other macro in the same cycle; insert_unit never presents both to one macro
    assign write_port0 = next_token_enable & !next_token_address[0];
    assign write_port1 = next_token_enable & next_token_address[0];
    assign next_enable0 = write_port0 | (fetch_enable & !fetch_address[0]);
    assign next_enable1 = write_port1 | (fetch_enable & fetch_address[0]);
    assign next_row0 = write_port0 ? next_token_address[10:1] : fetch_address[10:1];
    assign next_row1 = write_port1 ? next_token_address[10:1] : fetch_address[10:1];

    assign enable_a0 = current_a ? (token_read_enable & !token_read_index[0]) : next_enable0;
    assign enable_a1 = current_a ? (token_read_enable & token_read_index[0]) : next_enable1;
    assign enable_b0 = current_a ? next_enable0 : (token_read_enable & !token_read_index[0]);
    assign enable_b1 = current_a ? next_enable1 : (token_read_enable & token_read_index[0]);
    assign write_a0 = !current_a & write_port0;
    assign write_a1 = !current_a & write_port1;
    assign write_b0 = current_a & write_port0;
    assign write_b1 = current_a & write_port1;
    assign address_a0 = current_a ? token_read_index[10:1] : next_row0;
    assign address_a1 = current_a ? token_read_index[10:1] : next_row1;
    assign address_b0 = current_a ? next_row0 : token_read_index[10:1];
    assign address_b1 = current_a ? next_row1 : token_read_index[10:1];

    bagley_sram_1024x64 u_bank_a0 (
        .clk          (clk),
        .scan_enable  (1'b0),
        .enable       (enable_a0),
        .write_enable (write_a0),
        .address      (address_a0),
        .write_data   (next_token_write_data),
        .write_mask   (next_token_write_mask),
        .read_data    (data_a0)
    );

    bagley_sram_1024x64 u_bank_a1 (
        .clk          (clk),
        .scan_enable  (1'b0),
        .enable       (enable_a1),
        .write_enable (write_a1),
        .address      (address_a1),
        .write_data   (next_token_write_data),
        .write_mask   (next_token_write_mask),
        .read_data    (data_a1)
    );

    bagley_sram_1024x64 u_bank_b0 (
        .clk          (clk),
        .scan_enable  (1'b0),
        .enable       (enable_b0),
        .write_enable (write_b0),
        .address      (address_b0),
        .write_data   (next_token_write_data),
        .write_mask   (next_token_write_mask),
        .read_data    (data_b0)
    );

    bagley_sram_1024x64 u_bank_b1 (
        .clk          (clk),
        .scan_enable  (1'b0),
        .enable       (enable_b1),
        .write_enable (write_b1),
        .address      (address_b1),
        .write_data   (next_token_write_data),
        .write_mask   (next_token_write_mask),
        .read_data    (data_b1)
    );

    // read data select, two cycles behind the request; only fetches read the next bank
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_half <= 2'd0;
            next_half <= 2'd0;
            current_role <= 2'd0;
        end else begin
            current_half <= {current_half[0], token_read_index[0]};
            next_half <= {next_half[0], fetch_address[0]};
            current_role <= {current_role[0], current_a};
        end
    end

    assign token_read_data = current_role[1] ? (current_half[1] ? data_a1 : data_a0) : (current_half[1] ? data_b1 : data_b0);
    assign next_token_read_data = current_role[1] ? (next_half[1] ? data_b1 : data_b0) : (next_half[1] ? data_a1 : data_a0);

endmodule
