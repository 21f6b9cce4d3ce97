// Self-checking testbench of array_timebase, out_ring and out_tx at one phase of each PLL
`timescale 1ns / 1ps

module out_path_tb;

    localparam real    XING = 25.0;
    localparam real    T0 = 200.0;
    localparam integer BCN0 = 3550;
    localparam integer LAST = 440;

    parameter READ_OFFSET = 2;

    // crossings from the array slot to the wire, as the latency table gives them
    localparam integer OUT_DELAY = 2;

    // Array and link PLL phases against the bunch clock, in ps, and whether the
    // 100 MHz edge lines up with the 40 MHz edge of odd crossings instead of even ones
    real    ea, el;
    integer ea_ps, el_ps, shared;

    initial begin
        if (!$value$plusargs("ea=%d", ea_ps)) ea_ps = 0;
        if (!$value$plusargs("el=%d", el_ps)) el_ps = 0;
        if (!$value$plusargs("shared=%d", shared)) shared = 0;
        ea = ea_ps / 1000.0;
        el = el_ps / 1000.0;
    end

    // Clocks
    // Every edge is scheduled at its absolute time, so the 240 and 120 MHz periods
    // do not drift by rounding. Bunch crossing n begins at T0 + 25 n.
    reg clk_b = 1'b0, c40_a = 1'b0, clk_a = 1'b0, eclk = 1'b0, eclk_q = 1'b0, clk_l = 1'b0;
    integer kb = 0, k40 = 0, ka = 0, ke = 0, kq = 0;

    initial begin
        #1;
        forever begin
            #(T0 + kb * XING / 2.0 - $realtime);
            clk_b = (kb % 2) == 0;
            kb = kb + 1;
        end
    end

    initial begin
        #1;
        forever begin
            #(T0 + ea + k40 * XING / 2.0 - $realtime);
            c40_a = (k40 % 2) == 0;
            k40 = k40 + 1;
        end
    end

    initial begin
        #1;
        forever begin
            #(T0 - 100.0 + ea + (shared ? 5.0 : 0.0) + ka * 5.0 - $realtime);
            clk_a = (ka % 2) == 0;
            ka = ka + 1;
        end
    end

    // link side: edge clock, its quarter-period copy for sampling, and the link clock
    // rising with every other edge-clock rise, in step with the link PLL's 40 MHz
    initial begin
        #1;
        forever begin
            #(T0 - 100.0 + el + ke * XING / 12.0 - $realtime);
            eclk = (ke % 2) == 0;
            if (ke % 2 == 0)
                clk_l = ((ke / 2) % 2) == 0;
            ke = ke + 1;
        end
    end

    initial begin
        #1;
        forever begin
            #(T0 - 100.0 + el + XING / 24.0 + kq * XING / 12.0 - $realtime);
            eclk_q = (kq % 2) == 0;
            kq = kq + 1;
        end
    end

    // Bunch-domain stand-in: crossing count and the start launch
    reg [11:0] xcnt = 12'hFFF;
    reg [11:0] start_xcnt = 12'd0;
    reg [11:0] start_bcn = 12'd0;
    reg        start_t = 1'b0;
    reg        start_req = 1'b0;

    function [11:0] bcn_of;
        input [11:0] x;
        begin
            bcn_of = (x + BCN0) % 3564;
        end
    endfunction

    always @(posedge clk_b) begin
        xcnt <= xcnt + 12'd1;
        if (start_req && xcnt[0]) begin
            start_t    <= ~start_t;
            start_xcnt <= xcnt + 12'd1;
            start_bcn  <= bcn_of(xcnt + 12'd1);
            start_req  <= 1'b0;
        end
    end

    // Array domain
    reg         rst_a = 1'b1;
    wire [2:0]  aph;
    wire        xstart, xlast, arun;
    wire [11:0] xnum, bcn;

    array_timebase u_timebase (
        .clk        (clk_a),
        .rst        (rst_a),
        .c40        (c40_a),
        .start_t    (start_t),
        .start_xcnt (start_xcnt),
        .start_bcn  (start_bcn),
        .aph        (aph),
        .xstart     (xstart),
        .xlast      (xlast),
        .xnum       (xnum),
        .bcn        (bcn),
        .arun       (arun)
    );

    function [39:0] frame_of;
        input [11:0] x;
        begin
            frame_of = {x, ~x, x ^ 12'h5A5, x[3:0]};
        end
    endfunction

    wire [39:0] frame_a = arun ? frame_of(xnum) : 40'd0;

    // Link-domain stand-in: link cycle and crossing count
    // The link clock edge k begins link cycle k mod 3 of crossing k / 3 - 4. Like the
    // timebase, the count changes only where a crossing begins, so a shift applies there.
    reg         rst_l = 1'b1;
    reg         rst_tx = 1'b1;
    reg  [1:0]  lcyc = 2'd0;
    reg  [11:0] lxnum = 12'd0;
    reg  [11:0] lx_shift = 12'd0;
    reg         lrun = 1'b0;
    integer     kl = 0;

    always @(posedge clk_l) begin
        lcyc <= kl % 3;
        if (kl % 3 == 0)
            lxnum <= kl / 3 - 4 + lx_shift;
        kl = kl + 1;
    end

    wire [39:0] tx_frame;
    wire        tx_live, tag_error;
    wire [15:0] tag_errors;

    out_ring #(.READ_OFFSET(READ_OFFSET)) u_ring (
        .clk_a      (clk_a),
        .xstart     (xstart),
        .xtag       (xnum[3:0]),
        .arun       (arun),
        .frame      (frame_a),
        .clk_l      (clk_l),
        .rst_l      (rst_l),
        .lrun       (lrun),
        .ltag       (lxnum[3:0]),
        .lcyc       (lcyc),
        .tx_frame   (tx_frame),
        .tx_live    (tx_live),
        .tag_error  (tag_error),
        .tag_errors (tag_errors)
    );

    wire [3:0] pins;
    wire [3:0] silent;
    reg        quiet = 1'b0;
    reg        rst_alone = 1'b0;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : pair
            out_tx u_tx (
                .clk      (clk_l),
                .eclk     (eclk),
                .rst      (rst_tx || rst_alone),
                .gear_rst (rst_tx),
                .quiet    (quiet),
                .lrun     (lrun),
                .lcyc     (lcyc),
                .word     (tx_frame[10*p +: 10]),
                .silent   (silent[p]),
                .pin      (pins[p])
            );
        end
    endgenerate

    // Bookkeeping
    integer passed = 0;
    integer failed = 0;
    integer shown = 0;

    task fail;
        input [8*72-1:0] what;
        begin
            failed = failed + 1;
            if (shown < 12) begin
                shown = shown + 1;
                $display("%0.3f ns: %0s", $realtime, what);
            end
        end
    endtask

    // Timebase
    // Every slot starts within 5 ns of its crossing, counted on the array PLL's 40 MHz
    // phase, even crossings own phases 0 to 2, and bcn follows the bunch number.
    real slot_error;

    always @(posedge clk_a)
        if (arun && xstart) begin
            // this edge ends the first cycle of the slot
            slot_error = $realtime - 10.0 - (T0 + ea + XING * xnum);
            if (slot_error > 5.001 || slot_error < -5.001)
                fail("slot starts more than 5 ns away from its crossing");
            else if ((aph == 3'd0) == xnum[0])
                fail("slot phase does not match the crossing parity");
            else if (bcn !== bcn_of(xnum))
                fail("bcn does not follow the bunch number");
            else
                passed = passed + 1;
        end

    // Output streams
    // Each pin is sampled in the middle of every bit. Bit i of link crossing m leaves
    // at the edge-clock edge T0 + el + 25 m + 25 i / 12. The bit in which the frames
    // start is found in the idle stream of pair 3, whose only set bit is the start bit.
    localparam [39:0] IDLE = {10'h000, 10'h207, 10'h300, 10'h01E};

    reg  [11:0] bits [0:3];
    integer     start_bit = -1;
    integer     hits [0:11];
    integer     seen_idle = 0;
    integer     data_frames = 0;
    integer     idle_frames = 0;
    reg         need_data = 1'b0;
    reg         need_idle = 1'b0;
    reg         ignore = 1'b0;
    integer     zero_frames = 0;
    integer     bit_index, crossing, i;
    reg [39:0]  got;
    reg         framed;

    initial for (i = 0; i < 12; i = i + 1) hits[i] = 0;

    always @(posedge eclk_q or negedge eclk_q) begin
        bit_index = $rtoi(($realtime - XING / 24.0 - (T0 + el)) * 12.0 / XING + 1200.5) - 1200;
        crossing = (bit_index >= 0) ? bit_index / 12 : -1 - (-bit_index - 1) / 12;
        bit_index = bit_index - 12 * crossing;
        for (i = 0; i < 4; i = i + 1)
            bits[i] = {pins[i], bits[i][11:1]};

        // find the start bit on the idle stream
        if (start_bit < 0 && crossing > 4 && crossing < 24 && pins[3] === 1'b1)
            hits[bit_index] = hits[bit_index] + 1;
        if (start_bit < 0 && crossing == 24 && bit_index == 0) begin
            for (i = 0; i < 12; i = i + 1)
                if (hits[i] >= 18)
                    start_bit = i;
            $display("out_path_tb: start bit leaves %0.2f ns into the link crossing",
                     start_bit * XING / 12.0);
            if (start_bit < 0)
                fail("no start bit found in the idle stream");
        end

        // a frame is complete with its stop bit
        if (start_bit >= 0 && bit_index == (start_bit + 11) % 12) begin
            if (start_bit + 11 >= 12)
                crossing = crossing - 1;
            framed = 1'b1;
            for (i = 0; i < 4; i = i + 1) begin
                framed = framed && bits[i][0] === 1'b1 && bits[i][11] === 1'b0;
                got[10*i +: 10] = bits[i][10:1];
            end
            if (ignore) begin
                // serializer reset under way
            end else if (got === 40'd0 && bits[0] === 12'd0 && bits[1] === 12'd0 &&
                         bits[2] === 12'd0 && bits[3] === 12'd0) begin
                zero_frames = zero_frames + 1;
                if (!quiet)
                    fail("static frame without quiet");
                else
                    passed = passed + 1;
            end else if (zero_frames > 0) begin
                fail("frame after the serializers went static");
            end else if (!framed) begin
                fail("start or stop bit missing");
            end else if (got === IDLE) begin
                idle_frames = idle_frames + 1;
                if (need_data)
                    fail("idle frame where data is due");
                else
                    passed = passed + 1;
            end else if (got === frame_of(crossing - OUT_DELAY)) begin
                data_frames = data_frames + 1;
                if (need_idle)
                    fail("data frame where the idle frame is due");
                else
                    passed = passed + 1;
            end else begin
                fail("frame is neither idle nor that of two crossings before");
            end
        end
    end

    // Sequence
    task at_crossing;
        input integer n;
        begin
            #(T0 + n * XING - $realtime);
        end
    endtask

    integer errors_before;

    initial begin
        #2;
        $display("out_path_tb: ea %0.3f ns, el %0.3f ns, 100 MHz edge shared with %0s crossings",
                 ea, el, shared ? "odd" : "even");

        // serializers first, then the link and array domains
        at_crossing(2);
        @(posedge clk_l) rst_tx <= 1'b0;
        @(posedge clk_l) rst_l <= 1'b0;
        @(posedge clk_a) rst_a <= 1'b0;
        at_crossing(4);
        @(posedge clk_l) lrun <= 1'b1;

        // start, then data
        at_crossing(30);
        start_req = 1'b1;
        at_crossing(40);
        need_data = 1'b1;

        // array reset in mid-traffic and a new start
        at_crossing(150);
        need_data = 1'b0;
        #3.3 rst_a = 1'b1;
        #37 @(posedge clk_a) rst_a <= 1'b0;
        at_crossing(158);
        start_req = 1'b1;
        at_crossing(170);
        need_data = 1'b1;
        if (tag_errors !== 16'd0)
            fail("tag errors before the link count was moved");

        // link crossing count eight off: every tag is wrong
        at_crossing(250);
        need_data = 1'b0;
        errors_before = tag_errors;
        @(posedge clk_l) lx_shift <= 12'd8;
        at_crossing(254);
        need_idle = 1'b1;
        at_crossing(300);
        need_idle = 1'b0;
        if (tag_errors - errors_before < 44)
            fail("wrong tags were not counted");
        @(posedge clk_l) lx_shift <= 12'd0;
        at_crossing(305);
        need_data = 1'b1;

        // link domain stopped
        at_crossing(350);
        need_data = 1'b0;
        @(posedge clk_l) lrun <= 1'b0;
        at_crossing(353);
        need_idle = 1'b1;

        // Serializer reset alone, released in link cycle 0 with the link domain stopped.
        // The link domain's start afterwards must not move the frame boundary.
        at_crossing(370);
        need_idle = 1'b0;
        ignore = 1'b1;
        #3.3 rst_alone = 1'b1;
        at_crossing(372);
        @(posedge clk_l);
        while (lcyc != 2'd0) @(posedge clk_l);
        rst_alone <= 1'b0;
        at_crossing(376);
        ignore = 1'b0;
        need_idle = 1'b1;
        at_crossing(380);
        need_idle = 1'b0;
        @(posedge clk_l) lrun <= 1'b1;

        // Quiet: the frame under way ends, then the pins stay low
        at_crossing(400);
        #7.7 quiet = 1'b1;
        at_crossing(402);
        if (silent !== 4'b1111)
            fail("no answer two crossings after quiet");

        at_crossing(LAST);
        $display("out_path_tb: %0d data frames, %0d idle frames, %0d static frames, %0d tag errors",
                 data_frames, idle_frames, zero_frames, tag_errors);
        if (zero_frames < 30)
            fail("serializers not static after quiet");
        $display("out_path_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0 || data_frames < 250)
            $fatal(1, "out_path_tb: FAIL");
        $finish;
    end

endmodule
