// Pedestal subtraction on the 6+2 codes of one link, one carry chain for all of them.
// Each code gets m' = m - P when its scale is 0 and m' = m otherwise, and a below flag
// when P is larger than m. The chain adds ~m and the gated pedestal, so m' is the
// inverted sum and the carry out is the below flag, which the tower builder folds into
// its kept compare. Codes that are not kept are cleared further on, so m' need not be
// cleared here.
module pileup_subtract #(
    parameter integer N = 2
) (
    input  wire [8*N-1:0] code,
    input  wire [3:0]     pedestal,
    output wire [6*N-1:0] value,
    output wire [N-1:0]   below
);

    // Half h of the chain: 0 starts it, 7 k + 1 to 7 k + 6 are bits 0 to 5 of code k, and
    // 7 k + 7 gives code k's carry out as its sum while it starts the next code afresh.
    // A bit half takes m on A, the two scale bits on B and D and the pedestal bit on C.
    // It propagates on ~m ^ P' with P' = P & (s == 0), and its generate, the half's LUT at
    // C = D = 0, is then ~m, which is the right carry whenever the half does not
    // propagate. Bits 4 and 5 have no pedestal bit and take m on every input.
    localparam integer HALVES = 7 * N + 1;
    localparam integer CELLS  = (HALVES + 1) / 2;
    localparam [15:0]  LOW    = 16'h5565;
    localparam [15:0]  HIGH   = 16'h5555;
    localparam [15:0]  ZERO   = 16'h0000;

    wire [2*CELLS-1:0] in_a, in_b, in_c, in_d;
    wire [CELLS-2:0]   carry;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [2*CELLS-1:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar h, k;
    generate
        for (h = 0; h < 2 * CELLS; h = h + 1) begin : operand
            localparam integer K = (h - 1) / 7;
            localparam integer B = (h - 1) % 7;
            if (h == 0 || h >= HALVES || B == 6) begin : zero
                assign in_a[h] = code[8 * ((h == 0 || h >= HALVES) ? 0 : K)];
                assign in_b[h] = in_a[h];
                assign in_c[h] = in_a[h];
                assign in_d[h] = in_a[h];
            end else if (B < 4) begin : low
                assign in_a[h] = code[8 * K + B];
                assign in_b[h] = code[8 * K + 7];
                assign in_c[h] = pedestal[B];
                assign in_d[h] = code[8 * K + 6];
            end else begin : high
                assign in_a[h] = code[8 * K + B];
                assign in_b[h] = in_a[h];
                assign in_c[h] = in_a[h];
                assign in_d[h] = in_a[h];
            end
        end

        for (h = 0; h < 2 * CELLS; h = h + 2) begin : chain_cell
            localparam integer B0 = (h - 1) % 7;
            localparam integer B1 = h % 7;
            localparam [15:0] INIT0 = (h == 0 || h >= HALVES || B0 == 6) ? ZERO : (B0 < 4) ? LOW : HIGH;
            localparam [15:0] INIT1 = (h + 1 >= HALVES || B1 == 6) ? ZERO : (B1 < 4) ? LOW : HIGH;

            // The first half ignores its carry-in, since its LUT is zero
            /* verilator lint_off PINCONNECTEMPTY */
            if (h == 0) begin : first
                CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) u_ccu (
                    .CIN(),
                    .A0(in_a[h]), .B0(in_b[h]), .C0(in_c[h]), .D0(in_d[h]),
                    .A1(in_a[h+1]), .B1(in_b[h+1]), .C1(in_c[h+1]), .D1(in_d[h+1]),
                    .S0(sum[h]), .S1(sum[h+1]), .COUT(carry[0]));
            end else if (h == 2 * CELLS - 2) begin : last
                CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) u_ccu (
                    .CIN(carry[h/2-1]),
                    .A0(in_a[h]), .B0(in_b[h]), .C0(in_c[h]), .D0(in_d[h]),
                    .A1(in_a[h+1]), .B1(in_b[h+1]), .C1(in_c[h+1]), .D1(in_d[h+1]),
                    .S0(sum[h]), .S1(sum[h+1]), .COUT());
            end else begin : middle
                CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) u_ccu (
                    .CIN(carry[h/2-1]),
                    .A0(in_a[h]), .B0(in_b[h]), .C0(in_c[h]), .D0(in_d[h]),
                    .A1(in_a[h+1]), .B1(in_b[h+1]), .C1(in_c[h+1]), .D1(in_d[h+1]),
                    .S0(sum[h]), .S1(sum[h+1]), .COUT(carry[h/2]));
            end
            /* verilator lint_on PINCONNECTEMPTY */
        end

        for (k = 0; k < N; k = k + 1) begin : result
            assign value[6*k +: 6] = ~sum[7*k+1 +: 6];
            assign below[k]        = sum[7*k+7];
        end
    endgenerate

endmodule
