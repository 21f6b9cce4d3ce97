// Behavioural model of the ECP5 x1 output DDR cell (D0 in the high half of SCLK, D1 in the low half)
`timescale 1ps / 1ps

// Power-up values and unused vendor parameters are normal in a cell model
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off DECLFILENAME */

module ODDRX1F (
    input  SCLK,
    input  RST,
    input  D0,
    input  D1,
    output Q
);
    parameter GSR = "ENABLED";

    reg rise_bit = 1'b0;
    reg fall_next = 1'b0;
    reg fall_bit = 1'b0;

    // Both bits are taken on the rising edge. D0 leaves at once and D1 on the falling edge
    // that follows, so the cell adds no cycle to a plain output register.
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_bit <= 1'b0;
            fall_next <= 1'b0;
        end else begin
            rise_bit <= D0;
            fall_next <= D1;
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            fall_bit <= 1'b0;
        else
            fall_bit <= fall_next;

    assign Q = SCLK ? rise_bit : fall_bit;
endmodule

/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on DECLFILENAME */
