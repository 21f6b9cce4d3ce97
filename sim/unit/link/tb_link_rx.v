// Receiver testbench: one 480 Mb/s link with phase, drift and jitter, through the cell models
`timescale 1ps / 1fs

module tb_link_rx;

    // Time base
    // Edge k of the edge clock is at k bit times; the 40 MHz clock rises at k = 12i + 1,
    // which starts crossing i of both the bench and the link timebase.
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
    reg  gear_rst = 1'b1;
    reg  stop = 1'b0;
    wire eclk, clk;

    ECLKSYNCB u_sync (.ECLKI(eclk_src), .STOP(stop), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) u_div (.CLKI(eclk), .RST(gear_rst), .ALIGNWD(1'b0), .CDIVX(clk));

    // Bunch side: crossing count and start launch
    // xcount is the bench's own unwrapped crossing number, xcnt its low 12 bits.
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
    reg        rst = 1'b1;
    reg        enable = 1'b0;
    reg  [3:0] boundary = 4'd0;
    reg  [1:0] offset = 2'd0;
    reg  [3:0] retrain = 4'd0;
    reg        auto_train = 1'b1;
    reg        pin = 1'b0;

    wire [11:0] xnum;
    wire [1:0]  lcyc;
    wire        run, div_phase;
    wire        we;
    wire [2:0]  waddr;
    wire [14:0] wdata;
    wire        aligned, training, guard;
    wire [3:0]  arrival;
    wire [6:0]  tap;
    wire [15:0] link_errors;

    wire [11:0] bcn;

    link_timebase u_timebase (
        .clk(clk), .rst(rst), .c40(c40), .start_t(start_t), .start_xcnt(start_xcnt),
        .start_bcn(12'd0), .xnum(xnum), .bcn(bcn), .lcyc(lcyc), .run(run),
        .div_phase(div_phase)
    );

    // The side's controller serving this one receiver
    wire [2:0]  link_mode, command_expect, command_mode;
    wire [3:0]  new_position;
    wire [4:0]  new_start;
    wire        link_violation, link_clean, retrain_pulse, auto_pulse, selected, command;
    wire        command_position, command_start, group_start, group_moving, scan_first;
    wire        line_move, line_direction, probe_armed, verify_count;

    // The bench drifts faster than the design follows, so its drift tick is 64 times
    // shorter (8 ps/us followed), and it runs without a crossing window
    link_sweep #(.N(1), .DRIFT_TICK(125)) u_sweep (
        .clk(clk), .rst(rst), .xnum_low(xnum[3:0]), .lcyc(lcyc), .run(run), .bcn(bcn),
        .boundary(boundary), .offset(offset), .window_start(12'd0), .window_length(12'd0),
        .arrival_lag(6'd0), .retrain_value(retrain), .auto_value(auto_train),
        .link_mode(link_mode), .link_violation(link_violation), .link_clean(link_clean),
        .retrain(retrain_pulse), .auto_train(auto_pulse), .selected(selected),
        .command(command), .command_expect(command_expect), .command_mode(command_mode),
        .command_position(command_position), .command_start(command_start),
        .new_position(new_position), .new_start(new_start), .group_start(group_start),
        .group_moving(group_moving), .scan_first(scan_first), .line_move(line_move),
        .line_direction(line_direction), .probe_armed(probe_armed), .verify_count(verify_count)
    );

    link_rx u_rx (
        .clk(clk), .rst(rst), .eclk(eclk), .gear_rst(gear_rst), .pin(pin),
        .xnum_low(xnum[3:0]), .lcyc(lcyc), .run(run),
        .enable(enable), .boundary(boundary), .offset(offset),
        .retrain(retrain_pulse), .auto_train(auto_pulse), .selected(selected),
        .command(command), .command_expect(command_expect), .command_mode(command_mode),
        .command_position(command_position), .command_start(command_start),
        .new_position(new_position), .new_start(new_start), .group_start(group_start),
        .group_moving(group_moving), .scan_first(scan_first), .line_move(line_move),
        .line_direction(line_direction), .probe_armed(probe_armed), .verify_count(verify_count),
        .mode(link_mode), .violation(link_violation), .clean(link_clean),
        .we(we), .waddr(waddr), .wdata(wdata),
        .aligned(aligned), .training(training), .guard(guard), .arrival(arrival), .tap(tap),
        .errors(link_errors)
    );

    // Checks
    integer errors = 0;
    integer checks = 0;

    task check;
        input       ok;
        input [8*64-1:0] what;
        begin
            checks = checks + 1;
            if (!ok) begin
                errors = errors + 1;
                $display("%0t ps  FAIL %0s", $time, what);
            end
        end
    endtask

    // Link stream
    // Frame u starts at u x 25 ns + phase + drift; every bit edge gets its own jitter.
    // Words are either idle or a count that identifies the frame.
    real    phase = 0.0;
    real    drift_rate = 0.0;      // ps per microsecond
    real    drift = 0.0;
    real    jitter = 12.0;         // ps rms, Gaussian
    reg     idle_words = 1'b1;
    reg     mute = 1'b0;
    reg     frame_mute = 1'b0;
    reg [9:0] sent [0:4095];
    integer frame_index = 0;
    integer seed = 7;

    function [9:0] count_word;
        input integer u;
        reg [8:0] low;
        begin
            low = (u * 149 + 17) % 512;
            count_word = {^low, low};
        end
    endfunction

    function real frame_start;
        input integer u;
        begin
            frame_start = u * 25000.0 + phase + drift;
        end
    endfunction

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

    real    edge_time, last_time;
    integer b;
    reg [11:0] bits;
    reg [9:0]  word;

    initial begin
        last_time = 0.0;
        forever begin
            word = idle_words ? 10'd0 : count_word(frame_index);
            sent[frame_index % 4096] = word;
            frame_mute = mute;
            bits = frame_mute ? 12'd0 : {1'b0, word, 1'b1};
            for (b = 0; b < 12; b = b + 1) begin
                edge_time = frame_start(frame_index) + b * BIT + jitter * gauss(0);
                if (edge_time < last_time)
                    edge_time = last_time;
                #(edge_time - $realtime);
                last_time = edge_time;
                pin = bits[b];
            end
            frame_index = frame_index + 1;
            drift = drift + drift_rate * 0.025;
        end
    end

    // Arrival model
    // The start bit of frame u is caught by the first edge-clock edge at or after its
    // time plus the line delay. The cell models and the receiver's input register put
    // that sample at window position (edge + pipe) of crossing (edge + pipe) / 12. The
    // receiver's own copy of the gearing reset releases the gearbox just after a link
    // clock edge, whichever edge the divider started on, which makes pipe 11.
    integer pipe = 11;

    function integer catch_edge;
        input integer u;
        input integer taps;
        begin
            catch_edge = $rtoi((frame_start(u) + taps * 25.0) / BIT) + 1;
        end
    endfunction

    // distance in ps from the catching edge to the nearest bit edge
    function real catch_margin;
        input integer u;
        input integer taps;
        real t, f;
        begin
            t = (frame_start(u) + taps * 25.0) / BIT;
            f = t - $rtoi(t);
            catch_margin = (f < 0.5 ? f : 1.0 - f) * BIT;
        end
    endfunction

    // Ring write monitor
    // Every crossing gets one write in link cycle 2 with tag xnum - 2 - offset. A valid
    // frame must be the frame of crossing xnum - 1, which is frame xnum - 1 - frame_shift.
    // Where the start bit lies 13 bits or more into the window (start bit field 15 and up,
    // as seen in cycle 1), the frame is complete only a crossing later, and the write
    // carries crossing xnum - 2 with the tag one lower.
    integer frame_shift = 0;
    reg     shift_known = 1'b0;
    reg     start_late = 1'b0;

    always @(posedge clk)
        if (lcyc == 2'd1)
            start_late <= u_rx.start_bit >= 5'd15;
    integer writes = 0, valid_writes = 0, invalid_aligned = 0, data_checked = 0;
    integer parity_passed = 0;
    integer unflagged = 0;

    // Measurements: each one that starts, and each one that meets an edge
    integer measurements = 0, edges_met = 0;

    always @(posedge clk) begin
        if (u_sweep.track_probe)
            measurements = measurements + 1;
        if (u_sweep.probe_hit)
            edges_met = edges_met + 1;
    end
    integer expect_u, xabs;
    reg [3:0] expect_tag;
    reg aligned_q = 1'b0;

    // xcount may already have stepped at the crossing edge, so the link's own xnum is
    // unwrapped against it.
    // A new offset or boundary reaches the receiver's own copies a few cycles late.
    reg [1:0] offset_seen = 2'd0;
    reg [3:0] boundary_seen = 4'd0;
    integer   steady = 0;

    always @(posedge clk) begin
        steady        <= (offset == offset_seen && boundary == boundary_seen) ? steady + 1 : 0;
        offset_seen   <= offset;
        boundary_seen <= boundary;
    end

    reg selected_q = 1'b0;
    reg armed_q = 1'b0;
    reg first_q = 1'b0;
    reg moving_q = 1'b0;
    reg verify_q = 1'b0;
    reg move_q = 1'b0;
    reg direction_q = 1'b0;
    reg run_q = 1'b0;

    always @(posedge clk) begin
        xabs = xcount + (((xnum - xcount) % 4096 + 4096 + 2048) % 4096 - 2048);
        aligned_q <= aligned;
        if (run && lcyc == 2'd1)
            check(xnum == xcnt, "xnum follows the bunch crossing count");
        // The write stage takes the frame selection of cycle 2 from cycle 1, and the
        // quarantine takes the probe selection of cycle 1 from cycle 0, which holds only
        // while the sweep's commands land in cycle 2 and its selection changes at its end.
        if (command || u_rx.command_position || u_rx.command_start || u_rx.group_start)
            check(lcyc == 2'd2, "commands only in link cycle 2");
        if (!u_rx.rst_here && (selected !== selected_q || u_rx.probe_armed !== armed_q))
            check(lcyc == 2'd0, "probe selection changes only at the end of link cycle 2");
        selected_q <= selected;
        armed_q    <= u_rx.probe_armed;
        // The sweep's delay line moves and scan window keep out of the crossing edge
        if (line_move)
            check(lcyc != 2'd2, "no line move in link cycle 2");
        if (line_direction !== direction_q)
            check(!line_move && !move_q, "line direction changes only while MOVE is low");
        if (run && run_q && scan_first !== first_q)
            check(lcyc == 2'd2, "scan_first changes only at the end of link cycle 1");
        if (run && run_q && (group_moving !== moving_q || verify_count !== verify_q))
            check(lcyc == 2'd0, "sweep and check flags change only at the end of link cycle 2");
        first_q     <= scan_first;
        moving_q    <= group_moving;
        verify_q    <= verify_count;
        move_q      <= line_move;
        direction_q <= line_direction;
        run_q       <= run;
        if (run && !rst) begin
            check(we == (lcyc == 2'd2), "one write per crossing in cycle 2");
            if (we) begin
                writes = writes + 1;
                expect_tag = xnum[3:0] - 4'd2 - {2'b00, offset_seen} - {3'b000, start_late};
                if (steady > 3)
                    check(wdata[13:10] == expect_tag && waddr == expect_tag[2:0],
                          "write tag and address");
                if (wdata[14]) begin
                    valid_writes = valid_writes + 1;
                    check(aligned_q, "valid frame only while aligned");
                    expect_u = xabs - 1 - start_late - frame_shift;
                    if (shift_known && expect_u >= 0) begin
                        data_checked = data_checked + 1;
                        if (wdata[9:0] != sent[expect_u % 4096])
                            $display("%0t ps  frame %0d: got %h, sent %h%0s", $time, expect_u,
                                     wdata[9:0], sent[expect_u % 4096],
                                     ^wdata[9:0] ? " (parity error)" : "");
                        // A parity error is passed on for the demultiplexer to count. A
                        // changed frame with good parity is an undetected error.
                        if (^wdata[9:0])
                            parity_passed = parity_passed + 1;
                        else if (wdata[9:0] != sent[expect_u % 4096])
                            unflagged = unflagged + 1;
                        check(^wdata[9:0] || wdata[9:0] == sent[expect_u % 4096],
                              "frame data bit-exact");
                    end
                end else begin
                    check(wdata[9:0] == 10'd0, "invalid frame is zero");
                    if (aligned)
                        invalid_aligned = invalid_aligned + 1;
                end
            end
        end
    end

    // While the link domain is in reset or the timebase waits for a start, every write
    // carries an invalid frame
    integer reset_writes = 0;

    always @(posedge clk)
        if ((rst || !run) && u_timebase.lcyc == 2'd2) begin
            check(we && !wdata[14] && wdata[9:0] == 10'd0, "invalid frames in reset");
            reset_writes = reset_writes + 1;
        end

    // Alignment bookkeeping
    // On each new alignment the bench predicts the arrival from the line delay and the
    // boundary rule, and from then on the frame shift must not change.
    integer start_sum;
    integer wraps = 0;
    reg [3:0] last_arrival;
    integer expect_arrival, expect_window, expect_crossing, u_probe;

    task acquired;
        begin
            u_probe = frame_index - 4;
            expect_arrival  = (catch_edge(u_probe, tap) + pipe) % 12;
            expect_window   = (catch_edge(u_probe, tap) + pipe) / 12;
            expect_crossing = expect_window - ((expect_arrival < boundary) ? 1 : 0);
            check(catch_margin(u_probe, tap) > 300.0, "sample point centred in the bit");
            $display("%0t ps  aligned: tap %0d, arrival %0d (model %0d), boundary %0d, guard %0d",
                     $time, tap, arrival, expect_arrival, boundary, guard);
            check(arrival == expect_arrival, "arrival measurement");
            frame_shift = expect_crossing - u_probe;
            shift_known = 1'b1;
            start_sum   = arrival + ((arrival < boundary) ? 12 : 0);
            last_arrival = arrival;
            check(guard == (start_sum - boundary < 2 || start_sum - boundary > 9), "guard flag");
        end
    endtask

    // Wraps move the arrival by one bit and keep the crossing
    always @(posedge clk) begin
        if (aligned && shift_known && arrival != last_arrival) begin
            if (arrival == last_arrival + 4'd1 || (last_arrival == 4'd11 && arrival == 4'd0))
                start_sum = start_sum + 1;
            else if (arrival == last_arrival - 4'd1 || (last_arrival == 4'd0 && arrival == 4'd11))
                start_sum = start_sum - 1;
            else
                check(1'b0, "arrival moves by one bit at a time");
            wraps = wraps + 1;
            $display("%0t ps  wrap: arrival %0d -> %0d, tap %0d, guard %0d", $time, last_arrival,
                     arrival, tap, guard);
            last_arrival = arrival;
        end
        if (aligned && shift_known && steady > 3)
            check(guard == (start_sum - boundary_seen < 2 || start_sum - boundary_seen > 9),
                  "guard follows the arrival");
    end

    task wait_aligned;
        input integer limit_us;
        integer n;
        begin
            n = 0;
            while (!aligned && n < limit_us * 40) begin
                @(posedge c40);
                n = n + 1;
            end
            check(aligned, "link aligns");
            if (aligned)
                acquired;
        end
    endtask

    task crossings;
        input integer n;
        begin
            repeat (n) @(posedge c40);
        end
    endtask

    // Divider phase: the start edge after a divider reset decides where the link clock
    // rises against c40; div_phase must tell the two apart.
    real rise_c40, rise_link;
    always @(posedge c40) rise_c40 = $realtime;
    always @(posedge clk) rise_link = $realtime;

    reg phase_early, phase_late, use_late;

    // The gearing start of the sequencer: the edge clock is stopped, the divider and
    // gearbox resets are released, and the edge clock runs again. +release_odd releases
    // the resets one edge-clock cycle later, which must change nothing.
    task divider_start;
        input late;
        begin
            u_div.late_start = late;
            stop = 1'b1;
            crossings(1);
            gear_rst = 1'b1;
            crossings(2);
            @(negedge eclk_src);
            if ($test$plusargs("release_odd"))
                @(negedge eclk_src);
            gear_rst = 1'b0;
            crossings(1);
            stop = 1'b0;
            crossings(8);
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 7;
        if (!$value$plusargs("jitter=%f", jitter))
            jitter = 12.0;
        if (!$value$plusargs("phase=%f", phase))
            phase = 3100.0;
        if ($test$plusargs("drift_down"))
            drift_rate = -6.0;

        // divider phase measurement
        divider_start(1'b0);
        phase_early = div_phase;
        divider_start(1'b1);
        phase_late = div_phase;
        $display("divider phase: %0d with an early start, %0d with a late start", phase_early,
                 phase_late);
        check(phase_early != phase_late, "divider phase tells the two starts apart");
        use_late = phase_late == 1'b0;
        divider_start(use_late);
        check(div_phase == 1'b0, "chosen divider phase reached");
        @(posedge c40);
        #1;
        check(rise_link == rise_c40, "link clock rises with c40 in the chosen phase");

        // start and timebase
        crossings(2);
        @(negedge clk) rst = 1'b0;
        crossings(4);
        check(!run, "timebase waits for the start");
        start_req = 1'b1;
        crossings(6);
        check(run, "timebase runs after the start");

        // A: first training on idle frames, then counted frames
        boundary = 4'd0;
        enable   = 1'b1;
        crossings(20);
        check(training, "training after enable with auto-train");
        wait_aligned(200);
        idle_words = 1'b0;
        crossings(300);

        // B: crossing offset
        @(negedge clk) offset = 2'd2;
        crossings(100);

        // C: boundary after the arrival moves the frame to the crossing before
        if (arrival != 4'd11) begin
            @(negedge clk);
            boundary = arrival + 4'd1;
            retrain = retrain + 4'd1;
            crossings(3);
            shift_known = 1'b0;
            check(training, "retrain on a new retrain value");
            wait_aligned(200);
            crossings(200);
        end

        // G: boundary on the arrival raises the guard flag
        @(negedge clk);
        boundary = arrival;
        retrain = retrain + 4'd1;
        crossings(3);
        shift_known = 1'b0;
        wait_aligned(200);
        check(guard, "guard flag next to the boundary");
        crossings(100);

        // D: the stream stops, alignment is lost and auto-train brings it back
        @(negedge clk);
        boundary = (arrival >= 4'd6) ? arrival - 4'd6 : arrival + 4'd6;
        mute = 1'b1;
        crossings(12);
        check(!aligned, "alignment lost without a stream");
        crossings(2);
        shift_known = 1'b0;
        mute = 1'b0;
        wait_aligned(200);
        check(!guard, "no guard six bits from the boundary");
        crossings(200);

        // E: slow drift is tracked through a wrap of the line
        if (drift_rate == 0.0)
            drift_rate = 6.0;
        $display("%0t ps  drift %0.1f ps/us from tap %0d", $time, drift_rate, tap);
        while (wraps == 0 && $time < 64'd900_000_000)
            crossings(100);
        check(wraps > 0, "line wrapped under drift");
        crossings(400);
        check(aligned, "still aligned after drift");
        drift_rate = 0.0;
        crossings(100);

        // F: a link-domain reset in mid-traffic; frames stay invalid until the next
        // start and a new training
        @(negedge clk) rst = 1'b1;
        shift_known = 1'b0;
        crossings(10);
        check(!run && !aligned, "reset stops the timebase and the receiver");
        @(negedge clk) rst = 1'b0;
        crossings(10);
        check(!run, "no crossing count without a start");
        start_req = 1'b1;
        crossings(6);
        check(run, "timebase runs after the new start");
        wait_aligned(200);
        crossings(200);

        $display("%0d writes, %0d valid, %0d frames compared, %0d invalid while aligned, %0d with parity errors, %0d changed without a flag, %0d measurements, %0d met an edge, %0d receiver errors, final tap %0d",
                 writes, valid_writes, data_checked, invalid_aligned, parity_passed, unflagged,
                 measurements, edges_met, link_errors, tap);
        check(unflagged == 0, "no changed frame without a flag");
        check(reset_writes > 0, "writes seen in reset");
        $display("%0d checks", checks);
        if (errors == 0)
            $display("PASS tb_link_rx");
        else
            $display("FAIL tb_link_rx: %0d errors", errors);
        $finish;
    end

endmodule
