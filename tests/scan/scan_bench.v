`timescale 1ns / 1ps

module scan_bench;

    localparam integer CHAINS = 4;
    localparam integer DEPTH = 65536;
    localparam real PERIOD = 50.0;

    reg clock;
    reg [3:0] scan_in;
    wire [3:0] scan_out;
    wire ck_out;
    wire irq;
    wire miso;
    wire [4:0] cmd;

    // every other clock comes from CLK_IN in test mode, and CS_N is held low because CS_N high
    // clears the SPI framing flops asynchronously
    bagley_chip u_chip (
        .CLK_IN    (clock),
        .RST_N     (1'b1),
        .TEST_MODE (1'b1),
        .SCAN_EN   (1'b1),
        .SCAN_IN   (scan_in),
        .SCAN_OUT  (scan_out),
        .SCK       (1'b0),
        .SD        (4'd0),
        .SD_VALID  (1'b0),
        .SD_START  (1'b0),
        .SCLK      (1'b0),
        .CS_N      (1'b0),
        .MOSI      (1'b0),
        .MISO      (miso),
        .IRQ       (irq),
        .CK_OUT    (ck_out),
        .CMD       (cmd),
        .RCK       (1'b0),
        .DQ_VALID  (1'b0),
        .DQ        (16'd0)
    );

    reg [3:0] stream [0:DEPTH-1];
    integer delay [0:CHAINS-1];
    integer flops [0:CHAINS-1];
    integer lockups [0:CHAINS-1];
    integer invert [0:CHAINS-1];
    integer checked [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer first_mismatch [0:CHAINS-1];
    reg [31:0] state [0:CHAINS-1];
    integer chain;
    integer cycle;
    integer longest;
    integer zeros_end;
    integer ones_end;
    integer random_end;
    integer total;
    integer passed;
    integer failed;
    reg missing;
    reg expected;

    initial begin
        clock = 1'b0;
        scan_in = 4'd0;
        missing = 1'b0;
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("delay%0d=%%d", chain), delay[chain]))
                missing = 1'b1;
            if (!$value$plusargs($sformatf("flops%0d=%%d", chain), flops[chain]))
                missing = 1'b1;
            if (!$value$plusargs($sformatf("lockups%0d=%%d", chain), lockups[chain]))
                missing = 1'b1;
            if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
                missing = 1'b1;
            if (delay[chain] > longest)
                longest = delay[chain];
            checked[chain] = 0;
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
            state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
        end
        if (missing) begin
            $display("scan: traced chain lengths missing from the arguments");
            $fatal(1);
        end

        // flush of 0s, flush of 1s, pattern of more than twice the longest chain, 0s to empty it
        zeros_end = longest + 16;
        ones_end = zeros_end + longest + 16;
        random_end = ones_end + 2 * longest + 64;
        total = random_end + longest + 16;
        if (total > DEPTH) begin
            $display("scan: %0d cycles exceed the pattern store", total);
            $fatal(1);
        end
        for (cycle = 0; cycle < total; cycle = cycle + 1)
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                state[chain] = state[chain] ^ (state[chain] << 13);
                state[chain] = state[chain] ^ (state[chain] >> 17);
                state[chain] = state[chain] ^ (state[chain] << 5);
                if (cycle < zeros_end)
                    stream[cycle][chain] = 1'b0;
                else if (cycle < ones_end)
                    stream[cycle][chain] = 1'b1;
                else if (cycle < random_end)
                    stream[cycle][chain] = state[chain][0];
                else
                    stream[cycle][chain] = 1'b0;
            end

        // SCAN_IN changes a quarter period after the rising edge, SCAN_OUT is sampled 5 ns
        // before the next one
        #(PERIOD);
        for (cycle = 0; cycle < total; cycle = cycle + 1) begin
            clock = 1'b1;
            #(PERIOD / 4);
            scan_in = stream[cycle];
            #(PERIOD / 4);
            clock = 1'b0;
            #(PERIOD / 2 - 5.0);
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                if (delay[chain] >= 0 && cycle >= delay[chain]) begin
                    expected = stream[cycle - delay[chain]][chain] ^ invert[chain][0];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] == 0)
                            first_mismatch[chain] = cycle;
                        mismatches[chain] = mismatches[chain] + 1;
                    end
                end
            #(5.0);
        end

        passed = 0;
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (delay[chain] < 0) begin
                $display("chain %0d: SCAN_IN[%0d] -> SCAN_OUT[%0d], no traced path, FAIL", chain, chain, chain);
                failed = failed + 1;
            end else if (mismatches[chain] != 0 || checked[chain] < total - longest) begin
                $display("chain %0d: SCAN_IN[%0d] -> SCAN_OUT[%0d], length %0d, %0d lockup latches, delay %0d, %0d of %0d bits wrong from cycle %0d, FAIL",
                    chain, chain, chain, flops[chain], lockups[chain], delay[chain], mismatches[chain], checked[chain],
                    first_mismatch[chain]);
                failed = failed + 1;
            end else begin
                $display("chain %0d: SCAN_IN[%0d] -> SCAN_OUT[%0d], length %0d, %0d lockup latches, delay %0d, %0d bits checked, pass",
                    chain, chain, chain, flops[chain], lockups[chain], delay[chain], checked[chain]);
                passed = passed + 1;
            end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
