`timescale 1ns/1ps

// read registers of the score banks, each clocked in the cycle after a read of its bank
module score_store_gate_watch (
    input wire clk,
    input wire rst_n,
    input wire score_write_enable,
    input wire score_write_bank,
    input wire score_read_enable,
    input wire score_read_bank,
    input wire bank0_read_clk,
    input wire bank1_read_clk
);

    reg [1:0] read_done = 2'b00;

    always @(negedge clk) begin
        read_done[0] <= score_read_enable & ~score_read_bank & ~(score_write_enable & ~score_write_bank);
        read_done[1] <= score_read_enable & score_read_bank & ~(score_write_enable & score_write_bank);
    end

    bagley_gate_check #(.UNIT("score_store"), .GATE("u_bank0.gated_read.u_read_gate")) u_bank0_read (
        .clk       (clk),
        .rst_n     (rst_n),
        .gated_clk (bank0_read_clk),
        .touched   (read_done[0])
    );

    bagley_gate_check #(.UNIT("score_store"), .GATE("u_bank1.gated_read.u_read_gate")) u_bank1_read (
        .clk       (clk),
        .rst_n     (rst_n),
        .gated_clk (bank1_read_clk),
        .touched   (read_done[1])
    );

endmodule

bind score_store score_store_gate_watch u_gating_watch (
    .clk                (clk),
    .rst_n              (rst_n),
    .score_write_enable (score_write_enable),
    .score_write_bank   (score_write_bank),
    .score_read_enable  (score_read_enable),
    .score_read_bank    (score_read_bank),
    .bank0_read_clk     (u_bank0.gated_read.read_clk),
    .bank1_read_clk     (u_bank1.gated_read.read_clk)
);
