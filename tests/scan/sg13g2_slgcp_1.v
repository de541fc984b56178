module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire SCE,
    input  wire CLK
);

    reg enable;

    // enable latch, open while the clock is low
    always @*
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
