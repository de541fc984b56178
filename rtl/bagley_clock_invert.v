module bagley_clock_invert (
    input  wire clock_in,
    output wire clock_out
);

    sg13g2_inv_4 u_inv (
        .Y (clock_out),
        .A (clock_in)
    );

endmodule
