// Convolution channel unit of a lane: channel j in a candidate's first issue cycle and
// j+3 in its second, both layers, all nine positions.
//
// Each multiplier takes two taps against two inputs and returns w_lo*x_lo,
// w_lo*x_hi + w_hi*x_lo and w_hi*x_hi, which belong to three neighbouring outputs. The
// taps go in offset by 32 (unsigned) because two signed taps 4096 apart overflow the
// 18-bit operand when the high one is -32, and the lane pays the offset back as -32
// times each position's input sum. Four LUT pair multipliers take the corner products
// of both layers, and the outputs are summed, clipped and max pooled into the four
// features, registered five cycles after the issue.
module lane_conv (
    input  wire         clk,

    // issue cycle: window and {bank, step}
    input  wire [191:0] x,
    input  wire [1:0]   rd_addr,

    // offset correction of position (p,q) at 15(3p+q), two cycles after the issue: the
    // input sum S and the borrow count c as {S, c}, which the layer sums subtract
    input  wire [134:0] ns,

    // parameter writes: taps of layer 0, taps of layer 1, bias
    input  wire [2:0]   wr_en,
    input  wire [1:0]   wr_addr,
    input  wire [23:0]  wr_data,

    // m[u][v] at 6*(2u+v) for the dense LUT multipliers, with v = 1 complemented, and
    // the plain m for the dense DSPs
    output reg  [23:0]  feature,
    output wire [23:0]  feature_copy
);

    // Inputs and parameters
    function [5:0] xv;
        input [191:0] win;
        input integer l, r, c;
        begin
            xv = win[6*(16*l + 4*r + c) +: 6];
        end
    endfunction

    wire [23:0] taps [0:1];
    wire [15:0] bias;

    // The taps are stored offset, u = w + 32, tap (dr, dc) at 6*(2dr+dc), so that the
    // LUT RAM feeds the multipliers with no logic between.
    wire [23:0] u_data = wr_data ^ 24'h820820;

    lane_wram #(.W(24)) u_taps0 (
        .clk(clk), .wr_en(wr_en[0]), .wr_addr(wr_addr), .wr_data(u_data),
        .rd_addr(rd_addr), .rd_data(taps[0]));
    lane_wram #(.W(24)) u_taps1 (
        .clk(clk), .wr_en(wr_en[1]), .wr_addr(wr_addr), .wr_data(u_data),
        .rd_addr(rd_addr), .rd_data(taps[1]));
    lane_wram #(.W(16)) u_bias (
        .clk(clk), .wr_en(wr_en[2]), .wr_addr(wr_addr), .wr_data(wr_data[15:0]),
        .rd_addr(rd_addr), .rd_data(bias));

    wire [23:0] u [0:1];
    assign u[0] = taps[0];
    assign u[1] = taps[1];

    reg [15:0] bias_q1, bias_q2;

    always @(posedge clk) begin
        bias_q1 <= bias;
        bias_q2 <= bias_q1;
    end

    // Multipliers: per layer, rows (dr, p) at 3dr+p, then column 0 at 6 and column 3 at 7
    wire [35:0] prod [0:15];
    reg  [15:0] h0_q1, h0_q2;
    wire [15:0] h0;

    genvar l, dr, p;
    generate
        for (l = 0; l < 2; l = l + 1) begin : layer
            wire [5:0] u00 = u[l][5:0];
            wire [5:0] u01 = u[l][11:6];
            wire [5:0] u10 = u[l][17:12];
            wire [5:0] u11 = u[l][23:18];

            for (dr = 0; dr < 2; dr = dr + 1) begin : row_tap
                wire [5:0] w_lo = dr ? u11 : u01;
                wire [5:0] w_hi = dr ? u10 : u00;
                for (p = 0; p < 3; p = p + 1) begin : row
                    wire [5:0] x_lo = xv(x, l, p + dr, 1);
                    wire [5:0] x_hi = xv(x, l, p + dr, 2);
                    assign h0[8*l + 3*dr + p] = w_hi[0] & x_hi[0];
                    lane_dsp #(.REG_IN(1), .SIGNED_A(0)) u_dsp (
                        .clk(clk), .a({w_hi, 6'd0, w_lo}), .b({x_hi, 6'd0, x_lo}),
                        .p(prod[8*l + 3*dr + p]));
                end
            end

            wire [5:0] x10 = xv(x, l, 1, 0);
            wire [5:0] x20 = xv(x, l, 2, 0);
            wire [5:0] x13 = xv(x, l, 1, 3);
            wire [5:0] x23 = xv(x, l, 2, 3);

            assign h0[8*l + 6] = u00[0] & x20[0];
            lane_dsp #(.REG_IN(1), .SIGNED_A(0)) u_col0 (
                .clk(clk), .a({u00, 6'd0, u10}), .b({x20, 6'd0, x10}), .p(prod[8*l + 6]));

            assign h0[8*l + 7] = u01[0] & x23[0];
            lane_dsp #(.REG_IN(1), .SIGNED_A(0)) u_col3 (
                .clk(clk), .a({u01, 6'd0, u11}), .b({x23, 6'd0, x13}), .p(prod[8*l + 7]));
        end
    endgenerate

    always @(posedge clk) begin
        h0_q1 <= h0;
        h0_q2 <= h0_q1;
    end

    // Corner products: corner n is 0 at (0,0) with tap (0,0), 1 at (0,2) tap (0,1),
    // 2 at (2,0) tap (1,0) and 3 at (2,2) tap (1,1); one pair multiplier sums both layers'
    // products before the output trees take them.
    reg  [23:0] corner_w [0:1];
    reg  [23:0] corner_x [0:1];
    wire [12:0] corner_pair [0:3];
    reg  [12:0] corner_pair_q [0:3];

    always @(posedge clk) begin
        corner_w[0] <= u[0];
        corner_w[1] <= u[1];
        corner_x[0] <= {xv(x, 0, 3, 3), xv(x, 0, 3, 0), xv(x, 0, 0, 3), xv(x, 0, 0, 0)};
        corner_x[1] <= {xv(x, 1, 3, 3), xv(x, 1, 3, 0), xv(x, 1, 0, 3), xv(x, 1, 0, 0)};
    end

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : corner
            lane_mul #(.SIGNED(0), .PAIR(1)) u_pair (
                .clk(clk), .w(corner_w[0][6*n +: 6]), .x(corner_x[0][6*n +: 6]),
                .w2(corner_w[1][6*n +: 6]), .x2(corner_x[1][6*n +: 6]), .p(corner_pair[n]));

            always @(posedge clk)
                corner_pair_q[n] <= corner_pair[n];
        end
    endgenerate

    // Product fields. The three fields overlap by one bit, which the low bit of
    // w_hi*x_hi (h0) settles: the middle field's bit 12 is P[24] ^ h0, and the high field
    // owes one when that bit is set, which comes back as a carry of ~(P[24] ^ h0) and a
    // -1 folded into ns. Both go into the carry chains of the layer sums.
    wire [12:0] fl [0:15];
    wire [13:0] fm [0:15];   // bit 12 still to be XORed with h0
    wire [12:0] fh [0:15];
    wire [15:0] p24;

    genvar m;
    generate
        for (m = 0; m < 16; m = m + 1) begin : field
            assign fl[m] = {1'b0, prod[m][11:0]};
            assign fm[m] = {1'b0, prod[m][24:12]};
            assign fh[m] = {1'b0, prod[m][35:24]};
            assign p24[m] = prod[m][24];
        end
    endgenerate

    wire [15:0] nq [0:8];

    genvar q;
    generate
        for (q = 0; q < 9; q = q + 1) begin : ns_slice
            assign nq[q] = {1'b0, ns[15*q +: 15]};
        end
    endgenerate

    // Layer sums: layer 0 with the bias, layer 1 with the offset correction, two adders
    // deep. The correction enters complemented, -(32 S + c) - 1, through the first operand
    // of its adder, and the output sum adds the one back. Output (p, q) is at 3p+q, row
    // multiplier (l, dr, p) at 8l+3dr+p.
    `define ROW(l, dr, p) (8*(l) + 3*(dr) + (p))
    `define COL0(l) (8*(l) + 6)
    `define COL3(l) (8*(l) + 7)
    `define FM_PAIR(m1, m2) \
        .a(fm[m1]), .b(fm[m2]), .ax(h0_q2[m1]), .bx(h0_q2[m2]), .c0(1'b0), .c1(1'b0)
    `define FH_PAIR(m1, m2) \
        .a(fh[m1]), .b(fh[m2]), .ax(1'b0), .bx(1'b0), .c0(p24[m1]), .c1(h0_q2[m1])
    `define PLAIN .ax(1'b0), .bx(1'b0), .c0(1'b0), .c1(1'b0)

    wire [16:0] part [0:17];
    reg  [16:0] part_q [0:17];

    genvar a;
    generate
        for (a = 0; a < 2; a = a + 1) begin : layer_sum
            wire [15:0] extra_00 = a ? nq[0] : bias_q2;
            wire [15:0] extra_01 = a ? nq[1] : bias_q2;
            wire [15:0] extra_02 = a ? nq[2] : bias_q2;
            wire [15:0] extra_10 = a ? nq[3] : bias_q2;
            wire [15:0] extra_11 = a ? nq[4] : bias_q2;
            wire [15:0] extra_12 = a ? nq[5] : bias_q2;
            wire [15:0] extra_20 = a ? nq[6] : bias_q2;
            wire [15:0] extra_21 = a ? nq[7] : bias_q2;
            wire [15:0] extra_22 = a ? nq[8] : bias_q2;
            wire [13:0] s00, s02, s10, s12, s20, s22;
            wire [14:0] s01, s11, s21;
            wire [16:0] t00, t02, t10, t12, t20, t22;

            // (0,0): L, L | L, extra
            lane_addx #(.WA(13), .WB(13), .WS(14)) u_00a (
                .a(fl[`ROW(a,0,0)]), .b(fl[`ROW(a,1,0)]), `PLAIN, .s(s00));
            lane_addx #(.WA(16), .WB(13), .WS(17), .NOT_A(a)) u_00b (
                .a(extra_00), .b(fl[`COL0(a)]), `PLAIN, .s(t00));
            lane_add #(.WA(14), .WB(17), .WS(17)) u_00 (
                .a(s00), .b(t00), .ci(1'b0), .s(part[2*0 + a]));

            // (0,1): M, M | extra
            lane_addx #(.WA(14), .WB(14), .WS(15), .XA(12), .XB(12)) u_01a (
                `FM_PAIR(`ROW(a,0,0), `ROW(a,1,0)), .s(s01));
            lane_addx #(.WA(16), .WB(15), .WS(17), .NOT_A(a)) u_01 (
                .a(extra_01), .b(s01), `PLAIN, .s(part[2*1 + a]));

            // (0,2): H, H | L, extra
            lane_addx #(.WA(13), .WB(13), .WS(14), .CARRY(1)) u_02a (
                `FH_PAIR(`ROW(a,0,0), `ROW(a,1,0)), .s(s02));
            lane_addx #(.WA(16), .WB(13), .WS(17), .CARRY(1), .NOT_A(a)) u_02b (
                .a(extra_02), .b(fl[`COL3(a)]), .ax(1'b0), .bx(1'b0),
                .c0(p24[`ROW(a,1,0)]), .c1(h0_q2[`ROW(a,1,0)]), .s(t02));
            lane_add #(.WA(14), .WB(17), .WS(17)) u_02 (
                .a(s02), .b(t02), .ci(1'b0), .s(part[2*2 + a]));

            // (1,0): L, L | M, extra
            lane_addx #(.WA(13), .WB(13), .WS(14)) u_10a (
                .a(fl[`ROW(a,0,1)]), .b(fl[`ROW(a,1,1)]), `PLAIN, .s(s10));
            lane_addx #(.WA(16), .WB(14), .WS(17), .XB(12), .NOT_A(a)) u_10b (
                .a(extra_10), .b(fm[`COL0(a)]), .ax(1'b0), .bx(h0_q2[`COL0(a)]),
                .c0(1'b0), .c1(1'b0), .s(t10));
            lane_add #(.WA(14), .WB(17), .WS(17)) u_10 (
                .a(s10), .b(t10), .ci(1'b0), .s(part[2*3 + a]));

            // (1,1): M, M | extra
            lane_addx #(.WA(14), .WB(14), .WS(15), .XA(12), .XB(12)) u_11a (
                `FM_PAIR(`ROW(a,0,1), `ROW(a,1,1)), .s(s11));
            lane_addx #(.WA(16), .WB(15), .WS(17), .NOT_A(a)) u_11 (
                .a(extra_11), .b(s11), `PLAIN, .s(part[2*4 + a]));

            // (1,2): H, H | M, extra
            lane_addx #(.WA(13), .WB(13), .WS(14), .CARRY(1)) u_12a (
                `FH_PAIR(`ROW(a,0,1), `ROW(a,1,1)), .s(s12));
            lane_addx #(.WA(16), .WB(14), .WS(17), .XB(12), .CARRY(1), .NOT_A(a)) u_12b (
                .a(extra_12), .b(fm[`COL3(a)]), .ax(1'b0), .bx(h0_q2[`COL3(a)]),
                .c0(p24[`ROW(a,1,1)]), .c1(h0_q2[`ROW(a,1,1)]), .s(t12));
            lane_add #(.WA(14), .WB(17), .WS(17)) u_12 (
                .a(s12), .b(t12), .ci(1'b0), .s(part[2*5 + a]));

            // (2,0): L, L | H, extra
            lane_addx #(.WA(13), .WB(13), .WS(14)) u_20a (
                .a(fl[`ROW(a,0,2)]), .b(fl[`ROW(a,1,2)]), `PLAIN, .s(s20));
            lane_addx #(.WA(16), .WB(13), .WS(17), .CARRY(1), .NOT_A(a)) u_20b (
                .a(extra_20), .b(fh[`COL0(a)]), .ax(1'b0), .bx(1'b0),
                .c0(p24[`COL0(a)]), .c1(h0_q2[`COL0(a)]), .s(t20));
            lane_add #(.WA(14), .WB(17), .WS(17)) u_20 (
                .a(s20), .b(t20), .ci(1'b0), .s(part[2*6 + a]));

            // (2,1): M, M | extra
            lane_addx #(.WA(14), .WB(14), .WS(15), .XA(12), .XB(12)) u_21a (
                `FM_PAIR(`ROW(a,0,2), `ROW(a,1,2)), .s(s21));
            lane_addx #(.WA(16), .WB(15), .WS(17), .NOT_A(a)) u_21 (
                .a(extra_21), .b(s21), `PLAIN, .s(part[2*7 + a]));

            // (2,2): H, H | H, extra, and the third high field's carry in the last adder
            lane_addx #(.WA(13), .WB(13), .WS(14), .CARRY(1)) u_22a (
                `FH_PAIR(`ROW(a,0,2), `ROW(a,1,2)), .s(s22));
            lane_addx #(.WA(16), .WB(13), .WS(17), .CARRY(1), .NOT_A(a)) u_22b (
                .a(extra_22), .b(fh[`COL3(a)]), .ax(1'b0), .bx(1'b0),
                .c0(p24[`ROW(a,1,2)]), .c1(h0_q2[`ROW(a,1,2)]), .s(t22));
            lane_addx #(.WA(14), .WB(17), .WS(17), .CARRY(1)) u_22 (
                .a(s22), .b(t22), .ax(1'b0), .bx(1'b0),
                .c0(p24[`COL3(a)]), .c1(h0_q2[`COL3(a)]), .s(part[2*8 + a]));
        end
    endgenerate

    `undef ROW
    `undef COL0
    `undef COL3
    `undef FM_PAIR
    `undef FH_PAIR
    `undef PLAIN

    integer c;
    always @(posedge clk)
        for (c = 0; c < 18; c = c + 1)
            part_q[c] <= part[c];

    // Outputs: both layers, the corner pair at the corners, and the carry that completes
    // the offset correction
    wire [16:0] y [0:8];

    genvar o;
    generate
        for (o = 0; o < 9; o = o + 1) begin : output_sum
            if (o == 0 || o == 2 || o == 6 || o == 8) begin : corner_output
                lane_tree #(.N(3), .LT(17*2 + 14), .WS(17), .LW({8'd14, 8'd17, 8'd17})) u_y (
                    .leaf({1'b0, corner_pair_q[o == 0 ? 0 : o == 2 ? 1 : o == 6 ? 2 : 3],
                           part_q[2*o + 1], part_q[2*o]}),
                    .carry(2'b01), .sum(y[o]));
            end else begin : edge_output
                lane_add #(.WA(17), .WB(17), .WS(17)) u_y (
                    .a(part_q[2*o]), .b(part_q[2*o + 1]), .ci(1'b1), .s(y[o]));
            end
        end
    endgenerate

    // clip(y >> 5) in two parts: a negative y is cleared by the register's synchronous
    // reset, and y >> 5 above 63 sets the comparison's saturation input, which makes the
    // value count as 63.
    reg [10:0] y_q [0:8];

    integer v;
    always @(posedge clk)
        for (v = 0; v < 9; v = v + 1)
            if (y[v][16])
                y_q[v] <= 11'd0;
            else
                y_q[v] <= y[v][15:5];

    // Row max, then column max
    wire [8:0] saturated;
    wire [5:0] row_pair [0:5];
    wire [5:0] column_pair [0:3];
    reg  [5:0] row_max [0:5];

    genvar co, pr, pc;
    generate
        for (co = 0; co < 9; co = co + 1) begin : saturation
            assign saturated[co] = |y_q[co][10:6];
        end
        for (pr = 0; pr < 3; pr = pr + 1) begin : row_pool
            for (pc = 0; pc < 2; pc = pc + 1) begin : col
                lane_max u_max (
                    .a(y_q[3*pr + pc][5:0]), .a_full(saturated[3*pr + pc]),
                    .b(y_q[3*pr + pc + 1][5:0]), .b_full(saturated[3*pr + pc + 1]),
                    .m(row_pair[2*pr + pc]));

                always @(posedge clk)
                    row_max[2*pr + pc] <= row_pair[2*pr + pc];
            end
        end
        for (pr = 0; pr < 2; pr = pr + 1) begin : column_pool
            for (pc = 0; pc < 2; pc = pc + 1) begin : col
                lane_max u_max (
                    .a(row_max[2*pr + pc]), .a_full(1'b0),
                    .b(row_max[2*pr + 2 + pc]), .b_full(1'b0),
                    .m(column_pair[2*pr + pc]));
            end
        end
    endgenerate

    wire [23:0] column_max = {column_pair[3], column_pair[2], column_pair[1], column_pair[0]};

    always @(posedge clk)
        feature <= column_max ^ {6'h3F, 6'h00, 6'h3F, 6'h00};

    // The dense multipliers are in another row of the die, so their copy is placed next to
    // them and the long route falls in this stage, which has the time for it.
    copy_reg #(.W(24)) u_feature_copy (.clk(clk), .d(column_max), .q(feature_copy));

    // the clip drops the low five bits of every output
    /* verilator lint_off UNUSEDSIGNAL */
    wire [44:0] y_dropped = {y[8][4:0], y[7][4:0], y[6][4:0], y[5][4:0], y[4][4:0],
                             y[3][4:0], y[2][4:0], y[1][4:0], y[0][4:0]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
