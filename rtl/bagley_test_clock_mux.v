module bagley_test_clock_mux (
    input  wire test_mode,
    input  wire test_clock,
    input  wire functional_clock,
    output wire clock_out
);

    sg13g2_mux2_2 u_mux (
        .X  (clock_out),
        .A0 (functional_clock),
        .A1 (test_clock),
        .S  (test_mode)
    );

endmodule
