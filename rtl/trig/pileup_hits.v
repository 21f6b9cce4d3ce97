// Level compares of N links on one carry chain: a link is above when its word has ok
// and its 8-bit code is above the 6-bit level. The parity is checked elsewhere.
module pileup_hits #(
    parameter integer N = 2
) (
    input  wire [8*N-1:0] code,
    input  wire [N-1:0]   ok,
    input  wire [5:0]     level,
    output wire [N-1:0]   hit
);

    // Half h of the chain: 0 starts it, 8 k + 1 to 8 k + 6 compare bits 0 to 5 of link k
    // with the level, 8 k + 7 takes the scale bits and the ok flag, and 8 k + 8 gives
    // link k's result as its sum while it starts the next link afresh. A bit half takes
    // the level on A and the code on C, as in seed_compare. The scale half takes ok on A
    // and the scale bits on C and D: it propagates when ok is set and the scale is 0,
    // and otherwise its generate, the LUT at C = D = 0, is ok, which is then the right
    // carry.
    localparam integer HALVES = 8 * N + 1;
    localparam integer CELLS  = (HALVES + 1) / 2;
    localparam [15:0]  BIT    = 16'hA5A5;
    localparam [15:0]  SCALE  = 16'h000A;
    localparam [15:0]  ZERO   = 16'h0000;

    wire [2*CELLS-1:0] in_a, in_c, in_d;
    wire [CELLS-2:0]   carry;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [2*CELLS-1:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar h, k;
    generate
        for (h = 0; h < 2 * CELLS; h = h + 1) begin : operand
            localparam integer K = (h - 1) / 8;
            localparam integer B = (h - 1) % 8;
            if (h == 0 || h >= HALVES || B == 7) begin : zero
                assign in_a[h] = code[8 * ((h == 0 || h >= HALVES) ? 0 : K)];
                assign in_c[h] = in_a[h];
                assign in_d[h] = in_a[h];
            end else if (B < 6) begin : value
                assign in_a[h] = level[B];
                assign in_c[h] = code[8 * K + B];
                assign in_d[h] = in_c[h];
            end else begin : scale
                assign in_a[h] = ok[K];
                assign in_c[h] = code[8 * K + 7];
                assign in_d[h] = code[8 * K + 6];
            end
        end

        for (h = 0; h < 2 * CELLS; h = h + 2) begin : chain_cell
            localparam integer B0 = (h - 1) % 8;
            localparam integer B1 = h % 8;
            localparam [15:0] INIT0 = (h == 0 || h >= HALVES || B0 == 7) ? ZERO : (B0 < 6) ? BIT : SCALE;
            localparam [15:0] INIT1 = (h + 1 >= HALVES || B1 == 7) ? ZERO : (B1 < 6) ? BIT : SCALE;

            // The first half ignores its carry-in, since its LUT is zero
            /* verilator lint_off PINCONNECTEMPTY */
            if (h == 0) begin : first
                CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) u_ccu (
                    .CIN(),
                    .A0(in_a[h]), .B0(), .C0(in_c[h]), .D0(in_d[h]),
                    .A1(in_a[h+1]), .B1(), .C1(in_c[h+1]), .D1(in_d[h+1]),
                    .S0(sum[h]), .S1(sum[h+1]), .COUT(carry[0]));
            end else if (h == 2 * CELLS - 2) begin : last
                CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) u_ccu (
                    .CIN(carry[h/2-1]),
                    .A0(in_a[h]), .B0(), .C0(in_c[h]), .D0(in_d[h]),
                    .A1(in_a[h+1]), .B1(), .C1(in_c[h+1]), .D1(in_d[h+1]),
                    .S0(sum[h]), .S1(sum[h+1]), .COUT());
            end else begin : middle
                CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) u_ccu (
                    .CIN(carry[h/2-1]),
                    .A0(in_a[h]), .B0(), .C0(in_c[h]), .D0(in_d[h]),
                    .A1(in_a[h+1]), .B1(), .C1(in_c[h+1]), .D1(in_d[h+1]),
                    .S0(sum[h]), .S1(sum[h+1]), .COUT(carry[h/2]));
            end
            /* verilator lint_on PINCONNECTEMPTY */
        end

        for (k = 0; k < N; k = k + 1) begin : result
            assign hit[k] = sum[8*k+8];
        end
    endgenerate

endmodule
