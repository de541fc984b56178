`timescale 1ns/1ps

// every register of the frame sequencer, one line a cycle of the free clock
module engine_state_trace (
    input wire        clk,
    input wire        rst_n,
    input wire [2:0]  state,
    input wire [1:0]  sweep_guard,
    input wire        frame_start,
    input wire        expand_start,
    input wire        frame_swap,
    input wire        frame_done,
    input wire [31:0] cost_base,
    input wire        frame_zero,
    input wire [15:0] frame_count,
    input wire        release_bank,
    input wire        release_pending,
    input wire        engine_clear,
    input wire        cache_sweep_start,
    input wire        mem_port_abort,
    input wire        engine_reset_busy,
    input wire        reset_settle
);

    wire [63:0] state_bits = {
        state, sweep_guard, frame_start, expand_start, frame_swap, frame_done, frame_zero,
        release_bank, release_pending, engine_clear, cache_sweep_start, mem_port_abort,
        engine_reset_busy, reset_settle, frame_count, 28'd0
    };

    integer handle = 0;
    integer cycle = 0;
    string  path;

    initial
        if ($value$plusargs("engine_trace=%s", path)) begin
            handle = $fopen(path, "w");
            if (handle == 0)
                $fatal(1, "engine state trace: cannot open %s", path);
        end

    always @(negedge clk) begin
        cycle = cycle + 1;
        if (handle != 0 && rst_n)
            $fwrite(handle, "%0d %0d %0d %016h%08h\n", cycle, state, release_pending, state_bits, cost_base);
    end

    final
        if (handle != 0)
            $fclose(handle);

endmodule

bind engine_ctrl engine_state_trace u_state_trace (
    .clk               (clk),
    .rst_n             (rst_n),
    .state             (state),
    .sweep_guard       (sweep_guard),
    .frame_start       (frame_start),
    .expand_start      (expand_start),
    .frame_swap        (frame_swap),
    .frame_done        (frame_done),
    .cost_base         (cost_base),
    .frame_zero        (frame_zero),
    .frame_count       (frame_count),
    .release_bank      (release_bank),
    .release_pending   (release_pending),
    .engine_clear      (engine_clear),
    .cache_sweep_start (cache_sweep_start),
    .mem_port_abort    (mem_port_abort),
    .engine_reset_busy (engine_reset_busy),
    .reset_settle      (reset_settle)
);
