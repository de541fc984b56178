module spi_slave (
    input  wire        sclk,
    input  wire        rst_n,
    input  wire        cs_n,
    input  wire        mosi,
    output reg         miso,
    output reg  [6:0]  write_address,
    output reg  [31:0] write_data,
    output reg         write_toggle,
    output reg  [6:0]  read_address,
    output reg         read_toggle,
    input  wire [31:0] read_data
);

    localparam COMMAND_LAST = 6'd7;
    localparam WRITE_LAST = 6'd39;
    localparam READ_FIRST = 6'd16;
    localparam COUNT_END = 6'd48;

    // SCLK runs only inside a transaction, so the framing is cleared by the pins
    // themselves and leaves reset when CS_N falls
    wire frame_rst_n = rst_n & ~cs_n;

    reg  [5:0]  bit_count;
    reg  [30:0] shift;
    reg  [7:0]  command;
    wire [7:0]  command_next = {shift[6:0], mosi};
    wire [4:0]  read_index = 5'd15 - bit_count[4:0];
    wire        read_phase = command[7] & (bit_count >= READ_FIRST) & (bit_count < COUNT_END);

    // framing
    always @(posedge sclk or negedge frame_rst_n)
        if (!frame_rst_n) begin
            bit_count <= 6'd0;
            shift <= 31'd0;
            command <= 8'd0;
        end else begin
            shift <= {shift[29:0], mosi};
            if (bit_count != COUNT_END)
                bit_count <= bit_count + 6'd1;
            if (bit_count == COMMAND_LAST)
                command <= command_next;
        end

    // completed requests survive CS_N rising right after the last bit
    always @(posedge sclk or negedge rst_n)
        if (!rst_n) begin
            write_address <= 7'd0;
            write_data <= 32'd0;
            write_toggle <= 1'b0;
            read_address <= 7'd0;
            read_toggle <= 1'b0;
        end else begin
            if (bit_count == COMMAND_LAST && command_next[7]) begin
                read_address <= command_next[6:0];
                read_toggle <= ~read_toggle;
            end
            if (bit_count == WRITE_LAST && !command[7]) begin
                write_address <= command[6:0];
                write_data <= {shift, mosi};
                write_toggle <= ~write_toggle;
            end
        end

    // read data launch on the falling edge
    always @(negedge sclk or negedge frame_rst_n)
        if (!frame_rst_n)
            miso <= 1'b0;
        else
            miso <= read_phase & read_data[read_index];

endmodule
