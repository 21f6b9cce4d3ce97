// Readout port launch: data, data-available and strobe each from an ODDRX1F on the bunch clock
module readout_launch (
    input  wire        clk_b,
    input  wire        rst_b,
    input  wire [19:0] frame,
    input  wire        available,
    output wire [19:0] ro_d,
    output wire        ro_dav,
    output wire        ro_strobe
);

    genvar i;

    // Data and flag, the same value in both halves
    generate
        for (i = 0; i < 20; i = i + 1) begin : data
            ODDRX1F launch (.SCLK(clk_b), .RST(rst_b), .D0(frame[i]), .D1(frame[i]), .Q(ro_d[i]));
        end
    endgenerate

    ODDRX1F available_launch (.SCLK(clk_b), .RST(rst_b), .D0(available), .D1(available), .Q(ro_dav));

    // Strobe
    // Low in the first half of every cycle and high in the second, so its rising edge sits
    // in the middle of each frame. It is never reset, so it runs whenever the bunch clock does.
    ODDRX1F strobe_launch (.SCLK(clk_b), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(ro_strobe));

endmodule
