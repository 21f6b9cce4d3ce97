// Behavioural model of the ECP5 x2 output gearbox (four bits per SCLK, DDR on ECLK, D0 first)
`timescale 1ps / 1ps

// Power-up values, unused vendor parameters, string parameters and time stamps taken with
// blocking assignments are normal in a cell model
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off DECLFILENAME */

module ODDRX2F (
    input  SCLK,
    input  ECLK,
    input  RST,
    input  D3,
    input  D2,
    input  D1,
    input  D0,
    output Q
);
    parameter GSR = "ENABLED";

    reg [3:0] hold = 4'd0;
    reg       phase = 1'b0;
    reg       rise_bit = 1'b0;
    reg       fall_next = 1'b0;
    reg       rise_next = 1'b0;
    reg       fall_last = 1'b0;
    reg       fall_bit = 1'b0;

    // Start phase
    // As in IDDRX2F: released while ECLK is stopped, the word is loaded on the ECLK edges that
    // raise the SCLK of a CLKDIVF released with it. Released while ECLK runs, it may be loaded
    // one ECLK cycle early, which sends every word two bits earlier. The choice is made once per
    // release: by the harness in the cycle-based build, otherwise by +GEARING_PHASE=0/1 or a
    // draw seeded by +GEARING_SEED.
    reg [1:0] start_count = 2'd0;
    reg       shifted = 1'b0;
    reg       sclk_low = 1'b1;
    realtime  released_at = 0.0;
    realtime  last_rise = -1.0;
    realtime  last_fall = -1.0;
    realtime  high_time = 0.0;

`ifdef ECP5_CELLS_DPI
    // Cycle-based harness: every ECLK edge is reported, so the pin is sampled once per bit
    import "DPI-C" context function int ecp5_cell_attach(input int kind);
    import "DPI-C" function void ecp5_oddr_edge(input int handle);
    import "DPI-C" function int ecp5_gearing_start(input int handle);

    int handle = 0;
    initial handle = ecp5_cell_attach(4);

    always @(posedge ECLK)
        ecp5_oddr_edge(handle);
    always @(negedge ECLK)
        ecp5_oddr_edge(handle);

    function draw_shift;
        input dummy;
        draw_shift = ecp5_gearing_start(handle) != 0;
    endfunction
`else
    integer forced = -1;
    integer seed = 1;

    initial begin
        if (!$value$plusargs("GEARING_PHASE=%d", forced))
            forced = -1;
        if (!$value$plusargs("GEARING_SEED=%d", seed))
            seed = 1;
    end

    function draw_shift;
        input dummy;
        draw_shift = forced >= 0 ? forced != 0 : ($random(seed) & 1) == 1;
    endfunction
`endif

    always @(negedge RST)
        released_at = $realtime;

    always @(posedge ECLK)
        last_rise = $realtime;

    // ECLK stops only while low, so the high time is always the nominal half period
    always @(negedge ECLK) begin
        if (last_rise >= 0.0)
            high_time = $realtime - last_rise;
        last_fall = $realtime;
        sclk_low = SCLK !== 1'b1;
    end

    function stopped;
        input dummy;
        stopped = last_fall < 0.0 || $realtime - last_fall > 2.0 * high_time && released_at >= last_fall;
    endfunction

    wire load = start_count == 2'd1 ? sclk_low ^ shifted : phase;

    always @(posedge SCLK or posedge RST)
        if (RST)
            hold <= 4'd0;
        else
            hold <= {D3, D2, D1, D0};

    // Serializer
    // A word starts on every second rising ECLK edge, in the phase chosen on the second ECLK
    // edge after the release of RST. D0 leaves on that rising edge, D1 on the next falling
    // edge, and so on.
    always @(posedge ECLK or posedge RST)
        if (RST) begin
            phase <= 1'b0;
            rise_bit <= 1'b0;
            fall_next <= 1'b0;
            rise_next <= 1'b0;
            fall_last <= 1'b0;
            start_count <= 2'd0;
        end else begin
            if (start_count == 2'd0)
                shifted <= stopped(1'b0) ? 1'b0 : draw_shift(1'b0);
            if (start_count != 2'd2)
                start_count <= start_count + 2'd1;

            phase <= ~load;
            if (load) begin
                rise_bit <= hold[0];
                fall_next <= hold[1];
                rise_next <= hold[2];
                fall_last <= hold[3];
            end else begin
                rise_bit <= rise_next;
                fall_next <= fall_last;
            end
        end

    always @(negedge ECLK or posedge RST)
        if (RST)
            fall_bit <= 1'b0;
        else
            fall_bit <= fall_next;

    assign Q = ECLK ? rise_bit : fall_bit;
endmodule

/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on DECLFILENAME */
