// Four-state run of tau_top from SYSRESET* to running traffic
`timescale 1ps / 1ps

`ifndef FOURSTATE_US
`define FOURSTATE_US 4000
`endif
`ifndef PLL_RESET_US
`define PLL_RESET_US 1000
`endif

module fourstate_tb;
    localparam [4:0] SLOT = 5'd8;
    localparam integer RUN_US = 20;

    reg         clk_bunch = 1'b0;
    reg         clk_osc = 1'b0;
    reg  [17:0] lnk_l = 18'd0;
    reg  [17:0] lnk_r = 18'd0;
    reg         l1a = 1'b0;
    reg         sysreset_n = 1'b0;
    reg  [22:0] vme_a = 23'd0;
    reg         ds0_n = 1'b1;
    reg         write_n = 1'b1;
    reg  [15:0] master_data = 16'd0;
    reg         master_drive = 1'b0;
    wire [3:0]  out_p;
    wire        dtack_n, buf_dir, buf_oe_n, ro_dav, ro_strobe;
    wire [19:0] ro_d;
    wire [4:0]  led;
    wire [15:0] vme_d;

    assign vme_d = master_drive ? master_data : 16'bz;

`ifdef TAU_TOP_PARAMS
    tau_top `TAU_TOP_PARAMS dut (
`else
    tau_top dut (
`endif
        .clk_bunch(clk_bunch), .clk_osc(clk_osc), .lnk_l(lnk_l), .lnk_r(lnk_r), .out_p(out_p),
        .l1a(l1a), .bcr(1'b0), .vme_a(vme_a), .vme_ds0_n(ds0_n), .vme_write_n(write_n),
        .vme_sysreset_n(sysreset_n), .vme_dtack_n(dtack_n), .vme_buf_dir(buf_dir),
        .vme_buf_oe_n(buf_oe_n), .vme_d(vme_d), .ro_d(ro_d), .ro_dav(ro_dav), .ro_strobe(ro_strobe),
        .ga_slot(SLOT), .ga_crate(4'd1), .led(led)
    );

    // The PLL reset is shortened, so that the power-up fits a short run
    defparam dut.u_host.PLL_RESET_US = `PLL_RESET_US;

    // Clocks: 40 MHz bunch clock and an oscillator 80 ppm faster
    always #12500 clk_bunch = ~clk_bunch;
    always #12499 clk_osc = ~clk_osc;

    // Idle link frames at 480 Mb/s, a start bit and eleven zeros, each link a little later
    integer bit_index = 0;
    integer n;
    always begin
        #2083;
        bit_index = bit_index + 1;
        for (n = 0; n < 18; n = n + 1) begin
            lnk_l[n] <= #(37 * n) (bit_index % 12) == 0;
            lnk_r[n] <= #(41 * n) (bit_index % 12) == 0;
        end
    end

    // Output checks
    //
    // Control outputs are checked from the release of SYSRESET* on: DTACK* is low or released,
    // and the buffer controls, ro_dav, ro_strobe and the LEDs are 0 or 1. The data bus is
    // released or fully driven, and the board drives it only while vme_buf_dir is high. The
    // output pairs are checked once the board runs, and ro_d whenever ro_dav is high. Samples
    // are taken every nanosecond, half a nanosecond off the clock edges.
    integer passed = 0;
    integer failed = 0;
    reg     control_on = 1'b0;
    reg     data_on = 1'b0;
    reg [8*40-1:0] fault;

    initial #500 forever begin
        #1000;
        fault = "";
        if (control_on) begin
            if (dtack_n !== 1'b0 && dtack_n !== 1'bz)
                fault = "DTACK* neither low nor released";
            else if (^{buf_dir, buf_oe_n, ro_dav, ro_strobe, led} === 1'bx)
                fault = "control output unknown";
            else if (!master_drive && vme_d !== 16'hzzzz && (^vme_d === 1'bx || !buf_dir))
                fault = "data bus partly or wrongly driven";
            else if (master_drive && vme_d !== master_data)
                fault = "data bus contention";
            else if (data_on && ^out_p === 1'bx)
                fault = "output pair unknown";
            else if (ro_dav && ^ro_d === 1'bx)
                fault = "readout data unknown";
        end
        if (fault != "") begin
            failed = failed + 1;
            if (failed <= 10)
                $display("FAIL at %0.3f us: %0s (dtack_n %b buf %b%b d %h ro %b%b %h led %b out_p %b)",
                         $realtime / 1e6, fault, dtack_n, buf_dir, buf_oe_n, vme_d, ro_dav, ro_strobe,
                         ro_d, led, out_p);
        end else if (control_on)
            passed = passed + 1;
    end

    // VME master, one A24/D16 access with a bounded wait for DTACK*
    reg [15:0] read_value;
    reg        acknowledged;
    integer    waited;

    task access(input write, input [17:0] word, input [15:0] data);
        begin
            vme_a = {SLOT, word};
            write_n = !write;
            master_data = data;
            master_drive = write;
            #50000 ds0_n = 1'b0;
            waited = 0;
            while (dtack_n !== 1'b0 && waited < 2000) begin
                #1000 waited = waited + 1;
            end
            acknowledged = dtack_n === 1'b0;
            read_value = vme_d;
            ds0_n = 1'b1;
            waited = 0;
            while (dtack_n === 1'b0 && waited < 2000) begin
                #1000 waited = waited + 1;
            end
            master_drive = 1'b0;
            write_n = 1'b1;
            #100000;
        end
    endtask

    task write_word(input [17:0] word, input [15:0] data);
        begin
            access(1'b1, word, data);
            if (!acknowledged) begin
                failed = failed + 1;
                $display("FAIL write of word %h not acknowledged", word);
            end
        end
    endtask

    // Forced unknown on an internal signal, to show that the checks catch one
`ifdef FORCE_X
    initial begin
        wait (data_on);
        #5000000 force `FORCE_X = 1'bx;
        #1000000 release `FORCE_X;
    end
`endif

    // Power-up, settings as the top-level testbench writes them, then traffic
    integer polls;
    real    running_at;
    initial begin
        #1000000 sysreset_n = 1'b1;
        control_on = 1'b1;

        polls = 0;
        read_value = 16'd0;
        while (read_value !== 16'h7A55 && polls < 100) begin
            access(1'b0, 18'h00000, 16'd0);
            polls = polls + 1;
        end
        if (read_value !== 16'h7A55) begin
            failed = failed + 1;
            $display("FAIL board ID reads %h", read_value);
        end else
            $display("board ID read at %0.1f us", $realtime / 1e6);
        $fflush;
        write_word(18'h00022, 16'd10);
        write_word(18'h00021, 16'd20);

        // Sequencer state 15 with traffic enabled
        polls = 0;
        read_value = 16'd0;
        while ((read_value & 16'h004F) !== 16'h004F && $realtime < `FOURSTATE_US * 1.0e6) begin
            #10000000 access(1'b0, 18'h00004, 16'd0);
            polls = polls + 1;
        end
        if ((read_value & 16'h004F) !== 16'h004F) begin
            failed = failed + 1;
            $display("FAIL sequencer not running after %0d us (SEQ %h)", `FOURSTATE_US, read_value);
        end else begin
            running_at = $realtime / 1e6;
            $display("running at %0.1f us", running_at);
            $fflush;
            data_on = 1'b1;

            // A few accepts, so that the readout sends events
            write_word(18'h00401, 16'd10);
            write_word(18'h00400, 16'd1);
            repeat (4) begin
                @(negedge clk_bunch) l1a = 1'b1;
                @(negedge clk_bunch) l1a = 1'b0;
                repeat (150) @(posedge clk_bunch);
            end
            #(RUN_US * 1000000);
            access(1'b0, 18'h00412, 16'd0);
            $display("events %0d", read_value);
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule
