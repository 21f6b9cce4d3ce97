// vme_slave against a register bus that answers late, never or with a stale tag, and
// against masters that give up
`timescale 1ns/1ps
module tb_vme;

    reg clk = 0;
    reg rst = 1;
    always #12.5 clk = !clk;

    reg  [23:1] vme_a = 23'h7FFFFF;
    reg         vme_ds0_n = 1;
    reg         vme_write_n = 1;
    reg         vme_sysreset_n = 1;
    wire        vme_dtack_oe;
    wire [15:0] vme_d_in;
    wire [15:0] vme_d_out;
    wire        vme_d_oe;
    wire        vme_buf_dir;
    wire        vme_buf_oe_n;
    wire        sys_reset;

    wire [17:0] bus_addr;
    wire [15:0] bus_wdata;
    wire        bus_we, bus_re, bus_tag, bus_open;
    reg  [15:0] bus_rdata = 0;
    reg         bus_ack = 0;
    reg         bus_ack_tag = 0;
    wire        ev_timeout, ev_access;

    localparam [4:0] SLOT = 5'd9;

    vme_slave dut (
        .clk(clk), .rst(rst), .ga_slot(SLOT),
        .vme_a(vme_a), .vme_ds0_n(vme_ds0_n), .vme_write_n(vme_write_n),
        .vme_sysreset_n(vme_sysreset_n), .vme_dtack_oe(vme_dtack_oe),
        .vme_d_in(vme_d_in), .vme_d_out(vme_d_out), .vme_d_oe(vme_d_oe),
        .vme_buf_dir(vme_buf_dir), .vme_buf_oe_n(vme_buf_oe_n), .sys_reset(sys_reset),
        .bus_addr(bus_addr), .bus_open(bus_open), .bus_wdata(bus_wdata), .bus_we(bus_we), .bus_re(bus_re),
        .bus_tag(bus_tag), .bus_rdata(bus_rdata), .bus_ack(bus_ack), .bus_ack_tag(bus_ack_tag),
        .ev_timeout(ev_timeout), .ev_access(ev_access)
    );

    `include "vme_master.vh"

    // Register bus model: a small memory answering after `delay` cycles
    integer delay = 2;
    integer stale = 0;
    reg [15:0] mem [0:15];
    integer requests = 0;
    integer timeouts = 0;

    always @(posedge clk) if (ev_timeout) timeouts = timeouts + 1;

    always @(posedge clk)
        if (bus_re || bus_we) begin : answer
            reg [17:0] a;
            reg        t;
            reg [15:0] d;
            a = bus_addr;
            t = bus_tag;
            requests = requests + 1;
            if (bus_we) mem[a[3:0]] = bus_wdata;
            d = mem[a[3:0]];
            if (delay >= 0) begin
                repeat (delay) @(posedge clk);
                bus_rdata   <= d;
                bus_ack     <= 1;
                bus_ack_tag <= stale ? !t : t;
                @(posedge clk);
                bus_ack     <= 0;
            end
        end

    integer errors = 0;
    integer ack_ns;
    integer i;
    reg [15:0] rd;

    // Limits of the acknowledge and release times
    localparam integer BOUND_NS   = 350;
    localparam integer WRITE_NS   = 200;
    localparam integer READ_NS    = 275;
    localparam integer RELEASE_NS = 125;
    localparam integer HELD_NS    = 75;

    task check(input cond, input [8*64-1:0] what);
        if (!cond) begin
            $display("FAIL %0t %0s", $time, what);
            errors = errors + 1;
        end
    endtask

    // Starts of DTACK* and of the buffer driving the bus. Each needs DS0* low at the pin
    // and an access made since DS0* last fell.
    wire       towards   = !vme_buf_oe_n && vme_buf_dir;
    realtime   fall_at   = 0.0;
    realtime   access_at = -1.0;
    reg        dtack_seen = 0;
    reg [15:0] dtack_data = 0;
    integer    dtack_starts = 0;
    integer    drive_starts = 0;

    always @(negedge vme_ds0_n) begin
        fall_at    = $realtime;
        dtack_seen = 0;
    end

    always @(posedge bus_re or posedge bus_we) access_at = $realtime;

    always @(posedge vme_dtack_oe) begin
        dtack_starts = dtack_starts + 1;
        dtack_seen   = 1;
        dtack_data   = backplane;
        check(!vme_ds0_n, "DTACK* starts with DS0* high");
        check(access_at > fall_at, "DTACK* starts before this cycle's access");
    end

    always @(posedge towards) begin
        drive_starts = drive_starts + 1;
        check(!vme_ds0_n, "buffer drives the bus with DS0* high");
        check(access_at > fall_at, "buffer drives the bus before this cycle's access");
    end

    // A memory takes the address from the pins while bus_open is high, and must have it
    // one cycle before each request
    reg [17:0] open_address = 0;
    reg [17:0] taken_address = 0;

    always @(posedge clk) begin
        if (bus_re || bus_we)
            check(taken_address === bus_addr, "address not open before the request");
        taken_address <= open_address;
        if (bus_open)
            open_address <= vme_a[18:1];
    end

    // DS0* raised before DTACK*: the buffer stops driving at once
    always @(posedge vme_ds0_n) begin
        #0.001;
        if (!dtack_seen)
            check(!towards, "buffer drives the bus after DS0* rose");
    end

    // A master that keeps DS0* low for hold_ns from `phase` after an oscillator edge,
    // whatever the slave does, and the address and data for 30 ns more or until its next
    // cycle. DS0* stays high for high_ns or until DTACK* is released, and then word 9 is
    // read or word 12 written. Every next cycle must be answered with its own data or at
    // its own word, within its limit. After a cycle given up before DTACK* with DS0* high
    // for less than 55 ns, the slave may first put the buffer back, so 50 ns more are
    // allowed.
    localparam integer SHORT_HIGH_NS = 55;
    localparam integer UNWIND_NS     = 50;
    localparam integer TIMER_NS      = 800;

    integer lost_writes = 0, lost_reads = 0, acked_writes = 0, acked_reads = 0;
    integer next_missed = 0, next_missed_acked = 0;
    integer next_max_short = 0, next_max_long = 0;

    task abandon(input wr, input integer hold_ns, input realtime phase, input integer high_ns,
                 input next_write);
        reg        acked;
        reg        short_high;
        reg [15:0] word6;
        reg [15:0] next_value;
        realtime   t0, rise;
        integer    lines_ns;
        integer    limit_ns;
        integer    next_ns;
        begin
            wait (bus_open && !vme_dtack_oe);
            word6        = mem[6];
            next_value   = 16'h5000 + hold_ns * 8 + high_ns;
            vme_a        = {SLOT, 18'd6};
            vme_write_n  = !wr;
            master_d     = 16'hA000 + hold_ns;
            master_drive = wr;
            @(posedge clk);
            #(phase);
            vme_ds0_n = 0;
            #(hold_ns);
            acked = dtack_seen;
            if (acked && !wr)
                check(dtack_data == mem[6], "read data of a cycle ended early");
            check(acked || hold_ns <= (wr ? WRITE_NS : READ_NS), "no DTACK* within the limit");
            vme_ds0_n = 1;
            rise      = $realtime;
            lines_ns  = high_ns < 30 ? high_ns : 30;
            #(lines_ns);

            // after a DTACK* the master drives new data only once DTACK* is released
            if (acked) begin
                t0 = $realtime;
                while (vme_dtack_oe && $realtime - t0 < 1000) #1;
                check(!vme_dtack_oe, "DTACK* not released");
            end
            vme_a        = {SLOT, next_write ? 18'd12 : 18'd9};
            vme_write_n  = !next_write;
            master_d     = next_value;
            master_drive = next_write;
            if (wr) begin
                lost_writes  = lost_writes + !acked;
                acked_writes = acked_writes + acked;
            end else begin
                lost_reads  = lost_reads + !acked;
                acked_reads = acked_reads + acked;
            end

            // next cycle
            if ($realtime < rise + high_ns)
                #(rise + high_ns - $realtime);
            short_high = !acked && high_ns < SHORT_HIGH_NS;
            limit_ns = (next_write ? WRITE_NS : READ_NS) + (short_high ? UNWIND_NS : 0);
            vme_ds0_n = 0;
            t0 = $realtime;
            while (!vme_dtack_oe && $realtime - t0 < TIMER_NS) #1;
            next_ns = $realtime - t0;
            if (vme_dtack_oe) begin
                check(next_ns <= limit_ns, "next cycle acknowledged late");
                if (short_high && next_ns > next_max_short)
                    next_max_short = next_ns;
                if (!short_high && next_ns > next_max_long)
                    next_max_long = next_ns;
                if (!next_write)
                    check(dtack_data == mem[9], "next cycle got the wrong data");
                #30;
            end else begin
                next_missed = next_missed + 1;
                next_missed_acked = next_missed_acked + acked;
                check(0, "next cycle not answered");
            end
            vme_ds0_n = 1;
            master_drive = 0;
            #100;
            if (next_write) begin
                check(mem[12] == next_value, "next write not at its own word");
                check(mem[6] == word6 || mem[6] == 16'hA000 + hold_ns, "next write taken for the one given up");
            end
        end
    endtask

    // Another slot's cycle, which another board answers other_ns after DS0* falls, and this
    // slot's cycle with DS0* falling high_ns after the rise. This board must neither drive
    // DTACK* nor turn the buffer on towards the bus for the other slot's cycle, and must
    // answer its own within the limit. The lines change to this slot 2 ns after the rise.
    reg     other_cycle = 0;
    integer after_other = 0, after_other_missed = 0, after_other_max_wr = 0, after_other_max_rd = 0;

    always @(posedge vme_dtack_oe) if (other_cycle) check(0, "DTACK* on another slot's cycle");
    always @(posedge towards) if (other_cycle) check(0, "buffer drives the bus on another slot's cycle");

    task other_then_own(input integer high_ns, input realtime phase, input integer other_ns, input next_write);
        reg [15:0] value;
        realtime   t0;
        integer    next_ns;
        begin
            wait (bus_open && !vme_dtack_oe);
            value        = 16'h7000 + high_ns * 16 + other_ns % 16;
            vme_a        = {SLOT ^ 5'd1, 18'd3};
            vme_write_n  = !next_write;
            master_d     = ~value;
            master_drive = !next_write;
            other_cycle  = 1;
            @(posedge clk);
            #(phase);
            vme_ds0_n = 0;
            #(other_ns + 10);
            vme_ds0_n = 1;
            #2;
            other_cycle  = 0;
            vme_a        = {SLOT, next_write ? 18'd13 : 18'd9};
            vme_write_n  = !next_write;
            master_d     = value;
            master_drive = next_write;
            #(high_ns - 2);
            vme_ds0_n = 0;
            t0 = $realtime;
            while (!vme_dtack_oe && $realtime - t0 < TIMER_NS) #1;
            next_ns = $realtime - t0;
            after_other = after_other + 1;
            if (vme_dtack_oe) begin
                check(next_ns <= (next_write ? WRITE_NS : READ_NS), "cycle after another slot's acknowledged late");
                if (next_write && next_ns > after_other_max_wr)
                    after_other_max_wr = next_ns;
                if (!next_write && next_ns > after_other_max_rd)
                    after_other_max_rd = next_ns;
                if (!next_write)
                    check(dtack_data == mem[9], "cycle after another slot's got the wrong data");
                #30;
            end else begin
                after_other_missed = after_other_missed + 1;
                check(0, "cycle after another slot's not answered");
            end
            vme_ds0_n = 1;
            master_drive = 0;
            #100;
            if (next_write)
                check(mem[13] == value, "write after another slot's cycle not at its own word");
        end
    endtask

    // A write whose DS0* rises hold_ns after DTACK* falls, before the next clock edge, and a
    // next cycle whose DS0* falls high_ns after that rise, or settle_ns after DTACK* is
    // released if that comes later. The next cycle reads word 10 back, or writes word 11,
    // which is then read at the normal pace. Either must be answered within its limit and
    // not sooner than an access can be, and the write's DTACK* must stay low until DS0* can
    // have been seen high twice.
    localparam integer EARLIEST_NS = 125;

    realtime released_at = 0.0;
    integer  released_cycles = 0, released_misses = 0;
    realtime released_min = 1.0e9, released_max = 0.0;

    always @(negedge vme_dtack_oe) released_at = $realtime;

    task released(input integer hold_ns, input integer high_ns, input integer settle_ns, input write_next);
        realtime t0, rise, start;
        reg [15:0] value, next_value;
        reg        acked;
        begin
            wait (bus_open && !vme_dtack_oe);
            value        = 16'h6000 + hold_ns * 64 + high_ns;
            next_value   = ~value;
            vme_a        = {SLOT, 18'd10};
            vme_write_n  = 0;
            master_d     = value;
            master_drive = 1;
            #35 vme_ds0_n = 0;
            t0 = $realtime;
            while (!vme_dtack_oe && $realtime - t0 < 1000) #0.1;
            check(vme_dtack_oe, "no DTACK* for the write ahead of the next cycle");
            #(hold_ns);
            vme_ds0_n = 1;
            rise = $realtime;
            master_drive = 0;
            t0 = $realtime;
            while (vme_dtack_oe && $realtime - t0 < 1000) #0.1;
            check(!vme_dtack_oe, "write's DTACK* not released");
            if (released_at - rise < released_min) released_min = released_at - rise;
            if (released_at - rise > released_max) released_max = released_at - rise;
            check(released_at - rise >= 24.5, "DTACK* released before DS0* can have been seen high twice");
            check(released_at - rise <= RELEASE_NS, "DTACK* held past its release limit");

            // next cycle
            start = rise + high_ns;
            if (released_at + settle_ns > start)
                start = released_at + settle_ns;
            if (start > $realtime)
                #(start - $realtime);
            vme_a        = {SLOT, write_next ? 18'd11 : 18'd10};
            vme_write_n  = !write_next;
            master_d     = next_value;
            master_drive = write_next;
            vme_ds0_n    = 0;
            t0 = $realtime;
            while (!vme_dtack_oe && $realtime - t0 < TIMER_NS) #0.1;
            released_cycles = released_cycles + 1;
            acked = vme_dtack_oe;
            if (acked) begin
                check($realtime - t0 >= EARLIEST_NS, "next cycle acknowledged before an access can answer");
                check($realtime - t0 <= (write_next ? WRITE_NS : READ_NS), "next cycle acknowledged late");
                if (!write_next)
                    check(dtack_data == value, "next cycle reads other data than the write's");
                #30;
            end else begin
                released_misses = released_misses + 1;
                check(0, "next cycle not answered");
            end
            vme_ds0_n = 1;
            master_drive = 0;
            #200;
            if (write_next) begin
                vme_cycle(0, {SLOT, 18'd11}, 0, rd, ack_ns);
                check(!acked || rd == next_value, "write after a released DTACK* acknowledged without effect");
            end
        end
    endtask

    integer hold;
    integer high;
    integer phase_index;
    integer write_sweep;
    realtime phases [0:5];
    integer highs [0:7];

    initial begin
        phases[0] = 0.3;  phases[1] = 4.6;  phases[2] = 9.1;
        phases[3] = 13.4; phases[4] = 17.8; phases[5] = 22.2;
        highs[0] = 5;  highs[1] = 10; highs[2] = 20; highs[3] = 30;
        highs[4] = 40; highs[5] = 50; highs[6] = 60; highs[7] = 80;
    end

    initial begin
        #100 rst = 0;
        #100;

        // writes and reads with the normal answer
        for (i = 0; i < 16; i = i + 1) begin
            vme_cycle(1, {SLOT, 14'd0, i[3:0]}, 16'h1000 + i * 16'h0111, rd, ack_ns);
            check(ack_ns <= BOUND_NS, "write acknowledge bound");
        end
        for (i = 0; i < 16; i = i + 1) begin
            vme_cycle(0, {SLOT, 14'd0, i[3:0]}, 0, rd, ack_ns);
            check(rd == 16'h1000 + i * 16'h0111, "read data");
            check(ack_ns <= BOUND_NS, "read acknowledge bound");
        end
        $display("normal: acknowledge at most %0d ns for writes, %0d ns for reads, DTACK release after %0d to %0d ns",
                 ack_max_wr, ack_max_rd, release_min_ns, release_max_ns);
        check(ack_max_wr <= WRITE_NS, "write acknowledge limit");
        check(ack_max_rd <= READ_NS, "read acknowledge limit");
        check(release_max_ns <= RELEASE_NS, "DTACK release limit");
        check(release_min_ns >= HELD_NS, "DTACK released before DS0* was seen high twice");

        // another slot
        vme_other({5'd8, 18'd3});
        vme_other({5'd25, 18'd3});
        check(requests == 32, "another slot reached the register bus");

        // no answer: completes by itself with 0xDEAD
        delay = -1;
        vme_cycle(0, {SLOT, 18'd2}, 0, rd, ack_ns);
        check(rd == 16'hDEAD, "timeout read data");
        check(ack_ns <= BOUND_NS, "timeout acknowledge bound");
        $display("no answer: DTACK after %0d ns, data %h", ack_ns, rd);
        vme_cycle(1, {SLOT, 18'd2}, 16'h1234, rd, ack_ns);
        check(ack_ns <= BOUND_NS, "timeout write bound");
        check(timeouts == 2, "timeouts counted");

        // answer after the limit, arriving during the next access: dropped by its tag
        delay = 10;
        vme_cycle(0, {SLOT, 18'd3}, 0, rd, ack_ns);
        check(rd == 16'hDEAD, "late answer used");
        delay = 2;
        vme_cycle(0, {SLOT, 18'd4}, 0, rd, ack_ns);
        check(rd == mem[4], "stale acknowledge taken for the next access");

        // wrong tag only
        stale = 1;
        vme_cycle(0, {SLOT, 18'd5}, 0, rd, ack_ns);
        check(rd == 16'hDEAD, "acknowledge with a wrong tag taken");
        stale = 0;

        // master gives up before the answer: no DTACK afterwards
        delay = 20;
        vme_a = {SLOT, 18'd6};
        vme_write_n = 1;
        #35 vme_ds0_n = 0;
        #60 vme_ds0_n = 1;
        repeat (40) begin
            @(posedge clk);
            check(!vme_dtack_oe, "DTACK after an abandoned cycle");
        end
        delay = 2;
        vme_cycle(0, {SLOT, 18'd7}, 0, rd, ack_ns);
        check(rd == mem[7], "access after an abandoned cycle");

        // DS0* held 25 to 300 ns at six phases, writes then reads
        vme_cycle(1, {SLOT, 18'd9}, 16'h5A5A, rd, ack_ns);
        for (write_sweep = 1; write_sweep >= 0; write_sweep = write_sweep - 1)
            for (phase_index = 0; phase_index < 6; phase_index = phase_index + 1)
                for (hold = 25; hold <= 300; hold = hold + 1)
                    abandon(write_sweep, hold, phases[phase_index], highs[hold % 8], hold[3] ^ phase_index[0]);
        $display("DS0* raised before DTACK*: %0d writes, %0d reads; after it: %0d writes, %0d reads",
                 lost_writes, lost_reads, acked_writes, acked_reads);
        $display("%0d DTACK* starts and %0d buffer drives checked, %0d next cycles unanswered",
                 dtack_starts, drive_starts, next_missed);
        $display("%0d of the unanswered next cycles followed a cycle that had its DTACK*", next_missed_acked);
        $display("next cycle acknowledged within %0d ns after DS0* high under 55 ns following a cycle given up, %0d ns otherwise",
                 next_max_short, next_max_long);

        // another slot's cycle, then this slot's after DS0* high 5 to 54 ns
        for (phase_index = 0; phase_index < 6; phase_index = phase_index + 1)
            for (high = 5; high <= 54; high = high + 1)
                other_then_own(high, phases[phase_index], 100 + (high * 37 + phase_index * 53) % 201,
                               high[0] ^ phase_index[0]);
        $display("after another slot's cycle: %0d cycles, %0d unanswered, acknowledged within %0d ns (writes) and %0d ns (reads)",
                 after_other, after_other_missed, after_other_max_wr, after_other_max_rd);
        vme_cycle(0, {SLOT, 18'd9}, 0, rd, ack_ns);
        check(rd == 16'h5A5A, "access after the sweep");

        // next cycles after a write's DS0* rose before the next clock edge
        for (hold = 2; hold <= 20; hold = hold + 2) begin
            for (i = 40; i <= 54; i = i + 1)
                released(hold, i, 0, 0);
            released(hold, 0, 6, 1);
        end
        $display("released DTACK*: %0d next cycles, %0d unanswered, write's DTACK* released %.1f to %.1f ns after DS0* rose",
                 released_cycles, released_misses, released_min, released_max);

        // system reset needs two samples
        vme_sysreset_n = 0;
        #20 vme_sysreset_n = 1;
        #100 check(!sys_reset, "short SYSRESET* glitch");
        vme_sysreset_n = 0;
        #100 check(sys_reset, "SYSRESET* not seen");
        vme_sysreset_n = 1;

        $display("%0d cycles, acknowledge at most %0d ns (bound %0d ns)", cycles_done, ack_max_ns, BOUND_NS);
        errors = errors + bus_errors;
        if (errors == 0) $display("PASS tb_vme");
        else             $display("FAIL tb_vme: %0d errors", errors);
        $finish;
    end

endmodule
