// Unsigned compare on one carry chain, a > b with STRICT set and a >= b without it.
//
// The result is the sum of the chain's last half, which a flip-flop of the same slice can
// take directly. The compare that yosys builds ends in a feed-out cell and a LUT, which
// put two more wires on the seed stage's tightest cycles.
module seed_compare #(
    parameter integer W      = 12,
    parameter integer STRICT = 1
) (
    input  wire [W-1:0] a,
    input  wire [W-1:0] b,
    output wire         result
);

    // The chain's carry is x > y, as the carry out of x + ~y with no carry in. A bit half
    // takes y on A and x on C and propagates when the two are equal, and its generate,
    // the half's LUT at C = D = 0, is then ~y, which equals x whenever they differ. For
    // a >= b the chain works out b > a and the last half inverts it. B and D stay open,
    // since no half's LUT depends on them.
    localparam integer BITS  = W + (W % 2);
    localparam integer CELLS = BITS / 2 + 1;
    localparam [15:0]  BIT   = 16'hA5A5;
    localparam [15:0]  ZERO  = 16'h0000;
    localparam [15:0]  LAST  = (STRICT != 0) ? 16'h0000 : 16'hFFFF;

    wire [W-1:0] x = (STRICT != 0) ? a : b;
    wire [W-1:0] y = (STRICT != 0) ? b : a;

    // An odd width gets a top bit with x = y, which only passes the carry. The first half
    // and the last take live signals, not ground, for the reason given in seed_add.v.
    wire [BITS+1:0]  in_x;
    wire [BITS+1:0]  in_y;
    wire [CELLS-2:0] carry;

    genvar i;
    generate
        for (i = 0; i < BITS + 2; i = i + 1) begin : operand
            if (i == 0) begin : start
                assign in_x[i] = x[0];
                assign in_y[i] = y[0];
            end else if (i <= W) begin : value
                assign in_x[i] = x[i-1];
                assign in_y[i] = y[i-1];
            end else begin : pad
                assign in_x[i] = x[W-1];
                assign in_y[i] = x[W-1];
            end
        end

        for (i = 0; i < CELLS; i = i + 1) begin : chain_cell
            localparam [15:0] INIT0 = (i == 0) ? ZERO : BIT;
            localparam [15:0] INIT1 = (i == CELLS - 1) ? LAST : BIT;

            // The first half ignores its carry-in, and the last half's sum is the result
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
                    .A0(in_y[2*i]), .B0(), .C0(in_x[2*i]), .D0(),
                    .A1(in_y[2*i+1]), .B1(), .C1(in_x[2*i+1]), .D1(),
                    .S0(), .S1(result), .COUT());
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
