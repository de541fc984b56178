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
    reg  [1023:0] live_next;
    reg  [1023:0] pending;
    wire [1023:0] used;
    wire          current_enable;
    wire          current_clk;
    wire          next_clear;
    wire [31:0]   update_high;
    wire [31:0]   update_low;

    reg  [9:0]  write_pointer;
    reg  [9:0]  scan_pointer;
    reg  [9:0]  queue_slot0;
    reg  [9:0]  queue_slot1;
    reg  [1:0]  queue_count;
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

    reg         update_valid;
    reg  [9:0]  update_slot;
    reg         store_valid;
    reg  [63:0] store_data;

    wire        head_pending;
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

    // liveness
    // allocations and link marks reach the bit vectors one cycle late through the
    // update register. A late all_live only makes the insert stage wait a cycle.
    assign used = live_current | live_next;
    assign all_live = &used;
    assign next_clear = engine_clear | frame_swap;
    assign current_enable = engine_clear | frame_swap;

    bagley_clock_gate u_current_gate (
        .clk         (clk),
        .enable      (current_enable),
        .scan_enable (scan_enable),
        .gated_clk   (current_clk)
    );

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_decode
            assign update_high[i] = update_valid & (update_slot[9:5] == i);
            assign update_low[i] = update_slot[4:0] == i;
        end

        for (i = 0; i < 1024; i = i + 1) begin : g_slot
            wire set;

            assign set = update_high[i / 32] & update_low[i % 32];

            always @(posedge current_clk or negedge rst_n) begin
                if (!rst_n) begin
                    live_current[i] <= 1'b0;
                end else begin
                    live_current[i] <= live_next[i] & !engine_clear;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    live_next[i] <= 1'b0;
                end else begin
                    live_next[i] <= (live_next[i] | set) & !next_clear;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pending[i] <= 1'b0;
                end else if (engine_clear) begin
                    pending[i] <= 1'b0;
                end else if (set & store_valid) begin
                    pending[i] <= 1'b1;
                end else if (pop_now & (wlr_head == i)) begin
                    pending[i] <= 1'b0;
                end
            end
        end
    endgenerate

    // free slot search
    // the search runs ahead of the allocations over slots that stay live for the
    // whole frame. The swap frees some of them, so the search restarts at the pointer.
    // Every pending slot lies between the head and the pointer in write order, so
    // the only one the search can meet is the head, where it waits even if live.
    assign scan_used = used[{scan_pointer[9:4], 4'd0} +: 16];
    assign scan_head = ((wlr_count != 11'd0) & (wlr_head[9:4] == scan_pointer[9:4])) ? (16'd1 << wlr_head[3:0]) : 16'd0;
    assign scan_stops = (~scan_used | scan_head) & (16'hffff << scan_pointer[3:0]);
    assign scan_first = lowest_set(scan_stops);
    assign scan_found = scan_first[4];
    assign scan_position = {scan_pointer[9:4], scan_first[3:0]};
    assign scan_blocked = scan_head[scan_first[3:0]];
    assign queue_pop = record_write;
    assign scan_stop = all_live | (scan_found & (queue_count != 2'd0) & (scan_position == queue_slot0));
    assign scan_take = !scan_stop & scan_found & !scan_blocked & ((queue_count != 2'd2) | queue_pop);
    assign slot_ready = queue_count != 2'd0;
    assign slot = queue_slot0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 10'd0;
            scan_pointer <= 10'd0;
            queue_slot0 <= 10'd0;
            queue_slot1 <= 10'd0;
            queue_count <= 2'd0;
        end else if (engine_clear) begin
            write_pointer <= 10'd0;
            scan_pointer <= 10'd0;
            queue_slot0 <= 10'd0;
            queue_slot1 <= 10'd0;
            queue_count <= 2'd0;
        end else if (frame_swap) begin
            scan_pointer <= write_pointer;
            queue_count <= 2'd0;
        end else begin
            if (queue_pop) begin
                write_pointer <= queue_slot0 + 10'd1;
            end
            if (scan_take) begin
                scan_pointer <= scan_position + 10'd1;
            end else if (!scan_stop & scan_found) begin
                scan_pointer <= scan_position;
            end else if (!scan_stop) begin
                scan_pointer <= {scan_pointer[9:4] + 6'd1, 4'd0};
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
            update_valid <= (record_write | mark_enable) & !engine_clear;
            update_slot <= record_write ? queue_slot0 : mark_slot;
            store_valid <= record_write & !engine_clear;
            if (record_write) begin
                store_data <= {record_cost, frame_number, 5'd0, record_pred_valid, record_pred, record_word};
            end
        end
    end

    assign wlr_busy = update_valid;

    // host readout of the oldest pending record
    assign pop_now = wlr_pop & (wlr_count != 11'd0);
    assign head_group = pending[{wlr_head[9:4], 4'd0} +: 16] & (16'hffff << wlr_head[3:0]);
    assign head_first = lowest_set(head_group);
    assign head_pending = head_group[wlr_head[3:0]];
    assign fetch_start = !store_valid & head_pending & !record_valid & !fetch_issue & !fetch_wait & !pop_now & !engine_clear;

    bagley_sram_1024x64 u_records (
        .clk          (clk),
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
            wlr_record <= 64'd0;
            fetch_issue <= 1'b0;
            fetch_wait <= 1'b0;
            fetch_void <= 1'b0;
            record_valid <= 1'b0;
        end else if (engine_clear) begin
            wlr_count <= 11'd0;
            wlr_head <= 10'd0;
            wlr_record <= 64'd0;
            fetch_issue <= 1'b0;
            fetch_wait <= 1'b0;
            fetch_void <= 1'b0;
            record_valid <= 1'b0;
        end else begin
            wlr_count <= wlr_count + {10'd0, record_write} - {10'd0, pop_now};
            if ((wlr_count == 11'd0) & record_write) begin
                wlr_head <= queue_slot0;
            end else if ((wlr_count != 11'd0) & !head_pending & !store_valid & head_first[4]) begin
                wlr_head <= {wlr_head[9:4], head_first[3:0]};
            end else if ((wlr_count != 11'd0) & !head_pending & !store_valid) begin
                wlr_head <= {wlr_head[9:4] + 6'd1, 4'd0};
            end
            fetch_issue <= fetch_start;
            fetch_wait <= fetch_issue;
            if (fetch_start) begin
                fetch_void <= 1'b0;
            end else if (pop_now) begin
                fetch_void <= 1'b1;
            end
            if (pop_now) begin
                record_valid <= 1'b0;
            end else if (fetch_wait & !fetch_void) begin
                record_valid <= 1'b1;
                wlr_record <= record_data;
            end
        end
    end

    // status pulses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wlr_stalled <= 1'b0;
            record_written <= 1'b0;
            record_dropped <= 1'b0;
        end else begin
            wlr_stalled <= record_wait & scan_found & scan_blocked & !engine_clear;
            record_written <= store_valid;
            record_dropped <= record_drop & !engine_clear;
        end
    end

endmodule
