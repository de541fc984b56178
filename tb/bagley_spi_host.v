`timescale 1ns/1ps

module bagley_spi_host (
    output reg  sclk,
    output reg  cs_n,
    output reg  mosi,
    input  wire miso
);

    real    cs_rise_delay = 5.0;
    reg     filler = 1'b0;
    reg     busy = 1'b0;
    reg     staged = 1'b0;
    reg     stage_go = 1'b0;
    real    cs_rise_time = 0.0;
    real    last_edge_time = 0.0;
    real    select_time = 0.0;
    integer transfers = 0;

    initial begin
        sclk = 1'b0;
        cs_n = 1'b1;
        mosi = 1'b0;
    end

    // mode 0 at 25 MHz: MOSI changes 5 ns after SCLK falls, MISO is sampled on the rise
    task automatic transfer(input integer bits, input reg [47:0] pattern, input reg stage,
                            output reg [31:0] value);
        integer bit_index;
        busy = 1'b1;
        value = 32'd0;
        if ($realtime < cs_rise_time + 40.0)
            #(cs_rise_time + 40.0 - $realtime);
        cs_n = 1'b0;
        select_time = $realtime;
        #5;
        for (bit_index = 0; bit_index < bits; bit_index = bit_index + 1) begin
            mosi = pattern[47 - bit_index];
            #15;
            if (stage && bit_index == bits - 1) begin
                staged = 1'b1;
                wait (stage_go);
                staged = 1'b0;
                stage_go = 1'b0;
            end
            sclk = 1'b1;
            last_edge_time = $realtime;
            if (bit_index >= 16) begin
                // the constraints give CS_N to MISO sixteen SCLK periods
                if ($realtime - select_time < 16 * 40.0)
                    $error("MISO sampled %0.1f ns after CS_N fell", $realtime - select_time);
                value = {value[30:0], miso};
            end
            #20;
            sclk = 1'b0;
            if (bit_index < bits - 1)
                #5;
        end
        #(cs_rise_delay);
        cs_n = 1'b1;
        cs_rise_time = $realtime;
        transfers = transfers + 1;
        busy = 1'b0;
    endtask

    // one transfer process serves every caller, which keeps the simulation model small
    reg        pending = 1'b0;
    integer    request_bits;
    reg [47:0] request_pattern;
    reg        request_stage;
    reg [31:0] result;

    always begin
        wait (pending);
        transfer(request_bits, request_pattern, request_stage, result);
        pending = 1'b0;
    end

    task automatic request(input integer bits, input reg [47:0] pattern, input reg stage);
        request_bits = bits;
        request_pattern = pattern;
        request_stage = stage;
        pending = 1'b1;
        wait (!pending);
    endtask

    task automatic read_register(input [6:0] address, output reg [31:0] value);
        request(48, {1'b1, address, {40{filler}}}, 1'b0);
        value = result;
    endtask

    task automatic write_register(input [6:0] address, input [31:0] data);
        request(40, {1'b0, address, data, 8'd0}, 1'b0);
    endtask

    // all but the last rising edge, which waits for stage_go
    task automatic write_staged(input [6:0] address, input [31:0] data);
        request(40, {1'b0, address, data, 8'd0}, 1'b1);
    endtask

    // a transaction cut short after the given number of bits
    task automatic partial(input integer bits, input reg [47:0] pattern);
        request(bits, pattern, 1'b0);
    endtask

    // first bits of a transaction, leaving CS_N low until finish_open
    task automatic open_transfer(input integer bits, input reg [47:0] pattern);
        integer bit_index;
        busy = 1'b1;
        if ($realtime < cs_rise_time + 40.0)
            #(cs_rise_time + 40.0 - $realtime);
        cs_n = 1'b0;
        #5;
        for (bit_index = 0; bit_index < bits; bit_index = bit_index + 1) begin
            mosi = pattern[47 - bit_index];
            #15;
            sclk = 1'b1;
            #20;
            sclk = 1'b0;
            #5;
        end
    endtask

    task automatic finish_open();
        cs_n = 1'b1;
        cs_rise_time = $realtime;
        busy = 1'b0;
    endtask

    task automatic cs_pulse();
        if ($realtime < cs_rise_time + 40.0)
            #(cs_rise_time + 40.0 - $realtime);
        cs_n = 1'b0;
        #40;
        cs_n = 1'b1;
        cs_rise_time = $realtime;
    endtask

endmodule
