`timescale 1ns/1ps

// events of the word-link groups, from the registers that set or clear them
module wlr_gate_watch (
    input wire        clk,
    input wire        rst_n,
    input wire        engine_clear,
    input wire        frame_swap,
    input wire        update_valid,
    input wire [9:0]  update_slot,
    input wire        store_valid,
    input wire        wlr_pop,
    input wire [9:0]  wlr_head,
    input wire        fetch_wait,
    input wire        record_read,
    input wire [15:0] next_clk,
    input wire [15:0] pending_clk,
    input wire        record_clk,
    input wire        record_read_clk
);

    // the read register of the record macro takes the cycle after each read
    reg read_done = 1'b0;

    always @(negedge clk)
        read_done <= record_read;

    wire [15:0] next_touched;
    wire [15:0] pending_touched;

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : groups
            assign next_touched[g] = engine_clear | frame_swap | (update_valid & (update_slot[9:6] == g));
            assign pending_touched[g] = engine_clear | (store_valid & (update_slot[9:6] == g))
                                      | (wlr_pop & (wlr_head[9:6] == g));
        end
    endgenerate

    bagley_gate_check #(.UNIT("wlr_unit"), .BLOCK("next_groups"), .COUNT(16)) u_next (
        .clk       (clk),
        .rst_n     (rst_n),
        .gated_clk (next_clk),
        .touched   (next_touched)
    );

    bagley_gate_check #(.UNIT("wlr_unit"), .BLOCK("pending_groups"), .COUNT(16)) u_pending (
        .clk       (clk),
        .rst_n     (rst_n),
        .gated_clk (pending_clk),
        .touched   (pending_touched)
    );

    bagley_gate_check #(.UNIT("wlr_unit"), .GATE("u_record_gate")) u_record (
        .clk       (clk),
        .rst_n     (rst_n),
        .gated_clk (record_clk),
        .touched   (engine_clear | fetch_wait | (store_valid & (update_slot == wlr_head)))
    );

    bagley_gate_check #(.UNIT("wlr_unit"), .GATE("u_records.gated_read.u_read_gate")) u_record_read (
        .clk       (clk),
        .rst_n     (rst_n),
        .gated_clk (record_read_clk),
        .touched   (read_done)
    );

endmodule

bind wlr_unit wlr_gate_watch u_gating_watch (
    .clk          (clk),
    .rst_n        (rst_n),
    .engine_clear (engine_clear),
    .frame_swap   (frame_swap),
    .update_valid (update_valid),
    .update_slot  (update_slot),
    .store_valid  (store_valid),
    .wlr_pop      (wlr_pop),
    .wlr_head     (wlr_head),
    .fetch_wait   (fetch_wait),
    .record_read  (u_records.enable & ~u_records.write_enable),
    .next_clk     ({next_groups[15].group_clk, next_groups[14].group_clk, next_groups[13].group_clk,
                    next_groups[12].group_clk, next_groups[11].group_clk, next_groups[10].group_clk,
                    next_groups[9].group_clk, next_groups[8].group_clk, next_groups[7].group_clk,
                    next_groups[6].group_clk, next_groups[5].group_clk, next_groups[4].group_clk,
                    next_groups[3].group_clk, next_groups[2].group_clk, next_groups[1].group_clk,
                    next_groups[0].group_clk}),
    .pending_clk  ({pending_groups[15].group_clk, pending_groups[14].group_clk, pending_groups[13].group_clk,
                    pending_groups[12].group_clk, pending_groups[11].group_clk, pending_groups[10].group_clk,
                    pending_groups[9].group_clk, pending_groups[8].group_clk, pending_groups[7].group_clk,
                    pending_groups[6].group_clk, pending_groups[5].group_clk, pending_groups[4].group_clk,
                    pending_groups[3].group_clk, pending_groups[2].group_clk, pending_groups[1].group_clk,
                    pending_groups[0].group_clk}),
    .record_clk      (record_clk),
    .record_read_clk (u_records.gated_read.read_clk)
);
