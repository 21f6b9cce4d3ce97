// 6x6 LUT multipliers over two cycles with unsigned activations: the product w*x, or
// with PAIR the sum w*x + w2*x2. The first cycle's partial sums are registered, and p is
// the last adds after the register, for the user to follow with its own register.
//
// Each LUT of a row forms two AND terms and their sum; the chain takes its generate from
// the LUT with C and D low, which is the first term, and that is the carry whenever the
// two terms are equal. A chain holds several segments, each opened by a zero half cell
// whose sum is the carry-out of the segment before, so that spare halves are not paid
// once per segment.
module lane_mul #(
    parameter SIGNED = 1,
    parameter PAIR = 0
) (
    input  wire                              clk,
    input  wire [5:0]                        w,
    input  wire [5:0]                        x,
    input  wire [5:0]                        w2,
    input  wire [5:0]                        x2,
    output wire [(PAIR || !SIGNED ? 12 : 11):0] p
);

    localparam WR = SIGNED ? 8 : 9;
    localparam USED = 27 + 1 + WR;
    localparam HALVES = USED + USED % 2;

    localparam [15:0] ROW = 16'h7888;
    localparam [15:0] ADD = 16'h6996;

    function [16*HALVES-1:0] single_inits;
        input integer unused;
        integer h;
        begin
            single_inits = {16*HALVES{1'b0}};
            for (h = 0; h < HALVES; h = h + 1)
                if (h % 9 != 0 && h < 27)
                    single_inits[16*h +: 16] = ROW;
                else if (h > 27 && h < USED)
                    single_inits[16*h +: 16] = ADD;
        end
    endfunction

    // Row LUTs of the pair: X over A and B plus Y over C and D, Y zero for C and D low
    function [15:0] row_init;
        input integer sign_bit;
        integer index;
        reg a, b, c, d;
        begin
            row_init = 16'h0000;
            for (index = 0; index < 16; index = index + 1) begin
                a = index[0];
                b = index[1];
                c = index[2];
                d = index[3];
                if (!SIGNED)
                    row_init[index] = (a & b) ^ (c & d);
                else if (sign_bit != 0)
                    row_init[index] = (a | ~b) ^ (c | d);
                else
                    row_init[index] = (a & b) ^ (c & ~d);
            end
        end
    endfunction

    // Pair chains: rows 0 to 2 and row pair 0 on 30 halves, rows 3 to 5 and row pairs 1
    // and 2 on 38, so that the timer's carry paths, which run on through the zero halves,
    // cross at most 19 cells. Row b opens at half 7(b mod 3), row pair k at 21 + 8(k - k/2),
    // and the last half of each chain takes the last carry.
    localparam [15:0] CARRY_ONE = 16'h000F;

    function [16*38-1:0] pair_inits;
        input integer high;
        integer h;
        begin
            pair_inits = {16*38{1'b0}};
            for (h = 0; h < 21; h = h + 1)
                if (h % 7 != 0)
                    pair_inits[16*h +: 16] = row_init(h % 7 == 6 ? 1 : 0);
            for (h = 21; h < (high != 0 ? 37 : 29); h = h + 1)
                if ((h - 21) % 8 != 0)
                    pair_inits[16*h +: 16] = ADD;
            if (SIGNED && high != 0) begin
                pair_inits[16*14 +: 16] = CARRY_ONE;
                pair_inits[16*29 +: 16] = CARRY_ONE;
            end
        end
    endfunction

    localparam [16*38-1:0] PAIR_LOW = pair_inits(0);
    localparam [16*38-1:0] PAIR_HIGH = pair_inits(1);

    genvar r, b, i, k;
    generate
        if (PAIR) begin : pair_product
            // The six rows are formed across the two products, w*x[b] + w2*x2[b], summed
            // in pairs, and the three row pairs added after the register.
            //
            // A signed pair replaces every row's sign term w[5]*x[b] by NAND(w[5], x[b]),
            // which adds 32 to each of the twelve rows and keeps every sum unsigned. The
            // second product's NAND must be zero with C and D low, so w2 comes with its
            // sign bit inverted (w2 + 32) and x2 complemented; the first product takes
            // w + 32 and x as they are. The 4032 is taken back inside: row 5 and row pair
            // 2 start with a carry of 1 (32 each), their zero half having C high, and the
            // last sum bit is inverted (4096 modulo 8192), which leaves p as the true sum
            // in 13-bit two's complement.
            wire [29:0] low_a, low_b, low_c, low_d, low_sum;
            wire [37:0] high_a, high_b, high_c, high_d, high_sum;

            // Rows: row b is 0 to 126 (127 with the carry), its bit 6 the next segment's
            // first sum
            wire [6:0] row [0:5];

            for (b = 0; b < 3; b = b + 1) begin : row_sum
                assign low_a[7*b] = 1'b0;
                assign low_b[7*b] = 1'b0;
                assign low_c[7*b] = 1'b0;
                assign low_d[7*b] = 1'b0;
                assign high_a[7*b] = 1'b0;
                assign high_b[7*b] = 1'b0;
                assign high_c[7*b] = SIGNED && b == 2;
                assign high_d[7*b] = 1'b0;
                for (i = 0; i < 6; i = i + 1) begin : row_bit
                    assign low_a[7*b + 1 + i] = w[i];
                    assign low_b[7*b + 1 + i] = x[b];
                    assign low_c[7*b + 1 + i] = w2[i];
                    assign low_d[7*b + 1 + i] = x2[b];
                    assign high_a[7*b + 1 + i] = w[i];
                    assign high_b[7*b + 1 + i] = x[b + 3];
                    assign high_c[7*b + 1 + i] = w2[i];
                    assign high_d[7*b + 1 + i] = x2[b + 3];
                end
                assign row[b] = low_sum[7*b + 7 : 7*b + 1];
                assign row[b + 3] = high_sum[7*b + 7 : 7*b + 1];
            end

            // Row pairs: pair k is row 2k + 2 row 2k+1, 0 to 378 (382 with the carry)
            wire [8:0] row_pair [0:2];

            assign low_a[21] = 1'b0;
            assign low_b[21] = 1'b0;
            assign low_c[21] = 1'b0;
            assign low_d[21] = 1'b0;
            for (i = 1; i < 8; i = i + 1) begin : pair0_bit
                assign low_a[21 + i] = row[1][i - 1];
                assign low_b[21 + i] = 1'b0;
                assign low_c[21 + i] = i < 7 ? row[0][i % 7] : 1'b0;
                assign low_d[21 + i] = 1'b0;
            end
            assign row_pair[0] = {low_sum[29:22], row[0][0]};

            for (k = 1; k < 3; k = k + 1) begin : pair_sum
                assign high_a[13 + 8*k] = 1'b0;
                assign high_b[13 + 8*k] = 1'b0;
                assign high_c[13 + 8*k] = SIGNED && k == 2;
                assign high_d[13 + 8*k] = 1'b0;
                for (i = 1; i < 8; i = i + 1) begin : pair_bit
                    assign high_a[13 + 8*k + i] = row[2*k + 1][i - 1];
                    assign high_b[13 + 8*k + i] = 1'b0;
                    assign high_c[13 + 8*k + i] = i < 7 ? row[2*k][i % 7] : 1'b0;
                    assign high_d[13 + 8*k + i] = 1'b0;
                end
                assign row_pair[k] = {high_sum[21 + 8*k : 14 + 8*k], row[2*k][0]};
            end

            assign low_a[29] = 1'b0;
            assign low_b[29] = 1'b0;
            assign low_c[29] = 1'b0;
            assign low_d[29] = 1'b0;
            assign high_a[37] = 1'b0;
            assign high_b[37] = 1'b0;
            assign high_c[37] = 1'b0;
            assign high_d[37] = 1'b0;

            lane_chain #(.HALVES(30), .INIT(PAIR_LOW[16*30-1:0])) u_rows_low (
                .a(low_a), .b(low_b), .c(low_c), .d(low_d), .s(low_sum));
            lane_chain #(.HALVES(38), .INIT(PAIR_HIGH)) u_rows_high (
                .a(high_a), .b(high_b), .c(high_c), .d(high_d), .s(high_sum));

            reg [8:0] row_pair_q [0:2];

            always @(posedge clk) begin
                row_pair_q[0] <= row_pair[0];
                row_pair_q[1] <= row_pair[1];
                row_pair_q[2] <= row_pair[2];
            end

            // Then pair 0 + 4 pair 1, at most 1,890, and + 16 pair 2, at most 8,002, on one
            // chain
            localparam [15:0] TOP = SIGNED ? ~ADD : ADD;

            wire [19:0] last_a, last_c, last_sum;
            wire [10:0] partial;

            for (i = 2; i <= 10; i = i + 1) begin : partial_bit
                assign last_a[i - 1] = row_pair_q[1][i - 2];
                assign last_c[i - 1] = i <= 8 ? row_pair_q[0][i % 9] : 1'b0;
            end
            for (i = 4; i <= 12; i = i + 1) begin : total_bit
                assign last_a[i + 7] = row_pair_q[2][i - 4];
                assign last_c[i + 7] = i <= 10 ? partial[i % 11] : 1'b0;
            end

            assign last_a[0] = 1'b0;
            assign last_c[0] = 1'b0;
            assign last_a[10] = 1'b0;
            assign last_c[10] = 1'b0;

            assign partial = {last_sum[9:1], row_pair_q[0][1:0]};

            lane_chain #(.HALVES(20), .INIT({TOP, {8{ADD}}, 16'h0000, {9{ADD}}, 16'h0000})) u_last (
                .a(last_a), .b(20'd0), .c(last_c), .d(20'd0), .s(last_sum));

            assign p = {last_sum[19:11], partial[3:0]};

            // The chains' first sums are open, and the first add never carries out.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [3:0] sum_unused = {low_sum[0], high_sum[0], last_sum[10], last_sum[0]};
            /* verilator lint_on UNUSEDSIGNAL */
        end else begin : single_product
            // Three row pairs, then rows 0 to 3 on the same chain; row pair operands: bit
            // i is w[i]*xa + w[i-1]*xb, w sign- or zero-extended
            wire       ext = SIGNED ? w[5] : 1'b0;
            wire [7:0] first = {ext, ext, w};
            wire [7:0] second = {ext, w, 1'b0};

            wire [HALVES-1:0] in_a, in_b, in_c, in_d, sum;
            wire [WR-1:0]     s_a, s_b;

            for (r = 0; r < 3; r = r + 1) begin : row_pair
                assign in_a[9*r] = 1'b0;
                assign in_b[9*r] = 1'b0;
                assign in_c[9*r] = 1'b0;
                assign in_d[9*r] = 1'b0;
                for (i = 0; i < 8; i = i + 1) begin : row_bit
                    assign in_a[9*r + 1 + i] = first[i];
                    assign in_b[9*r + 1 + i] = x[2*r];
                    assign in_c[9*r + 1 + i] = second[i];
                    assign in_d[9*r + 1 + i] = i == 0 ? 1'b0 : x[2*r + 1];
                end
            end

            assign in_a[27] = 1'b0;
            assign in_b[27] = 1'b0;
            assign in_c[27] = 1'b0;
            assign in_d[27] = 1'b0;
            for (i = 0; i < WR; i = i + 1) begin : add_bit
                assign in_a[28 + i] = s_a[i];
                assign in_b[28 + i] = 1'b0;
                assign in_c[28 + i] = s_b[i];
                assign in_d[28 + i] = 1'b0;
            end
            if (HALVES > USED) begin : spare
                assign in_a[HALVES-1] = 1'b0;
                assign in_b[HALVES-1] = 1'b0;
                assign in_c[HALVES-1] = 1'b0;
                assign in_d[HALVES-1] = 1'b0;
            end

            lane_chain #(.HALVES(HALVES), .INIT(single_inits(0))) u_chain (
                .a(in_a), .b(in_b), .c(in_c), .d(in_d), .s(sum));

            // Row pairs as WR-bit signed values, then rows 0 to 3, the low bits passing
            // through
            wire [7:0]    r0 = sum[8:1];
            wire [7:0]    r2 = sum[17:10];
            wire [7:0]    r4 = sum[26:19];
            wire [WR-1:0] v0, v2, v4;

            if (SIGNED) begin : rows_signed
                assign {v0, v2, v4} = {r0, r2, r4};
            end else begin : rows_unsigned
                assign {v0, v2, v4} = {1'b0, r0, 1'b0, r2, 1'b0, r4};
            end

            assign s_a = {{2{v0[WR-1]}}, v0[WR-1:2]};
            assign s_b = v2;

            reg [WR+1:0] s_q;
            reg [WR-1:0] v4_q;

            always @(posedge clk) begin
                s_q  <= {sum[28 + WR - 1:28], v0[1:0]};
                v4_q <= v4;
            end

            // then rows 4 and 5
            wire [WR-1:0] p_high;

            lane_add #(.WA(WR - 2), .WB(WR), .WS(WR)) u_p (
                .a(s_q[WR+1:4]), .b(v4_q), .ci(1'b0), .s(p_high));

            assign p = {p_high, s_q[3:0]};

            // The spare half of an odd chain has no use, nor has a single the second
            // product's inputs.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [HALVES-1:0] sum_used = sum;
            wire [11:0]       second_unused = {w2, x2};
            /* verilator lint_on UNUSEDSIGNAL */
        end
    endgenerate

endmodule
