// Clock network of the board.
// The bunch-clock and oscillator pins go onto the global network through their own DCCAs,
// and a reference switch feeds one of the two pins to both PLLs. The link PLL drives the
// left edge clock directly and the right edge clock through the edge-clock bridge, and each
// side halves its edge clock for the link domain. The array PLL gives the array clock.
module tau_clocks (
    input  wire pin_bunch,
    input  wire pin_osc,

    // from the sequencer, oscillator domain
    input  wire ref_sel,
    input  wire pll_rst,
    input  wire eclk_stop_l,
    input  wire eclk_stop_r,
    input  wire cdiv_rst_l,
    input  wire cdiv_rst_r,
    input  wire release_fall_l,
    input  wire release_fall_r,

    output wire clk_b,
    output wire clk_o,
    output wire eclk_l,
    output wire eclk_r,
    output wire clk_ll,
    output wire clk_lr,
    output wire clk_a,
    output wire gear_rst_l,
    output wire gear_rst_r,
    output wire c40_l,
    output wire c40_a,
    output wire lock_l,
    output wire lock_a
);

    // Global buffers
    DCCA bunch_buffer (.CLKI(pin_bunch), .CE(1'b1), .CLKO(clk_b));
    DCCA osc_buffer   (.CLKI(pin_osc),   .CE(1'b1), .CLKO(clk_o));

    // PLL reference
    // A LUT on the two raw pin signals selects the reference (ref_sel high takes the
    // oscillator). A DCSC cannot be used because nextpnr fails to route any DCSC output.
    // The switch can glitch, so ref_sel must only change while pll_rst is high.
    wire clk_ref = ref_sel ? pin_osc : pin_bunch;

    /* verilator lint_off PINCONNECTEMPTY */
    // Unused outputs of the vendor cells are left open

    // Link PLL
    // 40 MHz PFD, VCO 480 MHz: CLKOP 240 MHz, CLKOS 40 MHz as feedback.
    // The site is fixed on the left, where the PLL has dedicated routes to the edge clocks.
    wire clk_240, phase_l;

    (* BEL = "X1/Y4/EHXPLL_UL" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (1),
        .FEEDBK_PATH  ("CLKOS"),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (2),
        .CLKOP_CPHASE (1),
        .CLKOP_FPHASE (0),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (12),
        .CLKOS_CPHASE (11),
        .CLKOS_FPHASE (0),
        .PLLRST_ENA   ("ENABLED")
    ) link_pll (
        .CLKI         (clk_ref),
        .CLKFB        (phase_l),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (pll_rst),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_240),
        .CLKOS        (phase_l),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (lock_l),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // Array PLL
    // 40 MHz PFD, VCO 600 MHz: CLKOP 100 MHz, CLKOS 40 MHz as feedback
    wire phase_a;

    (* BEL = "X125/Y4/EHXPLL_UR" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (1),
        .FEEDBK_PATH  ("CLKOS"),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (6),
        .CLKOP_CPHASE (5),
        .CLKOP_FPHASE (0),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (15),
        .CLKOS_CPHASE (14),
        .CLKOS_FPHASE (0),
        .PLLRST_ENA   ("ENABLED")
    ) array_pll (
        .CLKI         (clk_ref),
        .CLKFB        (phase_a),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (pll_rst),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_a),
        .CLKOS        (phase_a),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (lock_a),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // Crossing phases
    // Both go onto the global network, so the start capture sees the same insertion delay
    // as the link and array clocks. nextpnr would leave a net with one load in general routing.
    DCCA phase_buffer_l (.CLKI(phase_l), .CE(1'b1), .CLKO(c40_l));
    DCCA phase_buffer_a (.CLKI(phase_a), .CE(1'b1), .CLKO(c40_a));

    // Edge-clock stop release
    // A stop request sets its chain at once, and the chain releases STOP on a rising edge
    // of c40_l or, with release_fall, on the falling edge after it. Half a crossing is
    // three edge-clock periods, so the two releases start the divider on edges of opposite
    // parity. The sequencer toggles release_fall at every try of a side, so each try
    // flips the divider phase even when the bunch clock and the oscillator run at one
    // frequency. release_fall changes only while the chain is set.
    wire stop_l, stop_r;

    stop_release stop_chain_l (
        .clk          (c40_l),
        .request      (eclk_stop_l),
        .release_fall (release_fall_l),
        .stop         (stop_l)
    );

    stop_release stop_chain_r (
        .clk          (c40_l),
        .request      (eclk_stop_r),
        .release_fall (release_fall_r),
        .stop         (stop_r)
    );

    // Left edge clock, bank 6
    ECLKSYNCB eclk_sync_l (.ECLKI(clk_240), .STOP(stop_l), .ECLKO(eclk_l));
    CLKDIVF #(.DIV("2.0")) divider_l (.CLKI(eclk_l), .RST(cdiv_rst_l), .ALIGNWD(1'b0), .CDIVX(clk_ll));

    // Right edge clock, bank 3
    // A left PLL reaches the right banks only through the bridge. nextpnr puts this
    // ECLKSYNCB on the bridge's own synchronizer, so STOP still acts on the right side alone.
    // CLK1 stays open because nextpnr cannot route a constant onto a bridge input.
    wire clk_240_bridge;

    ECLKBRIDGECS eclk_bridge (.CLK0(clk_240), .CLK1(), .SEL(1'b0), .ECSOUT(clk_240_bridge));
    ECLKSYNCB eclk_sync_r (.ECLKI(clk_240_bridge), .STOP(stop_r), .ECLKO(eclk_r));
    CLKDIVF #(.DIV("2.0")) divider_r (.CLKI(eclk_r), .RST(cdiv_rst_r), .ALIGNWD(1'b0), .CDIVX(clk_lr));

    /* verilator lint_on PINCONNECTEMPTY */

    // Gearing resets
    // Each side's IDDRX2F and ODDRX2F cells share the CLKDIVF reset, so they are released
    // with it while the edge clock is stopped. They are not retimed, since the clock that
    // would retime them is the one that is stopped.
    assign gear_rst_l = cdiv_rst_l;
    assign gear_rst_r = cdiv_rst_r;

endmodule
