// Line-end testbench: two receivers whose training runs end open at a line end, then
// tracked with eyes wider than a measurement's reach
`timescale 1ps / 1fs

module tb_link_lineend;

    localparam real BIT = 25000.0 / 12.0;

    // Tracking figures of doc/units.rst. The drift tick is cut from 8,000 crossings so that
    // several measurements fall due within the run, and the bounds below scale with it.
    localparam integer TICK           = 125;
    localparam integer HALF_EYE       = 36;
    localparam integer MEASURE_MARGIN = 8;
    localparam integer STRETCH        = 24000;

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

    // Reset edges come after time 0, so that every asynchronous reset sees its rise
    reg  gear_rst = 1'b0;
    initial #1 gear_rst = 1'b1;
    wire eclk, clk;

    ECLKSYNCB u_sync (.ECLKI(eclk_src), .STOP(1'b0), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) u_div (.CLKI(eclk), .RST(gear_rst), .ALIGNWD(1'b0), .CDIVX(clk));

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
    // Only links 0 and 1 are enabled, with boundary 0 and offset 0. Configuration bits
    // beyond the release 1.1 fields stay zero.
    reg          rst = 1'b0;
    initial #1 rst = 1'b1;
    reg  [130:0] cfg = 131'd0;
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
        .start_t(start_t), .start_xcnt(start_xcnt), .pin(pin),
        .cfg(cfg), .cfg_valid(cfg_valid),
        .ring_we(ring_we), .ring_waddr(ring_waddr), .ring_wdata(ring_wdata),
        .status(status), .xnum(xnum), .lcyc(lcyc), .run(run), .div_phase(div_phase)
    );

    defparam dut.u_sweep.DRIFT_TICK = TICK;

    integer errors = 0, checks = 0;

    task check;
        input ok_in;
        input [8*64-1:0] what;
        begin
            checks = checks + 1;
            if (!ok_in) begin
                errors = errors + 1;
                if (errors < 30)
                    $display("%0t ps  FAIL %0s", $time, what);
            end
        end
    endtask

    // Streams
    // Link 0 has its bit edges at taps -6.3 and 77 of the line, so the sweep's longest
    // clean run is open at tap 0. Link 1 has them at taps 50 and 133, and its run is open
    // at tap 127. After training, shift moves each eye so that the measurements from the
    // centre, 44 taps out and back by 36, both ways, meet no edge.
    localparam integer LINKS = 2;

    integer seed = 11;
    real    jitter = 6.0;
    reg [9:0] sent [0:LINKS-1][0:4095];
    real phase [0:LINKS-1];
    real shift [0:LINKS-1];
    real shift_target [0:LINKS-1];

    initial begin
        phase[0] = 158.333;
        phase[1] = 833.333;
        shift[0] = 0.0;
        shift[1] = 0.0;
        shift_target[0] = 0.0;
        shift_target[1] = 0.0;
    end

    // sum of twelve uniform draws, close to a unit Gaussian
    function real gauss;
        input integer dummy;
        integer n;
        real sum;
        begin
            sum = -6.0;
            for (n = 0; n < 12; n = n + 1)
                sum = sum + (($random(seed) & 32'hFFFF) / 65536.0);
            gauss = sum;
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

    // The eyes move at 20 ps/us, half a picosecond per frame
    genvar g;
    generate
        for (g = 0; g < LINKS; g = g + 1) begin : g_stream
            integer u, b;
            real    t;
            reg [11:0] bits;
            initial begin
                u = 0;
                forever begin
                    sent[g][u % 4096] = count_word(u, g);
                    bits = {1'b0, count_word(u, g), 1'b1};
                    if (shift[g] < shift_target[g] - 0.5)
                        shift[g] = shift[g] + 0.5;
                    else if (shift[g] > shift_target[g] + 0.5)
                        shift[g] = shift[g] - 0.5;
                    else
                        shift[g] = shift_target[g];
                    for (b = 0; b < 12; b = b + 1) begin
                        t = u * 25000.0 + phase[g] + shift[g] + b * BIT + jitter * gauss(0);
                        if (t > $realtime)
                            #(t - $realtime);
                        pin[g] = bits[b];
                    end
                    u = u + 1;
                end
            end
        end
    endgenerate

    // Eye in taps
    // A tap samples on a bit edge where the stream's phase plus the line delay is a whole
    // number of bit times, so the eye around tap c runs from lower_edge(c) for one bit time.
    function real lower_edge;
        input integer link;
        input integer c;
        real p;
        begin
            p = phase[link] + shift[link] + c * 25.0;
            lower_edge = c - (p - BIT * $floor(p / BIT)) / 25.0;
        end
    endfunction

    // Expected frame per link from the arrival model of the side bench
    integer pipe = 11;
    integer frame_shift [0:LINKS-1];
    reg     known [0:LINKS-1];
    integer i, w, xabs, expect_u, tap_i, arrival_i, k_s, model_arrival, model_window;

    task acquire;
        input integer j;
        begin
            check(status[30*j], "link aligned");
            tap_i     = status[30*j + 7 +: 7];
            arrival_i = status[30*j + 3 +: 4];
            w         = xcount - 4;
            k_s       = $rtoi((w * 25000.0 + phase[j] + tap_i * 25.0) / BIT) + 1;
            model_arrival = (k_s + pipe) % 12;
            model_window  = (k_s + pipe) / 12;
            check(arrival_i == model_arrival, "arrival in the status vector");
            frame_shift[j] = model_window - w;
            known[j] = 1'b1;
        end
    endtask

    // A receiver whose start bit lies 13 bits or more into its window (start bit field 15
    // and up, as its write stage sees it in cycle 1) writes each frame a crossing later,
    // so the write carries crossing xnum - 2 instead of xnum - 1.
    reg [LINKS-1:0] late = 0;

    genvar r;
    generate
        for (r = 0; r < LINKS; r = r + 1) begin : g_late
            always @(posedge clk)
                if (lcyc == 2'd1)
                    late[r] <= dut.g_rx[r].u_rx.start_bit >= 5'd15;
        end
    endgenerate

    // Ring writes over the stretch
    reg     counting = 1'b0;
    integer valid_frames [0:LINKS-1];
    integer invalid_aligned [0:LINKS-1];
    integer invalid_other [0:LINKS-1];
    integer parity_frames [0:LINKS-1];
    integer unflagged [0:LINKS-1];

    always @(posedge clk) begin
        xabs = xcount + (((xnum - xcount) % 4096 + 4096 + 2048) % 4096 - 2048);
        for (i = 0; i < LINKS; i = i + 1)
            if (counting && ring_we[i] && known[i]) begin
                if (ring_wdata[15*i + 14]) begin
                    expect_u = xabs - 1 - late[i] - frame_shift[i];
                    if (^ring_wdata[15*i +: 10])
                        parity_frames[i] = parity_frames[i] + 1;
                    else if (ring_wdata[15*i +: 10] == sent[i][expect_u % 4096])
                        valid_frames[i] = valid_frames[i] + 1;
                    else
                        unflagged[i] = unflagged[i] + 1;
                end else if (status[30*i])
                    invalid_aligned[i] = invalid_aligned[i] + 1;
                else
                    invalid_other[i] = invalid_other[i] + 1;
            end
    end

    // Measurements
    // A tracking receiver's line moves only in a measurement, so a measurement is a run
    // of tap changes while the link stays aligned, ended by 12 crossings at rest. Its
    // reach is the largest distance from the tap it started on.
    integer rest_tap [0:LINKS-1];
    integer still [0:LINKS-1];
    reg     measuring [0:LINKS-1];
    integer started [0:LINKS-1];
    integer reach [0:LINKS-1];
    integer measurements [0:LINKS-1];
    integer short_gaps [0:LINKS-1];
    integer smallest_gap [0:LINKS-1];
    integer frame_allowance [0:LINKS-1];
    integer losses [0:LINKS-1];
    integer tap_prev [0:LINKS-1];
    integer tap_now, distance, gap;

    // Least half eye and start-to-start gap of each link
    // A run open at a line end starts with the half eye of the nearer of its closed edge
    // and the line end, seen from the centre, and a measurement without an edge only
    // raises it. A new start then comes at least h - MEASURE_MARGIN ticks after the
    // previous one, less one tick for where the fix falls within its tick.
    integer half_least [0:LINKS-1];
    integer gap_least [0:LINKS-1];

    always @(posedge c40)
        for (i = 0; i < LINKS; i = i + 1) begin
            tap_now  = status[30*i + 7 +: 7];
            still[i] = (tap_now == tap_prev[i]) ? still[i] + 1 : 0;
            tap_prev[i] = tap_now;
            if (counting && known[i] && !status[30*i]) begin
                losses[i] = losses[i] + 1;
                known[i] = 1'b0;
            end
            if (!counting || !status[30*i]) begin
                measuring[i] = 1'b0;
                rest_tap[i]  = tap_now;
            end else if (!measuring[i] && tap_now != rest_tap[i]) begin
                measuring[i] = 1'b1;
                reach[i]     = 1;
                if (measurements[i] > 0) begin
                    gap = xcount - started[i];
                    if (gap < smallest_gap[i])
                        smallest_gap[i] = gap;
                    if (gap < gap_least[i])
                        short_gaps[i] = short_gaps[i] + 1;
                end
                measurements[i] = measurements[i] + 1;
                started[i]      = xcount;
            end else if (measuring[i]) begin
                distance = tap_now - rest_tap[i];
                if (distance < 0)
                    distance = -distance;
                if (distance > reach[i])
                    reach[i] = distance;
                if (still[i] >= 12) begin
                    measuring[i] = 1'b0;
                    // longest run of invalid frames: out to the half eye's reach, back and
                    // four crossings after probe_armed falls (2h + 14)
                    frame_allowance[i] = frame_allowance[i] +
                                         2 * ((reach[i] > HALF_EYE) ? reach[i] : HALF_EYE) + 14;
                    rest_tap[i] = tap_now;
                end
            end
        end

    integer link, n, all_aligned, allowed;
    real    target_low;

    initial begin
        for (i = 0; i < LINKS; i = i + 1) begin
            known[i] = 1'b0;
            valid_frames[i] = 0;
            invalid_aligned[i] = 0;
            invalid_other[i] = 0;
            parity_frames[i] = 0;
            unflagged[i] = 0;
            measuring[i] = 1'b0;
            measurements[i] = 0;
            short_gaps[i] = 0;
            smallest_gap[i] = 1 << 30;
            frame_allowance[i] = 0;
            losses[i] = 0;
            tap_prev[i] = 0;
            half_least[i] = HALF_EYE;
            gap_least[i] = 0;
            cfg[7*i] = 1'b1;
        end
        cfg[129:126] = 4'd1;
        cfg[130]     = 1'b0;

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

        // training
        cfg_valid = 1'b1;
        n = 0;
        all_aligned = 0;
        while (!all_aligned && n < 4000) begin
            @(posedge c40);
            n = n + 1;
            all_aligned = status[0] && status[30];
        end
        check(all_aligned, "both links align");
        if (!all_aligned) begin
            $display("FAIL tb_link_lineend: links not aligned");
            $finish;
        end
        $display("both links aligned %0d crossings after the configuration", n);
        for (link = 0; link < LINKS; link = link + 1) begin
            acquire(link);
            $display("link %0d: centre tap %0d, eye taps %0.1f to %0.1f", link,
                     status[30*link + 7 +: 7], lower_edge(link, status[30*link + 7 +: 7]),
                     lower_edge(link, status[30*link + 7 +: 7]) + BIT / 25.0);
        end
        for (link = 0; link < LINKS; link = link + 1) begin
            tap_i = status[30*link + 7 +: 7];
            distance = (link == 0) ? tap_i : 127 - tap_i;
            half_least[link] = (distance < HALF_EYE) ? distance : HALF_EYE;
            gap_least[link] = (half_least[link] > MEASURE_MARGIN) ?
                              (half_least[link] - MEASURE_MARGIN - 1) * TICK : 0;
            $display("link %0d: half eye at least %0d, starts at least %0d crossings apart",
                     link, half_least[link], gap_least[link]);
        end
        check(lower_edge(0, status[7 +: 7]) < 0.0, "link 0 trained with its lower edge below tap 0");
        check(lower_edge(1, status[37 +: 7]) + BIT / 25.0 > 127.0,
              "link 1 trained with its upper edge above tap 127");

        // Move the eyes. Link 0 is measured upwards first (no room below), so its eye
        // goes to 37.7 taps below and 45.7 above its centre. Link 1 is measured downwards
        // first, and its eye goes to 45.7 below and 37.7 above. Either way both
        // measurement legs keep 42 ps from the edges, seven times the jitter.
        for (link = 0; link < LINKS; link = link + 1) begin
            tap_i = status[30*link + 7 +: 7];
            target_low = tap_i - ((link == 0) ? HALF_EYE : HALF_EYE + MEASURE_MARGIN) -
                         (BIT / 25.0 - 80.0) / 2.0;
            shift_target[link] = -25.0 * (target_low - lower_edge(link, tap_i));
        end
        n = 0;
        while ((shift[0] != shift_target[0] || shift[1] != shift_target[1]) && n < 2000) begin
            @(posedge c40);
            n = n + 1;
        end
        for (link = 0; link < LINKS; link = link + 1)
            $display("link %0d: eye moved by %0.1f ps, now taps %0.1f to %0.1f around tap %0d",
                     link, shift[link], lower_edge(link, status[30*link + 7 +: 7]),
                     lower_edge(link, status[30*link + 7 +: 7]) + BIT / 25.0,
                     status[30*link + 7 +: 7]);
        check(status[0] && status[30], "links aligned after the eyes moved");

        // Stretch of tracking
        repeat (2) @(posedge c40);
        counting = 1'b1;
        repeat (STRETCH) @(posedge c40);
        counting = 1'b0;
        repeat (2) @(posedge c40);

        // Bounds
        // Frames keep flowing if no more than the allowed measurements each take the run
        // of a half eye of 52, reached after two measurements without an edge.
        for (link = 0; link < LINKS; link = link + 1) begin
            allowed = (gap_least[link] > 0) ? 1 + STRETCH / gap_least[link] : STRETCH;
            $display("link %0d: %0d measurements (at most %0d), smallest gap %0d crossings (least %0d), %0d gaps short",
                     link, measurements[link], allowed,
                     (measurements[link] > 1) ? smallest_gap[link] : 0, gap_least[link],
                     short_gaps[link]);
            $display("link %0d: %0d frames correct, %0d invalid while aligned (at most %0d), %0d invalid otherwise, %0d parity errors, %0d changed without a flag, %0d losses",
                     link, valid_frames[link], invalid_aligned[link],
                     frame_allowance[link] + 2 * (HALF_EYE + MEASURE_MARGIN) + 14,
                     invalid_other[link], parity_frames[link], unflagged[link], losses[link]);
            check(measurements[link] >= 1, "a measurement falls due in the stretch");
            check(measurements[link] <= allowed, "measurements within the due rule");
            check(short_gaps[link] == 0, "no measurement before the last one's half eye allows");
            // the allowance holds the measurements that ended, plus one still running
            check(invalid_aligned[link] <= frame_allowance[link] +
                                          2 * (HALF_EYE + MEASURE_MARGIN) + 14,
                  "invalid frames within the measurements' runs");
            check(valid_frames[link] >= STRETCH - allowed * (2 * (HALF_EYE + 2 * MEASURE_MARGIN) + 14),
                  "frames keep flowing");
            check(unflagged[link] == 0, "no changed frame without a flag");
            check(losses[link] == 0, "no loss of alignment");
        end

        $display("%0d checks", checks);
        if (errors == 0)
            $display("PASS tb_link_lineend");
        else
            $display("FAIL tb_link_lineend: %0d errors", errors);
        $finish;
    end

endmodule
