// Write address of LUT RAMs, each bit through a LUT of its own
//
// A LUT RAM needs its write address held 308 ps past the write clock, and a copy
// register placed beside it arrives about 600 ps after the clock, too early with the
// 300 ps of skew that the hold check assumes. The LUT adds at least 176 ps. Yosys
// keeps an instantiated LUT4.
module hold_delay #(
    parameter W = 2
) (
    input  wire [W-1:0] d,
    output wire [W-1:0] q
);

    genvar k;
    generate
        for (k = 0; k < W; k = k + 1) begin : lut
            (* keep *)
            LUT4 #(.INIT(16'hAAAA)) u_lut (.A(d[k]), .B(), .C(), .D(), .Z(q[k]));
        end
    endgenerate

endmodule
