// Tau trigger processor. Thirty-six links are received on the left and right edges,
// aligned into the array domain and demultiplexed into 72 towers; the seed stage cuts
// two windows per crossing for the two network lanes, and the calibrated candidates
// leave on four output pairs at a fixed latency. Every crossing's slice is kept for the
// accept pipeline, and everything is set up over the reduced VME bus.
/* verilator lint_off PINCONNECTEMPTY */
// Unused outputs of the units are left open

module tau_top (
    input  wire        clk_bunch,
    input  wire        clk_osc,

    input  wire [17:0] lnk_l,
    input  wire [17:0] lnk_r,
    output wire [3:0]  out_p,

    input  wire        l1a,
    input  wire        bcr,

    input  wire [23:1] vme_a,
    input  wire        vme_ds0_n,
    input  wire        vme_write_n,
    input  wire        vme_sysreset_n,
    output wire        vme_dtack_n,
    output wire        vme_buf_dir,
    output wire        vme_buf_oe_n,
    inout  wire [15:0] vme_d,

    output wire [19:0] ro_d,
    output wire        ro_dav,
    output wire        ro_strobe,

    input  wire [4:0]  ga_slot,
    input  wire [3:0]  ga_crate,
    output wire [4:0]  led
);

    // Crossings from a ring slot to the lane results of the same data (demultiplexer 1,
    // seed stage 2, lane 6)
    localparam [6:0] RESULT_LAG  = 7'd9;
    // Crossings from the playback and spy output to the output frame
    localparam       FRAME_DELAY = 11;

    // Pile-up level and bin edges after SYSRESET*
    `include "rtl/trig/pileup_defaults.vh"

    localparam [41:0] PU_EDGES = {PU_EDGE7_DEFAULT, PU_EDGE6_DEFAULT, PU_EDGE5_DEFAULT, PU_EDGE4_DEFAULT,
                                  PU_EDGE3_DEFAULT, PU_EDGE2_DEFAULT, PU_EDGE1_DEFAULT};

    // Clocks

    wire clk_b, clk_o, eclk_l, eclk_r, clk_ll, clk_lr, clk_a, c40_l, c40_a;
    wire lock_l, lock_a;
    wire dcsc_sel, pll_rst;
    wire eclk_stop_l, eclk_stop_r, cdiv_rst_l, cdiv_rst_r;
    wire release_fall_l, release_fall_r;
    wire gear_rst_l, gear_rst_r;

    tau_clocks u_clocks (
        .pin_bunch   (clk_bunch),
        .pin_osc     (clk_osc),
        .ref_sel     (dcsc_sel),
        .pll_rst     (pll_rst),
        .eclk_stop_l (eclk_stop_l),
        .eclk_stop_r (eclk_stop_r),
        .cdiv_rst_l  (cdiv_rst_l),
        .cdiv_rst_r  (cdiv_rst_r),
        .release_fall_l (release_fall_l),
        .release_fall_r (release_fall_r),
        .clk_b       (clk_b),
        .clk_o       (clk_o),
        .eclk_l      (eclk_l),
        .eclk_r      (eclk_r),
        .clk_ll      (clk_ll),
        .clk_lr      (clk_lr),
        .clk_a       (clk_a),
        .gear_rst_l  (gear_rst_l),
        .gear_rst_r  (gear_rst_r),
        .c40_l       (c40_l),
        .c40_a       (c40_a),
        .lock_l      (lock_l),
        .lock_a      (lock_a)
    );

    // Host bus, registers and sequencer

    wire         rst_osc, rst_ll, rst_lr, rst_tx, rst_a, rst_b;
    wire         tx_quiet;
    wire [3:0]   tx_silent;
    wire [160:0] cfg_ll, cfg_lr;
    wire [962:0] cfg_a;
    wire [14:0]  cfg_b;
    wire         cfg_valid_ll, cfg_valid_lr, cfg_valid_a;
    wire [540:0] stat_ll, stat_lr;
    wire [77:0]  stat_a;
    wire [61:0]  stat_b;
    wire         div_phase_l, div_phase_r;
    wire         xlast_cfg, xlast_spy, xlast_demux, xlast_pileup, xlast_seeds, xlast_readout;
    wire [1:0]   xlast_rings;

    wire         b_run, b_start_t, b_start_done, b_restart, b_clk_div;
    wire [15:0]  b_bcr_errors;
    wire         b_start_req, b_start_park;
    wire [11:0]  start_xcnt, start_bcn;

    wire [8:0]   stg_addr;
    wire         stg_we;
    wire [15:0]  stg_wdata, stg_rdata;
    wire [15:0]  mem_addr, pb_wdata, pb_rdata, spy_rdata;
    wire         mem_addr_open, pb_we;

    wire         vme_dtack_oe, vme_d_oe;
    wire [15:0]  vme_d_out;

    wire [1:0]   lcyc_ll, lcyc_lr;
    wire         xlast, traffic_a;
    wire [2:0]   phase_probe_l, phase_probe_a;

    host_top #(
        .PU_LEVEL (PU_LEVEL_DEFAULT),
        .PU_EDGES (PU_EDGES)
    ) u_host (
        .clk_osc        (clk_o),
        .rst_osc        (rst_osc),
        .ga_slot        (ga_slot),
        .ga_crate       (ga_crate),
        .led            (led),
        .vme_a          (vme_a),
        .vme_ds0_n      (vme_ds0_n),
        .vme_write_n    (vme_write_n),
        .vme_sysreset_n (vme_sysreset_n),
        .vme_dtack_oe   (vme_dtack_oe),
        .vme_d_in       (vme_d),
        .vme_d_out      (vme_d_out),
        .vme_d_oe       (vme_d_oe),
        .vme_buf_dir    (vme_buf_dir),
        .vme_buf_oe_n   (vme_buf_oe_n),
        .dcsc_sel       (dcsc_sel),
        .dcsc_modesel   (),
        .pll_rst        (pll_rst),
        .eclk_stop_l    (eclk_stop_l),
        .eclk_stop_r    (eclk_stop_r),
        .cdiv_rst_l     (cdiv_rst_l),
        .cdiv_rst_r     (cdiv_rst_r),
        .release_fall_l (release_fall_l),
        .release_fall_r (release_fall_r),
        .pll_lock_l     (lock_l),
        .pll_lock_a     (lock_a),
        .phase_probe_l  (phase_probe_l),
        .phase_probe_a  (phase_probe_a),
        .clk_ll         (clk_ll),
        .rst_ll         (rst_ll),
        .load_ll        (lcyc_ll == 2'd2),
        .div_phase_l    (div_phase_l),
        .cfg_ll         (cfg_ll),
        .cfg_valid_ll   (cfg_valid_ll),
        .stat_ll        (stat_ll),
        .clk_lr         (clk_lr),
        .rst_lr         (rst_lr),
        .rst_tx         (rst_tx),
        .tx_quiet       (tx_quiet),
        .tx_silent      (&tx_silent),
        .load_lr        (lcyc_lr == 2'd2),
        .div_phase_r    (div_phase_r),
        .cfg_lr         (cfg_lr),
        .cfg_valid_lr   (cfg_valid_lr),
        .stat_lr        (stat_lr),
        .clk_a          (clk_a),
        .rst_a          (rst_a),
        .load_a         (xlast_cfg),
        .cfg_a          (cfg_a),
        .cfg_valid_a    (cfg_valid_a),
        .stat_a         (stat_a),
        .traffic_a      (traffic_a),
        .clk_b          (clk_b),
        .rst_b          (rst_b),
        .cfg_b          (cfg_b),
        .cfg_valid_b    (),
        .stat_b         (stat_b),
        .traffic_b      (),
        .b_run          (b_run),
        .b_start_t      (b_start_t),
        .b_start_done   (b_start_done),
        .b_restart      (b_restart),
        .b_bcr_errors   (b_bcr_errors),
        .b_clk_div      (b_clk_div),
        .b_start_req    (b_start_req),
        .b_start_park   (b_start_park),
        .stg_addr       (stg_addr),
        .stg_we         (stg_we),
        .stg_wdata      (stg_wdata),
        .stg_rdata      (stg_rdata),
        .mem_addr       (mem_addr),
        .mem_addr_open  (mem_addr_open),
        .pb_we          (pb_we),
        .pb_wdata       (pb_wdata),
        .pb_rdata       (pb_rdata),
        .spy_rdata      (spy_rdata)
    );

    // DTACK* is open collector on the backplane
    assign vme_dtack_n = vme_dtack_oe ? 1'b0 : 1'bz;
    assign vme_d       = vme_d_oe ? vme_d_out : 16'bz;

    // Bunch domain

    wire        l1a_b;
    wire [11:0] xcnt, bcn_b;
    wire        l1a_fall, bcr_fall;

    trigger_capture u_trigger (
        .clk_b    (clk_b),
        .l1a_pin  (l1a),
        .bcr_pin  (bcr),
        .l1a_fall (l1a_fall),
        .bcr_fall (bcr_fall)
    );

    bunch_timebase u_bunch (
        .clk_b      (clk_b),
        .rst_b      (rst_b),
        .l1a_pin    (l1a_fall),
        .bcr_pin    (bcr_fall),
        .l1a        (l1a_b),
        .bcr        (),
        .xcnt       (xcnt),
        .bcn        (bcn_b),
        .brun       (b_run),
        .start_t    (b_start_t),
        .start_xcnt (start_xcnt),
        .start_bcn  (start_bcn),
        .start_req  (b_start_req),
        .start_park (b_start_park),
        .start_done (b_start_done),
        .restart    (b_restart),
        .bcr_errors (b_bcr_errors),
        .clk_div    (b_clk_div)
    );

    // Link sides

    wire [17:0]  we_l, we_r;
    wire [53:0]  waddr_l, waddr_r;
    wire [269:0] wdata_l, wdata_r;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0]  xnum_ll;
    wire [11:0]  xnum_lr;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]   xtag_lr = xnum_lr[3:0];
    wire         run_lr;

    link_side u_left (
        .clk        (clk_ll),
        .rst        (rst_ll),
        .eclk       (eclk_l),
        .gear_rst   (gear_rst_l),
        .c40        (c40_l),
        .start_t    (b_start_t),
        .start_xcnt (start_xcnt),
        .start_bcn  (start_bcn),
        .pin        (lnk_l),
        .cfg        (cfg_ll),
        .cfg_valid  (cfg_valid_ll),
        .ring_we    (we_l),
        .ring_waddr (waddr_l),
        .ring_wdata (wdata_l),
        .status     (stat_ll),
        .xnum       (xnum_ll),
        .lcyc       (lcyc_ll),
        .run        (),
        .div_phase  (div_phase_l)
    );

    link_side u_right (
        .clk        (clk_lr),
        .rst        (rst_lr),
        .eclk       (eclk_r),
        .gear_rst   (gear_rst_r),
        .c40        (c40_l),
        .start_t    (b_start_t),
        .start_xcnt (start_xcnt),
        .start_bcn  (start_bcn),
        .pin        (lnk_r),
        .cfg        (cfg_lr),
        .cfg_valid  (cfg_valid_lr),
        .ring_we    (we_r),
        .ring_waddr (waddr_r),
        .ring_wdata (wdata_r),
        .status     (stat_lr),
        .xnum       (xnum_lr),
        .lcyc       (lcyc_lr),
        .run        (run_lr),
        .div_phase  (div_phase_r)
    );

    // Array timebase

    wire [2:0]  aph;
    wire        xstart, arun;
    wire [11:0] xnum_a, xnum_next, bcn_a;
    wire        xlast_next;

    array_timebase u_atime (
        .clk        (clk_a),
        .rst        (rst_a),
        .c40        (c40_a),
        .start_t    (b_start_t),
        .start_xcnt (start_xcnt),
        .start_bcn  (start_bcn),
        .aph        (aph),
        .xstart     (xstart),
        .xlast      (xlast),
        .xlast_next (xlast_next),
        .xnum       (xnum_a),
        .xnum_next  (xnum_next),
        .bcn        (bcn_a),
        .arun       (arun)
    );

    // Phase probes
    // Where the bunch-clock edge falls in the link PLL's and the array PLL's crossing,
    // for the sequencer's check after every lock
    phase_probe #(.CYCLES(3), .SAMPLES(6)) u_probe_l (
        .clk       (clk_ll),
        .bunch_bit (xcnt[0]),
        .own_bit   (xnum_ll[0]),
        .first     (lcyc_ll == 2'd2),
        .last      (lcyc_ll == 2'd1),
        .position  (phase_probe_l)
    );

    phase_probe #(.CYCLES(3), .SAMPLES(5)) u_probe_a (
        .clk       (clk_a),
        .bunch_bit (xcnt[0]),
        .own_bit   (xnum_a[0]),
        .first     (aph == 3'd2),
        .last      (aph == 3'd4),
        .position  (phase_probe_a)
    );

    // Array configuration

    wire [2:0]   ring_offset    = cfg_a[2:0];
    wire [14:0]  seed_thr       = cfg_a[17:3];
    wire [863:0] tower_thr      = cfg_a[881:18];
    wire         active_bank    = cfg_a[882];
    wire [3:0]   load_seq       = cfg_a[886:883];
    wire         load_bank      = cfg_a[887];
    wire [2:0]   load_source    = cfg_a[890:888];
    wire [1:0]   play_mode      = cfg_a[892:891];
    wire [1:0]   spy_mode       = cfg_a[894:893];
    wire [11:0]  start_crossing = cfg_a[906:895];
    wire         set_missing    = cfg_a[907];
    wire [5:0]   arrival_lag    = cfg_a[913:908];
    wire         pileup_enable  = cfg_a[914];
    wire [5:0]   pileup_level   = cfg_a[920:915];
    wire [41:0]  pileup_edges   = cfg_a[962:921];

    // Crossings from the bunch crossing of a word to the ring slot that presents it.
    // The lag runs to the crossing of the ring write, which comes two crossings after
    // the one that gives the tag.
    // Registered, since the sum would otherwise lie on the slice buffer's age compare.
    // Both settings are static, and a change takes a cycle longer to arrive.
    reg  [6:0]   data_lag;

    always @(posedge clk_a)
        data_lag <= {4'd0, ring_offset} + {1'b0, arrival_lag} - 7'd2;

    // Alignment rings

    wire [359:0] ring_word;
    wire [35:0]  ring_ok, ring_tag_error;
    wire [35:0]  ring_we    = {we_r, we_l};
    wire [107:0] ring_waddr = {waddr_r, waddr_l};
    wire [539:0] ring_wdata = {wdata_r, wdata_l};

    // Slot-end copies, one per group of loads, so that no one net carries xlast over
    // the die. Each is loaded from the timebase's next value and equals xlast, which
    // itself serves the loader, the calibration and the overflow delay.
    copy_reg u_xlast_cfg (.clk(clk_a), .d(xlast_next), .q(xlast_cfg));
    copy_reg u_xlast_spy (.clk(clk_a), .d(xlast_next), .q(xlast_spy));
    copy_reg u_xlast_demux (.clk(clk_a), .d(xlast_next), .q(xlast_demux));
    copy_reg u_xlast_pileup (.clk(clk_a), .d(xlast_next), .q(xlast_pileup));
    copy_reg u_xlast_seeds (.clk(clk_a), .d(xlast_next), .q(xlast_seeds));
    copy_reg u_xlast_readout (.clk(clk_a), .d(xlast_next), .q(xlast_readout));
    copy_reg u_xlast_left (.clk(clk_a), .d(xlast_next), .q(xlast_rings[0]));
    copy_reg u_xlast_right (.clk(clk_a), .d(xlast_next), .q(xlast_rings[1]));

    // Crossing number copies for the rings of each side. Each is loaded from the
    // timebase's next value, so it equals xnum_a in every cycle, and sits beside its
    // loads rather than where the timebase is placed.
    wire [3:0]  xnum_rings [0:1];

    copy_reg #(.W(4)) u_xnum_left (.clk(clk_a), .d(xnum_next[3:0]), .q(xnum_rings[0]));
    copy_reg #(.W(4)) u_xnum_right (.clk(clk_a), .d(xnum_next[3:0]), .q(xnum_rings[1]));

    // Slices are kept by the bunch crossing that their data carry. The readout's copy
    // takes the lag off before its flops, so that the far lag register does not lie on
    // the slice buffer's addresses, and it sees a new lag a cycle after the other users.
    wire [11:0] xnum_data;

    copy_reg #(.W(12)) u_xnum_data (.clk(clk_a), .d(xnum_next - {5'd0, data_lag}), .q(xnum_data));

    genvar n;
    generate
        for (n = 0; n < 36; n = n + 1) begin : g_ring
            wire clk_link;

            if (n < 18) begin : g_left
                assign clk_link = clk_ll;
            end else begin : g_right
                assign clk_link = clk_lr;
            end

            link_ring u_ring (
                .clk_l       (clk_link),
                .we          (ring_we[n]),
                .waddr       (ring_waddr[3*n +: 3]),
                .wdata       (ring_wdata[15*n +: 15]),
                .clk_a       (clk_a),
                .rst_a       (rst_a),
                .arun        (arun),
                .xlast       (xlast_rings[n / 18]),
                .xnum_low    (xnum_rings[n / 18]),
                .read_offset (ring_offset),
                .word        (ring_word[10*n +: 10]),
                .ok          (ring_ok[n]),
                .tag_error   (ring_tag_error[n])
            );
        end
    endgenerate

    // Playback and spy

    wire [359:0] word, level_word;
    wire [35:0]  word_ok, level_ok;
    wire [39:0]  frame;
    wire         fvalid, spy_done;

    playspy #(.FRAME_DELAY(FRAME_DELAY)) u_playspy (
        .clk_a          (clk_a),
        .rst_a          (rst_a),
        .arun           (arun),
        .xlast          (xlast_spy),
        .xnum           (xnum_a),
        .link_word      (ring_word),
        .link_ok        (ring_ok),
        .frame          (frame),
        .fvalid         (fvalid),
        .out_word       (word),
        .out_ok         (word_ok),
        .level_word     (level_word),
        .level_ok       (level_ok),
        .play_mode      (play_mode),
        .spy_mode       (spy_mode),
        .start_crossing (start_crossing),
        .spy_done       (spy_done),
        .clk_o          (clk_o),
        .host_addr      (mem_addr),
        .host_open      (mem_addr_open),
        .play_we        (pb_we),
        .play_wdata     (pb_wdata),
        .play_rdata     (pb_rdata),
        .spy_rdata      (spy_rdata)
    );

    // Demultiplexer

    wire [575:0] code;
    wire [71:0]  below;
    wire [47:0]  pedestal;
    wire [15:0]  parity_errors;

    demux u_demux (
        .clk_a         (clk_a),
        .rst_a         (rst_a),
        .arun          (arun),
        .xlast         (xlast_demux),
        .word          (word),
        .ok            (word_ok),
        .pedestal      (pedestal),
        .code          (code),
        .below         (below),
        .parity_errors (parity_errors)
    );

    // Pile-up level and pedestals, for the crossing that the demultiplexer gives next

    wire         bank;
    wire         crossing_bank;
    wire [5:0]   crossing_level;
    wire [2:0]   crossing_bin;
    wire         ped_we, ped_bank;
    wire [2:0]   ped_bin;
    wire [1:0]   ped_group;
    wire [15:0]  ped_data;

    pileup_level u_pileup (
        .clk            (clk_a),
        .rst            (rst_a),
        .xlast          (xlast_pileup),
        .word           (level_word),
        .ok             (level_ok),
        .enable         (pileup_enable),
        .level          (pileup_level),
        .edges          (pileup_edges),
        .bank           (bank),
        .ped_we         (ped_we),
        .ped_bank       (ped_bank),
        .ped_bin        (ped_bin),
        .ped_group      (ped_group),
        .ped_data       (ped_data),
        .pedestal       (pedestal),
        .crossing_bank  (crossing_bank),
        .crossing_level (crossing_level),
        .crossing_bin   (crossing_bin)
    );

    // Seeds and windows

    wire         win0_valid, win1_valid, win_overflow;
    wire [3:0]   win0_bank, win1_bank;
    wire [3:0]   win0_pos, win1_pos;
    wire [2:0]   win0_sh, win1_sh;
    wire [191:0] win0_x, win1_x;

    seed_path u_seeds (
        .clk          (clk_a),
        .rst          (rst_a),
        .xlast        (xlast_seeds),
        .tower_thr    (tower_thr),
        .seed_thr     (seed_thr),
        .code         (code),
        .below        (below),
        .bank         (crossing_bank),
        .win0_valid   (win0_valid),
        .win0_pos     (win0_pos),
        .win0_bank    (win0_bank),
        .win0_sh      (win0_sh),
        .win0_x       (win0_x),
        .win1_valid   (win1_valid),
        .win1_pos     (win1_pos),
        .win1_bank    (win1_bank),
        .win1_sh      (win1_sh),
        .win1_x       (win1_x),
        .win_overflow (win_overflow)
    );

    // Parameters

    wire [2:0]  rd_source;
    wire [8:0]  rd_addr;
    wire [15:0] rd_data;
    wire        pw_en, pw_bank, pw_step;
    wire [6:0]  pw_field;
    wire [31:0] pw_data;
    wire [95:0] thr_flat;
    wire [71:0] cal_flat;
    wire [3:0]  load_done_seq;
    wire        load_busy, swap_done;

    param_store u_store (
        .clk_o      (clk_o),
        .host_addr  (stg_addr),
        .host_we    (stg_we),
        .host_wdata (stg_wdata),
        .host_rdata (stg_rdata),
        .clk_a      (clk_a),
        .rd_source  (rd_source),
        .rd_addr    (rd_addr),
        .rd_data    (rd_data)
    );

    // The load done number must restart with the LOAD number, which lives in the
    // oscillator domain, so it takes that domain's reset and never the array reset. The
    // reset is asserted at once, also while clk_a is stopped, and released on clk_a long
    // before rst_a is.
    wire rst_board_a;

    reset_sync u_rst_board_a (.clk(clk_a), .arst(rst_osc), .rst(rst_board_a));

    param_loader u_loader (
        .clk           (clk_a),
        .rst           (rst_a),
        .rst_board     (rst_board_a),
        .xlast         (xlast),
        .cfg_valid     (cfg_valid_a),
        .active_bank   (active_bank),
        .load_seq      (load_seq),
        .load_bank     (load_bank),
        .load_source   (load_source),
        .rd_source     (rd_source),
        .rd_addr       (rd_addr),
        .rd_data       (rd_data),
        .pw_en         (pw_en),
        .pw_field      (pw_field),
        .pw_bank       (pw_bank),
        .pw_step       (pw_step),
        .pw_data       (pw_data),
        .thr_flat      (thr_flat),
        .cal_flat      (cal_flat),
        .ped_we        (ped_we),
        .ped_bank      (ped_bank),
        .ped_bin       (ped_bin),
        .ped_group     (ped_group),
        .ped_data      (ped_data),
        .load_done_seq (load_done_seq),
        .load_busy     (load_busy),
        .swap_done     (swap_done),
        .bank          (bank)
    );

    // Network lanes

    wire        res0_valid, res1_valid, res0_bank, res1_bank;
    wire [3:0]  res0_pos, res1_pos;
    wire [2:0]  res0_sh, res1_sh;
    wire [17:0] res0_yid, res1_yid, res0_ye, res1_ye;

    lane u_lane0 (
        .clk       (clk_a),
        .rst       (rst_a),
        .aph       (aph),
        .win_valid (win0_valid),
        .win_pos   (win0_pos),
        .win_bank  (win0_bank),
        .win_sh    (win0_sh),
        .win_x     (win0_x),
        .pw_en     (pw_en),
        .pw_field  (pw_field),
        .pw_bank   (pw_bank),
        .pw_step   (pw_step),
        .pw_data   (pw_data),
        .res_valid (res0_valid),
        .res_pos   (res0_pos),
        .res_bank  (res0_bank),
        .res_sh    (res0_sh),
        .res_yid   (res0_yid),
        .res_ye    (res0_ye)
    );

    lane u_lane1 (
        .clk       (clk_a),
        .rst       (rst_a),
        .aph       (aph),
        .win_valid (win1_valid),
        .win_pos   (win1_pos),
        .win_bank  (win1_bank),
        .win_sh    (win1_sh),
        .win_x     (win1_x),
        .pw_en     (pw_en),
        .pw_field  (pw_field),
        .pw_bank   (pw_bank),
        .pw_step   (pw_step),
        .pw_data   (pw_data),
        .res_valid (res1_valid),
        .res_pos   (res1_pos),
        .res_bank  (res1_bank),
        .res_sh    (res1_sh),
        .res_yid   (res1_yid),
        .res_ye    (res1_ye)
    );

    // Overflow flag, delayed by the lane's six crossings
    wire overflow;

    slot_delay #(.W(1), .N(6)) u_overflow_delay (
        .clk   (clk_a),
        .rst   (rst_a),
        .xlast (xlast),
        .d     (win_overflow),
        .q     (overflow)
    );

    // Calibration and framing

    // Frames stay idle while no parameter set has been given and until the sequencer
    // enables traffic, which it does only after the phase check has passed, and from
    // then on they refill as after a start.
    reg set_hold;

    always @(posedge clk_a or posedge rst_a)
        if (rst_a)
            set_hold <= 1'b1;
        else if (cfg_valid_a)
            set_hold <= set_missing;

    calib_frame u_calib (
        .clk        (clk_a),
        .rst        (rst_a),
        .xlast      (xlast),
        .arun       (arun && !set_hold && traffic_a),
        .res0_valid (res0_valid),
        .res0_pos   (res0_pos),
        .res0_bank  (res0_bank),
        .res0_sh    (res0_sh),
        .res0_yid   (res0_yid),
        .res0_ye    (res0_ye),
        .res1_valid (res1_valid),
        .res1_pos   (res1_pos),
        .res1_bank  (res1_bank),
        .res1_sh    (res1_sh),
        .res1_yid   (res1_yid),
        .res1_ye    (res1_ye),
        .overflow   (overflow),
        .bcn        (bcn_a),
        .bcn_lag    (data_lag + RESULT_LAG),
        .thr_flat   (thr_flat),
        .cal_flat   (cal_flat),
        .frame      (frame),
        .fvalid     (fvalid)
    );

    // Output ring and serializers

    wire [39:0] tx_frame;

    out_ring u_out_ring (
        .clk_a      (clk_a),
        .xstart     (xstart),
        .xtag       (xnum_a[3:0]),
        .arun       (arun),
        .frame      (frame),
        .clk_l      (clk_lr),
        .rst_l      (rst_tx),
        .lrun       (run_lr),
        .ltag       (xtag_lr),
        .lcyc       (lcyc_lr),
        .tx_frame   (tx_frame),
        .tx_live    (),
        .tag_error  (),
        .tag_errors ()
    );

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_out
            out_tx u_tx (
                .clk      (clk_lr),
                .eclk     (eclk_r),
                .rst      (rst_tx),
                .gear_rst (gear_rst_r),
                .quiet    (tx_quiet),
                .lrun     (run_lr),
                .lcyc     (lcyc_lr),
                .word     (tx_frame[10*p +: 10]),
                .silent   (tx_silent[p]),
                .pin      (out_p[p])
            );
        end
    endgenerate

    // Readout

    wire [19:0] ro_frame;
    wire        ro_available;

    readout #(.FRAME_DELAY(FRAME_DELAY)) u_readout (
        .clk_a     (clk_a),
        .rst_a     (rst_a),
        .arun      (arun),
        .xlast     (xlast_readout),
        .xnum      (xnum_data),
        .word      (word),
        .ok        (word_ok),
        .frame     (frame),
        .fvalid    (fvalid),
        .clk_b     (clk_b),
        .rst_b     (rst_b),
        .xcnt      (xcnt),
        .bcn       (bcn_b),
        .l1a       (l1a_b),
        .cfg       (cfg_b),
        .status    (stat_b),
        .ro_d      (ro_frame),
        .ro_dav    (ro_available)
    );

    readout_launch u_readout_launch (
        .clk_b     (clk_b),
        .rst_b     (rst_b),
        .frame     (ro_frame),
        .available (ro_available),
        .ro_d      (ro_d),
        .ro_dav    (ro_dav),
        .ro_strobe (ro_strobe)
    );

    // Array status

    wire [15:0] tag_errors, overflows;

    link_count #(.N(36)) u_tag_count (
        .clk   (clk_a),
        .rst   (rst_a),
        .xlast (xlast_readout),
        .flags (ring_tag_error),
        .count (tag_errors)
    );

    link_count #(.N(1)) u_overflow_count (
        .clk   (clk_a),
        .rst   (rst_a),
        .xlast (xlast_readout),
        .flags (overflow & arun),
        .count (overflows)
    );

    // Bunch crossing of spy entry 0, taken in the slot that fills it: the first slot
    // at the start crossing after the spy is armed
    reg  [11:0] spy_bcn;
    wire        spy_wraps = bcn_a < {5'd0, data_lag};
    wire [11:0] spy_bcn_now = bcn_a - {5'd0, data_lag} + (spy_wraps ? 12'd3564 : 12'd0);

    always @(posedge clk_a or posedge rst_a)
        if (rst_a)
            spy_bcn <= 12'd0;
        else if (xlast_spy && arun && spy_mode != 2'd0 && !spy_done && xnum_a == start_crossing)
            spy_bcn <= spy_bcn_now;

    assign stat_a = {crossing_bin, crossing_level, spy_bcn, arun, spy_done, overflows, load_busy, load_done_seq, bank, swap_done,
                     parity_errors, tag_errors};

endmodule
