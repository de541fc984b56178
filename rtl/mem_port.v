module mem_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rck,
    input  wire        rck_rst_n,
    input  wire        scan_enable,
    input  wire        mem_port_abort,
    output wire        mem_port_idle,

    input  wire        fill_request,
    input  wire [21:0] fill_address,
    output wire        fill_accept,
    output reg         fill_word_valid,
    output reg  [1:0]  fill_word_index,
    output reg  [63:0] fill_word_data,

    output reg  [4:0]  cmd,
    input  wire [15:0] dq,
    input  wire        dq_valid
);

    genvar e;

    // request serializer
    reg         sending;
    reg  [2:0]  beats_to_send;
    reg  [19:0] nibbles;
    reg  [4:0]  beats_owed;
    reg  [3:0]  beat_number;
    reg         discard;

    assign mem_port_idle = ~sending & (beats_owed == 5'd0);
    assign fill_accept = fill_request & mem_port_idle & ~mem_port_abort;

    wire request_clk;

    bagley_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (~rst_n | fill_request | sending),
        .scan_enable (scan_enable),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            sending <= 1'b0;
            beats_to_send <= 3'd0;
            nibbles <= 20'd0;
        end else if (fill_accept) begin
            sending <= 1'b1;
            beats_to_send <= 3'd5;
            nibbles <= fill_address[19:0];
        end else if (sending & (beats_to_send != 3'd0)) begin
            beats_to_send <= beats_to_send - 3'd1;
            nibbles <= {nibbles[15:0], 4'd0};
        end else begin
            sending <= 1'b0;
        end
    end

    // CK_OUT leaves from the clock net of the command flops, so they stay on the free clock
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cmd <= 5'd0;
        else if (fill_accept)
            cmd <= {3'b100, fill_address[21:20]};
        else if (sending & (beats_to_send != 3'd0))
            cmd <= {1'b1, nibbles[19:16]};
        else
            cmd <= 5'd0;
    end

    // fill fifo read side
    wire [127:0] fifo_data;
    wire [3:0]   write_gray;
    wire [3:0]   write_gray_sync;
    reg  [3:0]   read_pointer;
    reg  [3:0]   read_pointer_gray;

    mem_capture u_capture (
        .rck                (rck),
        .rck_rst_n          (rck_rst_n),
        .scan_enable        (scan_enable),
        .dq                 (dq),
        .dq_valid           (dq_valid),
        .read_pointer_gray  (read_pointer_gray),
        .write_pointer_gray (write_gray),
        .fifo_data          (fifo_data)
    );

    generate
        for (e = 0; e < 4; e = e + 1) begin : g_write_sync
            bagley_sync u_sync (
                .clk      (clk),
                .rst_n    (rst_n),
                .data_in  (write_gray[e]),
                .data_out (write_gray_sync[e])
            );
        end
    endgenerate

    wire        beat_ready = (read_pointer_gray != write_gray_sync);
    wire [3:0]  read_pointer_next = read_pointer + 4'd1;
    wire [15:0] beat = fifo_data[16 * read_pointer[2:0] +: 16];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 4'd0;
            read_pointer_gray <= 4'd0;
        end else if (beat_ready) begin
            read_pointer <= read_pointer_next;
            read_pointer_gray <= read_pointer_next ^ {1'b0, read_pointer_next[3:1]};
        end
    end

    // owed beats and line assembly, beats with no line owed are dropped
    wire beat_owed = beat_ready & (beats_owed != 5'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beats_owed <= 5'd0;
            beat_number <= 4'd0;
            discard <= 1'b0;
        end else begin
            if (sending & (beats_to_send == 3'd0)) begin
                beats_owed <= 5'd16;
                beat_number <= 4'd0;
            end else if (beat_owed) begin
                beats_owed <= beats_owed - 5'd1;
                beat_number <= beat_number + 4'd1;
            end
            // the last owed beat ends the discard even in the cycle of an abort, since no
            // beat of the aborted line is left to drop
            if (beat_owed & (beats_owed == 5'd1)) begin
                discard <= 1'b0;
            end else if (mem_port_abort & ~mem_port_idle) begin
                discard <= 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fill_word_valid <= 1'b0;
        else
            fill_word_valid <= beat_owed & ~discard & ~mem_port_abort & (beat_number[1:0] == 2'd3);
    end

    wire fill_word_clk;

    bagley_clock_gate u_fill_word_gate (
        .clk         (clk),
        .enable      (~rst_n | beat_owed),
        .scan_enable (scan_enable),
        .gated_clk   (fill_word_clk)
    );

    always @(posedge fill_word_clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_word_index <= 2'd0;
            fill_word_data <= 64'd0;
        end else begin
            if (beat_owed) begin
                fill_word_index <= beat_number[3:2];
                case (beat_number[1:0])
                    2'd0: fill_word_data[15:0] <= beat;
                    2'd1: fill_word_data[31:16] <= beat;
                    2'd2: fill_word_data[47:32] <= beat;
                    default: fill_word_data[63:48] <= beat;
                endcase
            end
        end
    end

endmodule
