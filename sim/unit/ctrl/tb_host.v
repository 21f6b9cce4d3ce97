// host_top and the bunch timebase, driven over VME through resets and clock losses
`timescale 1ns/1ps
module tb_host;

    localparam integer TICK    = 4;
    localparam [4:0]   SLOT    = 5'd9;
    localparam [3:0]   CRATE   = 4'd3;
    localparam integer BOUND_NS = 350;

    localparam [3:0] S_POR = 4'd0, S_DOWN = 4'd1, S_LOCK = 4'd3, S_PHASE = 4'd4, S_TX = 4'd5,
                     S_HOLD = 4'd6, S_START = 4'd10, S_CONFIG = 4'd12, S_RUN = 4'd15;

    // Clocks
    reg clk_osc = 0;
    reg bunch_src = 0;
    reg bunch_on = 1;
    reg clk_ll = 0;
    reg clk_lr = 0;
    reg lr_on = 1;
    reg clk_a = 0;
    reg a_on = 1;

    always #12.5     clk_osc   = !clk_osc;
    always #12.49935 bunch_src = !bunch_src;
    always #4.16667  clk_ll    = !clk_ll;
    always #4.16671  if (lr_on) clk_lr = !clk_lr;

    // A running link clock is never taken for a stopped one
    realtime lr_stop_at = 0.0;
    realtime lr_start_at = 0.0;

    always @(posedge lr_on) lr_start_at = $realtime;

    always @(posedge clk_osc)
        if (lr_on && $realtime - lr_start_at > 500 && dut.u_seq.link_stopped)
            check(0, "running link clock taken as stopped");
    always #5.00013  if (a_on) clk_a = !clk_a;

    wire clk_b = bunch_src && bunch_on;

    // Pins
    reg  [23:1] vme_a = 23'h7FFFFF;
    reg         vme_ds0_n = 1;
    reg         vme_write_n = 1;
    reg         vme_sysreset_n = 1;
    reg  [3:0]  crate_pin = CRATE;
    wire        vme_dtack_oe;
    wire [15:0] vme_d_in;
    wire [15:0] vme_d_out;
    wire        vme_d_oe;
    wire        vme_buf_dir;
    wire        vme_buf_oe_n;
    reg         l1a_pin = 0;
    reg         bcr_pin = 0;

    // Clocking primitives
    wire dcsc_sel, dcsc_modesel, pll_rst;
    wire eclk_stop_l, eclk_stop_r, cdiv_rst_l, cdiv_rst_r;
    wire release_fall_l, release_fall_r;
    reg  lock_raw = 0;
    reg  never_fall = 0;
    reg  lock_drop = 0;
    wire pll_lock = (never_fall || lock_raw) && !lock_drop;
    reg  div_phase_l = 0;
    // Phase probes in Gray code: link position 3, array position 2
    reg  [2:0] probe_l = 3'b010;
    reg  [2:0] probe_a = 3'b011;
    reg  div_phase_r = 0;

    // Domain ends
    wire         rst_osc, rst_ll, rst_lr, rst_tx, rst_a, rst_b;
    wire         tx_quiet;
    reg          tx_silent = 0;
    wire [160:0] cfg_ll, cfg_lr;
    wire [962:0] cfg_a;
    wire [14:0]  cfg_b;
    wire         cfg_valid_ll, cfg_valid_lr, cfg_valid_a, cfg_valid_b;
    reg  [540:0] stat_ll, stat_lr;
    wire [68:0]  stat_a;
    wire [61:0]  stat_b = {1'b1, 5'd7, 16'h00FF, 20'h12345, 20'hABCDE};
    wire         traffic_a, traffic_b;
    reg          load_ll = 0, load_lr = 0, load_a = 0;
    wire [4:0]   led;

    // Bunch timebase
    wire        l1a, bcr, brun, start_t, start_done, restart, clk_div;
    wire        start_req, start_park;
    wire [11:0] xcnt, bcn, start_xcnt, start_bcn;
    wire [15:0] bcr_errors;

    bunch_timebase u_tb (
        .clk_b(clk_b), .rst_b(rst_b), .l1a_pin(l1a_pin), .bcr_pin(bcr_pin),
        .l1a(l1a), .bcr(bcr), .xcnt(xcnt), .bcn(bcn), .brun(brun),
        .start_t(start_t), .start_xcnt(start_xcnt), .start_bcn(start_bcn),
        .start_req(start_req), .start_park(start_park), .start_done(start_done),
        .restart(restart), .bcr_errors(bcr_errors), .clk_div(clk_div)
    );

    // Memories
    wire [8:0]  stg_addr;
    wire [15:0] mem_addr;
    wire        mem_addr_open;
    wire        stg_we, pb_we;
    wire [15:0] stg_wdata, pb_wdata;
    reg  [15:0] stg_rdata, pb_rdata, spy_rdata;
    reg  [15:0] stg_mem [0:511];
    reg  [15:0] pb_mem  [0:1023];
    reg  [15:0] spy_mem [0:1023];

    function [15:0] spy_word(input integer m);
        spy_word = m[15:0] ^ 16'h0155;
    endfunction

    integer m;
    initial
        for (m = 0; m < 1024; m = m + 1) begin
            if (m < 512) stg_mem[m] = 0;
            pb_mem[m]  = 0;
            spy_mem[m] = spy_word(m);
        end

    // Playback and spy as playspy has them: the address is taken from the pins while the
    // slave is idle, the strobe and data are registered, and the read word is registered
    // once more. The spy window is read only.
    reg [15:0] mem_addr_q, pb_wdata_q, pb_read, spy_read;
    reg        pb_we_q;

    always @(posedge clk_osc) begin
        if (mem_addr_open)
            mem_addr_q <= mem_addr;
        pb_we_q    <= pb_we;
        pb_wdata_q <= pb_wdata;
    end

    always @(posedge clk_osc) begin
        if (stg_we)  stg_mem[stg_addr] <= stg_wdata;
        if (pb_we_q) pb_mem[mem_addr_q[9:0]] <= pb_wdata_q;
        stg_rdata <= stg_mem[stg_addr];
        pb_read   <= pb_mem[mem_addr_q[9:0]];
        spy_read  <= spy_mem[mem_addr_q[9:0]];
        pb_rdata  <= pb_read;
        spy_rdata <= spy_read;
    end

    // The address that the memories took in the cycle before a request must be the
    // request's own, and it must hold until a write has landed
    reg [15:0] addr_taken;
    integer    memory_requests = 0;

    always @(posedge clk_osc) begin
        if (!rst_osc && (dut.u_regs.bus_re || dut.u_regs.bus_we)) begin
            memory_requests = memory_requests + 1;
            check(addr_taken === dut.u_regs.bus_addr[15:0], "memory address not taken before the request");
        end
        if (!rst_osc && pb_we_q)
            check(mem_addr_q === dut.u_regs.bus_addr[15:0], "memory address moved before the write landed");
        addr_taken <= mem_addr_q;
    end

    host_top #(
        .TICK(TICK), .PLL_RESET_US(20), .TIMEOUT_US(3000), .POR_CYCLES(20)
    ) dut (
        .clk_osc(clk_osc), .rst_osc(rst_osc), .ga_slot(SLOT), .ga_crate(crate_pin), .led(led),
        .vme_a(vme_a), .vme_ds0_n(vme_ds0_n), .vme_write_n(vme_write_n),
        .vme_sysreset_n(vme_sysreset_n), .vme_dtack_oe(vme_dtack_oe),
        .vme_d_in(vme_d_in), .vme_d_out(vme_d_out), .vme_d_oe(vme_d_oe),
        .vme_buf_dir(vme_buf_dir), .vme_buf_oe_n(vme_buf_oe_n),
        .dcsc_sel(dcsc_sel), .dcsc_modesel(dcsc_modesel), .pll_rst(pll_rst),
        .eclk_stop_l(eclk_stop_l), .eclk_stop_r(eclk_stop_r),
        .cdiv_rst_l(cdiv_rst_l), .cdiv_rst_r(cdiv_rst_r),
        .release_fall_l(release_fall_l), .release_fall_r(release_fall_r),
        .pll_lock_l(pll_lock), .pll_lock_a(pll_lock),
        .phase_probe_l(probe_l), .phase_probe_a(probe_a),
        .clk_ll(clk_ll), .rst_ll(rst_ll), .load_ll(load_ll), .div_phase_l(div_phase_l),
        .cfg_ll(cfg_ll), .cfg_valid_ll(cfg_valid_ll), .stat_ll(stat_ll),
        .clk_lr(clk_lr), .rst_lr(rst_lr), .rst_tx(rst_tx), .tx_quiet(tx_quiet), .tx_silent(tx_silent),
        .load_lr(load_lr),
        .div_phase_r(div_phase_r), .cfg_lr(cfg_lr), .cfg_valid_lr(cfg_valid_lr), .stat_lr(stat_lr),
        .clk_a(clk_a), .rst_a(rst_a), .load_a(load_a), .cfg_a(cfg_a),
        .cfg_valid_a(cfg_valid_a), .stat_a(stat_a), .traffic_a(traffic_a),
        .clk_b(clk_b), .rst_b(rst_b), .cfg_b(cfg_b), .cfg_valid_b(cfg_valid_b),
        .stat_b(stat_b), .traffic_b(traffic_b),
        .b_run(brun), .b_start_t(start_t), .b_start_done(start_done), .b_restart(restart),
        .b_bcr_errors(bcr_errors), .b_clk_div(clk_div),
        .b_start_req(start_req), .b_start_park(start_park),
        .stg_addr(stg_addr), .stg_we(stg_we), .stg_wdata(stg_wdata), .stg_rdata(stg_rdata),
        .mem_addr(mem_addr), .mem_addr_open(mem_addr_open),
        .pb_we(pb_we), .pb_wdata(pb_wdata), .pb_rdata(pb_rdata), .spy_rdata(spy_rdata)
    );

    `include "vme_master.vh"

    integer errors = 0;

    task check(input cond, input [8*72-1:0] what);
        if (!cond) begin
            $display("FAIL %0t %0s", $time, what);
            errors = errors + 1;
        end
    endtask

    // PLL model: locks 2 us after release on a running reference
    integer lock_count = 0;
    always #10 begin
        if (pll_rst || (!dcsc_sel && !bunch_on)) begin
            lock_raw   = 0;
            lock_count = 0;
        end else if (lock_count < 200) begin
            lock_count = lock_count + 1;
        end else begin
            lock_raw = 1;
        end
    end

    // CLKDIVF phase model: the first resync after each lock is wrong on the left
    integer phase_tries = 0;
    reg     u_first_l = 1;
    always @(negedge cdiv_rst_l) begin
        phase_tries = phase_tries + 1;
        div_phase_l = u_first_l ? 1'b1 : $random;
    end
    always @(negedge cdiv_rst_r) div_phase_r = $random;
    always @(posedge pll_rst) u_first_l = 1;
    always @(posedge cdiv_rst_l) if (!pll_rst && lock_raw) u_first_l = 0;

    // Crossing boundaries
    reg [1:0] ll_phase = 0, lr_phase = 0;
    reg [2:0] a_phase = 0;
    always @(posedge clk_ll) begin ll_phase <= ll_phase == 2 ? 0 : ll_phase + 1; load_ll <= ll_phase == 2; end
    always @(posedge clk_lr) begin lr_phase <= lr_phase == 2 ? 0 : lr_phase + 1; load_lr <= lr_phase == 2; end
    always @(posedge clk_a)  begin a_phase <= a_phase == 4 ? 0 : a_phase + 1; load_a <= a_phase == 1 || a_phase == 3; end

    // Serializer answer as out_tx gives it: silent from the first frame boundary with
    // quiet, cleared by the tx reset
    always @(posedge clk_lr or posedge rst_tx)
        if (rst_tx)              tx_silent <= 0;
        else if (lr_phase == 2)  tx_silent <= tx_quiet;

    // Nothing that cuts a frame on the pins (PLL reset, right edge-clock stop, gearing
    // reset, tx reset) may start while the serializers still send, unless the link
    // clock is dead
    reg     tx_sending = 0;
    integer quiet_checks = 0;
    always @(negedge clk_osc) tx_sending = !rst_tx && !tx_silent;

    task cut_check(input [8*16-1:0] name);
        begin
            quiet_checks = quiet_checks + 1;
            if (tx_sending && lr_on) begin
                $display("FAIL %0t %0s raised while the serializers were sending", $time, name);
                errors = errors + 1;
            end
        end
    endtask

    always @(posedge pll_rst)             if (!rst_osc) cut_check("pll_rst");
    always @(posedge eclk_stop_r)         if (!rst_osc) cut_check("eclk_stop_r");
    always @(posedge cdiv_rst_r)          if (!rst_osc) cut_check("cdiv_rst_r");
    always @(posedge dut.rst_req_tx)      if (!rst_osc) cut_check("rst_req_tx");

    // Every try of a side releases its edge clock on the other c40 edge than the try
    // before, and the choice changes only while the stop is held
    reg [1:0] fall_last = 2'b00;
    reg [1:0] released  = 2'b00;
    integer   release_checks = 0;

    task release_check(input integer side, input fall, input [8*72-1:0] what);
        begin
            check(!released[side] || fall !== fall_last[side], what);
            fall_last[side] = fall;
            released[side]  = 1'b1;
            release_checks  = release_checks + 1;
        end
    endtask

    always @(negedge eclk_stop_l) if (!rst_osc)
        release_check(0, release_fall_l, "left edge clock released on the same c40 edge as the try before");
    always @(negedge eclk_stop_r) if (!rst_osc)
        release_check(1, release_fall_r, "right edge clock released on the same c40 edge as the try before");
    always @(posedge rst_osc) released = 2'b00;
    always @(release_fall_l) if (!rst_osc) check(eclk_stop_l, "left release edge changed with the stop released");
    always @(release_fall_r) if (!rst_osc) check(eclk_stop_r, "right release edge changed with the stop released");

    // Link status: every link reports its own number in every field
    integer n;
    initial begin
        for (n = 0; n < 18; n = n + 1) begin
            stat_ll[30 * n +: 30] = {16'h1000 + n[15:0], n[6:0], n[3:0], 3'b101};
            stat_lr[30 * n +: 30] = {16'h2000 + n[15:0], n[6:0], n[3:0], 3'b011};
        end
    end
    always @* begin
        stat_ll[540] = div_phase_l;
        stat_lr[540] = div_phase_r;
    end

    // Array-domain parameter loader model: takes the first command as done, then
    // runs every new sequence number for 50 cycles
    reg [3:0] done_seq = 0;
    reg [3:0] run_seq = 0;
    reg       busy = 0;
    reg       adopted = 0;
    reg [7:0] busy_count = 0;
    integer   loads = 0;
    wire [3:0] cmd_seq = cfg_a[886:883];

    always @(posedge clk_a or posedge rst_a)
        if (rst_a) begin
            adopted <= 0;
            busy    <= 0;
        end else if (cfg_valid_a) begin
            if (!adopted) begin
                done_seq <= cmd_seq;
                adopted  <= 1;
            end else if (busy) begin
                busy_count <= busy_count - 1;
                if (busy_count == 0) begin
                    busy     <= 0;
                    done_seq <= run_seq;
                end
            end else if (cmd_seq != done_seq) begin
                busy       <= 1;
                busy_count <= 50;
                run_seq    <= cmd_seq;
                loads = loads + 1;
            end
        end

    wire [68:0] stat_model = {12'hBC5, 1'b1, 1'b0, 16'h3333, busy, done_seq, cfg_a[882], 1'b1,
                              16'h2222, 16'h1111};

    // The design's parameter loader, whose status replaces the model's in the outcomes
    // run (+outcomes). The store answers two cycles after the address with a word made
    // from it, so every threshold and calibration write changes its register.
    reg         real_loader = 0;
    wire        loader_busy, loader_swap_done, loader_bank;
    wire [3:0]  loader_done;
    wire [8:0]  param_addr;
    reg  [15:0] param_q, param_data;
    wire        pw_en, pw_bank, pw_step;
    wire [6:0]  pw_field;
    wire [31:0] pw_data;
    wire [95:0] thr_flat;
    wire [71:0] cal_flat;

    initial real_loader = $test$plusargs("outcomes");

    always @(posedge clk_a) begin
        param_q    <= {7'h2B, param_addr};
        param_data <= param_q;
    end

    // the board reset of the loader's done number, as tau_top makes it
    wire rst_board_a;

    reset_sync u_rst_board_a (.clk(clk_a), .arst(rst_osc), .rst(rst_board_a));

    param_loader #(.MAP("../../../rtl/lane/param_map.hex")) u_loader (
        .clk(clk_a), .rst(rst_a), .rst_board(rst_board_a), .xlast(load_a), .cfg_valid(cfg_valid_a),
        .active_bank(cfg_a[882]), .load_seq(cfg_a[886:883]), .load_bank(cfg_a[887]),
        .load_source(cfg_a[890:888]), .rd_source(), .rd_addr(param_addr), .rd_data(param_data),
        .pw_en(pw_en), .pw_field(pw_field), .pw_bank(pw_bank), .pw_step(pw_step), .pw_data(pw_data),
        .thr_flat(thr_flat), .cal_flat(cal_flat), .load_done_seq(loader_done),
        .load_busy(loader_busy), .swap_done(loader_swap_done), .bank(loader_bank)
    );

    // Bank writes and loads started
    integer     bank_writes = 0;
    integer     loads_started = 0;
    reg  [95:0] thr_last = 0;
    reg  [71:0] cal_last = 0;
    reg         busy_last = 0;

    always @(posedge clk_a) begin
        if (pw_en === 1'b1)
            bank_writes = bank_writes + 1;
        if (thr_flat !== thr_last || cal_flat !== cal_last)
            bank_writes = bank_writes + 1;
        if (loader_busy === 1'b1 && !busy_last)
            loads_started = loads_started + 1;
        thr_last  = thr_flat;
        cal_last  = cal_flat;
        busy_last = loader_busy === 1'b1;
    end

    // Swaps against loads. The bank in use must not change while a load is busy, and a
    // swap left waiting must take effect within four array cycles of the load's end, the
    // longest gap to the next crossing boundary (three cycles) and one to register it.
    integer swap_in_load = 0;
    integer swap_during_load = 0;
    integer swap_late = 0;
    integer swap_wait = 0;
    reg     bank_in_use = 0;
    reg     want_last = 0;
    reg     busy_before = 0;

    always @(posedge clk_a)
        if (rst_a || !real_loader) begin
            swap_wait = 0;
        end else begin
            if (cfg_valid_a && cfg_a[882] !== want_last && loader_busy)
                swap_in_load = swap_in_load + 1;
            if (loader_bank !== bank_in_use && busy_before) begin
                swap_during_load = swap_during_load + 1;
                $display("FAIL %0t bank in use changed to %0d during a load", $time, loader_bank);
                errors = errors + 1;
            end
            swap_wait = cfg_valid_a && cfg_a[882] !== loader_bank && !loader_busy ? swap_wait + 1 : 0;
            if (swap_wait == 5) begin
                swap_late = swap_late + 1;
                $display("FAIL %0t swap to bank %0d not taken within a crossing of the load's end",
                         $time, cfg_a[882]);
                errors = errors + 1;
            end
            want_last = cfg_a[882];
        end

    always @(posedge clk_a) begin
        bank_in_use <= loader_bank;
        busy_before <= loader_busy;
    end

    assign stat_a = real_loader ? {12'hBC5, 1'b1, 1'b0, 16'h3333, loader_busy, loader_done, loader_bank,
                                   loader_swap_done, 16'h2222, 16'h1111} : stat_model;

    // Assertions
    // dcsc_sel moves only with both PLLs in reset, and never just before release
    reg     sel_last = 1;
    integer rst_since = 0;
    always @(posedge clk_osc) begin
        rst_since = pll_rst ? rst_since + 1 : 0;
        if (dcsc_sel !== sel_last && !rst_osc)
            check(pll_rst && rst_since > 2, "DCSC switched with the PLLs running");
        sel_last = dcsc_sel;
    end
    integer rel_since = 0;
    always @(posedge clk_osc)
        if (pll_rst) begin
            if (dcsc_sel !== sel_last) rel_since = 0;
        end

    // fast domains leave reset only with start_t parked, the PLLs locked and the bunch
    // domain running
    always @(negedge rst_ll) begin check(start_t == 0, "rst_ll released with start_t high"); check(pll_lock, "rst_ll released unlocked"); check(!rst_b, "rst_ll released before rst_b"); end
    always @(negedge rst_lr) begin check(start_t == 0, "rst_lr released with start_t high"); check(pll_lock, "rst_lr released unlocked"); end
    always @(negedge rst_a)  begin check(start_t == 0, "rst_a released with start_t high");  check(pll_lock, "rst_a released unlocked"); end
    always @(negedge rst_tx) check(pll_lock, "rst_tx released unlocked");

    // LOCK must be trusted only lock_time after the PLLs leave reset
    realtime pll_release = 0;
    integer  lock_checks = 0;
    always @(negedge pll_rst) pll_release = $realtime;
    always @(posedge clk_osc)
        if (dut.u_seq.state == S_LOCK && dut.u_seq.state_next == S_PHASE) begin
            lock_checks = lock_checks + 1;
            check($realtime - pll_release >= dut.lock_time * TICK * 25.0,
                  "lock accepted before the lock time");
        end

    // no unknown control output once the oscillator domain is out of reset
    always @(posedge clk_osc)
        if ($realtime > 1000.0 && ^{dcsc_sel, dcsc_modesel, pll_rst, eclk_stop_l, eclk_stop_r,
                                    cdiv_rst_l, cdiv_rst_r, rst_ll, rst_lr, rst_tx, rst_a, rst_b,
                                    start_req, start_park, traffic_a, traffic_b, led,
                                    vme_dtack_oe, vme_d_oe, vme_buf_dir, vme_buf_oe_n,
                                    stg_we, pb_we, mem_addr_open} === 1'bx)
            check(0, "unknown control output");

    // no DTACK without this board's cycle
    always @(posedge vme_dtack_oe)
        check(!vme_ds0_n && vme_a[23:19] == SLOT, "DTACK without a cycle");

    // Settings units
    // The source of a copy moves only while no copy is in flight, that is once the
    // fast side has answered the last request. No request reaches the register file
    // while a write still waits in a unit's buffer, so every write is in place for the
    // next access; wait_allowed is set only while a fast clock is stopped on purpose.
    reg         wait_allowed = 0;
    integer     set_moves = 0;
    integer     set_requests = 0;
    integer     wait_max = 0;
    integer     wait_run = 0;
    integer     spacing_min = 1000;
    integer     last_write = -1000;
    integer     osc_cycle = 0;
    reg [160:0] ll_before, lr_before;
    reg [962:0] a_before;
    reg [14:0]  b_before;
    reg [3:0]   flight_before;

    task source_moved(input moved, input flight, input [8*8-1:0] name);
        if (moved) begin
            set_moves = set_moves + 1;
            if (flight) begin
                $display("FAIL %0t %0s settings changed while a copy was in flight", $time, name);
                errors = errors + 1;
            end
        end
    endtask

    always @(posedge clk_osc) begin
        ll_before = dut.u_set_ll.u_sync.cfg_o;
        lr_before = dut.u_set_lr.u_sync.cfg_o;
        a_before  = dut.u_set_a.u_sync.cfg_o;
        b_before  = dut.u_set_b.u_sync.cfg_o;
        flight_before = {dut.u_set_b.u_sync.req_t !== dut.u_set_b.u_sync.req_seen,
                         dut.u_set_a.u_sync.req_t !== dut.u_set_a.u_sync.req_seen,
                         dut.u_set_lr.u_sync.req_t !== dut.u_set_lr.u_sync.req_seen,
                         dut.u_set_ll.u_sync.req_t !== dut.u_set_ll.u_sync.req_seen};
        osc_cycle = osc_cycle + 1;
        if (!rst_osc && (dut.u_regs.bus_re || dut.u_regs.bus_we)) begin
            if (dut.set_wait !== 4'd0 && !wait_allowed) begin
                $display("FAIL %0t request to %h while a settings write still waits (%b)", $time,
                         dut.u_regs.bus_addr, dut.set_wait);
                errors = errors + 1;
            end
            if (osc_cycle - last_write < spacing_min)
                spacing_min = osc_cycle - last_write;
            if (dut.u_regs.bus_we)
                last_write = osc_cycle;
            set_requests = set_requests + 1;
        end
        wait_run = dut.set_wait !== 4'd0 ? wait_run + 1 : 0;
        if (wait_run > wait_max && !wait_allowed)
            wait_max = wait_run;
        #0.5;
        source_moved(ll_before !== dut.u_set_ll.u_sync.cfg_o, flight_before[0], "ll");
        source_moved(lr_before !== dut.u_set_lr.u_sync.cfg_o, flight_before[1], "lr");
        source_moved(a_before !== dut.u_set_a.u_sync.cfg_o, flight_before[2], "a");
        source_moved(b_before !== dut.u_set_b.u_sync.cfg_o, flight_before[3], "b");
    end

    // Host access tasks
    reg [15:0] rd;
    integer    ack_ns;

    task wr(input [17:0] addr, input [15:0] d);
        begin
            vme_cycle(1, {SLOT, addr}, d, rd, ack_ns);
            check(ack_ns <= BOUND_NS, "write acknowledge bound");
        end
    endtask

    task rd_expect(input [17:0] addr, input [15:0] d);
        begin
            vme_cycle(0, {SLOT, addr}, 0, rd, ack_ns);
            check(ack_ns <= BOUND_NS, "read acknowledge bound");
            if (rd !== d) begin
                $display("FAIL %0t read %h gave %h, expected %h", $time, addr, rd, d);
                errors = errors + 1;
            end
        end
    endtask

    task wait_state(input [3:0] s, input integer limit_us);
        realtime t0;
        begin
            t0 = $realtime;
            while (dut.u_seq.state !== s && $realtime - t0 < limit_us * 1000.0) @(posedge clk_osc);
            if (dut.u_seq.state !== s) begin
                $display("FAIL %0t sequencer stuck in state %0d waiting for %0d", $time, dut.u_seq.state, s);
                errors = errors + 1;
            end
        end
    endtask

    // State trace
    reg [3:0] state_last = 0;
    always @(posedge clk_osc)
        if (dut.u_seq.state != state_last) begin
            state_last = dut.u_seq.state;
            $display("%0t state %0d ref_osc %b clock_ok %b lock %b", $time, state_last,
                     dut.u_seq.ref_osc, dut.u_seq.clock_ok, pll_lock);
        end

    // First cycle after a domain comes back
    reg [3:0]  down_last = 4'hF;
    integer    hit_read = 0;
    integer    hit_write = 0;
    integer    target_dom = 0;
    reg [17:0] target_addr = 0;
    reg [15:0] target_value = 0;
    reg [15:0] target_mask = 0;
    reg [15:0] read_expect = 0;
    integer    dropped_seen = 0;

    // Cycle numbers of the domain coming back and of the accesses after it
    integer cycle = 0;
    integer fall_cycle = -1;
    integer first_after = -1;
    integer last_request = -1;
    integer period = 17;

    always @(posedge clk_osc) begin
        cycle = cycle + 1;
        if (down_last[target_dom] && !dut.down[target_dom])
            fall_cycle = cycle;
        if ((dut.u_regs.bus_re || dut.u_regs.bus_we) && dut.u_regs.bus_addr == target_addr) begin
            if (dut.u_regs.bus_we) begin
                if (!dut.u_regs.is_down) target_value = dut.u_regs.bus_wdata & target_mask;
                else dropped_seen = dropped_seen + 1;
            end
            read_expect = dut.u_regs.is_down ? 16'hDEAD : target_value;
            if (down_last[target_dom] && !dut.down[target_dom]) begin
                if (dut.u_regs.bus_re) hit_read = hit_read + 1;
                else                   hit_write = hit_write + 1;
            end
            if (fall_cycle >= 0 && first_after < 0 && cycle >= fall_cycle)
                first_after = cycle;
            if (last_request >= 0 && cycle - last_request < 40)
                period = cycle - last_request;
            last_request = cycle;
        end
        down_last = dut.down;
    end

    // Reset a domain again and again, and aim the stream of accesses so that one of
    // them reaches the register file in the first cycle the domain is up: after each
    // try the stream starts earlier by the distance it missed by.
    task first_cycle(input integer dom, input [17:0] addr, input [15:0] mask, input [3:0] trigger);
        integer k, tries, delay, miss;
        reg [15:0] v;
        reg        write;
        reg        first_write;
        begin
            target_dom  = dom;
            target_addr = addr;
            target_mask = mask;
            vme_cycle(0, {SLOT, addr}, 0, rd, ack_ns);
            target_value = rd;
            hit_read  = 0;
            hit_write = 0;
            dropped_seen = 0;
            tries = 0;
            delay = 0;
            first_write = 0;
            for (k = 0; k < 60 && (hit_read == 0 || hit_write == 0); k = k + 1) begin
                tries = tries + 1;
                wr(18'h007, 16'd1 << dom);
                wait_state(trigger, 2000);
                fall_cycle  = -1;
                first_after = -1;
                repeat (delay) @(posedge clk_osc);
                write = first_write;
                while (dut.u_seq.state != S_RUN || dut.down[dom]) begin
                    v = $random;
                    vme_cycle(write, {SLOT, addr}, write ? v : 16'h0000, rd, ack_ns);
                    check(ack_ns <= BOUND_NS, "acknowledge bound near a reset");
                    if (!write && rd !== read_expect) begin
                        $display("FAIL %0t read %h near a reset gave %h, expected %h", $time, addr, rd, read_expect);
                        errors = errors + 1;
                    end
                    write = !write;
                end
                repeat (2) begin
                    vme_cycle(0, {SLOT, addr}, 0, rd, ack_ns);
                    check(rd === read_expect, "read after a reset");
                end
                // aim the next try
                miss = first_after >= 0 ? first_after - fall_cycle : period / 2;
                if (miss == 0)
                    first_write = !first_write;
                delay = delay - miss;
                while (delay < 0) delay = delay + period;
                if (miss == 0 || k % 8 == 7)
                    delay = delay + period / 3;
            end
            $display("domain %0d: first-cycle read %0d, write %0d after %0d resets, %0d writes dropped",
                     dom, hit_read, hit_write, tries, dropped_seen);
            check(hit_read > 0 && hit_write > 0, "no access in the first cycle after the reset");
        end
    endtask

    // Time from a write's DTACK to its value in the fast domain
    realtime cfg_latency_max = 0;

    task timed_setting(input [17:0] addr, input [15:0] d, input integer dom);
        realtime t0;
        reg      seen;
        begin
            seen = 0;
            fork
                wr(addr, d);
                begin
                    @(posedge clk_osc);
                    while (!(dut.u_regs.bus_we && dut.u_regs.bus_addr == addr)) @(posedge clk_osc);
                    t0 = $realtime;
                    while (!seen && $realtime - t0 < 5000) begin
                        #1;
                        case (dom)
                            0: seen = cfg_ll[35 +: 7] == d[6:0];
                            1: seen = cfg_lr[119 +: 7] == d[6:0];
                            2: seen = cfg_a[17:3] == d[14:0];
                            default: seen = cfg_b[8:1] == d[7:0];
                        endcase
                    end
                end
            join
            if ($realtime - t0 > cfg_latency_max) cfg_latency_max = $realtime - t0;
            check(seen, "setting did not reach its domain");
        end
    endtask

    integer i;

    // Register outcomes
    // The PHASE, LOSS_TIME, PHASE_SEEN, BANK and LOAD outcomes that the interface
    // specifies, run with the design's parameter loader in place of the model (+outcomes).
    reg [15:0] state_writes = 0;
    reg [15:0] seq_word;

    always @(posedge clk_osc)
        if (!rst_osc && dut.u_regs.bus_we && dut.u_regs.bus_addr == 18'h018)
            state_writes[dut.u_seq.state] = 1'b1;

    task read_word(input [17:0] addr, output [15:0] d);
        begin
            vme_cycle(0, {SLOT, addr}, 0, d, ack_ns);
            check(ack_ns <= BOUND_NS, "read acknowledge bound");
        end
    endtask

    task wait_load(input [3:0] number, input [8*40-1:0] what);
        integer k;
        reg [15:0] status;
        reg        done;
        begin
            status = 16'hDEAD;
            done   = 0;
            for (k = 0; k < 400 && !done; k = k + 1) begin
                repeat (20) @(posedge clk_osc);
                read_word(18'h312, status);
                done = status != 16'hDEAD && status[5:2] == number && !status[6];
            end
            if (!done) begin
                $display("FAIL %0t %0s: ARRAY_STAT reads %h, load done number %0d expected", $time, what,
                         status, number);
                errors = errors + 1;
            end
        end
    endtask

    task sysreset(input [3:0] crate);
        begin
            crate_pin = crate;
            vme_sysreset_n = 0;
            repeat (4) @(posedge clk_osc);
            vme_sysreset_n = 1;
            wait_state(S_POR, 5);
            wait_state(S_RUN, 2000);
            wr(18'h021, 16'd20);
        end
    endtask

    task register_outcomes;
        integer k, writes, started;
        reg [15:0] value, losses;
        reg        lost;
        begin
            wr(18'h021, 16'd20);

            // PHASE: a write that sets bit 0 or 1 is ignored, so the next relock still
            // keeps divider phase 0 on both sides
            rd_expect(18'h023, 16'h0000);
            for (k = 1; k < 4; k = k + 1) begin
                wr(18'h023, k);
                rd_expect(18'h023, 16'h0000);
            end
            wr(18'h007, 16'h0001);
            wait_state(S_DOWN, 10);
            wait_state(S_RUN, 2000);
            read_word(18'h005, value);
            if (value[9:8] !== 2'b00) begin
                $display("FAIL %0t PHASE: divider phases %b kept after writes of 1 to 3", $time, value[9:8]);
                errors = errors + 1;
            end

            // LOSS_TIME: a value below 5 stores 5, and the running bunch clock is not lost
            wr(18'h020, 16'd5);
            rd_expect(18'h020, 16'd5);
            wr(18'h020, 16'd6);
            rd_expect(18'h020, 16'd6);
            lost = 0;
            for (k = 4; k >= 0 && !lost; k = k - 1) begin
                read_word(18'h011, losses);
                wr(18'h020, k);
                rd_expect(18'h020, 16'd5);
                for (i = 0; i < 800 && dut.u_seq.state == S_RUN; i = i + 1) @(posedge clk_osc);
                read_word(18'h011, value);
                if (dut.u_seq.state != S_RUN || value != losses) begin
                    $display("FAIL %0t LOSS_TIME written %0d: running bunch clock counted as lost (LOSSES %0d to %0d)",
                             $time, k, losses, value);
                    errors = errors + 1;
                    lost = 1;
                end
            end
            wr(18'h020, 16'd20);
            wait_state(S_RUN, 2000);
            rd_expect(18'h020, 16'd20);

            // PHASE_SEEN: the figure of the first lock, not taken by the host
            rd_expect(18'h018, 16'hA323);

            // writes in every state of a resume on the bunch clock are ignored, with the link
            // probe one step on (4), where a taken write would move the figure
            probe_l = 3'b110;
            state_writes = 0;
            wr(18'h007, 16'h0001);
            wait_state(S_DOWN, 10);
            // A write started late in state 12 could land in state 15, so the last one
            // starts early in 12
            while (dut.u_seq.state < S_CONFIG)
                wr(18'h018, 16'h0000);
            if (dut.u_seq.state == S_CONFIG)
                wr(18'h018, 16'h0000);
            wait_state(S_RUN, 2000);
            $display("PHASE_SEEN written during a resume in states %b (bit n for state n)", state_writes);
            check(state_writes[1] && state_writes[3] && state_writes[12] && !state_writes[15],
                  "PHASE_SEEN writes reached the resume's states");
            rd_expect(18'h018, 16'hA324);

            // writes in holdover on the oscillator are ignored, with the link probe one
            // step back (2)
            probe_l = 3'b011;
            bunch_on = 0;
            wait_state(S_HOLD, 500);
            state_writes = 0;
            for (k = 0; k < 20; k = k + 1)
                wr(18'h018, 16'h0000);
            check(state_writes == 16'h0040 && dut.u_seq.ref_osc, "PHASE_SEEN writes in holdover");
            bunch_on = 1;
            wait_state(S_RUN, 2000);
            rd_expect(18'h018, 16'hA322);

            // a write in state 15 on the bunch clock takes the running positions (4 and 2)
            probe_l = 3'b110;
            repeat (10) @(posedge clk_osc);
            wr(18'h018, 16'h0000);
            rd_expect(18'h018, 16'hAC22);
            probe_l = 3'b010;
            wr(18'h018, 16'h0000);
            rd_expect(18'h018, 16'hAB22);

            // BANK written with the other bank while a load into it runs: the bank in use
            // changes only after the load, at the next crossing boundary
            wait_load(4'd1, "preset copy at power-up");
            rd_expect(18'h312, 16'h0105);
            swap_in_load = 0;
            wr(18'h303, 16'h0010);
            wait (loader_busy === 1'b1);
            wr(18'h302, 16'h0001);
            wait_load(4'd2, "load into bank 1");
            repeat (40) @(posedge clk_osc);
            check(swap_in_load == 1, "BANK write reached the array domain during the load");
            rd_expect(18'h312, 16'h010B);
            $display("swap during a load: %0d bank changes during the load, %0d late", swap_during_load, swap_late);
            check(swap_during_load == 0 && swap_late == 0, "swap waits for the load");

            // a third load, so that the array domain's done number is 3
            wr(18'h303, 16'h0000);
            wait_load(4'd3, "load into bank 0");

            // Load number across an array reset alone: kept, nothing loaded again
            writes  = bank_writes;
            started = loads_started;
            wr(18'h007, 16'h0004);
            wait_state(S_DOWN, 10);
            wait_state(S_RUN, 2000);
            repeat (400) @(posedge clk_a);
            rd_expect(18'h312, 16'h010F);
            check(bank_writes == writes && loads_started == started, "no load after an array reset alone");

            // SYSRESET* on an unmapped address clears the LOAD number and the load done
            // number together: no load until LOAD is written
            writes  = bank_writes;
            started = loads_started;
            sysreset(4'd9);
            repeat (400) @(posedge clk_a);
            $display("SYSRESET* with load done number 3: %0d loads started, %0d bank writes",
                     loads_started - started, bank_writes - writes);
            check(bank_writes == writes && loads_started == started, "no load after SYSRESET* before a LOAD write");
            rd_expect(18'h303, 16'h0000);
            rd_expect(18'h312, 16'h0101);
            writes = bank_writes;
            wr(18'h303, 16'h0010);
            wait_load(4'd1, "first LOAD after SYSRESET*");
            check(bank_writes > writes, "first LOAD after SYSRESET* writes the bank");

            // and on a mapped address the preset copy, number 1, runs in full
            writes  = bank_writes;
            started = loads_started;
            sysreset(CRATE);
            wait_load(4'd1, "preset copy after SYSRESET*");
            $display("SYSRESET* with load done number 1 and a preset: %0d loads started, %0d bank writes",
                     loads_started - started, bank_writes - writes);
            check(loads_started == started + 1 && bank_writes > writes, "the preset copy alone runs after SYSRESET*");
        end
    endtask

    integer load_count;
    integer ack_wr_kept, ack_rd_kept;
    reg [15:0] v16;
    realtime t_loss;

    initial begin
        $timeformat(-9, 0, " ns", 10);

        // Power-up: oscillator first, then the bunch clock once it has been seen
        wait_state(S_HOLD, 200);
        check(dcsc_sel == 1, "holdover on the oscillator");
        check(!rst_tx && rst_ll && rst_lr && rst_a, "holdover resets");
        wait_state(S_RUN, 500);
        check(dcsc_sel == 0, "running on the bunch clock");
        repeat (3) @(posedge clk_osc);
        check(traffic_a && traffic_b, "traffic enabled");
        check(cfg_a[890:883] == {3'd4 + CRATE[2:1], 1'b0, 4'd1}, "preset load command");
        repeat (200) @(posedge clk_a);
        check(done_seq == 1 && loads == 1, "preset load completed once");

        if (real_loader) begin
            register_outcomes;
            errors = errors + bus_errors;
            if (errors == 0) $display("PASS tb_host outcomes");
            else             $display("FAIL tb_host outcomes: %0d errors", errors);
            $finish;
        end

        // Board registers
        rd_expect(18'h000, 16'h7A55);
        rd_expect(18'h001, 16'h0100);
        rd_expect(18'h002, {7'd0, CRATE, SLOT});
        wr(18'h003, 16'hA5C3);
        rd_expect(18'h003, 16'hA5C3);
        rd_expect(18'h004, {8'd0, 1'b1, 1'b1, 1'b0, 1'b0, S_RUN});
        rd_expect(18'h012, 16'd2);

        // Arrival lag and the spy's bunch crossing
        rd_expect(18'h307, 16'h0001);
        wr(18'h307, 16'hFFEA);
        rd_expect(18'h307, 16'h002A);
        repeat (20) @(posedge clk_osc);
        check(cfg_a[913:908] == 6'h2A, "arrival lag in the array domain");
        rd_expect(18'h314, 16'h0BC5);
        check(dut.u_regs.retries > 0, "divider phase retried");

        // Settings reach the fast domains in their places
        wr(18'h105, 16'h007F);
        wr(18'h211, 16'h0055);
        wr(18'h120, 16'h0000);
        wr(18'h301, 16'h7FFF);
        wr(18'h300, 16'h0005);
        wr(18'h380, 16'h0ABC);
        wr(18'h3C7, 16'h0123);
        wr(18'h306, 16'h0FED);
        wr(18'h401, 16'h00C8);
        wr(18'h402, 16'h0005);
        repeat (40) @(posedge clk_osc);
        check(cfg_ll[35 +: 7] == 7'h7F && cfg_ll[0 +: 7] == 7'h01, "ll link settings");
        check(cfg_lr[119 +: 7] == 7'h55, "lr link settings");
        check(cfg_ll[130] == 1'b0 && cfg_ll[129:126] == 4'd1, "ll auto-train and retrain");
        check(cfg_a[2:0] == 3'd5 && cfg_a[17:3] == 15'h7FFF, "ring offset and seed threshold");
        check(cfg_a[18 +: 12] == 12'hABC && cfg_a[18 + 71 * 12 +: 12] == 12'h123, "tower thresholds");
        check(cfg_a[906:895] == 12'hFED, "start crossing");
        check(cfg_b == {3'd0, 3'd5, 8'hC8, 1'b0}, "bunch settings");
        rd_expect(18'h105, 16'h007F);
        rd_expect(18'h3C7, 16'h0123);
        rd_expect(18'h380, 16'h0ABC);

        for (i = 0; i < 24; i = i + 1) begin
            timed_setting(18'h105, 16'h0011 + i, 0);
            timed_setting(18'h211, 16'h0022 + i, 1);
            timed_setting(18'h301, 16'h0100 + i, 2);
            timed_setting(18'h401, 16'h0040 + i, 3);
        end
        wr(18'h105, 16'h007F);
        wr(18'h211, 16'h0055);
        wr(18'h301, 16'h7FFF);
        wr(18'h401, 16'h00C8);

        // Writes at the closest spacing that the slave allows, from a master that
        // starts the next cycle 50 ns after it raised DS0*, each read back at once.
        // A retrain launches a copy of its own just before some of them. These cycles
        // wait for the previous DTACK* release, so they stay out of the figures.
        ack_wr_kept = ack_max_wr;
        ack_rd_kept = ack_max_rd;
        for (i = 0; i < 12; i = i + 1) begin
            setup_ns = 0;
            hold_ns  = 0;
            high_ns  = 50;
            wr(18'h220, 16'h8010);
            wr(18'h200 + i, {9'd0, i[3:0], 3'b011});
            wr(18'h381 + 5 * i, 16'h0300 + i);
            wr(18'h301, 16'h0400 + i);
            wr(18'h403, {13'd0, i[2:0]});
            high_ns  = -1;
            rd_expect(18'h403, {13'd0, i[2:0]});
            high_ns  = 50;
            wr(18'h200 + i, {9'd0, i[3:0], 3'b101});
            high_ns  = -1;
            rd_expect(18'h200 + i, {9'd0, i[3:0], 3'b101});
            rd_expect(18'h381 + 5 * i, 16'h0300 + i);
            rd_expect(18'h301, 16'h0400 + i);
        end
        setup_ns   = 35;
        hold_ns    = 30;
        ack_max_wr = ack_wr_kept;
        ack_max_rd = ack_rd_kept;
        repeat (40) @(posedge clk_osc);
        check(cfg_lr[7 * 11 +: 7] == {4'd11, 3'b101} && cfg_lr[129:126] == dut.u_set_lr.retrain,
              "right settings after the fast writes");
        check(cfg_a[17:3] == 15'h040B && cfg_a[18 + 12 * 56 +: 12] == 12'h30B,
              "array settings after the fast writes");
        check(cfg_b[14:12] == 3'd3, "bunch settings after the fast writes");
        rd_expect(18'h220, {11'd0, 1'b1, dut.u_set_lr.retrain});
        wr(18'h301, 16'h7FFF);

        // Status words
        rd_expect(18'h140 + 2 * 7, {2'd0, 7'd7, 4'd7, 3'b101});
        rd_expect(18'h141 + 2 * 7, 16'h1007);
        rd_expect(18'h241 + 2 * 17, 16'h2011);
        rd_expect(18'h310, 16'h1111);
        rd_expect(18'h313, 16'h3333);
        rd_expect(18'h410, 16'hBCDE);
        rd_expect(18'h411, 16'h000A);
        rd_expect(18'h412, 16'h2345);
        rd_expect(18'h413, 16'h0001);
        rd_expect(18'h415, 16'h0027);

        // Memory windows
        for (i = 0; i < 4; i = i + 1) begin
            wr(18'h01000 + i * 170, 16'h5000 + i);
            wr(18'h10000 + i * 300, 16'h6000 + i);
            wr(18'h20000 + i * 300, 16'h7000 + i);
        end
        for (i = 0; i < 4; i = i + 1) begin
            rd_expect(18'h01000 + i * 170, 16'h5000 + i);
            rd_expect(18'h10000 + i * 300, 16'h6000 + i);
            rd_expect(18'h20000 + i * 300, spy_word(i * 300));
        end
        rd_expect(18'h3FFFF, 16'h0000);

        // the same with the address changing together with DS0*
        setup_ns = 0;
        for (i = 0; i < 4; i = i + 1) begin
            wr(18'h10000 + i * 257, 16'h6100 + i);
            rd_expect(18'h20000 + i * 257, spy_word(i * 257));
        end
        for (i = 0; i < 4; i = i + 1)
            rd_expect(18'h10000 + i * 257, 16'h6100 + i);
        setup_ns = 35;

        // Array-domain reset: settings cleared in the domain, then resent unchanged;
        // accesses during the reset complete at once
        wr(18'h006, 16'h00FF);
        wr(18'h010, 16'h0000);
        wr(18'h007, 16'h0004);
        wait_state(S_DOWN, 10);
        repeat (4) @(posedge clk_a);
        check(rst_a && !cfg_valid_a && cfg_a == 0, "array settings cleared in reset");
        rd_expect(18'h301, 16'hDEAD);
        rd_expect(18'h010 + 18'h2F0, 16'hDEAD);
        wr(18'h301, 16'h1234);
        wr(18'h01005, 16'h1234);
        wr(18'h10005, 16'h1234);
        rd_expect(18'h000, 16'h7A55);
        rd_expect(18'h006, 16'h0014);
        rd_expect(18'h010, 16'd3);
        wait_state(S_RUN, 500);
        check(cfg_valid_a && cfg_a[17:3] == 15'h7FFF && cfg_a[18 +: 12] == 12'hABC,
              "array settings resent after its reset");
        check(loads == 1, "preset load repeated after it had completed");
        check(cfg_a[913:908] == 6'h2A, "arrival lag kept across the array reset");
        rd_expect(18'h301, 16'h7FFF);
        rd_expect(18'h01005, 16'h0000);
        rd_expect(18'h10005, 16'h0000);

        // Array clock stopped behind the sequencer's back. The first write leaves at
        // once and its copy hangs, the second waits in the buffer, and meanwhile the
        // array block answers as if down. The waiting write goes through once the
        // clock runs again.
        wr(18'h006, 16'h00FF);
        wr(18'h010, 16'h0000);
        wait_allowed = 1;
        a_on = 0;
        wr(18'h301, 16'h0AAA);
        wr(18'h301, 16'h0BBB);
        check(dut.set_wait === 4'b0100, "second write waits while the copy hangs");
        rd_expect(18'h301, 16'hDEAD);
        rd_expect(18'h10005, 16'hDEAD);
        wr(18'h300, 16'h0003);
        rd_expect(18'h003, 16'hA5C3);
        rd_expect(18'h006, 16'h0014);
        rd_expect(18'h010, 16'd1);
        a_on = 1;
        repeat (40) @(posedge clk_osc);
        wait_allowed = 0;
        check(dut.set_wait === 4'b0000, "waiting write left once the clock runs");
        check(cfg_a[17:3] == 15'h0BBB && cfg_a[2:0] == 3'd5, "waiting write in the array domain");
        rd_expect(18'h301, 16'h0BBB);
        rd_expect(18'h300, 16'h0005);
        wr(18'h301, 16'h7FFF);

        // Accesses in the first cycle after each domain's reset ends
        first_cycle(0, 18'h105, 16'h007F, S_START);
        first_cycle(1, 18'h211, 16'h007F, S_START);
        first_cycle(2, 18'h301, 16'h7FFF, S_START);
        first_cycle(3, 18'h401, 16'h00FF, S_TX);
        repeat (60) @(posedge clk_osc);
        check(cfg_ll[35 +: 7] == dut.u_set_ll.links[35 +: 7], "ll setting after the reset test");
        check(cfg_a[17:3] == dut.u_set_a.seed_threshold, "a setting after the reset test");
        check(cfg_b[8:1] == dut.u_set_b.accept_latency, "b setting after the reset test");

        // BCR slip: a new start, traffic stays on
        wait (bcn == 12'd20);
        @(negedge clk_b) bcr_pin = 1;
        @(negedge clk_b) bcr_pin = 0;
        wait (dut.u_seq.state != S_RUN);
        for (i = 0; i < 400 && dut.u_seq.state != S_RUN; i = i + 1) begin
            @(posedge clk_osc);
            check(traffic_a && !rst_a, "traffic stopped by a restart");
        end
        check(dut.u_seq.state == S_RUN, "back to running after a restart");

        // Clock loss and return, with a LOCK that never falls
        never_fall = 1;
        wr(18'h011, 16'h0000);
        wr(18'h012, 16'h0000);
        #333;
        bunch_on = 0;
        t_loss = $realtime;
        wait (dut.u_seq.state == S_DOWN);
        $display("clock loss seen after %0.0f ns", $realtime - t_loss);
        repeat (2) @(posedge clk_osc);
        check(rst_ll && rst_lr && rst_a, "fast domains held in reset after the loss");
        rd_expect(18'h000, 16'h7A55);
        rd_expect(18'h105, 16'hDEAD);
        wait_state(S_HOLD, 500);
        check(dcsc_sel == 1 && !rst_tx && rst_ll && rst_lr && rst_a, "holdover state");
        rd_expect(18'h011, 16'd1);
        rd_expect(18'h401, 16'hDEAD);
        repeat (300) @(posedge clk_osc);
        bunch_on = 1;
        wait_state(S_RUN, 1000);
        check(dcsc_sel == 0, "back on the bunch clock");
        rd_expect(18'h012, 16'd2);
        rd_expect(18'h105, {9'd0, dut.u_set_ll.links[35 +: 7]});
        never_fall = 0;

        // Clock loss with the lock following the reference
        // LOCK falls within a reference period and sends the sequencer to state 1 at once,
        // but the loss decides the count: state 1 again on the oscillator with the bunch
        // domain reset, counted in LOSSES and not in UNLOCKS.
        wr(18'h013, 16'h0000);
        wr(18'h006, 16'h00FF);
        bunch_on = 0;
        t_loss = $realtime;
        wait_state(S_DOWN, 10);
        $display("lock following the lost clock acted on after %0.0f ns", $realtime - t_loss);
        for (i = 0; i < 40 && !dut.u_seq.ref_osc; i = i + 1) @(posedge clk_osc);
        $display("clock loss with the lock following seen after %0.0f ns", $realtime - t_loss);
        repeat (3) @(posedge clk_osc);
        check(dut.u_seq.ref_osc && dut.u_seq.state == S_DOWN && rst_b, "lost clock with LOCK low not taken as a loss");
        repeat (30) @(posedge clk_osc);
        check(dut.u_regs.unlocks == 0 && dut.u_regs.losses == 2, "lost clock counted in UNLOCKS");
        check(dut.u_regs.sticky == 8'h40, "lost clock not in STICKY 6 alone");
        wait_state(S_HOLD, 500);
        bunch_on = 1;
        wait_state(S_RUN, 1000);
        rd_expect(18'h011, 16'd2);
        rd_expect(18'h013, 16'd0);

        // A loss in state 1 on the bunch clock starts state 1 again on the oscillator
        wr(18'h007, 16'h0001);
        wait_state(S_DOWN, 10);
        repeat (20) @(posedge clk_osc);
        check(!dut.u_seq.ref_osc, "RESET write kept the reference");
        bunch_on = 0;
        t_loss = $realtime;
        for (i = 0; i < 40 && !dut.u_seq.ref_osc; i = i + 1) @(posedge clk_osc);
        $display("clock loss in state 1 seen after %0.0f ns", $realtime - t_loss);
        check(dut.u_seq.ref_osc && dut.u_seq.state == S_DOWN, "clock loss in state 1 not seen");
        repeat (3) @(posedge clk_osc);
        check(rst_b && dut.u_regs.losses == 3, "clock loss in state 1: bunch domain reset and LOSSES");
        wait_state(S_HOLD, 500);
        bunch_on = 1;
        wait_state(S_RUN, 1000);

        // A short LOCK low with the clock present is acted on at once, and counted in
        // UNLOCKS once LOSS_TIME + 4 cycles (20 + 4) have passed without a loss
        wr(18'h006, 16'h00FF);
        repeat (20) @(posedge clk_osc);
        lock_drop = 1;
        repeat (2) @(posedge clk_osc);
        lock_drop = 0;
        for (i = 0; i < 100 && dut.u_seq.state == S_RUN; i = i + 1) @(posedge clk_osc);
        $display("short LOCK low acted on after %0d cycles", i);
        check(i <= 3 && dut.u_seq.state == S_DOWN && !dut.u_seq.ref_osc, "short LOCK low not acted on at once");
        check(dut.u_regs.unlocks == 0, "lock loss counted before the loss window");
        repeat (30) @(posedge clk_osc);
        check(dut.u_regs.unlocks == 1 && dut.u_regs.losses == 3, "lock loss counted in UNLOCKS");
        check(dut.u_regs.sticky == 8'h80, "lock loss not in STICKY 7 alone");
        wait_state(S_RUN, 1000);

        // Link clock stopped: seen within 300 ns, and the sequencer then resets the
        // serializers at the entry to state 1 without waiting for their answer
        lr_on = 0;
        lr_stop_at = $realtime;
        for (i = 0; i < 100 && !dut.u_seq.link_stopped; i = i + 1) @(posedge clk_osc);
        $display("link clock seen stopped %0.0f ns after it stopped", $realtime - lr_stop_at);
        check(dut.u_seq.link_stopped && $realtime - lr_stop_at <= 300, "stopped link clock not seen within 300 ns");
        wr(18'h007, 16'h0001);
        wait_state(S_DOWN, 10);
        for (i = 0; i < 100 && !pll_rst; i = i + 1) @(posedge clk_osc);
        $display("PLL reset %0d cycles into state 1 with the link clock stopped", i);
        check(pll_rst && i <= 3, "serializers' answer awaited with the link clock stopped");
        lr_on = 1;
        wait_state(S_RUN, 1000);

        // Phase check
        // The figure is kept at the first lock on the bunch clock. A lock that comes back
        // two link positions away (5 against 3) is relocked and counted, with traffic off,
        // until it comes back one away (4).
        rd_expect(18'h018, 16'hA323);
        wr(18'h017, 16'h0000);
        probe_l = 3'b111;
        wr(18'h007, 16'h0001);
        for (i = 0; i < 40000 && dut.u_regs.phase_retries != 16'd2; i = i + 1) @(posedge clk_osc);
        check(dut.u_regs.phase_retries == 16'd2, "phase check failed and counted");
        check(!traffic_a && !traffic_b && dut.u_seq.state <= S_LOCK, "traffic off while the check fails");
        probe_l = 3'b110;
        wait_state(S_RUN, 1000);
        rd_expect(18'h017, 16'd2);
        rd_expect(18'h018, 16'hA324);

        // the same on the array side, three positions from its figure
        probe_l = 3'b010;
        probe_a = 3'b111;
        wr(18'h007, 16'h0004);
        for (i = 0; i < 40000 && dut.u_regs.phase_retries != 16'd3; i = i + 1) @(posedge clk_osc);
        check(dut.u_regs.phase_retries == 16'd3, "phase check failed and counted");
        probe_a = 3'b001;
        wait_state(S_RUN, 1000);
        rd_expect(18'h017, 16'd3);
        rd_expect(18'h018, 16'hA313);

        // One step each in opposite directions puts the PLLs too far apart
        probe_l = 3'b110;
        probe_a = 3'b001;
        wr(18'h007, 16'h0001);
        for (i = 0; i < 40000 && dut.u_regs.phase_retries != 16'd4; i = i + 1) @(posedge clk_osc);
        check(dut.u_regs.phase_retries == 16'd4, "phase check failed on the PLLs apart");
        probe_l = 3'b010;
        probe_a = 3'b011;
        wait_state(S_RUN, 1000);
        rd_expect(18'h017, 16'd4);

        // A write takes the running lock's positions as the figure, and the next lock
        // is checked against them
        probe_l = 3'b101;
        probe_a = 3'b111;
        repeat (10) @(posedge clk_osc);
        wr(18'h018, 16'h0000);
        rd_expect(18'h018, 16'hDE23);
        wr(18'h007, 16'h0001);
        wait_state(S_DOWN, 10);
        wait_state(S_RUN, 1000);
        rd_expect(18'h017, 16'd4);
        rd_expect(18'h018, 16'hDE56);

        // Phase not recovered
        // With the limit at 3 the board keeps relocking after the third failed check in
        // a row and sets SEQ bit 9, which the next passing check clears.
        rd_expect(18'h019, 16'h0010);
        wr(18'h019, 16'h0003);
        rd_expect(18'h019, 16'h0003);
        probe_l = 3'b011;
        wr(18'h007, 16'h0001);
        for (i = 0; i < 40000 && dut.u_regs.phase_retries != 16'd6; i = i + 1) @(posedge clk_osc);
        check(dut.u_regs.phase_retries == 16'd6 && !dut.u_seq.phase_fault, "no fault after two failed checks");
        rd_expect(18'h019, 16'h0203);
        for (i = 0; i < 40000 && dut.u_regs.phase_retries != 16'd7; i = i + 1) @(posedge clk_osc);
        check(dut.u_regs.phase_retries == 16'd7 && dut.u_seq.phase_fault, "fault after three failed checks");
        read_word(18'h004, seq_word);
        check(seq_word[9], "SEQ bit 9 set after three failed checks");
        rd_expect(18'h019, 16'h0303);
        for (i = 0; i < 40000 && dut.u_regs.phase_retries != 16'd8; i = i + 1) @(posedge clk_osc);
        check(dut.u_regs.phase_retries == 16'd8 && dut.u_seq.phase_fault, "still relocking past the limit");
        check(!traffic_a && !traffic_b && dut.u_seq.state <= S_LOCK, "traffic off past the limit");
        probe_l = 3'b101;
        wait_state(S_RUN, 1000);
        read_word(18'h004, seq_word);
        check(!seq_word[9] && !dut.u_seq.phase_fault, "SEQ bit 9 cleared by a passing check");
        rd_expect(18'h019, 16'h0003);
        rd_expect(18'h017, 16'd8);

        // Another slot's cycles are ignored
        vme_other({5'd10, 18'h000});

        // SYSRESET* with an unmapped address (crate 9): no preset, SEQ bit 8, and the
        // frames held until the host has loaded a bank and swapped it in
        load_count = loads;
        crate_pin = 4'd9;
        vme_sysreset_n = 0;
        repeat (4) @(posedge clk_osc);
        vme_sysreset_n = 1;
        wait_state(S_POR, 5);
        wait_state(S_RUN, 1000);
        repeat (200) @(posedge clk_a);
        check(loads == load_count && cfg_a[886:883] == 4'd0, "no preset load for an unmapped address");
        check(cfg_a[907], "frames held without a parameter set");
        rd_expect(18'h002, {7'd0, 4'd9, SLOT});
        rd_expect(18'h307, 16'h0001);
        rd_expect(18'h004, {7'd0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, S_RUN});
        wr(18'h302, 16'h0001);
        repeat (20) @(posedge clk_osc);
        check(cfg_a[882] && cfg_a[907], "frames still held after a swap to a bank never loaded");
        wr(18'h303, 16'h0000);
        repeat (200) @(posedge clk_a);
        check(loads == load_count + 1 && cfg_a[907], "frames still held after a load without a swap");
        rd_expect(18'h312, 16'h0107);
        wr(18'h302, 16'h0000);
        repeat (20) @(posedge clk_osc);
        check(!cfg_a[882] && !cfg_a[907], "frames released by the swap to the loaded bank");
        wr(18'h007, 16'h0004);
        wait_state(S_DOWN, 10);
        wait_state(S_RUN, 500);
        check(cfg_valid_a && !cfg_a[907], "release kept across an array reset");
        rd_expect(18'h004, {7'd0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, S_RUN});

        // The mapped address again at the next SYSRESET*: its preset, bit 8 clear
        crate_pin = CRATE;
        vme_sysreset_n = 0;
        repeat (4) @(posedge clk_osc);
        vme_sysreset_n = 1;
        wait_state(S_POR, 5);
        wait_state(S_RUN, 1000);
        repeat (200) @(posedge clk_a);
        check(cfg_a[890:883] == {3'd4 + CRATE[2:1], 1'b0, 4'd1} && !cfg_a[907],
              "preset load after the address changed back");
        rd_expect(18'h004, {8'd0, 1'b1, 1'b1, 1'b0, 1'b0, S_RUN});

        $display("%0d VME cycles, acknowledge at most %0d ns for writes, %0d ns for reads (bound %0d), DTACK release at most %0d ns",
                 cycles_done, ack_max_wr, ack_max_rd, BOUND_NS, release_max_ns);
        $display("setting to fast domain at most %0.0f ns", cfg_latency_max);
        $display("%0d requests checked for the memory address taken from the pins", memory_requests);
        $display("%0d requests checked against waiting settings writes, closest after a write %0d cycles, longest wait %0d cycles, %0d settings changes",
                 set_requests, spacing_min, wait_max, set_moves);
        $display("%0d lock checks, %0d divider resyncs on the left", lock_checks, phase_tries);
        $display("%0d resets checked against the serializers' answer, %0d edge-clock releases",
                 quiet_checks, release_checks);
        check(lock_checks >= 5, "lock checks");
        errors = errors + bus_errors;
        if (errors == 0) $display("PASS tb_host");
        else             $display("FAIL tb_host: %0d errors", errors);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL tb_host: time limit");
        $finish;
    end

endmodule
