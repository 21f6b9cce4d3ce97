// Tower energies from 6+2 codes, each kept only above its own threshold. The codes
// are registered on entry, so the path from the rings through the demultiplexer ends
// here, and the energies are left combinational for the layer sums and the shift ORs
// of the next stage. The kept codes load in the last cycle of the slot, so they hold
// a crossing for the whole of the next slot, which is when the window cutter reads them.
module tower_builder (
    input  wire              clk,
    input  wire              xlast,
    input  wire [72*8-1:0]   code,
    input  wire [72*12-1:0]  thr,
    output wire [72*12-1:0]  energy,
    output reg  [72*8-1:0]   held
);

    genvar t;

    // Input register
    reg [72*8-1:0] code_q;

    always @(posedge clk)
        code_q <= code;

    generate
        for (t = 0; t < 72; t = t + 1) begin : tower
            wire [7:0]  tower_code = code_q[8*t +: 8];
            wire [11:0] linear     = {6'd0, tower_code[5:0]} << {tower_code[7:6], 1'b0};
            wire        kept       = ~(thr[12*t +: 12] >= linear);

            assign energy[12*t +: 12] = kept ? linear : 12'd0;

            // The clear goes to the flip-flops' synchronous reset
            always @(posedge clk)
                if (xlast && !kept)
                    held[8*t +: 8] <= 8'd0;
                else if (xlast)
                    held[8*t +: 8] <= tower_code;
        end
    endgenerate

endmodule
