// Guard flag testbench: the flag's cycle after every new start bit of a receiver, over
// trainings that move the start bit into and out of the guard band
`timescale 1ps / 1fs

module tb_link_guard;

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

    // Device under test: link 0 alone, offset 0, auto-train on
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

    // Stream of counted words with 12 ps rms jitter. A move of whole bit times while the
    // stream is muted changes the arrival bit of the next training and nothing else.
    integer seed = 3;
    real    phase = 10716.667;
    reg     mute = 1'b0;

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
        input integer u;
        reg [8:0] low;
        begin
            low = (u * 149 + 17) % 512;
            count_word = {^low, low};
        end
    endfunction

    integer u = 0, b;
    real    t;
    reg [11:0] bits;

    initial
        forever begin
            bits = mute ? 12'd0 : {1'b0, count_word(u), 1'b1};
            for (b = 0; b < 12; b = b + 1) begin
                t = u * 25000.0 + phase + b * BIT + 12.0 * gauss(0);
                if (t > $realtime)
                    #(t - $realtime);
                pin[0] = bits[b];
            end
            u = u + 1;
        end

    // Guard band of doc/timing.rst (Crossing assignment): the start bit within two bit
    // times of the boundary on either side. start is the start bit's place counted from
    // the start of the window of boundary 0, so start - boundary is taken modulo the
    // 12 bits of a window.
    function band;
        input integer start;
        input integer boundary;
        integer distance;
        begin
            distance = ((start - boundary) % 12 + 12) % 12;
            band = distance < 2 || distance >= 10;
        end
    endfunction

    // Start bit held by the receiver
    // The receiver takes a new start bit with a command that lands while it is still in
    // the mode the command expects. new_start carries the start bit's place plus 2.
    wire       take = dut.g_rx[0].u_rx.command &&
                      dut.g_rx[0].u_rx.mode == dut.g_rx[0].u_rx.command_expect &&
                      dut.g_rx[0].u_rx.command_start;
    wire [3:0] boundary_in = dut.g_rx[0].u_rx.boundary;
    wire       aligned = status[0];
    wire       guard = status[2];

    integer start_held = 0, start_before = 0, start_older = 0;
    integer boundary_before = 0, boundary_older = 0;
    reg     held_known = 1'b0, before_known = 1'b0, older_known = 1'b0;
    reg     aligned_before = 1'b0;
    integer takes = 0;
    integer rises_checked = 0, falls_checked = 0, same_cycle_differs = 0, cycles_checked = 0;
    integer arrival_start;

    // The flag in the link cycle that ends at this edge must be the band of the start
    // bit and boundary that the receiver held a cycle earlier. A flag one cycle later
    // differs where the band changed between the two cycles before, and one taken in the
    // same cycle differs where it changed at the edge before.
    always @(posedge clk) begin
        if (aligned && before_known) begin
            cycles_checked = cycles_checked + 1;
            check(guard == band(start_before, boundary_before),
                  "guard flag a cycle after the start bit");
            if (older_known && band(start_before, boundary_before) != band(start_older, boundary_older)) begin
                if (band(start_before, boundary_before))
                    rises_checked = rises_checked + 1;
                else
                    falls_checked = falls_checked + 1;
                $display("%0t ps  start bit %0d -> %0d, boundary %0d: guard %0d", $time,
                         start_older, start_before, boundary_before, guard);
            end
            if (band(start_held, boundary_in) != band(start_before, boundary_before))
                same_cycle_differs = same_cycle_differs + 1;
        end

        // A receiver that becomes aligned with this start bit has it from the boundary
        // and its arrival bit, as the crossing assignment gives it
        if (aligned && !aligned_before && held_known) begin
            arrival_start = status[3 +: 4] + ((status[3 +: 4] < boundary_in) ? 12 : 0);
            check(start_held == arrival_start, "start bit from the arrival and the boundary");
        end

        if (take)
            takes = takes + 1;

        start_older     <= start_before;
        boundary_older  <= boundary_before;
        older_known     <= before_known;
        start_before    <= start_held;
        boundary_before <= boundary_in;
        before_known    <= held_known;
        aligned_before  <= aligned;
        if (take) begin
            start_held <= dut.g_rx[0].u_rx.new_start - 2;
            held_known <= 1'b1;
        end
    end

    // Training with a new arrival
    integer n;

    task train;
        input integer boundary;
        input integer bits_later;
        begin
            mute = 1'b1;
            n = 0;
            while (aligned && n < 100) begin
                @(posedge c40);
                n = n + 1;
            end
            check(!aligned, "alignment lost without a stream");
            @(negedge clk);
            cfg[1 +: 4] = boundary;
            phase = phase + bits_later * BIT;
            repeat (4) @(posedge c40);
            mute = 1'b0;
            n = 0;
            while (!aligned && n < 4000) begin
                @(posedge c40);
                n = n + 1;
            end
            check(aligned, "link aligns");
            repeat (200) @(posedge c40);
            $display("aligned %0d crossings after the stream returned: boundary %0d, arrival %0d, tap %0d, guard %0d",
                     n, boundary, status[3 +: 4], status[7 +: 7], guard);
        end
    endtask

    integer first_arrival;

    initial begin
        cfg[0]       = 1'b1;
        cfg[1 +: 4]  = 4'd0;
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

        // First training, boundary 0: the arrival bit is outside the band
        cfg_valid = 1'b1;
        n = 0;
        while (!aligned && n < 4000) begin
            @(posedge c40);
            n = n + 1;
        end
        check(aligned, "link aligns");
        repeat (200) @(posedge c40);
        first_arrival = status[3 +: 4];
        $display("aligned %0d crossings after the configuration: boundary 0, arrival %0d, tap %0d, guard %0d",
                 n, first_arrival, status[7 +: 7], guard);
        check(!band(first_arrival, 0), "first arrival outside the band");

        // Into the band on its boundary, out again, and into the band two bits before
        // a boundary
        train(0, 12 - first_arrival);
        check(guard, "guard with the start bit on the boundary");
        train(0, 5);
        check(!guard, "no guard five bits after the boundary");
        train(3, 8);
        check(guard, "guard two bits before the boundary");

        $display("%0d start bits taken, %0d link cycles checked, %0d rises and %0d falls of the band checked, %0d cycles where a flag of the same cycle differs",
                 takes, cycles_checked, rises_checked, falls_checked, same_cycle_differs);
        check(rises_checked >= 2 && falls_checked >= 1, "start bit moved into and out of the band");
        check(same_cycle_differs >= 3, "cycles that tell a flag of the same cycle apart");
        $display("%0d checks", checks);
        if (errors == 0)
            $display("PASS tb_link_guard");
        else
            $display("FAIL tb_link_guard: %0d errors", errors);
        $finish;
    end

endmodule
