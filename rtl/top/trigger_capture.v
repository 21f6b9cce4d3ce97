// L1A and BCR input registers in the I/O cells, on the falling edge of the bunch clock
module trigger_capture (
    input  wire clk_b,
    input  wire l1a_pin,
    input  wire bcr_pin,
    output wire l1a_fall,
    output wire bcr_fall
);

    // The sender launches on its rising edge, so we sample half a cycle later, in the
    // middle of its data, and the bunch domain retimes on the next rising edge. The
    // registers carry no reset because the retiming flops have one. CEMUX stays "CE"
    // with CE tied high, and M is left out, since nextpnr-ecp5 0.11.1 aborts on an I/O
    // register with CEMUX "1" or with M tied.
    /* verilator lint_off PINMISSING */
    (* syn_useioff, ioff_dir = "input" *)
    TRELLIS_FF #(
        .GSR    ("DISABLED"),
        .CEMUX  ("CE"),
        .CLKMUX ("INV"),
        .LSRMUX ("LSR"),
        .REGSET ("RESET"),
        .SRMODE ("ASYNC")
    ) l1a_register (
        .CLK (clk_b),
        .LSR (1'b0),
        .CE  (1'b1),
        .DI  (l1a_pin),
        .Q   (l1a_fall)
    );

    (* syn_useioff, ioff_dir = "input" *)
    TRELLIS_FF #(
        .GSR    ("DISABLED"),
        .CEMUX  ("CE"),
        .CLKMUX ("INV"),
        .LSRMUX ("LSR"),
        .REGSET ("RESET"),
        .SRMODE ("ASYNC")
    ) bcr_register (
        .CLK (clk_b),
        .LSR (1'b0),
        .CE  (1'b1),
        .DI  (bcr_pin),
        .Q   (bcr_fall)
    );

    /* verilator lint_on PINMISSING */

endmodule
