module sg13g2_IOPadVss (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss
);

endmodule
