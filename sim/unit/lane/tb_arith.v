// Every operand pair through the LUT multipliers and the pooling comparison, every
// operand set through the pair multipliers, and the folded adders on random operands
`timescale 1ns / 1ps

module tb_arith;

    reg         clk = 1'b0;
    reg  [5:0]  w = 6'd0;
    reg  [5:0]  x = 6'd0;
    wire [11:0] p_signed;
    wire [12:0] p_unsigned;

    lane_mul #(.SIGNED(1)) u_s (
        .clk(clk), .w(w), .x(x), .w2(6'd0), .x2(6'd0), .p(p_signed));
    lane_mul #(.SIGNED(0)) u_u (
        .clk(clk), .w(w), .x(x), .w2(6'd0), .x2(6'd0), .p(p_unsigned));

    // Pair multipliers: offset weights and a complemented second activation when signed
    reg  [23:0] operands = 24'd0;
    wire [5:0]  w1 = operands[23:18];
    wire [5:0]  x1 = operands[17:12];
    wire [5:0]  w2 = operands[11:6];
    wire [5:0]  x2 = operands[5:0];
    wire [12:0] pair_signed, pair_unsigned;

    lane_mul #(.SIGNED(1), .PAIR(1)) u_pair_s (
        .clk(clk), .w(w1 ^ 6'h20), .x(x1), .w2(w2 ^ 6'h20), .x2(~x2), .p(pair_signed));
    lane_mul #(.SIGNED(0), .PAIR(1)) u_pair_u (
        .clk(clk), .w(w1), .x(x1), .w2(w2), .x2(x2), .p(pair_unsigned));

    // Pooling comparison, every pair, and with either value saturated
    reg  [1:0] full = 2'd0;
    wire [5:0] larger;

    lane_max u_max (.a(w), .a_full(full[0]), .b(x), .b_full(full[1]), .m(larger));

    // Folded adders: plain, XOR in both operands, XOR in a with carry, carry only, XOR on
    // both top bits, the other carry, complemented first operand
    reg  [13:0] a14 = 14'd0;
    reg  [13:0] b14 = 14'd0;
    reg  [15:0] b16 = 16'd0;
    reg         ax = 1'b0, bx = 1'b0, c0 = 1'b0, c1 = 1'b0;
    wire [14:0] s_plain, s_both;
    wire [16:0] s_xa_carry, s_carry, s_odd_carry, s_not;
    wire [15:0] s_top;

    lane_addx #(.WA(14), .WB(14), .WS(15)) u_plain (
        .a(a14), .b(b14), .ax(ax), .bx(bx), .c0(c0), .c1(c1), .s(s_plain));
    lane_addx #(.WA(14), .WB(14), .WS(15), .XA(12), .XB(12)) u_both (
        .a(a14), .b(b14), .ax(ax), .bx(bx), .c0(c0), .c1(c1), .s(s_both));
    lane_addx #(.WA(14), .WB(16), .WS(17), .XA(12), .CARRY(1)) u_xa_carry (
        .a(a14), .b(b16), .ax(ax), .bx(bx), .c0(c0), .c1(c1), .s(s_xa_carry));
    lane_addx #(.WA(14), .WB(16), .WS(17), .CARRY(1)) u_carry (
        .a(a14), .b(b16), .ax(ax), .bx(bx), .c0(c0), .c1(c1), .s(s_carry));
    lane_addx #(.WA(14), .WB(14), .WS(16), .XA(13), .XB(13)) u_top (
        .a(a14), .b(b14), .ax(ax), .bx(bx), .c0(c0), .c1(c1), .s(s_top));
    lane_addx #(.WA(14), .WB(16), .WS(17), .CARRY(3)) u_odd_carry (
        .a(a14), .b(b16), .ax(ax), .bx(bx), .c0(c0), .c1(c1), .s(s_odd_carry));
    lane_addx #(.WA(16), .WB(14), .WS(17), .NOT_A(1)) u_not (
        .a(b16), .b(a14), .ax(ax), .bx(bx), .c0(c0), .c1(c1), .s(s_not));

    integer errors = 0;
    integer checks = 0;
    integer i, j, f, ws, av, bv, bw, ci, seed;

    task check;
        input integer got;
        input integer want;
        begin
            checks = checks + 1;
            if (got != want) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("ERROR w=%0d x=%0d operands=%h: got %0d expected %0d", w, x,
                             operands, got, want);
            end
        end
    endtask

    function integer sext;
        input integer value;
        input integer width;
        begin
            sext = value & ((1 << width) - 1);
            if (sext >= (1 << (width - 1)))
                sext = sext - (1 << width);
        end
    endfunction

    // the product follows its operands by one clock
    initial begin
        for (i = 0; i < 64; i = i + 1)
            for (j = 0; j < 64; j = j + 1) begin
                w = i[5:0];
                x = j[5:0];
                #5 clk = 1'b1;
                #5 clk = 1'b0;
                ws = sext(i, 6);
                check(sext(p_signed, 12), ws * j);
                check(p_unsigned, i * j);
                check(larger, i > j ? i : j);
                for (f = 1; f < 4; f = f + 1) begin
                    full = f[1:0];
                    #1;
                    check(larger, 63);
                    full = 2'd0;
                end
            end
        for (i = 0; i < 1 << 24; i = i + 1) begin
            operands = i[23:0];
            #5 clk = 1'b1;
            #5 clk = 1'b0;
            check(sext(pair_signed, 13), sext(w1, 6) * x1 + sext(w2, 6) * x2);
            check(pair_unsigned, w1 * x1 + w2 * x2);
        end
        seed = 7;
        for (i = 0; i < 20000; i = i + 1) begin
            a14 = $random(seed);
            b14 = $random(seed);
            b16 = $random(seed);
            {ax, bx, c0, c1} = $random(seed);
            #1;
            av = sext(a14, 14);
            bv = sext(b14, 14);
            bw = sext(b16, 16);
            ci = ~(c0 ^ c1) & 1;
            check(sext(s_plain, 15), av + bv);
            check(sext(s_both, 15), sext(a14 ^ (ax << 12), 14) + sext(b14 ^ (bx << 12), 14));
            check(sext(s_xa_carry, 17), sext(a14 ^ (ax << 12), 14) + bw + ci);
            check(sext(s_carry, 17), av + bw + ci);
            check(sext(s_top, 16), sext(a14 ^ (ax << 13), 14) + sext(b14 ^ (bx << 13), 14));
            check(sext(s_odd_carry, 17), av + bw + ((c0 ^ c1) & 1));
            check(sext(s_not, 17), av - bw - 1);
        end
        $display("tb_arith: %0d checks, %0d errors", checks, errors);
        if (errors != 0) begin
            $display("FAIL");
            $fatal(1, "tb_arith failed");
        end
        $display("PASS");
        $finish;
    end

endmodule
