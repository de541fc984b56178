module sg13g2_IOPadTriOut30mA (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss,
    output wire pad,
    input  wire c2p,
    input  wire c2p_en
);

    assign pad = c2p_en ? c2p : 1'bz;

endmodule
