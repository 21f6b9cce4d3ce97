// Network lane: convolution, pooling, dense layer and both heads, one candidate per crossing.
//
// A window is issued in two cycles (phases 0 and 1 for an even crossing, 3 and 4 for an
// odd one) and its result is loaded 15 cycles after the first issue, at the end of slot
// k+5. Every stage spends two cycles on a candidate, one per step, so the two candidates
// of a period never meet in a stage. A token (active, step and the window's stamp)
// travels beside the data, and every stage reads its LUT RAM parameters at
// {stamped bank, step}.
module lane #(
    parameter [4:0] DENSE_DSP = 5'b00011
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [2:0]   aph,

    // window, stable for its crossing slot
    input  wire         win_valid,
    input  wire [3:0]   win_pos,
    input  wire [3:0]   win_bank,
    input  wire [2:0]   win_sh,
    input  wire [191:0] win_x,

    // parameter writes
    input  wire         pw_en,
    input  wire [6:0]   pw_field,
    input  wire         pw_bank,
    input  wire         pw_step,
    input  wire [31:0]  pw_data,

    // result of the window of slot k, loaded at the end of slot k+5
    output reg          res_valid,
    output reg  [3:0]   res_pos,
    output reg          res_bank,
    output reg  [2:0]   res_sh,
    output reg  [17:0]  res_yid,
    output reg  [17:0]  res_ye
);

    localparam DENSE_W = 9;
    localparam DENSE_B = 69;
    localparam HEAD_W = 79;
    localparam HEAD_B = 84;

    // Tokens: {sh, pos, bank, valid, step, active}; tk[t] is at local cycle t
    localparam TK_ACTIVE = 0;
    localparam TK_STEP = 1;
    localparam TK_VALID = 2;
    localparam TK_BANK = 3;

    wire [10:0] tk [1:15];
    reg  [10:0] tk_q [2:15];

    // Issue and step are predicted a cycle ahead from the phase, which advances by one
    // every cycle, so that the convolution's LUT RAM address comes from registers. The
    // step has a copy per convolution unit.
    reg        issue;
    wire [3:0] issue_step;

    always @(posedge clk)
        issue <= aph != 3'd1;

    genvar sc;
    generate
        for (sc = 0; sc < 4; sc = sc + 1) begin : step_copy
            copy_reg u_step (.clk(clk), .d(aph == 3'd0 || aph == 3'd3), .q(issue_step[sc]));
        end
    endgenerate

    // Each convolution unit reads its own copy of the window's bank, the token bit 3.
    assign tk[1] = {win_sh, win_pos, win_bank[3], win_valid, issue_step[3], issue};

    integer s;
    always @(posedge clk or posedge rst)
        if (rst) begin
            for (s = 2; s <= 15; s = s + 1)
                tk_q[s] <= 11'd0;
        end else begin
            tk_q[2] <= tk[1];
            for (s = 3; s <= 15; s = s + 1)
                tk_q[s] <= tk_q[s-1];
        end

    genvar t;
    generate
        for (t = 2; t <= 15; t = t + 1) begin : stage
            assign tk[t] = tk_q[t];
        end
    endgenerate

    function [1:0] address;
        input [10:0] token;
        begin
            address = {token[TK_BANK], token[TK_STEP]};
        end
    endfunction

    // Parameter write bus. The port register is the lane's own, and every group of LUT
    // RAMs (a convolution unit, a third of a dense pair, a neuron's bias, the heads) has
    // its own copy of the field decode, address and data one stage below it, placed
    // beside its RAMs. Both are copy_reg because yosys would otherwise merge the two
    // lanes' port registers, and the copies of one lane, into one register.
    localparam FIELDS = 85;

    wire        port_en;
    wire [6:0]  port_field;
    wire [1:0]  port_addr;
    wire [31:0] port_data;

    copy_reg #(.W(42)) u_port (
        .clk(clk), .d({pw_en, pw_field, pw_bank, pw_step, pw_data}),
        .q({port_en, port_field, port_addr, port_data}));

    wire [FIELDS-1:0] hit;

    genvar f;
    generate
        for (f = 0; f < FIELDS; f = f + 1) begin : field_hit
            localparam [6:0] FIELD = f;
            assign hit[f] = port_en && port_field == FIELD;
        end
    endgenerate

    // Input sum of every position, for the convolution's weight offset: ns(p, q) at
    // 15(3p+q) is {S, c}, 32 S + c, which the convolution subtracts; c counts the
    // high-field borrows of that output. Both layers at t1, the 2x2 sums at t2.
    function [5:0] xv;
        input [191:0] win;
        input integer l, r, c;
        begin
            xv = win[6*(16*l + 4*r + c) +: 6];
        end
    endfunction

    localparam [44:0] BORROWS = {5'd6, 5'd0, 5'd2, 5'd4, 5'd0, 5'd0, 5'd4, 5'd0, 5'd0};

    wire [7:0]   layer_sum [0:15];
    reg  [7:0]   layer_sum_q [0:15];
    wire [8:0]   pair_sum [0:11];
    wire [9:0]   patch_sum [0:8];
    reg  [134:0] ns_q;

    genvar r, q;
    generate
        for (r = 0; r < 4; r = r + 1) begin : sum_row
            for (q = 0; q < 4; q = q + 1) begin : sum_col
                lane_add #(.WA(7), .WB(7), .WS(8)) u_layers (
                    .a({1'b0, xv(win_x, 0, r, q)}), .b({1'b0, xv(win_x, 1, r, q)}),
                    .ci(1'b0), .s(layer_sum[4*r + q]));

                always @(posedge clk)
                    layer_sum_q[4*r + q] <= layer_sum[4*r + q];
            end
            for (q = 0; q < 3; q = q + 1) begin : pair_col
                lane_add #(.WA(8), .WB(8), .WS(9)) u_pair (
                    .a(layer_sum_q[4*r + q]), .b(layer_sum_q[4*r + q + 1]), .ci(1'b0),
                    .s(pair_sum[3*r + q]));
            end
        end
        for (r = 0; r < 3; r = r + 1) begin : patch_row
            for (q = 0; q < 3; q = q + 1) begin : patch_col
                lane_add #(.WA(9), .WB(9), .WS(10)) u_patch (
                    .a(pair_sum[3*r + q]), .b(pair_sum[3*r + 3 + q]), .ci(1'b0),
                    .s(patch_sum[3*r + q]));

                always @(posedge clk)
                    ns_q[15*(3*r + q) +: 15] <= {patch_sum[3*r + q], BORROWS[5*(3*r + q) +: 5]};
            end
        end
    endgenerate

    // Convolution, issue at t1 and t2, features at the end of t6 and t7
    wire [71:0] feature, feature_copy;

    genvar j;
    generate
        for (j = 0; j < 3; j = j + 1) begin : conv
            wire [2:0]  wr_en;
            wire [1:0]  wr_addr, wr_addr_q;
            wire [23:0] wr_data;

            copy_reg #(.W(29)) u_write (
                .clk(clk), .d({hit[6 + j], hit[2*j + 1], hit[2*j], port_addr, port_data[23:0]}),
                .q({wr_en, wr_addr_q, wr_data}));
            hold_delay u_hold (.d(wr_addr_q), .q(wr_addr));

            lane_conv u_conv (
                .clk(clk), .x(win_x), .rd_addr({win_bank[j], issue_step[j]}), .ns(ns_q),
                .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data),
                .feature(feature[24*j +: 24]), .feature_copy(feature_copy[24*j +: 24]));
        end
    endgenerate

    // Dense layer: weights read at t6 and t7, products at t7 and t8, pairs of products
    // summed at t8 and t9, the neuron trees at t9 and t10. Neuron pair np of feature fs
    // puts neuron 2np in the low half. Every four features of a pair share a copy of the
    // write bus and of the read address. The pairs on LUT multipliers store their
    // weights with the sign bit inverted (w + 32), as lane_mul takes them.
    wire [11:0]  dense_w [0:59];       // pair np, feature fs at 12np + fs
    wire [22:0]  dense_p [0:23];       // DSP pair np, feature fs at 12np + fs
    wire [23:0]  dense_h0;

    genvar np, fs, dg;
    generate
        for (np = 0; np < 5; np = np + 1) begin : dense_pair
            localparam [11:0] STORED = DENSE_DSP[np] ? 12'h000 : 12'h820;

            wire [11:0] wr_en;
            wire [5:0]  wr_addr, wr_addr_q, rd_addr;
            wire [35:0] wr_data;

            for (dg = 0; dg < 3; dg = dg + 1) begin : dense_group
                copy_reg #(.W(18)) u_write (
                    .clk(clk),
                    .d({hit[DENSE_W + 12*np + 4*dg +: 4], port_addr, port_data[11:0] ^ STORED}),
                    .q({wr_en[4*dg +: 4], wr_addr_q[2*dg +: 2], wr_data[12*dg +: 12]}));
                hold_delay u_hold (.d(wr_addr_q[2*dg +: 2]), .q(wr_addr[2*dg +: 2]));
                copy_reg #(.W(2)) u_read (
                    .clk(clk), .d(address(tk[5])), .q(rd_addr[2*dg +: 2]));
            end

            for (fs = 0; fs < 12; fs = fs + 1) begin : dense_feature
                wire [11:0] w;

                lane_wram #(.W(12)) u_w (
                    .clk(clk), .wr_en(wr_en[fs]), .wr_addr(wr_addr[2*(fs/4) +: 2]),
                    .wr_data(wr_data[12*(fs/4) +: 12]), .rd_addr(rd_addr[2*(fs/4) +: 2]),
                    .rd_data(w));

                assign dense_w[12*np + fs] = w;

                if (DENSE_DSP[np]) begin : dsp
                    // A = w_lo + 2048 w_hi. With 4096 the operand overflows for w_hi = -32
                    // and w_lo < 0, so the two products overlap by one bit instead.
                    wire [5:0]  m = feature_copy[6*fs +: 6];
                    wire [6:0]  a_high;
                    reg  [17:0] a;
                    reg         w_hi0;
                    reg         h0;
                    wire [35:0] p;

                    lane_add #(.WA(7), .WB(7), .WS(7)) u_high (
                        .a({w[11], w[11:6]}), .b({7{w[5]}}), .ci(1'b0), .s(a_high));

                    always @(posedge clk) begin
                        a     <= {a_high, {5{w[5]}}, w[5:0]};
                        w_hi0 <= w[6];
                        h0    <= w_hi0 & m[0];
                    end

                    lane_dsp #(.REG_IN(0), .SIGNED_A(1)) u_dsp (
                        .clk(clk), .a(a), .b({12'd0, m}), .p(p));

                    assign dense_p[12*np + fs] = p[22:0];
                    assign dense_h0[12*np + fs] = h0;

                    // The high product sits in P[22:11]; bits above 22 only repeat its sign.
                    /* verilator lint_off UNUSEDSIGNAL */
                    wire [12:0] p_unused = p[35:23];
                    /* verilator lint_on UNUSEDSIGNAL */
                end
            end
        end
    endgenerate

    // Neuron sums: each step adds six pairs of products to two running sums, a and b,
    // and the final add is at t11, where the clip is left to the head input registers.
    // The a side takes the bias in step 0 and its own sum in step 1 as an OR of two
    // registers, each cleared while the other is used, so no multiplexer sits in the tree;
    // the b side's sum register is cleared before step 0. A pair of products lies in
    // -4032 to 3906, so the a side (bias and six pairs) stays within -56960 to 56203, 17
    // bits, and the b side (six pairs) within 16 bits; only the total takes 18.
    wire [9:0]  h_negative;
    wire [59:0] h_saturated;

    // (a | o) + b + ci on one chain of 18 halves for those 17-bit sums: every bit's LUT is
    // (A | B) ^ C, whose generate with C low is A | B, and the first half is zero with C
    // high and passes A, the carry-in, as its generate.
    function [287:0] or_add_inits;
        input integer unused;
        integer h, index;
        begin
            or_add_inits = 288'd0;
            or_add_inits[15:0] = 16'h000A;
            for (h = 1; h < 18; h = h + 1)
                for (index = 0; index < 16; index = index + 1)
                    or_add_inits[16*h + index] = (index[0] | index[1]) ^ index[2] ^ index[3];
        end
    endfunction

    localparam [287:0] OR_ADD = or_add_inits(0);

    genvar n, i;
    generate
        for (n = 0; n < 10; n = n + 1) begin : neuron
            localparam DSP = DENSE_DSP[n / 2];

            wire [12:0] pair [0:5];
            reg  [12:0] pair_q [0:5];
            reg  [5:0]  carry_q;

            for (i = 0; i < 6; i = i + 1) begin : product_pair
                if (DSP) begin : dsp
                    // The low product is P[11:0] with bit 11 XORed with h0, and the high
                    // one P[22:11] plus P[11] ^ h0; both fixes ride in the adders.
                    localparam F = 12*(n/2) + 2*i;

                    if (n % 2 == 0) begin : low
                        lane_addx #(.WA(12), .WB(12), .WS(13), .XA(11), .XB(11)) u_pair (
                            .a(dense_p[F][11:0]), .b(dense_p[F + 1][11:0]),
                            .ax(dense_h0[F]), .bx(dense_h0[F + 1]), .c0(1'b0), .c1(1'b0),
                            .s(pair[i]));

                        always @(posedge clk)
                            carry_q[i] <= 1'b0;
                    end else begin : high
                        lane_addx #(.WA(12), .WB(12), .WS(13), .CARRY(3)) u_pair (
                            .a(dense_p[F][22:11]), .b(dense_p[F + 1][22:11]),
                            .ax(1'b0), .bx(1'b0), .c0(dense_p[F][11]), .c1(dense_h0[F]),
                            .s(pair[i]));

                        always @(posedge clk)
                            carry_q[i] <= dense_p[F + 1][11] ^ dense_h0[F + 1];
                    end
                end else begin : lut
                    // weights of features 2i and 2i+1, the second feature complemented
                    reg  [5:0]  w1_q, w2_q;

                    always @(posedge clk) begin
                        w1_q <= dense_w[12*(n/2) + 2*i][6*(n%2) +: 6];
                        w2_q <= dense_w[12*(n/2) + 2*i + 1][6*(n%2) +: 6];
                    end

                    lane_mul #(.SIGNED(1), .PAIR(1)) u_pair (
                        .clk(clk), .w(w1_q), .x(feature[6*(2*i) +: 6]),
                        .w2(w2_q), .x2(feature[6*(2*i+1) +: 6]), .p(pair[i]));

                    always @(posedge clk)
                        carry_q[i] <= 1'b0;
                end

                always @(posedge clk)
                    pair_q[i] <= pair[i];
            end

            // step 1 ahead of the tree stage, and step 0 ahead of it, a copy per neuron
            wire bias_off, clear;

            copy_reg u_step1 (.clk(clk), .d(tk[7][TK_STEP]), .q(bias_off));
            copy_reg u_clear (.clk(clk), .d(tk[7][TK_ACTIVE] & ~tk[7][TK_STEP]), .q(clear));

            wire [15:0] bias;
            reg  [15:0] bias_q;
            reg  [16:0] part_a_q, feed_a_q;
            reg  [15:0] part_b_q, feed_b_q;
            wire [16:0] part_a, high_a;
            wire [15:0] part_b, high_b;
            wire [13:0] low_a, low_b;
            wire [17:0] total;

            // bias write bus and read address, a copy per neuron
            wire        bias_wr_en;
            wire [1:0]  bias_wr_addr, bias_wr_addr_q, bias_rd_addr;
            wire [15:0] bias_wr_data;

            copy_reg #(.W(19)) u_write (
                .clk(clk), .d({hit[DENSE_B + n], port_addr, port_data[15:0]}),
                .q({bias_wr_en, bias_wr_addr_q, bias_wr_data}));
            hold_delay u_hold (.d(bias_wr_addr_q), .q(bias_wr_addr));
            copy_reg #(.W(2)) u_read (.clk(clk), .d(address(tk[7])), .q(bias_rd_addr));

            lane_wram #(.W(16)) u_b (
                .clk(clk), .wr_en(bias_wr_en), .wr_addr(bias_wr_addr),
                .wr_data(bias_wr_data), .rd_addr(bias_rd_addr), .rd_data(bias));

            always @(posedge clk)
                if (bias_off)
                    bias_q <= 16'd0;
                else
                    bias_q <= bias;

            // a and b trees
            wire [17:0] or_sum;

            lane_add #(.WA(13), .WB(13), .WS(14)) u_a_low (
                .a(pair_q[0]), .b(pair_q[1]), .ci(carry_q[0]), .s(low_a));
            lane_chain #(.HALVES(18), .INIT(OR_ADD)) u_a_high (
                .a({bias_q[15], bias_q, carry_q[1]}), .b({feed_a_q, 1'b0}),
                .c({{4{pair_q[2][12]}}, pair_q[2], 1'b1}), .d(18'd0), .s(or_sum));

            assign high_a = or_sum[17:1];

            lane_add #(.WA(14), .WB(17), .WS(17)) u_a (
                .a(low_a), .b(high_a), .ci(carry_q[2]), .s(part_a));

            lane_add #(.WA(13), .WB(13), .WS(14)) u_b_low (
                .a(pair_q[3]), .b(pair_q[4]), .ci(carry_q[3]), .s(low_b));
            lane_add #(.WA(13), .WB(16), .WS(16)) u_b_high (
                .a(pair_q[5]), .b(feed_b_q), .ci(carry_q[4]), .s(high_b));
            lane_add #(.WA(14), .WB(16), .WS(16)) u_b_tree (
                .a(low_b), .b(high_b), .ci(carry_q[5]), .s(part_b));

            always @(posedge clk) begin
                part_a_q <= part_a;
                part_b_q <= part_b;
                if (clear) begin
                    feed_a_q <= 17'd0;
                    feed_b_q <= 16'd0;
                end else begin
                    feed_a_q <= part_a;
                    feed_b_q <= part_b;
                end
            end

            lane_add #(.WA(17), .WB(16), .WS(18)) u_total (
                .a(part_a_q), .b(part_b_q), .ci(1'b0), .s(total));

            // clip(total >> 5): zero when negative, 63 when total[16:11] has a one
            assign h_negative[n] = total[17];
            assign h_saturated[6*n +: 6] = total[10:5] | {6{|total[16:11]}};

            /* verilator lint_off UNUSEDSIGNAL */
            wire [5:0] total_dropped = {total[4:0], or_sum[0]};
            /* verilator lint_on UNUSEDSIGNAL */
        end
    endgenerate

    // Heads: h[0..4] from t12 and h[5..9] from t13, products at t13 and t14, their pairs
    // summed at t13 and t14, the trees at t14 and t15. Each head multiplier has its own
    // input register, so the clip to zero of h[0..4] is logic; h[5..9] keep it on the
    // hold registers' synchronous reset. Multipliers 0 to 3 make two pair multipliers
    // per head, which take their weights with the sign bit inverted and the second input
    // complemented; multiplier 4 is a single product.
    reg  [5:0] head_hold [0:4];

    integer k;
    always @(posedge clk)
        for (k = 0; k < 5; k = k + 1)
            if (h_negative[5 + k])
                head_hold[k] <= 6'd0;
            else
                head_hold[k] <= h_saturated[6*(5 + k) +: 6];

    // write bus of the head weights and biases
    wire [4:0]  head_wr_en;
    wire        head_bias_wr_en;
    wire [1:0]  head_wr_addr_q;
    wire [1:0]  head_wr_addr;
    wire [31:0] head_wr_data;

    copy_reg #(.W(40)) u_head_write (
        .clk(clk), .d({hit[HEAD_B], hit[HEAD_W +: 5], port_addr, port_data}),
        .q({head_bias_wr_en, head_wr_en, head_wr_addr_q, head_wr_data}));
    hold_delay u_head_hold (.d(head_wr_addr_q), .q(head_wr_addr));

    wire [11:0] head_w [0:4];
    wire [5:0]  head_in_id [0:4];
    wire [5:0]  head_in_e [0:4];

    genvar g;
    generate
        for (g = 0; g < 5; g = g + 1) begin : head_mult
            localparam [11:0] STORED = g < 4 ? 12'h820 : 12'h000;
            localparam [5:0] INPUT = g % 2 == 1 ? 6'h3F : 6'h00;

            wire [11:0] w;
            reg  [11:0] w_q;
            wire [1:0]  rd_addr;
            wire        load;

            // read address and load at t11, a copy per multiplier pair
            copy_reg #(.W(3)) u_read (
                .clk(clk), .d({address(tk[10]), tk[10][TK_ACTIVE] & ~tk[10][TK_STEP]}),
                .q({rd_addr, load}));

            wire [5:0] next = !load ? head_hold[g] :
                              h_negative[g] ? 6'd0 : h_saturated[6*g +: 6];

            copy_reg #(.W(6)) u_in_id (.clk(clk), .d(next ^ INPUT), .q(head_in_id[g]));
            copy_reg #(.W(6)) u_in_e (.clk(clk), .d(next ^ INPUT), .q(head_in_e[g]));

            lane_wram #(.W(12)) u_w (
                .clk(clk), .wr_en(head_wr_en[g]), .wr_addr(head_wr_addr),
                .wr_data(head_wr_data[11:0] ^ STORED), .rd_addr(rd_addr), .rd_data(w));

            always @(posedge clk)
                w_q <= w;

            assign head_w[g] = w_q;
        end
    endgenerate

    // id products at 0 to 2 and e products at 3 to 5: two pairs and a single each
    wire [12:0] head_pair [0:5];
    wire [11:0] id_single, e_single;
    reg  [12:0] head_pair_q [0:5];

    lane_mul #(.SIGNED(1), .PAIR(1)) u_id01 (
        .clk(clk), .w(head_w[0][5:0]), .x(head_in_id[0]),
        .w2(head_w[1][5:0]), .x2(head_in_id[1]), .p(head_pair[0]));
    lane_mul #(.SIGNED(1), .PAIR(1)) u_id23 (
        .clk(clk), .w(head_w[2][5:0]), .x(head_in_id[2]),
        .w2(head_w[3][5:0]), .x2(head_in_id[3]), .p(head_pair[1]));
    lane_mul #(.SIGNED(1)) u_id4 (
        .clk(clk), .w(head_w[4][5:0]), .x(head_in_id[4]), .w2(6'd0), .x2(6'd0),
        .p(id_single));
    lane_mul #(.SIGNED(1), .PAIR(1)) u_e01 (
        .clk(clk), .w(head_w[0][11:6]), .x(head_in_e[0]),
        .w2(head_w[1][11:6]), .x2(head_in_e[1]), .p(head_pair[3]));
    lane_mul #(.SIGNED(1), .PAIR(1)) u_e23 (
        .clk(clk), .w(head_w[2][11:6]), .x(head_in_e[2]),
        .w2(head_w[3][11:6]), .x2(head_in_e[3]), .p(head_pair[4]));
    lane_mul #(.SIGNED(1)) u_e4 (
        .clk(clk), .w(head_w[4][11:6]), .x(head_in_e[4]), .w2(6'd0), .x2(6'd0),
        .p(e_single));

    assign head_pair[2] = {id_single[11], id_single};
    assign head_pair[5] = {e_single[11], e_single};

    integer hp;
    always @(posedge clk)
        for (hp = 0; hp < 6; hp = hp + 1)
            head_pair_q[hp] <= head_pair[hp];

    // Head trees: the bias in step 0 and the running sum in step 1 as an OR of two
    // registers, like the neurons' a side. A head sum lies in -52928 to 52297, 17 bits.
    wire [31:0] head_bias;
    reg  [31:0] head_bias_q;
    reg  [16:0] yid_q, ye_q;
    wire [16:0] yid, ye;
    wire [13:0] yid_low, ye_low;
    wire [17:0] yid_or, ye_or;
    wire        head_bias_off, id_clear, e_clear;

    // step 1 and step 0 ahead of each head tree at t14
    copy_reg u_head_step1 (.clk(clk), .d(tk[12][TK_STEP]), .q(head_bias_off));
    copy_reg u_id_clear (.clk(clk), .d(~tk[12][TK_STEP]), .q(id_clear));
    copy_reg u_e_clear (.clk(clk), .d(~tk[12][TK_STEP]), .q(e_clear));

    lane_wram #(.W(32)) u_head_bias (
        .clk(clk), .wr_en(head_bias_wr_en), .wr_addr(head_wr_addr),
        .wr_data(head_wr_data), .rd_addr(address(tk[13])), .rd_data(head_bias));

    always @(posedge clk)
        if (head_bias_off)
            head_bias_q <= 32'd0;
        else
            head_bias_q <= head_bias;

    lane_add #(.WA(13), .WB(13), .WS(14)) u_yid_low (
        .a(head_pair_q[0]), .b(head_pair_q[1]), .ci(1'b0), .s(yid_low));
    lane_chain #(.HALVES(18), .INIT(OR_ADD)) u_yid_high (
        .a({head_bias_q[15], head_bias_q[15:0], 1'b0}), .b({yid_q, 1'b0}),
        .c({{4{head_pair_q[2][12]}}, head_pair_q[2], 1'b1}), .d(18'd0), .s(yid_or));
    lane_add #(.WA(14), .WB(17), .WS(17)) u_yid (
        .a(yid_low), .b(yid_or[17:1]), .ci(1'b0), .s(yid));

    lane_add #(.WA(13), .WB(13), .WS(14)) u_ye_low (
        .a(head_pair_q[3]), .b(head_pair_q[4]), .ci(1'b0), .s(ye_low));
    lane_chain #(.HALVES(18), .INIT(OR_ADD)) u_ye_high (
        .a({head_bias_q[31], head_bias_q[31:16], 1'b0}), .b({ye_q, 1'b0}),
        .c({{4{head_pair_q[5][12]}}, head_pair_q[5], 1'b1}), .d(18'd0), .s(ye_or));
    lane_add #(.WA(14), .WB(17), .WS(17)) u_ye (
        .a(ye_low), .b(ye_or[17:1]), .ci(1'b0), .s(ye));

    always @(posedge clk) begin
        if (id_clear)
            yid_q <= 17'd0;
        else
            yid_q <= yid;
        if (e_clear)
            ye_q <= 17'd0;
        else
            ye_q <= ye;
    end

    // The OR adders' first sums are open.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0] head_or_unused = {yid_or[0], ye_or[0]};
    /* verilator lint_on UNUSEDSIGNAL */

    // Result at t15
    wire res_load = tk[15][TK_ACTIVE] & ~tk[15][TK_STEP];

    // An invalid window clears every field.
    wire res_keep = tk[15][TK_VALID];

    always @(posedge clk or posedge rst)
        if (rst) begin
            res_valid <= 1'b0;
            res_pos   <= 4'd0;
            res_bank  <= 1'b0;
            res_sh    <= 3'd0;
            res_yid   <= 18'd0;
            res_ye    <= 18'd0;
        end else if (res_load) begin
            res_valid <= res_keep;
            res_pos   <= res_keep ? tk[15][7:4] : 4'd0;
            res_bank  <= res_keep & tk[15][TK_BANK];
            res_sh    <= res_keep ? tk[15][10:8] : 3'd0;
            res_yid   <= res_keep ? {yid[16], yid} : 18'd0;
            res_ye    <= res_keep ? {ye[16], ye} : 18'd0;
        end

endmodule
