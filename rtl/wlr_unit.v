module wlr_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        engine_clear,
    input  wire        scan_enable,
    input  wire        frame_swap,
    input  wire [15:0] frame_number,

    output wire        slot_ready,
    output wire [9:0]  slot,
    output wire        all_live,

    input  wire        record_write,
    input  wire [15:0] record_word,
    input  wire [9:0]  record_pred,
    input  wire        record_pred_valid,
    input  wire [15:0] record_cost,
    input  wire        mark_enable,
    input  wire [9:0]  mark_slot,
    input  wire        record_wait,
    input  wire        record_drop,
    output wire        wlr_busy,

    input  wire        wlr_pop,
    output reg  [10:0] wlr_count,
    output reg  [9:0]  wlr_head,
    output reg  [63:0] wlr_record,
    output reg         wlr_stalled,
    output reg         record_written,
    output reg         record_dropped
);

    reg  [1023:0] live_current;
    wire [1023:0] live_next;
    wire [1023:0] pending;
    reg           current_valid;
    reg  [10:0]   union_count;
    reg  [10:0]   next_count;
    wire          current_clk;
    wire          next_clear;
    wire [1023:0] update_bit;
    wire [1023:0] store_bit;
    wire [1023:0] pop_bit;
    wire [9:0]    mark_target;
    wire          mark_now;
    wire          mark_waiting;
    wire          next_hit;
    wire          union_hit;
    wire          union_step;
    wire          next_step;

    reg  [9:0]  write_pointer;
    reg  [9:0]  scan_pointer;
    reg  [9:0]  queue_slot0;
    reg  [9:0]  queue_slot1;
    reg  [1:0]  queue_count;
    reg  [63:0] scan_window;
    reg  [15:0] scan_current;
    reg  [15:0] scan_next;
    wire [15:0] scan_used;
    wire [15:0] scan_head;
    wire [15:0] scan_stops;
    wire [4:0]  scan_first;
    wire        scan_found;
    wire [9:0]  scan_position;
    wire        scan_blocked;
    wire        scan_stop;
    wire        scan_take;
    wire        queue_pop;
    wire        pop_now;
    wire [15:0] head_group;
    wire [4:0]  head_first;
    wire        head_moves;
    wire [63:0] group_any;
    wire [63:0] group_after;
    wire [6:0]  after_first;
    wire [6:0]  any_first;
    reg  [5:0]  ring_group;
    reg         ring_ready;
    reg  [15:0] ring_bits;
    wire [4:0]  ring_first;

    reg         update_valid;
    reg  [9:0]  update_slot;
    reg         store_valid;
    reg  [63:0] store_data;

    wire        head_pending;
    wire        store_head;
    wire        fetch_want;
    reg         slot_hold;
    reg         fetch_issue;
    reg         fetch_wait;
    reg         fetch_void;
    reg         record_valid;
    wire        fetch_start;
    wire [63:0] record_data;


    function [4:0] lowest_set;
        input [15:0] bits;
        integer n;
        begin
            lowest_set = 5'd0;
            for (n = 15; n >= 0; n = n - 1) begin
                if (bits[n]) begin
                    lowest_set = {1'b1, n[3:0]};
                end
            end
        end
    endfunction

    function [6:0] lowest_group;
        input [63:0] bits;
        reg [4:0] part0;
        reg [4:0] part1;
        reg [4:0] part2;
        reg [4:0] part3;
        begin
            part0 = lowest_set(bits[15:0]);
            part1 = lowest_set(bits[31:16]);
            part2 = lowest_set(bits[47:32]);
            part3 = lowest_set(bits[63:48]);
            if (part0[4]) begin
                lowest_group = {1'b1, 2'd0, part0[3:0]};
            end else if (part1[4]) begin
                lowest_group = {1'b1, 2'd1, part1[3:0]};
            end else if (part2[4]) begin
                lowest_group = {1'b1, 2'd2, part2[3:0]};
            end else begin
                lowest_group = {part3[4], 2'd3, part3[3:0]};
            end
        end
    endfunction

    // liveness
    // allocations and link marks reach the bit vectors one cycle late through the
    // update register. The current map is loaded only at the swap and is void from
    // an engine clear to the next swap, so its bits need no clear term.
    assign next_clear = engine_clear | frame_swap;
    assign update_bit = {1023'd0, update_valid} << update_slot;

    bagley_clock_gate u_current_gate (
        .clk         (clk),
        .enable      (frame_swap),
        .scan_enable (scan_enable),
        .gated_clk   (current_clk)
    );

    always @(posedge current_clk or negedge rst_n) begin
        if (!rst_n) begin
            live_current <= 1024'd0;
        end else begin
            live_current <= live_next;
        end
    end

    // next map in gated groups of 64 slots
    // a group's clock runs only in a cycle that clears the map or updates one of its slots.
    // The enable comes from the update register, so it settles early in the cycle.
    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : next_groups
            wire        group_clk;
            reg  [63:0] live;

            assign live_next[64 * g +: 64] = live;

            bagley_clock_gate u_gate (
                .clk         (clk),
                .enable      (~rst_n | next_clear | (update_valid & (update_slot[9:6] == g))),
                .scan_enable (scan_enable),
                .gated_clk   (group_clk)
            );

            always @(posedge group_clk or negedge rst_n) begin
                if (!rst_n) begin
                    live <= 64'd0;
                end else if (next_clear) begin
                    live <= 64'd0;
                end else begin
                    live <= live | update_bit[64 * g +: 64];
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
        end else begin
            if (engine_clear) begin
                current_valid <= 1'b0;
            end else if (frame_swap) begin
                current_valid <= 1'b1;
            end
        end
    end

    // union-live count
    // a mark is counted in its own cycle, so the insert stage sees it at the next
    // decision. Its slot is looked up in the maps and in the update register, which
    // still holds the previous mark. A successor with a word always writes a record,
    // so the word selects the slot ahead of the late commit.
    assign mark_target = (record_word != 16'd0) ? queue_slot0 : mark_slot;
    assign mark_now = record_write | mark_enable;
    assign mark_waiting = update_valid & (update_slot == mark_target);
    assign next_hit = live_next[mark_target] | mark_waiting;
    assign union_hit = (current_valid & live_current[mark_target]) | next_hit;
    assign union_step = mark_now & !union_hit & !next_clear;
    assign next_step = mark_now & !next_hit & !next_clear;
    assign all_live = union_count[10];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            union_count <= 11'd0;
            next_count <= 11'd0;
        end else begin
            if (union_step) begin
                union_count <= union_count + 11'd1;
            end else if (engine_clear) begin
                union_count <= 11'd0;
            end else if (frame_swap) begin
                union_count <= next_count;
            end
            if (next_step) begin
                next_count <= next_count + 11'd1;
            end else if (next_clear) begin
                next_count <= 11'd0;
            end
        end
    end

    // free slot search
    // the search runs ahead of the allocations over slots that stay live for the
    // whole frame. The swap frees some of them, so the search restarts at the pointer.
    // Every pending slot lies between the head and the pointer in write order, so
    // the only one the search can meet is the head, where it waits even if live.
    // The window is read through a one-hot copy of the pointer's upper bits, which
    // keeps the select decode off the search path.
    always @(*) begin : window_read
        integer w;
        scan_current = 16'd0;
        scan_next = 16'd0;
        for (w = 0; w < 64; w = w + 1) begin
            scan_current = scan_current | (live_current[16 * w +: 16] & {16{scan_window[w]}});
            scan_next = scan_next | (live_next[16 * w +: 16] & {16{scan_window[w]}});
        end
    end

    assign scan_used = (scan_current & {16{current_valid}}) | scan_next;
    assign scan_head = ((wlr_count != 11'd0) & (wlr_head[9:4] == scan_pointer[9:4])) ? (16'd1 << wlr_head[3:0]) : 16'd0;
    assign scan_stops = (~scan_used | scan_head) & (16'hffff << scan_pointer[3:0]);
    assign scan_first = lowest_set(scan_stops);
    assign scan_found = scan_first[4];
    assign scan_position = {scan_pointer[9:4], scan_first[3:0]};
    assign scan_blocked = scan_head[scan_first[3:0]];
    assign queue_pop = record_write;
    assign scan_stop = all_live | (scan_found & (queue_count != 2'd0) & (scan_position == queue_slot0));
    assign scan_take = !scan_stop & scan_found & !scan_blocked & ((queue_count != 2'd2) | queue_pop);
    assign slot_ready = (queue_count != 2'd0) & !slot_hold;
    assign slot = queue_slot0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 10'd0;
            scan_pointer <= 10'd0;
            scan_window <= 64'd1;
            queue_slot0 <= 10'd0;
            queue_slot1 <= 10'd0;
            queue_count <= 2'd0;
        end else if (engine_clear) begin
            write_pointer <= 10'd0;
            scan_pointer <= 10'd0;
            scan_window <= 64'd1;
            queue_slot0 <= 10'd0;
            queue_slot1 <= 10'd0;
            queue_count <= 2'd0;
        end else if (frame_swap) begin
            scan_pointer <= write_pointer;
            scan_window <= 64'd1 << write_pointer[9:4];
            queue_count <= 2'd0;
        end else begin
            if (queue_pop) begin
                write_pointer <= queue_slot0 + 10'd1;
            end
            if (scan_take) begin
                scan_pointer <= scan_position + 10'd1;
                if (scan_first[3:0] == 4'd15) begin
                    scan_window <= {scan_window[62:0], scan_window[63]};
                end
            end else if (!scan_stop & scan_found) begin
                scan_pointer <= scan_position;
            end else if (!scan_stop) begin
                scan_pointer <= {scan_pointer[9:4] + 6'd1, 4'd0};
                scan_window <= {scan_window[62:0], scan_window[63]};
            end
            if (queue_pop & (queue_count == 2'd2)) begin
                queue_slot0 <= queue_slot1;
            end
            if (scan_take) begin
                if ((queue_count == 2'd0) | ((queue_count == 2'd1) & queue_pop)) begin
                    queue_slot0 <= scan_position;
                end else begin
                    queue_slot1 <= scan_position;
                end
            end
            queue_count <= queue_count + {1'b0, scan_take} - {1'b0, queue_pop};
        end
    end

    // record write and link mark, one per successor
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            update_slot <= 10'd0;
            store_valid <= 1'b0;
            store_data <= 64'd0;
        end else begin
            update_valid <= mark_now & !engine_clear;
            update_slot <= mark_target;
            store_valid <= record_write & !engine_clear;
            if (record_write) begin
                store_data <= {record_cost, frame_number, 5'd0, record_pred_valid, record_pred, record_word};
            end
        end
    end

    assign wlr_busy = update_valid;

    // pending records
    assign store_bit = {1023'd0, store_valid} << update_slot;
    assign pop_bit = {1023'd0, pop_now} << wlr_head;

    // pending map in gated groups of 64 slots
    // a group's clock runs in a cycle that stores a record into it, pops its head or clears
    // the unit. The pop term uses the host's request alone, so it settles early.
    generate
        for (g = 0; g < 16; g = g + 1) begin : pending_groups
            wire        group_clk;
            reg  [63:0] waiting;

            assign pending[64 * g +: 64] = waiting;

            bagley_clock_gate u_gate (
                .clk         (clk),
                .enable      (~rst_n | engine_clear | (store_valid & (update_slot[9:6] == g)) | (wlr_pop & (wlr_head[9:6] == g))),
                .scan_enable (scan_enable),
                .gated_clk   (group_clk)
            );

            always @(posedge group_clk or negedge rst_n) begin
                if (!rst_n) begin
                    waiting <= 64'd0;
                end else if (engine_clear) begin
                    waiting <= 64'd0;
                end else begin
                    // A record is counted one cycle before its pending bit is set, so a pop in
                    // that cycle must also clear the bit being set.
                    waiting <= (waiting | store_bit[64 * g +: 64]) & ~pop_bit[64 * g +: 64];
                end
            end
        end
    endgenerate

    // host readout of the oldest pending record
    // after a pop the head moves within its group in one cycle, and to another group in two
    // through the ring search. While its own record is still being stored it stays put.
    assign pop_now = wlr_pop & (wlr_count != 11'd0);
    assign head_group = pending[{wlr_head[9:4], 4'd0} +: 16] & (16'hffff << wlr_head[3:0]);
    assign head_first = lowest_set(head_group);
    assign head_pending = head_group[wlr_head[3:0]];
    assign store_head = store_valid & (update_slot == wlr_head);
    assign head_moves = (wlr_count != 11'd0) & !head_pending & !store_head;

    // ring search, first pending group after the head group or else from slot 0
    generate
        for (g = 0; g < 64; g = g + 1) begin : ring_groups
            assign group_any[g] = |pending[16 * g +: 16];
            assign group_after[g] = group_any[g] & (wlr_head[9:4] < g);
        end
    endgenerate

    assign after_first = lowest_group(group_after);
    assign any_first = lowest_group(group_any);

    always @(*) begin : ring_read
        integer w;
        ring_bits = 16'd0;
        for (w = 0; w < 64; w = w + 1) begin
            ring_bits = ring_bits | (pending[16 * w +: 16] & {16{ring_group == w[5:0]}});
        end
    end

    assign ring_first = lowest_set(ring_bits);

    // record fetch
    // the record macro has one port and stores take it first. A fetch that meets a store
    // therefore withholds the free slot for a cycle, so that the cycle after it has no store.
    assign fetch_want = head_pending & !record_valid & !fetch_issue & !fetch_wait & !pop_now & !engine_clear;
    assign fetch_start = fetch_want & !store_valid;

    bagley_sram_1024x64 #(
        .GATED_READ (1)
    ) u_records (
        .clk          (clk),
        .scan_enable  (scan_enable),
        .enable       (store_valid | fetch_start),
        .write_enable (store_valid),
        .address      (store_valid ? update_slot : wlr_head),
        .write_data   (store_data),
        .write_mask   ({64{1'b1}}),
        .read_data    (record_data)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wlr_count <= 11'd0;
            wlr_head <= 10'd0;
            ring_group <= 6'd0;
            ring_ready <= 1'b0;
            slot_hold <= 1'b0;
            fetch_issue <= 1'b0;
            fetch_wait <= 1'b0;
            fetch_void <= 1'b0;
            record_valid <= 1'b0;
        end else if (engine_clear) begin
            wlr_count <= 11'd0;
            wlr_head <= 10'd0;
            ring_group <= 6'd0;
            ring_ready <= 1'b0;
            slot_hold <= 1'b0;
            fetch_issue <= 1'b0;
            fetch_wait <= 1'b0;
            fetch_void <= 1'b0;
            record_valid <= 1'b0;
        end else begin
            wlr_count <= wlr_count + {10'd0, record_write} - {10'd0, pop_now};

            // a record written into an empty queue, or beside the pop of the last one, is the head
            if (((wlr_count == 11'd0) | ((wlr_count == 11'd1) & pop_now)) & record_write) begin
                wlr_head <= queue_slot0;
            end else if (head_moves & head_first[4]) begin
                wlr_head <= {wlr_head[9:4], head_first[3:0]};
            end else if (head_moves & ring_ready & ring_first[4]) begin
                wlr_head <= {ring_group, ring_first[3:0]};
            end
            ring_group <= after_first[6] ? after_first[5:0] : any_first[5:0];
            ring_ready <= head_moves & !pop_now & any_first[6];

            slot_hold <= fetch_want & store_valid & !slot_hold;
            fetch_issue <= fetch_start;
            fetch_wait <= fetch_issue;
            if (fetch_start) begin
                fetch_void <= 1'b0;
            end else if (pop_now) begin
                fetch_void <= 1'b1;
            end
            if (pop_now) begin
                record_valid <= 1'b0;
            end else if ((fetch_wait & !fetch_void) | store_head) begin
                record_valid <= 1'b1;
            end
        end
    end

    // record readout register
    // its clock runs only while a fetch returns data, a store writes the head or the unit is cleared
    wire record_clk;

    bagley_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (~rst_n | engine_clear | fetch_wait | store_head),
        .scan_enable (scan_enable),
        .gated_clk   (record_clk)
    );

    always @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            wlr_record <= 64'd0;
        end else if (engine_clear) begin
            wlr_record <= 64'd0;
        end else if (!pop_now & fetch_wait & !fetch_void) begin
            wlr_record <= record_data;
        end else if (!pop_now & store_head) begin
            wlr_record <= store_data;
        end
    end

    // status pulses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wlr_stalled <= 1'b0;
            record_written <= 1'b0;
            record_dropped <= 1'b0;
        end else begin
            wlr_stalled <= record_wait & (queue_count == 2'd0) & scan_found & scan_blocked & !engine_clear;
            record_written <= store_valid & !engine_clear;
            record_dropped <= record_drop & !engine_clear;
        end
    end

endmodule
