// Larger of two 6-bit unsigned values, the comparison on one hand-mapped carry chain;
// a value whose full input is set counts as 63
//
// The chain adds b + ~a + 1: a half cell with carry 1 starts it, each bit's LUT is
// ~(a ^ b) with ~a as its generate, each value ORed with its full input in the same LUT,
// and a last half with a zero LUT passes the carry-out, b >= a, to its sum.
module lane_max (
    input  wire [5:0] a,
    input  wire       a_full,
    input  wire [5:0] b,
    input  wire       b_full,
    output wire [5:0] m
);

    function [15:0] bit_init;
        input integer unused;
        integer index;
        begin
            for (index = 0; index < 16; index = index + 1)
                bit_init[index] = ~((index[0] | index[1]) ^ (index[2] | index[3]));
        end
    endfunction

    // halves: 0 carry start, 1 to 6 the bits, 7 the carry-out
    localparam [127:0] INIT = {16'h0000, {6{bit_init(0)}}, 16'h000F};

    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */

    lane_chain #(.HALVES(8), .INIT(INIT)) u_chain (
        .a({1'b0, a, 1'b0}), .b({1'b0, {6{a_full}}, 1'b0}),
        .c({1'b0, b, 1'b1}), .d({1'b0, {6{b_full}}, 1'b0}), .s(sum));

    wire full = sum[7] ? b_full : a_full;

    assign m = (sum[7] ? b : a) | {6{full}};

endmodule
