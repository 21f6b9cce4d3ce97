// Oscillator-domain control: VME slave, registers, clock monitor, sequencer, the
// settings of every fast domain with their crossings, the status crossings and the
// reset synchronizers. The top level connects the fast-domain ends and the pins.
module host_top #(
    parameter TICK         = 40,
    parameter PLL_RESET_US = 1000,
    parameter TIMEOUT_US   = 50000,
    parameter POR_CYCLES   = 255,
    // pile-up level and bin edges 1 to 7 at 6 (e - 1) after SYSRESET*
    parameter [5:0]  PU_LEVEL = 6'd0,
    parameter [41:0] PU_EDGES = 42'd0
) (
    // oscillator domain
    input  wire         clk_osc,
    output wire         rst_osc,
    input  wire [4:0]   ga_slot,
    input  wire [3:0]   ga_crate,
    output wire [4:0]   led,

    // VME
    input  wire [23:1]  vme_a,
    input  wire         vme_ds0_n,
    input  wire         vme_write_n,
    input  wire         vme_sysreset_n,
    output wire         vme_dtack_oe,
    input  wire [15:0]  vme_d_in,
    output wire [15:0]  vme_d_out,
    output wire         vme_d_oe,
    output wire         vme_buf_dir,
    output wire         vme_buf_oe_n,

    // clocking primitives
    output wire         dcsc_sel,
    output wire         dcsc_modesel,
    output wire         pll_rst,
    output wire         eclk_stop_l,
    output wire         eclk_stop_r,
    output wire         cdiv_rst_l,
    output wire         cdiv_rst_r,
    output wire         release_fall_l,
    output wire         release_fall_r,
    input  wire         pll_lock_l,
    input  wire         pll_lock_a,
    input  wire [2:0]   phase_probe_l,
    input  wire [2:0]   phase_probe_a,

    // left link domain
    input  wire         clk_ll,
    output wire         rst_ll,
    input  wire         load_ll,
    input  wire         div_phase_l,
    output wire [160:0] cfg_ll,
    output wire         cfg_valid_ll,
    input  wire [540:0] stat_ll,

    // right link domain and output serializers
    input  wire         clk_lr,
    output wire         rst_lr,
    output wire         rst_tx,
    output wire         tx_quiet,
    input  wire         tx_silent,
    input  wire         load_lr,
    input  wire         div_phase_r,
    output wire [160:0] cfg_lr,
    output wire         cfg_valid_lr,
    input  wire [540:0] stat_lr,

    // array domain
    input  wire         clk_a,
    output wire         rst_a,
    input  wire         load_a,
    output wire [962:0] cfg_a,
    output wire         cfg_valid_a,
    input  wire [77:0]  stat_a,
    output wire         traffic_a,

    // bunch domain
    input  wire         clk_b,
    output wire         rst_b,
    output wire [14:0]  cfg_b,
    output wire         cfg_valid_b,
    input  wire [61:0]  stat_b,
    output wire         traffic_b,

    // bunch timebase
    input  wire         b_run,
    input  wire         b_start_t,
    input  wire         b_start_done,
    input  wire         b_restart,
    input  wire [15:0]  b_bcr_errors,
    input  wire         b_clk_div,
    output wire         b_start_req,
    output wire         b_start_park,

    // memory windows
    output wire [8:0]   stg_addr,
    output wire         stg_we,
    output wire [15:0]  stg_wdata,
    input  wire [15:0]  stg_rdata,
    output wire [15:0]  mem_addr,
    output wire         mem_addr_open,
    output wire         pb_we,
    output wire [15:0]  pb_wdata,
    input  wire [15:0]  pb_rdata,
    input  wire [15:0]  spy_rdata
);

    // Power-on and VME system reset
    reg [7:0] por_count;
    wire      por_done = por_count == POR_CYCLES;
    wire      sys_reset;

    initial por_count = 8'd0;

    always @(posedge clk_osc)
        if (!por_done)
            por_count <= por_count + 8'd1;

    // SYSRESET* first has the serializers end the frame under way, as every entry to
    // sequencer state 1 does, since the oscillator-domain reset stops the PLLs and edge
    // clocks at once. The stage runs on its power-on values alone, because it drives the
    // reset. Once started it waits for the answer, for serializers already held, for a
    // stopped link clock or for QUIET_WAIT cycles, and then gives the reset even if
    // SYSRESET* has risen in the meantime. The answer and the link clock watch come from
    // the sequencer, whose synchronizers have no reset and so keep running while rst_osc
    // is asserted.
    localparam QUIET_WAIT = 40;

    reg       sys_quiet;
    reg       sys_down;
    reg [5:0] sys_wait;
    wire      silent_osc;
    wire      link_stopped;
    wire      rst_req_tx;

    initial begin
        sys_quiet = 1'b0;
        sys_down  = 1'b0;
        sys_wait  = 6'd0;
    end

    always @(posedge clk_osc)
        if (sys_down) begin
            if (!sys_reset) begin
                sys_quiet <= 1'b0;
                sys_down  <= 1'b0;
                sys_wait  <= 6'd0;
            end
        end else if (sys_quiet) begin
            if (sys_wait != QUIET_WAIT - 1)
                sys_wait <= sys_wait + 6'd1;
            if (silent_osc || link_stopped || rst_req_tx || sys_wait == QUIET_WAIT - 1)
                sys_down <= 1'b1;
        end else if (sys_reset) begin
            sys_quiet <= 1'b1;
        end

    reset_sync u_rst_osc (.clk(clk_osc), .arst(!por_done || sys_down), .rst(rst_osc));

    // Geographic address, taken while the oscillator domain is in reset
    reg [8:0] ga_meta;
    reg [8:0] ga;

    always @(posedge clk_osc) begin
        ga_meta <= {ga_crate, ga_slot};
        if (rst_osc)
            ga <= ga_meta;
    end

    // Preset table: crates 0 to 7 and slots 2 to 21, one set per crate pair
    wire       preset_mapped = !ga[8] && ga[4:0] >= 5'd2 && ga[4:0] <= 5'd21;
    wire [1:0] preset_set    = ga[7:6];

    // VME slave
    wire [17:0] bus_addr;
    wire [15:0] bus_wdata;
    wire [15:0] bus_rdata;
    wire        bus_we, bus_re, bus_tag, bus_ack, bus_ack_tag;
    wire        ev_bus_timeout, ev_access;

    vme_slave u_vme (
        .clk            (clk_osc),
        .rst            (rst_osc),
        .ga_slot        (ga[4:0]),
        .vme_a          (vme_a),
        .vme_ds0_n      (vme_ds0_n),
        .vme_write_n    (vme_write_n),
        .vme_sysreset_n (vme_sysreset_n),
        .vme_dtack_oe   (vme_dtack_oe),
        .vme_d_in       (vme_d_in),
        .vme_d_out      (vme_d_out),
        .vme_d_oe       (vme_d_oe),
        .vme_buf_dir    (vme_buf_dir),
        .vme_buf_oe_n   (vme_buf_oe_n),
        .sys_reset      (sys_reset),
        .bus_addr       (bus_addr),
        .bus_open       (mem_addr_open),
        .bus_wdata      (bus_wdata),
        .bus_we         (bus_we),
        .bus_re         (bus_re),
        .bus_tag        (bus_tag),
        .bus_rdata      (bus_rdata),
        .bus_ack        (bus_ack),
        .bus_ack_tag    (bus_ack_tag),
        .ev_timeout     (ev_bus_timeout),
        .ev_access      (ev_access)
    );

    // Clock monitor
    wire [7:0]  loss_time;
    wire [15:0] return_time;
    wire        clock_ok;
    wire        clock_seen;

    clock_monitor #(.TICK(TICK)) u_monitor (
        .clk         (clk_osc),
        .rst         (rst_osc),
        .clk_div     (b_clk_div),
        .loss_time   (loss_time),
        .return_time (return_time),
        .clock_ok    (clock_ok),
        .clock_seen  (clock_seen)
    );

    // Sequencer
    wire [15:0] lock_time;
    wire [1:0]  phase_want;
    wire [3:0]  reset_cmd;
    wire [3:0]  seq_state;
    wire [3:0]  down;
    wire [6:0]  seen;
    wire        load_done, ref_osc, preset_done;
    wire        rst_req_ll, rst_req_lr, rst_req_a, rst_req_b, tx_quiet_req;
    wire        traffic_en, retrain, preset_load;
    wire        ev_loss, ev_relock, ev_unlock, ev_retry, ev_timeout;
    wire        ev_phase_retry, phase_take;
    wire [15:0] phase_seen;
    wire [7:0]  phase_limit, phase_fails;
    wire        phase_fault;

    // Link clock beat, eight link cycles (67 ns) per level
    reg [3:0] link_beat;

    initial link_beat = 4'd0;

    always @(posedge clk_lr)
        link_beat <= link_beat + 4'd1;

    sequencer #(
        .TICK         (TICK),
        .PLL_RESET_US (PLL_RESET_US),
        .TIMEOUT_US   (TIMEOUT_US),
        .QUIET_WAIT   (QUIET_WAIT)
    ) u_seq (
        .clk          (clk_osc),
        .rst          (rst_osc),
        .clock_ok     (clock_ok),
        .pll_lock_l   (pll_lock_l),
        .pll_lock_a   (pll_lock_a),
        .div_phase_l  (div_phase_l),
        .div_phase_r  (div_phase_r),
        .b_run        (b_run),
        .b_start_t    (b_start_t),
        .b_start_done (b_start_done),
        .b_restart    (b_restart),
        .cfg_valid_ll (cfg_valid_ll),
        .cfg_valid_lr (cfg_valid_lr),
        .cfg_valid_a  (cfg_valid_a),
        .cfg_valid_b  (cfg_valid_b),
        .load_done    (load_done),
        .preset_mapped (preset_mapped),
        .probe_l      (phase_probe_l),
        .probe_a      (phase_probe_a),
        .phase_take   (phase_take),
        .tx_silent    (tx_silent),
        .tx_beat      (link_beat[3]),
        .loss_time    (loss_time),
        .lock_time    (lock_time),
        .phase_want   (phase_want),
        .phase_limit  (phase_limit),
        .reset_cmd    (reset_cmd),
        .dcsc_sel     (dcsc_sel),
        .dcsc_modesel (dcsc_modesel),
        .pll_rst      (pll_rst),
        .eclk_stop_l  (eclk_stop_l),
        .eclk_stop_r  (eclk_stop_r),
        .cdiv_rst_l   (cdiv_rst_l),
        .cdiv_rst_r   (cdiv_rst_r),
        .release_fall_l (release_fall_l),
        .release_fall_r (release_fall_r),
        .rst_req_ll   (rst_req_ll),
        .rst_req_lr   (rst_req_lr),
        .rst_req_tx   (rst_req_tx),
        .tx_quiet     (tx_quiet_req),
        .silent       (silent_osc),
        .link_stopped (link_stopped),
        .rst_req_a    (rst_req_a),
        .rst_req_b    (rst_req_b),
        .start_req    (b_start_req),
        .start_park   (b_start_park),
        .traffic_en   (traffic_en),
        .retrain      (retrain),
        .preset_load  (preset_load),
        .state        (seq_state),
        .ref_osc      (ref_osc),
        .preset_done  (preset_done),
        .down         (down),
        .seen         (seen),
        .ev_loss      (ev_loss),
        .ev_relock    (ev_relock),
        .ev_unlock    (ev_unlock),
        .ev_retry     (ev_retry),
        .ev_timeout   (ev_timeout),
        .ev_phase_retry (ev_phase_retry),
        .phase_seen   (phase_seen),
        .phase_fails  (phase_fails),
        .phase_fault  (phase_fault)
    );

    // Domain resets
    reset_sync u_rst_ll (.clk(clk_ll), .arst(rst_req_ll), .rst(rst_ll));
    reset_sync u_rst_lr (.clk(clk_lr), .arst(rst_req_lr), .rst(rst_lr));
    reset_sync u_rst_tx (.clk(clk_lr), .arst(rst_req_tx), .rst(rst_tx));
    reg quiet_any;

    always @(posedge clk_osc)
        quiet_any <= tx_quiet_req || sys_quiet;

    sync_bit   u_quiet  (.clk(clk_lr), .d(quiet_any), .q(tx_quiet));
    reset_sync u_rst_a  (.clk(clk_a),  .arst(rst_req_a),  .rst(rst_a));
    reset_sync u_rst_b  (.clk(clk_b),  .arst(rst_req_b),  .rst(rst_b));

    sync_bit u_traffic_a (.clk(clk_a), .d(traffic_en), .q(traffic_a));
    sync_bit u_traffic_b (.clk(clk_b), .d(traffic_en), .q(traffic_b));

    // Register file
    wire [7:0]   set_offset;
    wire [15:0]  set_data;
    wire [3:0]   set_we;
    wire [15:0]  set_rd_ll, set_rd_lr, set_rd_a, set_rd_b;
    wire [3:0]   set_wait;
    wire [3:0]   load_seq;
    wire         load_waiting;
    wire [15:0]  link_stat_l, link_stat_r;
    wire [77:0]  stat_a_o;
    wire [61:0]  stat_b_o;
    wire [15:0]  bcr_errors_o;
    wire         stat_fresh_a;
    wire         alarm;

    regfile u_regs (
        .clk             (clk_osc),
        .rst             (rst_osc),
        .bus_addr        (bus_addr),
        .bus_wdata       (bus_wdata),
        .bus_we          (bus_we),
        .bus_re          (bus_re),
        .bus_tag         (bus_tag),
        .bus_rdata       (bus_rdata),
        .bus_ack         (bus_ack),
        .bus_ack_tag     (bus_ack_tag),
        .ga_slot         (ga[4:0]),
        .ga_crate        (ga[8:5]),
        .set_offset      (set_offset),
        .set_data        (set_data),
        .set_we          (set_we),
        .set_rd_ll       (set_rd_ll),
        .set_rd_lr       (set_rd_lr),
        .set_rd_a        (set_rd_a),
        .set_rd_b        (set_rd_b),
        .set_wait        (set_wait),
        .load_seq        (load_seq),
        .load_waiting    (load_waiting),
        .link_stat_l     (link_stat_l),
        .link_stat_r     (link_stat_r),
        .stat_a          (stat_a_o),
        .stat_fresh_a    (stat_fresh_a),
        .stat_b          (stat_b_o),
        .bcr_errors      (bcr_errors_o),
        .down            (down),
        .seq_state       (seq_state),
        .ref_osc         (ref_osc),
        .preset_done     (preset_done),
        .preset_missing  (!preset_mapped),
        .traffic_en      (traffic_en),
        .seen            (seen),
        .clock_seen      (clock_seen),
        .ev_loss         (ev_loss),
        .ev_relock       (ev_relock),
        .ev_unlock       (ev_unlock),
        .ev_retry        (ev_retry),
        .ev_timeout      (ev_timeout),
        .ev_bus_timeout  (ev_bus_timeout),
        .ev_phase_retry  (ev_phase_retry),
        .phase_seen      (phase_seen),
        .phase_fails     (phase_fails),
        .phase_fault     (phase_fault),
        .phase_take    (phase_take),
        .load_done       (load_done),
        .reset_cmd       (reset_cmd),
        .loss_time       (loss_time),
        .return_time     (return_time),
        .lock_time       (lock_time),
        .phase_want      (phase_want),
        .phase_limit     (phase_limit),
        .alarm           (alarm),
        .stg_addr        (stg_addr),
        .stg_we          (stg_we),
        .stg_wdata       (stg_wdata),
        .stg_rdata       (stg_rdata),
        .pb_we           (pb_we),
        .pb_wdata        (pb_wdata),
        .pb_rdata        (pb_rdata),
        .spy_rdata       (spy_rdata)
    );

    // Playback and spy address
    // Each memory group keeps its own copy of the address, taken straight from the pins
    // while the slave is idle. Taken from bus_addr, the copy would add a cycle to reads.
    assign mem_addr = vme_a[16:1];

    // Settings, held once here and copied whole into each fast domain

    // The link sides count their crossing window in the data's crossing numbers, so they
    // keep their own copy of ARRIVAL_LAG, written together with the array's.
    reg [5:0] arrival_lag;

    always @(posedge clk_osc or posedge rst_osc)
        if (rst_osc)
            arrival_lag <= 6'd1;
        else if (set_we[2] && set_offset == 8'h07)
            arrival_lag <= set_data[5:0];

    link_settings u_set_ll (
        .clk         (clk_osc),
        .rst         (rst_osc),
        .wr_en       (set_we[0]),
        .wr_offset   (set_offset),
        .wr_data     (set_data),
        .rd_offset   (set_offset),
        .rd_data     (set_rd_ll),
        .seq_retrain (retrain),
        .arrival_lag (arrival_lag),
        .waiting     (set_wait[0]),
        .clk_f       (clk_ll),
        .rst_f       (rst_ll),
        .load_f      (load_ll),
        .cfg_f       (cfg_ll),
        .cfg_valid_f (cfg_valid_ll)
    );

    link_settings u_set_lr (
        .clk         (clk_osc),
        .rst         (rst_osc),
        .wr_en       (set_we[1]),
        .wr_offset   (set_offset),
        .wr_data     (set_data),
        .rd_offset   (set_offset),
        .rd_data     (set_rd_lr),
        .seq_retrain (retrain),
        .arrival_lag (arrival_lag),
        .waiting     (set_wait[1]),
        .clk_f       (clk_lr),
        .rst_f       (rst_lr),
        .load_f      (load_lr),
        .cfg_f       (cfg_lr),
        .cfg_valid_f (cfg_valid_lr)
    );

    array_settings #(
        .PU_LEVEL (PU_LEVEL),
        .PU_EDGES (PU_EDGES)
    ) u_set_a (
        .clk             (clk_osc),
        .rst             (rst_osc),
        .preset          (preset_set),
        .preset_missing  (!preset_mapped),
        .wr_en           (set_we[2]),
        .wr_offset       (set_offset),
        .wr_data         (set_data[14:0]),
        .rd_offset       (set_offset),
        .rd_data         (set_rd_a),
        .seq_preset_load (preset_load),
        .waiting         (set_wait[2]),
        .load_waiting    (load_waiting),
        .load_seq        (load_seq),
        .clk_f           (clk_a),
        .rst_f           (rst_a),
        .load_f          (load_a),
        .cfg_f           (cfg_a),
        .cfg_valid_f     (cfg_valid_a)
    );

    bunch_settings u_set_b (
        .clk         (clk_osc),
        .rst         (rst_osc),
        .wr_en       (set_we[3]),
        .wr_offset   (set_offset[1:0]),
        .wr_data     (set_data[7:0]),
        .rd_offset   (set_offset),
        .rd_data     (set_rd_b),
        .waiting     (set_wait[3]),
        .clk_f       (clk_b),
        .rst_f       (rst_b),
        .cfg_f       (cfg_b),
        .cfg_valid_f (cfg_valid_b)
    );

    // Link status, one register word at a time: LINK_STAT and LINK_ERR of each link,
    // then SIDE_STAT, at the register offsets less 0x40
    wire [16*37-1:0] words_ll, words_lr;

    genvar n;
    generate
        for (n = 0; n < 18; n = n + 1) begin : g_link_words
            assign words_ll[32 * n +: 32] = {stat_ll[30 * n + 14 +: 16], 2'd0, stat_ll[30 * n +: 14]};
            assign words_lr[32 * n +: 32] = {stat_lr[30 * n + 14 +: 16], 2'd0, stat_lr[30 * n +: 14]};
        end
    endgenerate

    assign words_ll[16 * 36 +: 16] = {15'd0, stat_ll[540]};
    assign words_lr[16 * 36 +: 16] = {15'd0, stat_lr[540]};

    stat_words #(.WORDS(37)) u_stat_ll (
        .clk_f (clk_ll),  .rst_f (rst_ll),  .stat_f (words_ll),
        .clk_o (clk_osc), .rst_o (rst_osc), .rd_addr (bus_addr[5:0]), .rd_data (link_stat_l)
    );

    stat_words #(.WORDS(37)) u_stat_lr (
        .clk_f (clk_lr),  .rst_f (rst_lr),  .stat_f (words_lr),
        .clk_o (clk_osc), .rst_o (rst_osc), .rd_addr (bus_addr[5:0]), .rd_data (link_stat_r)
    );

    // Other status crossings
    wire unused_fresh_b, unused_fresh_bcr;

    stat_sync #(.W(78)) u_stat_a (
        .clk_f (clk_a),   .rst_f (rst_a),   .stat_f (stat_a),
        .clk_o (clk_osc), .rst_o (rst_osc), .stat_o (stat_a_o), .stat_fresh_o (stat_fresh_a)
    );

    stat_sync #(.W(62)) u_stat_b (
        .clk_f (clk_b),   .rst_f (rst_b),   .stat_f (stat_b),
        .clk_o (clk_osc), .rst_o (rst_osc), .stat_o (stat_b_o), .stat_fresh_o (unused_fresh_b)
    );

    stat_sync #(.W(16)) u_stat_bcr (
        .clk_f (clk_b),   .rst_f (rst_b),   .stat_f (b_bcr_errors),
        .clk_o (clk_osc), .rst_o (rst_osc), .stat_o (bcr_errors_o), .stat_fresh_o (unused_fresh_bcr)
    );

    // Status LEDs: clock, lock, running, access, alarm
    reg [19:0] access_led;

    always @(posedge clk_osc or posedge rst_osc)
        if (rst_osc)           access_led <= 20'd0;
        else if (ev_access)    access_led <= 20'hFFFFF;
        else if (access_led != 20'd0) access_led <= access_led - 20'd1;

    assign led = {alarm, access_led != 20'd0, traffic_en, seen[2] && seen[3], clock_ok};

endmodule
