`timescale 1ns/1ps

// dropped score frames
module score_writer_gate_watch (
    input wire       clk,
    input wire       rst_n,
    input wire       score_reset_request,
    input wire       filling_valid,
    input wire [1:0] bank0_state,
    input wire [1:0] bank1_state,
    input wire [2:0] read_pointer,
    input wire [2:0] write_gray_sync,
    input wire       score_dropped_clk
);

    localparam [1:0] EMPTY = 2'd0;

    // A frame is dropped when an entry waits with no bank empty and none filling. Whether the
    // entry starts a frame is read from the sck side of the FIFO, so it is not required here.
    wire entry_waiting = (read_pointer ^ (read_pointer >> 1)) != write_gray_sync;

    bagley_gate_check #(.UNIT("score_writer"), .GATE("u_score_dropped_gate")) u_score_dropped (
        .clk       (clk),
        .rst_n     (rst_n),
        .gated_clk (score_dropped_clk),
        .touched   (score_reset_request
                    | (~filling_valid & (bank0_state != EMPTY) & (bank1_state != EMPTY) & entry_waiting))
    );

endmodule

bind score_writer score_writer_gate_watch u_gating_watch (
    .clk                 (clk),
    .rst_n               (rst_n),
    .score_reset_request (score_reset_request),
    .filling_valid       (filling_valid),
    .bank0_state         (bank0_state),
    .bank1_state         (bank1_state),
    .read_pointer        (read_pointer),
    .write_gray_sync     (write_gray_sync),
    .score_dropped_clk   (score_dropped_clk)
);
