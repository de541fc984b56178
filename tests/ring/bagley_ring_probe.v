`timescale 1ns/1ps

// wrap, reuse and all-live of the word-link record ring, seen at the record unit
module bagley_ring_probe (
    input wire          clk,
    input wire          rst_n,
    input wire          engine_clear,
    input wire          frame_swap,
    input wire          record_write,
    input wire [9:0]    slot,
    input wire          all_live,
    input wire          record_drop,
    input wire [1023:0] live_current,
    input wire [1023:0] live_next
);

    reg [1023:0] freed = 1024'd0;
    reg [15:0]   reused_groups = 16'd0;
    reg          current_void = 1'b1;
    reg          written = 1'b0;
    reg [9:0]    last_slot = 10'd0;
    integer      records = 0;
    integer      wraps = 0;
    integer      reuses = 0;
    integer      full_cycles = 0;
    integer      all_live_cycles = 0;
    integer      drops = 0;
    string       wrap_list = "";

    // the current map is void from an engine clear to the next swap
    always @(negedge clk)
        if (!rst_n || engine_clear) begin
            freed = 1024'd0;
            current_void = 1'b1;
            written = 1'b0;
        end else begin
            if (record_write) begin
                records = records + 1;
                if (written && slot < last_slot) begin
                    wraps = wraps + 1;
                    if (wraps <= 4)
                        wrap_list = $sformatf("%s %0d to %0d", wrap_list, last_slot, slot);
                end
                if (freed[slot]) begin
                    reuses = reuses + 1;
                    reused_groups[slot[9:6]] = 1'b1;
                    freed[slot] = 1'b0;
                end
                written = 1'b1;
                last_slot = slot;
            end
            if (frame_swap) begin
                if (!current_void)
                    freed = freed | (live_current & ~live_next);
                current_void = 1'b0;
            end
            if (&((current_void ? 1024'd0 : live_current) | live_next))
                full_cycles = full_cycles + 1;
            if (all_live)
                all_live_cycles = all_live_cycles + 1;
            if (all_live && record_drop)
                drops = drops + 1;
        end

    final begin
        $display("ring probe: %0d records, ring wrap seen %0d times%s", records, wraps, wrap_list);
        $display("ring probe: groups with a slot reused after a swap %0d of 16 (%0d slots reused, groups %b)",
                 $countones(reused_groups), reuses, reused_groups);
        $display("ring probe: all-live reached in %0d cycles (maps full in %0d cycles), %0d successors dropped",
                 all_live_cycles, full_cycles, drops);
        if (wraps == 0)
            $display("ring probe: MISSED ring wrap");
        if (reused_groups != 16'hffff)
            $display("ring probe: MISSED slot reuse after a swap in every group");
        if (all_live_cycles == 0 || full_cycles == 0 || drops == 0)
            $display("ring probe: MISSED all-live drop");
    end

endmodule

bind wlr_unit bagley_ring_probe u_ring_probe (
    .clk          (clk),
    .rst_n        (rst_n),
    .engine_clear (engine_clear),
    .frame_swap   (frame_swap),
    .record_write (record_write),
    .slot         (slot),
    .all_live     (all_live),
    .record_drop  (record_drop),
    .live_current (live_current),
    .live_next    (live_next)
);
