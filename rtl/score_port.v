module score_port (
    input  wire        sck,
    input  wire        rst_n,
    input  wire        scan_enable,
    input  wire [3:0]  sd,
    input  wire        sd_valid,
    input  wire        sd_start,
    output reg  [2:0]  fifo_write_gray,
    input  wire [1:0]  fifo_read_index,
    output wire [64:0] fifo_read_data
);

    // nibble assembly, least significant nibble first
    // a start beat goes through the FIFO as an entry of its own, so the clk side
    // picks the bank when the beat arrives rather than a word later
    reg  [3:0]  nibble_count;
    reg  [59:0] word_low;
    wire        push_start = sd_valid & sd_start;
    wire        push_word = sd_valid & ~sd_start & (nibble_count == 4'd15);
    wire        push = push_start | push_word;
    wire [64:0] push_data = {push_start, sd, word_low};

    always @(posedge sck or negedge rst_n)
        if (!rst_n) begin
            nibble_count <= 4'd0;
            word_low <= 60'd0;
        end else if (sd_valid) begin
            word_low <= {sd, word_low[59:4]};
            if (sd_start)
                nibble_count <= 4'd1;
            else
                nibble_count <= nibble_count + 4'd1;
        end

    // write pointer
    reg  [2:0] write_pointer;
    wire [2:0] write_pointer_next = write_pointer + 3'd1;

    always @(posedge sck or negedge rst_n)
        if (!rst_n) begin
            write_pointer <= 3'd0;
            fifo_write_gray <= 3'd0;
        end else if (push) begin
            write_pointer <= write_pointer_next;
            fifo_write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end

    // storage, one gated clock per entry
    // the read side takes an entry every clk cycle and at most one arrives per SCK
    // cycle, so four entries never fill and no full flag is kept
    reg [64:0] entry0;
    reg [64:0] entry1;
    reg [64:0] entry2;
    reg [64:0] entry3;
    wire [3:0] entry_clk;

    bagley_clock_gate u_entry0_gate (
        .clk         (sck),
        .enable      (push & (write_pointer[1:0] == 2'd0)),
        .scan_enable (scan_enable),
        .gated_clk   (entry_clk[0])
    );

    bagley_clock_gate u_entry1_gate (
        .clk         (sck),
        .enable      (push & (write_pointer[1:0] == 2'd1)),
        .scan_enable (scan_enable),
        .gated_clk   (entry_clk[1])
    );

    bagley_clock_gate u_entry2_gate (
        .clk         (sck),
        .enable      (push & (write_pointer[1:0] == 2'd2)),
        .scan_enable (scan_enable),
        .gated_clk   (entry_clk[2])
    );

    bagley_clock_gate u_entry3_gate (
        .clk         (sck),
        .enable      (push & (write_pointer[1:0] == 2'd3)),
        .scan_enable (scan_enable),
        .gated_clk   (entry_clk[3])
    );

    always @(posedge entry_clk[0] or negedge rst_n)
        if (!rst_n)
            entry0 <= 65'd0;
        else
            entry0 <= push_data;

    always @(posedge entry_clk[1] or negedge rst_n)
        if (!rst_n)
            entry1 <= 65'd0;
        else
            entry1 <= push_data;

    always @(posedge entry_clk[2] or negedge rst_n)
        if (!rst_n)
            entry2 <= 65'd0;
        else
            entry2 <= push_data;

    always @(posedge entry_clk[3] or negedge rst_n)
        if (!rst_n)
            entry3 <= 65'd0;
        else
            entry3 <= push_data;

    // read in clk, from entries settled before the pointer was seen there
    assign fifo_read_data = (fifo_read_index == 2'd0) ? entry0 :
                            (fifo_read_index == 2'd1) ? entry1 :
                            (fifo_read_index == 2'd2) ? entry2 :
                                                        entry3;

endmodule
