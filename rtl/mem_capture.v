module mem_capture (
    input  wire         rck,
    input  wire         rck_rst_n,
    input  wire         scan_enable,
    input  wire [15:0]  dq,
    input  wire         dq_valid,
    input  wire [3:0]   read_pointer_gray,
    output reg  [3:0]   write_pointer_gray,
    output wire [127:0] fifo_data
);

    genvar e;

    // input capture
    reg  [15:0] beat_data;
    reg         beat_valid;

    always @(posedge rck or negedge rck_rst_n) begin
        if (!rck_rst_n) begin
            beat_data <= 16'd0;
            beat_valid <= 1'b0;
        end else begin
            beat_data <= dq;
            beat_valid <= dq_valid;
        end
    end

    // read pointer into rck
    wire [3:0] read_gray_sync;

    generate
        for (e = 0; e < 4; e = e + 1) begin : g_read_sync
            bagley_sync u_sync (
                .clk      (rck),
                .rst_n    (rck_rst_n),
                .data_in  (read_pointer_gray[e]),
                .data_out (read_gray_sync[e])
            );
        end
    endgenerate

    // write side of the fill fifo
    reg  [3:0] write_pointer;

    wire full = (write_pointer_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
    wire push = beat_valid & ~full;
    wire [3:0] write_pointer_next = write_pointer + 4'd1;

    always @(posedge rck or negedge rck_rst_n) begin
        if (!rck_rst_n) begin
            write_pointer <= 4'd0;
            write_pointer_gray <= 4'd0;
        end else if (push) begin
            write_pointer <= write_pointer_next;
            write_pointer_gray <= write_pointer_next ^ {1'b0, write_pointer_next[3:1]};
        end
    end

    // storage, one gated clock per entry
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_entry
            wire        entry_clk;
            reg  [15:0] entry_data;

            bagley_clock_gate u_gate (
                .clk         (rck),
                .enable      (push & (write_pointer[2:0] == e)),
                .scan_enable (scan_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk or negedge rck_rst_n) begin
                if (!rck_rst_n) begin
                    entry_data <= 16'd0;
                end else begin
                    entry_data <= beat_data;
                end
            end

            assign fifo_data[16 * e +: 16] = entry_data;
        end
    endgenerate

endmodule
