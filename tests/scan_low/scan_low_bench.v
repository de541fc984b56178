`timescale 1ns/1ps

// The design's bench beside a watch of its SCAN_OUT pins. With TEST_MODE at 0 they must read 0
// from time 0 on, through RST_N and the whole run. An X counts as a value other than 0.
module scan_low_bench;

    bagley_tb u_tb ();

    reg [3:0] last = 4'b0000;
    reg [3:0] first_value = 4'b0000;
    reg [3:0] bits_set = 4'b0000;
    real      first_time = 0.0;
    integer   nonzero = 0;
    integer   before_reset = 0;
    reg       reset_seen = 1'b0;

    task automatic look();
        integer index;
        if (u_tb.scan_out !== last) begin
            last = u_tb.scan_out;
            if (last !== 4'b0000) begin
                nonzero = nonzero + 1;
                if (!reset_seen)
                    before_reset = before_reset + 1;
                for (index = 0; index < 4; index = index + 1)
                    if (last[index] !== 1'b0)
                        bits_set[index] = 1'b1;
                if (nonzero == 1) begin
                    first_value = last;
                    first_time = $realtime;
                    $display("scan low watch: SCAN_OUT %b at %0.1f ns in %s", last, $realtime, u_tb.where);
                end
            end
        end
    endtask

    // the power-up value is no change, so it is looked at once at time 0
    initial begin
        #0;
        look();
    end

    always @(u_tb.scan_out)
        look();

    always @(posedge u_tb.rst_n)
        reset_seen = 1'b1;

    final begin
        $display("scan low watch: %0d values other than 0 on SCAN_OUT in %0.1f ns, %0d before the first release of RST_N, bits other than 0 %b",
                 nonzero, $realtime, before_reset, bits_set);
        if (nonzero != 0)
            $display("BENCH FAIL scan low watch: SCAN_OUT left 0 at %0.1f ns with %b in functional mode",
                     first_time, first_value);
    end

endmodule
