`timescale 1ns/1ps

// request serializer and fill word of the memory port
module mem_port_gate_watch (
    input wire       clk,
    input wire       rst_n,
    input wire       fill_request,
    input wire       sending,
    input wire [3:0] read_pointer_gray,
    input wire [3:0] write_gray_sync,
    input wire [4:0] beats_owed,
    input wire       request_clk,
    input wire       fill_word_clk
);

    bagley_gate_check #(.UNIT("mem_port"), .GATE("u_request_gate")) u_request (
        .clk       (clk),
        .rst_n     (rst_n),
        .gated_clk (request_clk),
        .touched   (fill_request | sending)
    );

    // a beat is owed while the fill FIFO holds one and the line still needs it
    bagley_gate_check #(.UNIT("mem_port"), .GATE("u_fill_word_gate")) u_fill_word (
        .clk       (clk),
        .rst_n     (rst_n),
        .gated_clk (fill_word_clk),
        .touched   ((read_pointer_gray != write_gray_sync) & (beats_owed != 5'd0))
    );

endmodule

bind mem_port mem_port_gate_watch u_gating_watch (
    .clk               (clk),
    .rst_n             (rst_n),
    .fill_request      (fill_request),
    .sending           (sending),
    .read_pointer_gray (read_pointer_gray),
    .write_gray_sync   (write_gray_sync),
    .beats_owed        (beats_owed),
    .request_clk       (request_clk),
    .fill_word_clk     (fill_word_clk)
);
