module sg13g2_IOPadIOVdd (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss
);

endmodule
