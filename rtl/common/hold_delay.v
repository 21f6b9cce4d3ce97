// Write address of LUT RAMs, each bit through a LUT of its own
//
// The write address is held only 300 ps past the write clock at the RAM, about what a
// register placed beside it gives, so the LUT's delay keeps the hold check positive
// with the skew it assumes. Yosys keeps an instantiated LUT4.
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
