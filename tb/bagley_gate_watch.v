`timescale 1ns/1ps

// engine clock gate, watched at the engine_clk output of engine_ctrl
module bagley_gate_watch (
    input wire clk,
    input wire engine_clk
);

    integer idle_cycles = 0;
    integer idle_edges = 0;
    integer frame_edges = 0;

    always @(posedge clk)
        if (bagley_tb.engine_idle_window)
            idle_cycles = idle_cycles + 1;

    always @(posedge engine_clk) begin
        if (bagley_tb.engine_idle_window) begin
            idle_edges = idle_edges + 1;
            if (idle_edges == 1)
                bagley_tb.fail("engine clock runs while the engine is idle");
        end
        if (bagley_tb.engine_frame_window)
            frame_edges = frame_edges + 1;
    end

    always @(negedge bagley_tb.engine_idle_window) begin
        $display("%s: engine clock gave %0d edges in %0d idle clk cycles", bagley_tb.where, idle_edges,
                 idle_cycles);
        idle_cycles = 0;
        idle_edges = 0;
    end

    // a frame holds its sweep alone for 1,024 cycles
    always @(negedge bagley_tb.engine_frame_window) begin
        if (frame_edges < 1024)
            bagley_tb.fail($sformatf("engine clock gave %0d edges in a frame", frame_edges));
        frame_edges = 0;
    end

endmodule

// Only tb/bench.mk compiles this watch, because the sign-off bench may not reach inside the
// design. The engine clock gate is therefore not checked in the sign-off runs on RTL, on the
// netlists or on the mutants.
bind engine_ctrl bagley_gate_watch u_gate_watch (
    .clk        (clk),
    .engine_clk (engine_clk)
);
