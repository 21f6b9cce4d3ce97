// Side testbench: 18 links with their own phases, boundaries and offsets through the
// configuration vector, checked at the ring writes and in the status vector. With
// +window the side runs with a crossing window and the bench checks where and for whom
// frames are written invalid.
`timescale 1ps / 1fs

module tb_link_side;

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
    reg [11:0] start_bcn = 12'd0;
    reg        start_req = 1'b0;

    // Bunch-crossing number. In window mode the bench shortens every orbit to a few
    // hundred crossings: some crossings after the window it moves bcn back to shortly
    // before the window and starts the timebase again, as a BCR out of place does.
    reg [11:0] bcn_b = 12'd0;
    reg [11:0] bcn_new;
    reg [11:0] bcn_at [0:4095];
    reg        jumps = 1'b0;
    reg [11:0] jump_from = 12'd0;
    reg [11:0] jump_to = 12'd0;
    integer    orbit = 0;
    integer    last_jump = -100;

    always @(posedge c40) begin
        xcount = xcount + 1;
        xcnt <= xcnt + 12'd1;
        bcn_new = (bcn_b == 12'd3563) ? 12'd0 : bcn_b + 12'd1;
        if (jumps && bcn_b == jump_from) begin
            bcn_new   = jump_to;
            start_req = 1'b1;
            orbit     = orbit + 1;
            last_jump = xcount;
        end
        bcn_b <= bcn_new;
        bcn_at[(xcnt + 12'd1) % 4096] = bcn_new;
        if (start_req && xcnt[0]) begin
            start_t    <= ~start_t;
            start_xcnt <= xcnt + 12'd1;
            start_bcn  <= bcn_new;
            start_req  <= 1'b0;
        end
    end

    // Configuration: link i has boundary i mod 12 and offset i mod 3
    reg          rst = 1'b0;
    initial #1 rst = 1'b1;
    reg  [160:0] cfg = 161'd0;
    reg          cfg_valid = 1'b0;
    reg  [17:0]  pin = 18'd0;
    reg  [17:0]  mute = 18'd0;
    wire [17:0]  ring_we;
    wire [53:0]  ring_waddr;
    wire [269:0] ring_wdata;
    wire [540:0] status;
    wire [11:0]  xnum;
    wire [1:0]   lcyc;
    wire         run, div_phase;

    link_side dut (
        .clk(clk), .rst(rst), .eclk(eclk), .gear_rst(gear_rst), .c40(c40),
        .start_t(start_t), .start_xcnt(start_xcnt), .start_bcn(start_bcn), .pin(pin),
        .cfg(cfg), .cfg_valid(cfg_valid),
        .ring_we(ring_we), .ring_waddr(ring_waddr), .ring_wdata(ring_wdata),
        .status(status), .xnum(xnum), .lcyc(lcyc), .run(run), .div_phase(div_phase)
    );

    integer errors = 0, checks = 0;

    task check;
        input ok_in;
        input [8*56-1:0] what;
        begin
            checks = checks + 1;
            if (!ok_in) begin
                errors = errors + 1;
                if (errors < 30)
                    $display("%0t ps  FAIL %0s", $time, what);
            end
        end
    endtask

    // Streams: counted words, link i starting 1.37 ns x i later, 12 ps rms jitter
    integer seed = 5;
    reg [9:0] sent [0:17][0:4095];
    real phase [0:17];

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

    genvar g;
    generate
        for (g = 0; g < 18; g = g + 1) begin : g_stream
            integer u, b;
            real    t;
            reg [11:0] bits;
            initial begin
                phase[g] = 1370.0 * g + 300.0;
                u = 0;
                forever begin
                    sent[g][u % 4096] = count_word(u, g);
                    bits = mute[g] ? 12'd0 : {1'b0, count_word(u, g), 1'b1};
                    for (b = 0; b < 12; b = b + 1) begin
                        t = u * 25000.0 + phase[g] + b * BIT + 12.0 * gauss(0);
                        if (t > $realtime)
                            #(t - $realtime);
                        pin[g] = bits[b];
                    end
                    u = u + 1;
                end
            end
        end
    endgenerate

    // Expected frame per link from the arrival model of the receiver bench, in which the
    // receivers' own gearing resets make pipe 11 for either divider start
    integer pipe = 11;
    integer shift [0:17];
    reg     known [0:17];
    integer i, w, xabs, expect_u, tap_i, arrival_i, k_s, model_arrival, model_window;
    integer compared = 0;

    // Window mode: the window straddles the orbit's end, and the arrival lag is 3. The
    // checker's lag and round robin step can be changed to see its checks fail.
    localparam integer WINDOW_START = 3520;
    localparam integer WINDOW_LEN   = 119;
    localparam integer LAG          = 3;

    reg     window_mode = 1'b0;
    integer check_lag = LAG;
    integer check_step = 1;
    integer measured [0:255];
    integer invalid_in = 0, invalid_out = 0, bcn_checked = 0;
    integer place_low = 4096, place_high = -1;
    integer data_bcn, place;

    // A known link in training is in a wrap, the only training a window may start
    integer wraps = 0, m;
    reg [17:0] wrapping = 18'd0;
    reg [255:0] wrap_orbit = 256'd0;

    always @(posedge clk)
        for (m = 0; m < 18; m = m + 1) begin
            if (window_mode && known[m] && status[30*m+1] && !wrapping[m]) begin
                wraps = wraps + 1;
                wrap_orbit[orbit] = 1'b1;
            end
            wrapping[m] = known[m] && status[30*m+1];
        end

    always @(posedge clk)
        if (window_mode && run && ring_we != 18'd0 && xcount - last_jump > 8) begin
            bcn_checked = bcn_checked + 1;
            if (dut.bcn != bcn_at[xnum] && errors < 5)
                $display("link bcn %0d, bunch count %0d", dut.bcn, bcn_at[xnum]);
            check(dut.bcn == bcn_at[xnum], "link bcn follows the bunch count");
        end

    // A receiver whose start bit lies 13 bits or more into its window (start bit field 15
    // and up, as its write stage sees it in cycle 1) writes each frame a crossing later,
    // with the same tag, so the write carries crossing xnum - 2 instead of xnum - 1.
    reg [17:0] late = 18'd0;

    genvar r;
    generate
        for (r = 0; r < 18; r = r + 1) begin : g_late
            always @(posedge clk)
                if (lcyc == 2'd1)
                    late[r] <= dut.g_rx[r].u_rx.start_bit >= 5'd15;
        end
    endgenerate

    always @(posedge clk) begin
        xabs = xcount + (((xnum - xcount) % 4096 + 4096 + 2048) % 4096 - 2048);
        for (i = 0; i < 18; i = i + 1)
            if (window_mode && ring_we[i] && !ring_wdata[15*i + 14] && known[i]) begin
                data_bcn = (dut.bcn - i % 3 - check_lag - late[i] + 2 * 3564) % 3564;
                place    = (data_bcn - WINDOW_START + 3564) % 3564;
                if (place < place_low)
                    place_low = place;
                if (place > place_high)
                    place_high = place;
                if (place < WINDOW_LEN)
                    invalid_in = invalid_in + 1;
                else begin
                    invalid_out = invalid_out + 1;
                    if (invalid_out < 10)
                        $display("link %0d writes crossing %0d invalid, outside the window", i, data_bcn);
                end
                if (orbit < 256)
                    measured[orbit] = (measured[orbit] == -1 || measured[orbit] == i) ? i : -2;
            end
        for (i = 0; i < 18; i = i + 1)
            if (ring_we[i] && ring_wdata[15*i + 14] && known[i]) begin
                expect_u = xabs - 1 - late[i] - shift[i];
                check(ring_wdata[15*i + 10 +: 4] == ((xnum - 2 - i % 3 - late[i]) & 15), "tag carries the offset");
                check(ring_wdata[15*i +: 10] == sent[i][expect_u % 4096], "frame data bit-exact");
                compared = compared + 1;
            end
    end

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
            shift[j] = model_window - ((model_arrival < j % 12) ? 1 : 0) - w;
            known[j] = 1'b1;
            check(status[30*j + 2] == ((arrival_i + ((arrival_i < j % 12) ? 12 : 0) - j % 12) < 2 ||
                                       (arrival_i + ((arrival_i < j % 12) ? 12 : 0) - j % 12) > 9),
                  "guard in the status vector");
        end
    endtask

    integer link;

    task acquire_all;
        for (link = 0; link < 18; link = link + 1)
            acquire(link);
    endtask

    integer all_aligned, n;
    reg     disabled = 1'b0;
    integer first_orbit, k, turns_kept, turns_again, orbits_used;
    localparam integer ORBITS = 36;

    initial begin
        for (k = 0; k < 256; k = k + 1)
            measured[k] = -1;
        if ($test$plusargs("window")) begin
            window_mode = 1'b1;
            jumps       = 1'b1;
            jump_from   = (WINDOW_START + WINDOW_LEN + 21) % 3564;
            jump_to     = WINDOW_START - 150;
            cfg[142:131] = WINDOW_START;
            cfg[154:143] = WINDOW_LEN;
            cfg[160:155] = LAG;
            if ($value$plusargs("check_lag=%d", check_lag))
                $display("checker takes an arrival lag of %0d", check_lag);
            if ($value$plusargs("check_step=%d", check_step))
                $display("checker takes a round robin step of %0d", check_step);
        end
        for (i = 0; i < 18; i = i + 1) begin
            known[i] = 1'b0;
            cfg[7*i]       = 1'b1;
            cfg[7*i+1 +: 4] = i % 12;
            cfg[7*i+5 +: 2] = i % 3;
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
        check(status[540] == div_phase, "divider phase in the status vector");
        start_req = 1'b1;
        repeat (6) @(posedge c40);
        check(run, "timebase runs");

        // the first valid configuration carries a new retrain value
        // The links share one sweep and are then centred and aligned one at a time.
        cfg_valid = 1'b1;
        n = 0;
        all_aligned = 0;
        while (!all_aligned && n < 4000) begin
            @(posedge c40);
            n = n + 1;
            all_aligned = 1;
            for (i = 0; i < 18; i = i + 1)
                if (!status[30*i]) all_aligned = 0;
        end
        check(all_aligned, "all 18 links align");
        if (all_aligned)
            $display("all links aligned %0d crossings after the configuration", n);
        for (i = 0; i < 18; i = i + 1)
            if (!status[30*i])
                $display("link %0d not aligned: training %0d, tap %0d", i, status[30*i+1],
                         status[30*i+7 +: 7]);
        acquire_all;

        // Window mode: one receiver per window in a fixed order, whether due or not,
        // over 36 whole orbits after every link is aligned. Link 17's eye moves by
        // 600 ps towards the top of the line first, so that its first measurement takes
        // its centre within WRAP_MARGIN of the end and its next turn, 18 windows later,
        // wraps. A wrap is no measurement, so the window after it goes to the same link.
        if (window_mode) begin
            first_orbit = orbit + 1;
            for (k = 0; k < 1200; k = k + 1) begin
                @(posedge c40);
                phase[17] = phase[17] - 0.5;
            end
            while (orbit < first_orbit + ORBITS)
                @(posedge c40);
            turns_kept = 0;
            turns_again = 0;
            orbits_used = 0;
            for (k = first_orbit; k < first_orbit + ORBITS; k = k + 1) begin
                if (measured[k] >= 0)
                    orbits_used = orbits_used + 1;
                if (k > first_orbit && measured[k] >= 0 && measured[k - 1] >= 0) begin
                    if (wrap_orbit[k - 1] && measured[k] == measured[k - 1])
                        turns_again = turns_again + 1;
                    if (wrap_orbit[k - 1] ? measured[k] == measured[k - 1] :
                                            measured[k] == (measured[k - 1] + check_step) % 18)
                        turns_kept = turns_kept + 1;
                end
            end
            $display("window mode: %0d of %0d orbits with one measured link, %0d of %0d turns in order, %0d wraps, %0d turns given again after a wrap",
                     orbits_used, ORBITS, turns_kept, ORBITS - 1, wraps, turns_again);
            for (k = 0; k < 18; k = k + 1)
                $write("%0d ", status[30*k + 7 +: 7]);
            $write("taps\n");
            $display("window mode: %0d frames written invalid inside the window, %0d outside, places %0d to %0d, %0d link bcn checks",
                     invalid_in, invalid_out, place_low, place_high, bcn_checked);
            for (k = first_orbit; k < first_orbit + ORBITS; k = k + 1)
                $write("%0d ", measured[k]);
            $write("\n");
            check(orbits_used == ORBITS, "one measured link in every window");
            check(turns_kept == ORBITS - 1, "links measured in a fixed round robin");
            check(wraps > 0, "a wrap in its window");
            check(turns_again > 0, "the turn after a wrap to the same link");
            check(invalid_in > 0, "measurements made in the window");
            check(invalid_out == 0, "frames written invalid only inside the window");
            $display("%0d frames compared", compared);
            $display("%0d checks", checks);
            if (errors == 0)
                $display("PASS tb_link_side");
            else
                $display("FAIL tb_link_side: %0d errors", errors);
            $finish;
        end

        repeat (400) @(posedge c40);

        // One link loses its stream and trains again by itself, alone in the sweep, while
        // the others go on delivering
        cfg[130] = 1'b1;
        @(negedge clk);
        known[7] = 1'b0;
        mute[7]  = 1'b1;
        repeat (12) @(posedge c40);
        check(!status[30*7], "link without a stream loses alignment");
        check(status[30*7+1], "auto-train after the loss");
        mute[7] = 1'b0;
        n = 0;
        while (!status[30*7] && n < 4000) begin
            @(posedge c40);
            n = n + 1;
        end
        $display("link 7 aligned again %0d crossings after its stream returned", n);
        acquire(7);
        repeat (200) @(posedge c40);

        // disabling one link stops its frames
        @(negedge clk) cfg[7*5] = 1'b0;
        known[5] = 1'b0;
        repeat (2) @(posedge c40);
        disabled = 1'b1;
        repeat (2) @(posedge c40);
        check(!status[30*5] && !status[30*5+1], "disabled link neither aligned nor training");
        repeat (20) @(posedge c40);

        $display("%0d frames compared", compared);
        $display("%0d checks", checks);
        if (errors == 0)
            $display("PASS tb_link_side");
        else
            $display("FAIL tb_link_side: %0d errors", errors);
        $finish;
    end

    // A disabled link writes only invalid frames
    always @(posedge clk)
        if (disabled && ring_we[5])
            check(!ring_wdata[15*5 + 14], "disabled link writes invalid frames");

endmodule
