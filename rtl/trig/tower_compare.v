// Tower threshold compare on one carry chain: kept when value > thr and the tower is
// not below its pedestal. This is seed_compare's strict chain, with the below flag on
// the top bit's free B input, where it raises the threshold's top bit. The chain keeps
// its length, so the flag costs no cell and no delay. The flag is only ever set on a
// scale-0 code, whose top value bit is clear, so a raised threshold bit always wins.
module tower_compare #(
    parameter integer W = 12
) (
    input  wire [W-1:0] value,
    input  wire [W-1:0] thr,
    input  wire         below,
    output wire         kept
);

    // The top half propagates when value[W-1] equals thr[W-1] | below, and its generate,
    // the LUT at C = D = 0, is ~(thr[W-1] | below), which equals value[W-1] whenever the
    // two differ. W must be even.
    localparam integer CELLS = W / 2 + 1;
    localparam [15:0]  BIT   = 16'hA5A5;
    localparam [15:0]  TOP   = 16'hE1E1;
    localparam [15:0]  ZERO  = 16'h0000;

    // The first half and the last take live signals, not ground, for the reason given
    // in seed_add.v
    wire [W+1:0]     in_x = {value[W-1], value, value[0]};
    wire [W+1:0]     in_y = {value[W-1], thr, thr[0]};
    wire [CELLS-2:0] carry;

    genvar i;
    generate
        for (i = 0; i < CELLS; i = i + 1) begin : chain_cell
            localparam [15:0] INIT0 = (i == 0) ? ZERO : (i == CELLS - 1) ? TOP : BIT;
            localparam [15:0] INIT1 = (i == CELLS - 1) ? ZERO : BIT;

            /* verilator lint_off PINCONNECTEMPTY */
            if (i == 0) begin : first
                CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) u_ccu (
                    .CIN(),
                    .A0(in_y[0]), .B0(), .C0(in_x[0]), .D0(),
                    .A1(in_y[1]), .B1(), .C1(in_x[1]), .D1(),
                    .S0(), .S1(), .COUT(carry[0]));
            end else if (i == CELLS - 1) begin : last
                CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) u_ccu (
                    .CIN(carry[i-1]),
                    .A0(in_y[2*i]), .B0(below), .C0(in_x[2*i]), .D0(),
                    .A1(in_y[2*i+1]), .B1(), .C1(in_x[2*i+1]), .D1(),
                    .S0(), .S1(kept), .COUT());
            end else begin : middle
                CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) u_ccu (
                    .CIN(carry[i-1]),
                    .A0(in_y[2*i]), .B0(), .C0(in_x[2*i]), .D0(),
                    .A1(in_y[2*i+1]), .B1(), .C1(in_x[2*i+1]), .D1(),
                    .S0(), .S1(), .COUT(carry[i]));
            end
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

endmodule
