// Tower energies from 6+2 codes, each kept only above its own threshold and only when
// the pedestal subtraction left it at or above zero. The codes and their below flags
// are registered on entry, so the path from the rings through the demultiplexer ends
// here, and the energies are left combinational for the layer sums and the shift ORs
// of the next stage. The layer sums clear the towers that were not kept inside their
// own carry chains, so only the six high bits that the shift ORs take are cleared here.
// The raw codes and their kept flags load in the last cycle of the slot, so they hold a
// crossing for the whole of the next slot, which is when the window cutter reads them
// and clears the towers that were not kept.
module tower_builder (
    input  wire              clk,
    input  wire              xlast,
    input  wire [72*8-1:0]   code,
    input  wire [71:0]       below,
    input  wire [72*12-1:0]  thr,
    output wire [72*12-1:0]  linear,
    output wire [71:0]       kept,
    output wire [72*6-1:0]   energy_high,
    output reg  [72*8-1:0]   held,
    output reg  [71:0]       held_kept
);

    genvar t;

    // Input register
    reg [72*8-1:0] code_q;
    reg [71:0]     below_q;

    always @(posedge clk) begin
        code_q  <= code;
        below_q <= below;
    end

    generate
        for (t = 0; t < 72; t = t + 1) begin : tower
            wire [7:0]  tower_code = code_q[8*t +: 8];
            wire [11:0] value      = {6'd0, tower_code[5:0]} << {tower_code[7:6], 1'b0};

            tower_compare #(.W(12)) u_kept (
                .value (value),
                .thr   (thr[12*t +: 12]),
                .below (below_q[t]),
                .kept  (kept[t])
            );

            assign linear[12*t +: 12]    = value;
            assign energy_high[6*t +: 6] = kept[t] ? value[11:6] : 6'd0;

            // The threshold compare ends on one flag per tower. Clearing the held code
            // here instead put the compare on the synchronous reset of eight flip-flops
            // that sit wherever the window cutter reads them.
            always @(posedge clk)
                if (xlast) begin
                    held[8*t +: 8] <= tower_code;
                    held_kept[t]   <= kept[t];
                end
        end
    endgenerate

endmodule
