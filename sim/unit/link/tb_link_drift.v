// Drift testbench: the 18 links of a side drift over the whole delay line and back, and
// every frame that reaches the ring changed without a flag is counted
`timescale 1ps / 1fs

module tb_link_drift;

    localparam real BIT = 25000.0 / 12.0;

    reg eclk_src = 1'b0;
    reg c40 = 1'b0;
    integer half_count = 0;

    initial
        forever begin
            half_count = half_count + 1;
            #(half_count * BIT - $realtime);
            eclk_src = ~eclk_src;
            if (half_count % 6 == 1)
                c40 = ~c40;
        end

    // Clock cells
    // Reset edges come after time 0, so that every asynchronous reset sees its rise
    reg  gear_rst = 1'b0;
    initial #1 gear_rst = 1'b1;
    wire eclk, clk;

    ECLKSYNCB u_sync (.ECLKI(eclk_src), .STOP(1'b0), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) u_div (.CLKI(eclk), .RST(gear_rst), .ALIGNWD(1'b0), .CDIVX(clk));

    // Bunch side: crossing count and start launch
    integer    xcount = -1;
    reg [11:0] xcnt = 12'hFFF;
    reg        start_t = 1'b0;
    reg [11:0] start_xcnt = 12'd0;
    reg        start_req = 1'b0;

    always @(posedge c40) begin
        xcount = xcount + 1;
        xcnt <= xcnt + 12'd1;
        if (start_req && xcnt[0]) begin
            start_t    <= ~start_t;
            start_xcnt <= xcnt + 12'd1;
            start_req  <= 1'b0;
        end
    end

    // Device under test
    // Link i has boundary i mod 12 and offset i mod 3, auto-train on. The crossing window
    // stays off, because a scaled drift rate cannot wait whole orbits between measurements.
    reg          rst = 1'b0;
    initial #1 rst = 1'b1;
    reg  [160:0] cfg = 161'd0;
    reg          cfg_valid = 1'b0;
    reg  [17:0]  pin = 18'd0;
    wire [17:0]  ring_we;
    wire [53:0]  ring_waddr;
    wire [269:0] ring_wdata;
    wire [540:0] status;
    wire [11:0]  xnum;
    wire [1:0]   lcyc;
    wire         run, div_phase;

    link_side dut (
        .clk(clk), .rst(rst), .eclk(eclk), .gear_rst(gear_rst), .c40(c40),
        .start_t(start_t), .start_xcnt(start_xcnt), .start_bcn(12'd0), .pin(pin),
        .cfg(cfg), .cfg_valid(cfg_valid),
        .ring_we(ring_we), .ring_waddr(ring_waddr), .ring_wdata(ring_wdata),
        .status(status), .xnum(xnum), .lcyc(lcyc), .run(run), .div_phase(div_phase)
    );

`ifdef DRIFT_TICK
    // time scaled for a slow rate, see the Makefile
    defparam dut.u_sweep.DRIFT_TICK = `DRIFT_TICK;
`endif

    integer errors = 0, checks = 0;

    task check;
        input ok_in;
        input [8*64-1:0] what;
        begin
            checks = checks + 1;
            if (!ok_in) begin
                errors = errors + 1;
                $display("%0t ps  FAIL %0s", $time, what);
            end
        end
    endtask

    // Drift
    // After all links are aligned the drift runs from 0 to extent and back at rate, even
    // links later first and odd links earlier first, so both directions are covered each
    // way. The position is taken per frame, which is finer than a picosecond per frame at
    // the rates of interest.
    real rate = 27.8;          // ps per microsecond
    real extent = 3200.0;      // ps, the whole delay line
    real jitter = 12.0;        // ps rms
    real drift_start = 1.0e15;
    real drift_end = 1.0e15;

    function real drift_at;
        input real t;
        real s;
        begin
            s = t > drift_start ? (t - drift_start) * rate * 1.0e-6 : 0.0;
            if (s < extent)
                drift_at = s;
            else if (s < 2.0 * extent)
                drift_at = 2.0 * extent - s;
            else
                drift_at = 0.0;
        end
    endfunction

    // Streams: counted words, link i starting 1.37 ns x i later
    integer seed = 5;
    reg [9:0] sent [0:17][0:4095];
    real phase [0:17];

    // sum of four uniform draws, scaled to unit variance
    function real gauss;
        input integer dummy;
        integer n;
        real sum;
        begin
            sum = -2.0;
            for (n = 0; n < 4; n = n + 1)
                sum = sum + (($random(seed) & 32'hFFFF) / 65536.0);
            gauss = sum * 1.7320508;
        end
    endfunction

    function [9:0] count_word;
        input integer u, link;
        reg [8:0] low;
        begin
            low = (u * 149 + link * 31 + 17) % 512;
            count_word = {^low, low};
        end
    endfunction

    genvar g;
    generate
        for (g = 0; g < 18; g = g + 1) begin : g_stream
            integer u, b;
            real    t, shift;
            reg [11:0] bits;
            initial begin
                phase[g] = 1370.0 * g + 300.0;
                u = 0;
                forever begin
                    sent[g][u % 4096] = count_word(u, g);
                    bits = {1'b0, count_word(u, g), 1'b1};
                    shift = drift_at(u * 25000.0);
                    if (g % 2)
                        shift = -shift;
                    for (b = 0; b < 12; b = b + 1) begin
                        t = u * 25000.0 + phase[g] + shift + b * BIT + jitter * gauss(0);
                        if (t > $realtime)
                            #(t - $realtime);
                        pin[g] = bits[b];
                    end
                    u = u + 1;
                end
            end
        end
    endgenerate

    // Ring monitor
    // A link's frame shift (crossing less frame number) is found from four frames in a
    // row with good parity, and found again after every loss of alignment. A frame with
    // the valid bit low or a parity error is flagged; any other frame must be the one sent.
    // A frame of a neighbouring crossing counts as a slip, and after eight in a row the
    // shift is found again so that one slip does not swamp the count.
    integer shift_of [0:17];
    integer candidate [0:17];
    integer agree [0:17];
    integer slip_run [0:17];
    reg     known [0:17];
    reg     aligned_q [0:17];
    integer good [0:17], unflagged [0:17], neighbour [0:17], invalid [0:17], parity [0:17];
    integer unverified [0:17], losses [0:17], slips [0:17], wraps [0:17];
    reg [3:0] arrival_q [0:17];
    reg       counting = 1'b0;
    integer i, u_try, found, xabs, expect_u;
    reg [9:0] data;
    reg       valid;

    always @(posedge clk) begin
        xabs = xcount + (((xnum - xcount) % 4096 + 4096 + 2048) % 4096 - 2048);
        for (i = 0; i < 18; i = i + 1) begin
            if (aligned_q[i] && !status[30*i]) begin
                known[i] = 1'b0;
                agree[i] = 0;
                if (counting)
                    losses[i] = losses[i] + 1;
            end
            if (counting && status[30*i] && aligned_q[i] && status[30*i+3 +: 4] != arrival_q[i])
                wraps[i] = wraps[i] + 1;
            aligned_q[i] = status[30*i];
            arrival_q[i] = status[30*i+3 +: 4];

            if (ring_we[i] && run) begin
                data  = ring_wdata[15*i +: 10];
                valid = ring_wdata[15*i + 14];
                if (!valid) begin
                    if (counting)
                        invalid[i] = invalid[i] + 1;
                end else if (^data) begin
                    if (counting)
                        parity[i] = parity[i] + 1;
                end else if (!known[i]) begin
                    found = 999;
                    for (u_try = xabs - 10; u_try <= xabs + 6; u_try = u_try + 1)
                        if (u_try >= 0 && sent[i][u_try % 4096] == data)
                            found = xabs - 2 - u_try;
                    if (found != 999 && found == candidate[i])
                        agree[i] = agree[i] + 1;
                    else
                        agree[i] = 0;
                    candidate[i] = found;
                    if (agree[i] >= 3) begin
                        known[i] = 1'b1;
                        shift_of[i] = found;
                        slip_run[i] = 0;
                    end
                    if (counting)
                        unverified[i] = unverified[i] + 1;
                end else begin
                    expect_u = xabs - 2 - shift_of[i];
                    if (data == sent[i][expect_u % 4096]) begin
                        slip_run[i] = 0;
                        if (counting)
                            good[i] = good[i] + 1;
                    end else begin
                        if (counting) begin
                            unflagged[i] = unflagged[i] + 1;
                            if (unflagged[i] <= 5)
                                $display("%0t ps  link %0d: frame %0d reached the ring as %h, sent %h, tap %0d",
                                         $time, i, expect_u, data, sent[i][expect_u % 4096],
                                         status[30*i+7 +: 7]);
                        end
                        if (data == sent[i][(expect_u + 1) % 4096] || data == sent[i][(expect_u + 4095) % 4096]) begin
                            if (counting)
                                neighbour[i] = neighbour[i] + 1;
                            slip_run[i] = slip_run[i] + 1;
                            if (slip_run[i] >= 8) begin
                                known[i] = 1'b0;
                                agree[i] = 0;
                                if (counting)
                                    slips[i] = slips[i] + 1;
                            end
                        end else
                            slip_run[i] = 0;
                    end
                end
            end
        end
    end

    integer n, all_aligned, link, total_unflagged, total_good, crossings_counted, start_x;
    integer total_invalid, total_parity, total_losses, total_slips, total_wraps, total_neighbour;
    reg     all_known;

    initial begin
        if (!$value$plusargs("rate=%f", rate))
            rate = 27.8;
        if (!$value$plusargs("extent=%f", extent))
            extent = 3200.0;
        if (!$value$plusargs("jitter=%f", jitter))
            jitter = 12.0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 5;
        check(rate > 0.0, "drift rate given");

        for (i = 0; i < 18; i = i + 1) begin
            known[i] = 1'b0;
            aligned_q[i] = 1'b0;
            arrival_q[i] = 4'd0;
            candidate[i] = 999;
            agree[i] = 0;
            slip_run[i] = 0;
            good[i] = 0; unflagged[i] = 0; neighbour[i] = 0; invalid[i] = 0; parity[i] = 0;
            unverified[i] = 0; losses[i] = 0; slips[i] = 0; wraps[i] = 0;
            cfg[7*i]        = 1'b1;
            cfg[7*i+1 +: 4] = i % 12;
            cfg[7*i+5 +: 2] = i % 3;
        end
        cfg[129:126] = 4'd1;
        cfg[130]     = 1'b1;

        // divider phase: take the start that gives the chosen phase
        u_div.late_start = 1'b1;
        repeat (2) @(posedge c40);
        @(negedge eclk_src) gear_rst = 1'b0;
        repeat (8) @(posedge c40);
        if (div_phase) begin
            u_div.late_start = 1'b0;
            gear_rst = 1'b1;
            repeat (2) @(posedge c40);
            @(negedge eclk_src) gear_rst = 1'b0;
            repeat (8) @(posedge c40);
        end
        check(!div_phase, "chosen divider phase");

        @(negedge clk) rst = 1'b0;
        repeat (4) @(posedge c40);
        start_req = 1'b1;
        repeat (6) @(posedge c40);
        check(run, "timebase runs");

        // training of all 18 links, then their frame shifts
        cfg_valid = 1'b1;
        n = 0;
        all_aligned = 0;
        all_known = 1'b0;
        while (!(all_aligned && all_known) && n < 8000) begin
            @(posedge c40);
            n = n + 1;
            all_aligned = 1;
            all_known = 1'b1;
            for (i = 0; i < 18; i = i + 1) begin
                if (!status[30*i])
                    all_aligned = 0;
                if (!known[i])
                    all_known = 1'b0;
            end
        end
        check(all_aligned && all_known, "all 18 links aligned with known frame shifts");
        $display("links aligned %0d crossings after the configuration; drift %0.3f ps/us over %0.0f ps and back",
                 n, rate, extent);

        // drift out and back
        repeat (20) @(posedge c40);
        counting = 1'b1;
        start_x = xcount;
        drift_start = $realtime;
        drift_end = drift_start + 2.0 * extent / rate * 1.0e6;
        while ($realtime < drift_end)
            repeat (400) @(posedge c40);
        repeat (200) @(posedge c40);
        counting = 1'b0;
        crossings_counted = xcount - start_x;

        total_unflagged = 0; total_good = 0; total_invalid = 0; total_parity = 0;
        total_losses = 0; total_slips = 0; total_wraps = 0; total_neighbour = 0;
        $display("link  tap  wraps  losses  good     invalid  parity  unflagged  neighbour  slips  unverified");
        for (link = 0; link < 18; link = link + 1) begin
            $display("%4d  %3d  %5d  %6d  %7d  %7d  %6d  %9d  %9d  %5d  %10d", link,
                     status[30*link+7 +: 7], wraps[link], losses[link], good[link], invalid[link],
                     parity[link], unflagged[link], neighbour[link], slips[link], unverified[link]);
            total_unflagged = total_unflagged + unflagged[link];
            total_good      = total_good + good[link];
            total_invalid   = total_invalid + invalid[link];
            total_parity    = total_parity + parity[link];
            total_losses    = total_losses + losses[link];
            total_slips     = total_slips + slips[link];
            total_wraps     = total_wraps + wraps[link];
            total_neighbour = total_neighbour + neighbour[link];
            check(wraps[link] > 0, "line wrapped under drift");
            check(good[link] * 2 > crossings_counted, "link delivers most of its frames");
        end
        $display("%0d crossings x 18 links: %0d frames correct, %0d invalid, %0d with parity errors, %0d wraps, %0d losses of alignment",
                 crossings_counted, total_good, total_invalid, total_parity, total_wraps, total_losses);
        $display("UNFLAGGED %0d frames reached the ring changed without a flag (%0d from a neighbouring crossing, %0d slips)",
                 total_unflagged, total_neighbour, total_slips);
        check(total_unflagged == 0, "no frame reaches the ring changed without a flag");
        $display("%0d checks", checks);
        if (errors == 0)
            $display("PASS tb_link_drift");
        else
            $display("FAIL tb_link_drift: %0d errors", errors);
        $finish;
    end

endmodule
