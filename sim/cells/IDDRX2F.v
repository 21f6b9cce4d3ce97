// Behavioural model of the ECP5 x2 input gearbox (DDR on ECLK, four bits per SCLK)
`timescale 1ps / 1ps

// Power-up values, unused vendor parameters, string parameters and time stamps taken with
// blocking assignments are normal in a cell model
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off DECLFILENAME */

module IDDRX2F (
    input  D,
    input  SCLK,
    input  ECLK,
    input  RST,
    input  ALIGNWD,
    output Q3,
    output Q2,
    output Q1,
    output Q0
);
    parameter GSR = "ENABLED";

    reg       rise_sample = 1'b0;
    reg       fall_sample = 1'b0;
    reg [5:0] history = 6'd0;
    reg [2:0] align_sync = 3'd0;
    reg       update = 1'b0;
    reg       select = 1'b0;
    reg [3:0] word = 4'd0;
    reg [3:0] q = 4'd0;

    wire slip = align_sync[1] & ~align_sync[2];

    // Start phase
    // The word strobe is a divider inside the cell, cleared by RST. Released while ECLK is
    // stopped, it starts with the first ECLK edge and hands its words over on the ECLK
    // edges that raise the SCLK of a CLKDIVF released with it. Released while ECLK runs,
    // it starts on either ECLK edge, and in the shifted phase every word holds the bits
    // from one ECLK cycle (two bits) earlier. The choice is made once per release: by the
    // harness in the cycle-based build, otherwise by +GEARING_PHASE=0/1 or a draw seeded
    // by +GEARING_SEED.
    reg [1:0] start_count = 2'd0;
    reg       shifted = 1'b0;
    reg       sclk_low = 1'b1;
    realtime  released_at = 0.0;
    realtime  last_rise = -1.0;
    realtime  last_fall = -1.0;
    realtime  high_time = 0.0;

`ifdef ECP5_CELLS_DPI
    import "DPI-C" context function int ecp5_cell_attach(input int kind);
    import "DPI-C" function int ecp5_gearing_start(input int handle);

    int handle = 0;
    initial handle = ecp5_cell_attach(5);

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

    wire take = start_count == 2'd1 ? sclk_low ^ shifted : update;

    always @(posedge ECLK or posedge RST)
        if (RST)
            rise_sample <= 1'b0;
        else
            rise_sample <= D;

    always @(negedge ECLK or posedge RST)
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;

    // Word assembly
    // history[5] is the oldest bit. A word is taken every second ECLK cycle in the phase
    // chosen on the second ECLK edge after the release of RST. Each rising edge of ALIGNWD
    // moves the word one bit later in the stream, the first by the select mux and the second
    // by skipping one update and undoing the mux.
    always @(posedge ECLK or posedge RST)
        if (RST) begin
            history <= 6'd0;
            align_sync <= 3'd0;
            update <= 1'b0;
            select <= 1'b0;
            word <= 4'd0;
            start_count <= 2'd0;
        end else begin
            if (start_count == 2'd0)
                shifted <= stopped(1'b0) ? 1'b0 : draw_shift(1'b0);
            if (start_count != 2'd2)
                start_count <= start_count + 2'd1;

            history <= {history[3:0], rise_sample, fall_sample};
            align_sync <= {align_sync[1:0], ALIGNWD === 1'b1};
            if (slip)
                select <= ~select;
            update <= (slip && select) ? take : ~take;
            if (take)
                word <= select ? history[4:1] : history[5:2];
        end

    always @(posedge SCLK or posedge RST)
        if (RST)
            q <= 4'd0;
        else
            q <= word;

    assign Q0 = q[3];
    assign Q1 = q[2];
    assign Q2 = q[1];
    assign Q3 = q[0];
endmodule

/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on DECLFILENAME */
