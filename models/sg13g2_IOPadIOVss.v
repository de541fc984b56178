module sg13g2_IOPadIOVss (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss
);

endmodule
