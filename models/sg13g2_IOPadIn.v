module sg13g2_IOPadIn (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss,
    input  wire pad,
    output wire p2c
);

    assign p2c = pad;

endmodule
