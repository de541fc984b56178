`timescale 1ns/1ps

// cost base and frame count of the engine sequencer
module engine_ctrl_gate_watch (
    input wire       clk,
    input wire       rst_n,
    input wire       engine_reset_request,
    input wire [2:0] state,
    input wire       cost_base_clk,
    input wire       frame_count_clk
);

    localparam [2:0] STATE_TAKE = 3'd1;
    localparam [2:0] STATE_SWAP = 3'd5;

    bagley_gate_check #(.UNIT("engine_ctrl"), .GATE("u_cost_base_gate")) u_cost_base (
        .clk       (clk),
        .rst_n     (rst_n),
        .gated_clk (cost_base_clk),
        .touched   (engine_reset_request | (state == STATE_TAKE))
    );

    // the swap state and the unused codes above it end the frame
    bagley_gate_check #(.UNIT("engine_ctrl"), .GATE("u_frame_count_gate")) u_frame_count (
        .clk       (clk),
        .rst_n     (rst_n),
        .gated_clk (frame_count_clk),
        .touched   (engine_reset_request | (state >= STATE_SWAP))
    );

endmodule

bind engine_ctrl engine_ctrl_gate_watch u_gating_watch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .engine_reset_request (engine_reset_request),
    .state                (state),
    .cost_base_clk        (cost_base_clk),
    .frame_count_clk      (frame_count_clk)
);
