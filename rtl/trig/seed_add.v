// Unsigned adder on one carry chain. With KEPT set, each operand is taken as zero when
// its kept flag is clear.
//
// keep_hierarchy is deliberate: without it yosys folds the sum tree into a carry-save
// adder, which on the ECP5 costs more LUTs than the chains it replaces.
(* keep_hierarchy *)
module seed_add #(
    parameter integer W    = 12,
    parameter integer KEPT = 0
) (
    input  wire [W-1:0] a,
    input  wire [W-1:0] b,
    // the kept flags are read only with KEPT set
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         a_kept,
    input  wire         b_kept,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [W:0]   s
);

    genvar i;
    generate
        if (KEPT == 0) begin : plain
            assign s = {1'b0, a} + {1'b0, b};
        end else begin : cleared
            // The flags go into the chain's own LUTs. A CCU2C half propagates
            // (a & ka) ^ (b & kb) on inputs A = a, B = ka, C = b, D = kb, and its generate,
            // the half's LUT at C = D = 0, is then a & ka, which is the right carry whenever
            // the two cleared bits are equal. A zero half starts the chain with no carry and
            // another gives the carry out, so a 12-bit sum takes the seven cells that yosys
            // builds for a plain one. W must be even.
            localparam integer CELLS = W / 2 + 1;
            localparam [15:0]  SUM   = 16'h7888;
            localparam [15:0]  ZERO  = 16'h0000;

            // The zero halves take live signals, not ground, because nextpnr routes a
            // constant on a CCU2C input from one ground net that spans the die.
            wire [W+1:0]     in_a = {a[W-1], a, a[0]};
            wire [W+1:0]     in_c = {b[W-1], b, b[0]};
            wire [CELLS-2:0] carry;

            for (i = 0; i < CELLS; i = i + 1) begin : chain_cell
                localparam [15:0] INIT0 = (i == 0) ? ZERO : SUM;
                localparam [15:0] INIT1 = (i == CELLS - 1) ? ZERO : SUM;

                // The chain's ends stay open: the first half ignores its carry-in and gives
                // no sum, and the last half's sum is the carry out.
                /* verilator lint_off PINCONNECTEMPTY */
                if (i == 0) begin : first
                    CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) u_ccu (
                        .CIN(),
                        .A0(in_a[0]), .B0(a_kept), .C0(in_c[0]), .D0(b_kept),
                        .A1(in_a[1]), .B1(a_kept), .C1(in_c[1]), .D1(b_kept),
                        .S0(), .S1(s[0]), .COUT(carry[0]));
                end else if (i == CELLS - 1) begin : last
                    CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) u_ccu (
                        .CIN(carry[i-1]),
                        .A0(in_a[2*i]), .B0(a_kept), .C0(in_c[2*i]), .D0(b_kept),
                        .A1(in_a[2*i+1]), .B1(a_kept), .C1(in_c[2*i+1]), .D1(b_kept),
                        .S0(s[2*i-1]), .S1(s[2*i]), .COUT());
                end else begin : middle
                    CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) u_ccu (
                        .CIN(carry[i-1]),
                        .A0(in_a[2*i]), .B0(a_kept), .C0(in_c[2*i]), .D0(b_kept),
                        .A1(in_a[2*i+1]), .B1(a_kept), .C1(in_c[2*i+1]), .D1(b_kept),
                        .S0(s[2*i-1]), .S1(s[2*i]), .COUT(carry[i]));
                end
                /* verilator lint_on PINCONNECTEMPTY */
            end
        end
    endgenerate

endmodule
