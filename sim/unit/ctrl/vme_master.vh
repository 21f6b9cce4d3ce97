// VME master and data buffer model, included in a testbench that declares the pins

    reg  [15:0] master_d = 16'h0000;
    reg         master_drive = 0;

    // backplane data and the buffer between it and the FPGA
    wire        buf_on     = !vme_buf_oe_n;
    wire [15:0] backplane  = master_drive ? master_d :
                             (buf_on && vme_buf_dir && vme_d_oe) ? vme_d_out : 16'hzzzz;
    assign vme_d_in = (buf_on && !vme_buf_dir) ? backplane : 16'hzzzz;

    integer bus_errors = 0;
    integer ack_max_ns = 0;
    integer ack_max_wr = 0;
    integer ack_max_rd = 0;
    integer release_max_ns = 0;
    integer release_min_ns = 99999;
    integer cycles_done = 0;

    // contention on either side of the buffer
    always @* begin
        if (buf_on && !vme_buf_dir && vme_d_oe) begin
            $display("FAIL %0t FPGA drives data while the buffer drives it", $time);
            bus_errors = bus_errors + 1;
        end
        if (buf_on && vme_buf_dir && master_drive) begin
            $display("FAIL %0t buffer drives the backplane during a master write", $time);
            bus_errors = bus_errors + 1;
        end
    end

    // Address and WRITE* set up setup_ns before DS0*, data as well on a write. DS0*
    // rises hold_ns after DTACK*, and the next cycle starts gap_ns after its release,
    // with DS0* high for at least min_high_ns. With high_ns set, the next cycle starts
    // high_ns after DS0* rose instead, without waiting for the release, which is faster
    // than the bus allows.
    integer setup_ns    = 35;
    integer hold_ns     = 30;
    integer gap_ns      = 20;
    integer min_high_ns = 55;
    integer high_ns     = -1;

    task vme_cycle(input wr, input [23:1] addr, input [15:0] wdata, output [15:0] rdata,
                   output integer ack_ns);
        realtime t0;
        integer  rel_ns;
        begin
            vme_a        = addr;
            vme_write_n  = !wr;
            master_d     = wdata;
            master_drive = wr;
            #(setup_ns);
            vme_ds0_n = 0;
            t0 = $realtime;
            while (vme_dtack_oe && $realtime - t0 < 1000) #1;
            while (!vme_dtack_oe && $realtime - t0 < 5000) #1;
            ack_ns = $realtime - t0;
            if (!vme_dtack_oe) begin
                $display("FAIL %0t no DTACK for %s %h", $time, wr ? "write" : "read", addr);
                bus_errors = bus_errors + 1;
                ack_ns = 99999;
            end
            if (ack_ns > ack_max_ns && ack_ns < 99999)
                ack_max_ns = ack_ns;
            if (wr && ack_ns > ack_max_wr && ack_ns < 99999)
                ack_max_wr = ack_ns;
            if (!wr && ack_ns > ack_max_rd && ack_ns < 99999)
                ack_max_rd = ack_ns;
            rdata = backplane;
            if (!wr && (^rdata === 1'bx)) begin
                $display("FAIL %0t read data not driven at DTACK", $time);
                bus_errors = bus_errors + 1;
            end
            #(hold_ns);
            vme_ds0_n = 1;
            t0 = $realtime;
            if (high_ns >= 0) begin
                master_drive = 0;
                #(high_ns);
            end else begin
                while (vme_dtack_oe && $realtime - t0 < 1000) #1;
                rel_ns = $realtime - t0;
                if (rel_ns > release_max_ns)
                    release_max_ns = rel_ns;
                if (rel_ns < release_min_ns)
                    release_min_ns = rel_ns;
                if (vme_dtack_oe) begin
                    $display("FAIL %0t DTACK not released", $time);
                    bus_errors = bus_errors + 1;
                end
                master_drive = 0;
                vme_a        = 23'h7FFFFF;
                #(gap_ns);
                while ($realtime - t0 < min_high_ns) #1;
            end
            cycles_done = cycles_done + 1;
        end
    endtask

    // A cycle for another board: no DTACK may appear
    task vme_other(input [23:1] addr);
        realtime t0;
        begin
            vme_a       = addr;
            vme_write_n = 1;
            #35;
            vme_ds0_n = 0;
            t0 = $realtime;
            while (!vme_dtack_oe && $realtime - t0 < 1000) #1;
            if (vme_dtack_oe) begin
                $display("FAIL %0t DTACK for another slot", $time);
                bus_errors = bus_errors + 1;
            end
            vme_ds0_n = 1;
            #100;
        end
    endtask
