// Signed adder on one hand-mapped carry chain, with an XOR folded into one bit of each
// operand, the first operand optionally complemented, and a carry-in made in the chain
// itself
//
// Every LUT computes a ^ ax ^ b ^ bx for its bit (~a with NOT_A), and the chain's
// generate reads the same LUT with C and D low, which is the first operand's bit, as the
// carry rule needs. An XOR on an operand's top bit also reaches its sign extension. The
// chain starts with a half cell whose LUT is zero with C high, so its carry-out is its
// generate: 0, c0, ~(c0 ^ c1) or c0 ^ c1.
module lane_addx #(
    parameter WA = 13,
    parameter WB = 13,
    parameter WS = 14,
    parameter XA = -1,      // bit of a that is XORed with ax, -1 for none
    parameter XB = -1,      // bit of b that is XORed with bx, -1 for none
    parameter CARRY = 0,    // carry-in 0: none, 1: ~(c0 ^ c1), 2: c0, 3: c0 ^ c1
    parameter NOT_A = 0     // 1: the sum takes ~a, sign-extended a complemented
) (
    input  wire [WA-1:0] a,
    input  wire [WB-1:0] b,
    input  wire          ax,
    input  wire          bx,
    input  wire          c0,
    input  wire          c1,
    output wire [WS-1:0] s
);

    localparam USED = WS + 1;
    localparam HALVES = USED + USED % 2;

    // Operand bits, sign-extended, and their XOR partners; c0, c1, ax and bx are
    // unused in some configurations.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [WS-1:0] ae;
    wire [WS-1:0] be;
    wire          ax_used = ax;
    wire          bx_used = bx;
    wire          c0_used = c0;
    wire          c1_used = c1;
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        if (WS > WA) begin : a_extend
            assign ae = {{(WS - WA){a[WA-1]}}, a};
        end else begin : a_full
            assign ae = a;
        end
        if (WS > WB) begin : b_extend
            assign be = {{(WS - WB){b[WB-1]}}, b};
        end else begin : b_full
            assign be = b;
        end
    endgenerate

    // Bits: A^B^C^D, or its complement. Start: zero with C high, and with C and D low
    // ~(A^B), A, A^B or zero.
    localparam [15:0] INIT_BIT = NOT_A ? 16'h9669 : 16'h6996;
    localparam [15:0] INIT_START = CARRY == 1 ? 16'h0009 : CARRY == 2 ? 16'h000A :
                                   CARRY == 3 ? 16'h0006 : 16'h0000;

    function [16*HALVES-1:0] adder_inits;
        input integer unused;
        integer k;
        begin
            adder_inits = {16*HALVES{1'b0}};
            adder_inits[15:0] = INIT_START;
            for (k = 1; k < USED; k = k + 1)
                adder_inits[16*k +: 16] = INIT_BIT;
        end
    endfunction

    wire [HALVES-1:0] in_a, in_b, in_c, in_d;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [HALVES-1:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar h;
    generate
        for (h = 0; h < HALVES; h = h + 1) begin : half
            if (h == 0) begin : carry_start
                assign in_a[h] = CARRY != 0 ? c0_used : 1'b0;
                assign in_b[h] = CARRY == 1 || CARRY == 3 ? c1_used : 1'b0;
                assign in_c[h] = 1'b1;
                assign in_d[h] = 1'b0;
            end else if (h < USED) begin : operand_bit
                assign in_a[h] = ae[h - 1];
                assign in_b[h] = (h - 1 == XA || (XA == WA - 1 && h > WA)) ? ax_used : 1'b0;
                assign in_c[h] = be[h - 1];
                assign in_d[h] = (h - 1 == XB || (XB == WB - 1 && h > WB)) ? bx_used : 1'b0;
            end else begin : spare
                assign in_a[h] = 1'b0;
                assign in_b[h] = 1'b0;
                assign in_c[h] = 1'b0;
                assign in_d[h] = 1'b0;
            end
        end
    endgenerate

    lane_chain #(.HALVES(HALVES), .INIT(adder_inits(0))) u_chain (
        .a(in_a), .b(in_b), .c(in_c), .d(in_d), .s(sum));

    assign s = sum[USED-1:1];

endmodule
