`timescale 1ns/1ps

// every register of the word-link record unit, one line a cycle
module wlr_state_trace (
    input wire          clk,
    input wire          rst_n,
    input wire [1023:0] live_current,
    input wire [1023:0] live_next,
    input wire [1023:0] pending,
    input wire          current_valid,
    input wire [10:0]   union_count,
    input wire [10:0]   next_count,
    input wire [9:0]    write_pointer,
    input wire [9:0]    scan_pointer,
    input wire [63:0]   scan_window,
    input wire [9:0]    queue_slot0,
    input wire [9:0]    queue_slot1,
    input wire [1:0]    queue_count,
    input wire          update_valid,
    input wire [9:0]    update_slot,
    input wire          store_valid,
    input wire [63:0]   store_data,
    input wire [10:0]   wlr_count,
    input wire [9:0]    wlr_head,
    input wire          fetch_issue,
    input wire          fetch_wait,
    input wire          fetch_void,
    input wire          record_valid,
    input wire [63:0]   wlr_record,
    input wire          wlr_stalled,
    input wire          record_written,
    input wire          record_dropped
);

    localparam integer WORDS = 53;

    wire [64 * WORDS - 1:0] state = {
        23'd0, live_current, live_next, pending,
        store_data, wlr_record, scan_window,
        current_valid, union_count, next_count,
        write_pointer, scan_pointer, queue_slot0, queue_slot1, queue_count,
        update_valid, update_slot, store_valid,
        wlr_count, wlr_head, fetch_issue, fetch_wait, fetch_void, record_valid,
        wlr_stalled, record_written, record_dropped
    };

    integer handle = 0;
    integer cycle = 0;
    string  path;

    initial
        if ($value$plusargs("state_trace=%s", path)) begin
            handle = $fopen(path, "w");
            if (handle == 0)
                $fatal(1, "wlr state trace: cannot open %s", path);
        end

    // A rotate and an odd multiply per word make every single-word change reach the
    // signature, which a plain xor fold does not for changes that cancel.
    function automatic [63:0] signature(input [64 * WORDS - 1:0] bits);
        integer word;
        begin
            signature = 64'hcbf29ce484222325;
            for (word = 0; word < WORDS; word = word + 1)
                signature = ({signature[58:0], signature[63:59]} ^ bits[64 * word +: 64]) * 64'h100000001b3;
        end
    endfunction

    // sampled at the falling edge, after the rising edge has settled every group clock
    always @(negedge clk) begin
        cycle = cycle + 1;
        if (handle != 0 && rst_n)
            $fwrite(handle, "%0d %0d %0d %016h\n", cycle, wlr_head, wlr_count, signature(state));
    end

    final
        if (handle != 0)
            $fclose(handle);

endmodule

bind wlr_unit wlr_state_trace u_state_trace (
    .clk            (clk),
    .rst_n          (rst_n),
    .live_current   (live_current),
    .live_next      (live_next),
    .pending        (pending),
    .current_valid  (current_valid),
    .union_count    (union_count),
    .next_count     (next_count),
    .write_pointer  (write_pointer),
    .scan_pointer   (scan_pointer),
    .scan_window    (scan_window),
    .queue_slot0    (queue_slot0),
    .queue_slot1    (queue_slot1),
    .queue_count    (queue_count),
    .update_valid   (update_valid),
    .update_slot    (update_slot),
    .store_valid    (store_valid),
    .store_data     (store_data),
    .wlr_count      (wlr_count),
    .wlr_head       (wlr_head),
    .fetch_issue    (fetch_issue),
    .fetch_wait     (fetch_wait),
    .fetch_void     (fetch_void),
    .record_valid   (record_valid),
    .wlr_record     (wlr_record),
    .wlr_stalled    (wlr_stalled),
    .record_written (record_written),
    .record_dropped (record_dropped)
);
