// One side's 18 receivers, their shared training controller and the side's link
// timebase, with the configuration and status vectors. Link i of the side uses
// configuration bits 7i to 7i+6 (enable, boundary, offset) and status bits 30i to
// 30i+29, and the side's own fields follow.
module link_side (
    input  wire         clk,
    input  wire         rst,
    input  wire         eclk,
    input  wire         gear_rst,
    input  wire         c40,

    // start from the bunch domain
    input  wire         start_t,
    input  wire [11:0]  start_xcnt,
    input  wire [11:0]  start_bcn,

    input  wire [17:0]  pin,

    // configuration, link domain
    input  wire [160:0] cfg,
    input  wire         cfg_valid,

    // ring writes, link domain
    output wire [17:0]  ring_we,
    output wire [53:0]  ring_waddr,
    output wire [269:0] ring_wdata,

    // status, link domain
    output wire [540:0] status,

    // timebase
    output wire [11:0]  xnum,
    output wire [1:0]   lcyc,
    output wire         run,
    output wire         div_phase
);

    wire [11:0] bcn;

    link_timebase u_timebase (
        .clk        (clk),
        .rst        (rst),
        .c40        (c40),
        .start_t    (start_t),
        .start_xcnt (start_xcnt),
        .start_bcn  (start_bcn),
        .xnum       (xnum),
        .bcn        (bcn),
        .lcyc       (lcyc),
        .run        (run),
        .div_phase  (div_phase)
    );

    wire [3:0]  retrain       = cfg[129:126];
    wire        auto_train    = cfg[130];
    wire [11:0] window_start  = cfg[142:131];
    wire [11:0] window_length = cfg[154:143];
    wire [5:0]  arrival_lag   = cfg[160:155];

    // Shared training and tracking
    wire [71:0] boundary;
    wire [35:0] offset;
    wire [53:0] link_mode;
    wire [17:0] link_violation, link_clean;
    wire [17:0] selected, command;
    wire [2:0]  command_expect, command_mode;
    wire [3:0]  new_position;
    wire [4:0]  new_start;
    wire        retrain_pulse, auto_pulse, command_position, command_start, group_start;
    wire        group_moving, scan_first, line_move, line_direction, probe_armed;
    wire        verify_count;

    // The sweep's reset is a local copy like each receiver's, so the two leave reset on
    // the same edge and a retrain pulse in the first cycle reaches every receiver.
    wire rst_sweep;

    reset_sync u_rst_sweep (
        .clk  (clk),
        .arst (rst),
        .rst  (rst_sweep)
    );

    link_sweep #(.N(18)) u_sweep (
        .clk              (clk),
        .rst              (rst_sweep),
        .xnum_low         (xnum[3:0]),
        .lcyc             (lcyc),
        .run              (run),
        .bcn              (bcn),
        .boundary         (boundary),
        .offset           (offset),
        .window_start     (window_start),
        .window_length    (window_length),
        .arrival_lag      (arrival_lag),
        .retrain_value    (retrain),
        .auto_value       (auto_train),
        .link_mode        (link_mode),
        .link_violation   (link_violation),
        .link_clean       (link_clean),
        .retrain          (retrain_pulse),
        .auto_train       (auto_pulse),
        .selected         (selected),
        .command          (command),
        .command_expect   (command_expect),
        .command_mode     (command_mode),
        .command_position (command_position),
        .command_start    (command_start),
        .new_position     (new_position),
        .new_start        (new_start),
        .group_start      (group_start),
        .group_moving     (group_moving),
        .scan_first       (scan_first),
        .line_move        (line_move),
        .line_direction   (line_direction),
        .probe_armed      (probe_armed),
        .verify_count     (verify_count)
    );

    genvar i;
    generate
        for (i = 0; i < 18; i = i + 1) begin : g_rx
            assign boundary[4*i +: 4] = cfg[7*i+1 +: 4];
            assign offset[2*i +: 2]   = cfg[7*i+5 +: 2];

            link_rx u_rx (
                .clk              (clk),
                .rst              (rst),
                .eclk             (eclk),
                .gear_rst         (gear_rst),
                .pin              (pin[i]),
                .xnum_low         (xnum[3:0]),
                .lcyc             (lcyc),
                .run              (run),
                .enable           (cfg[7*i] & cfg_valid),
                .boundary         (cfg[7*i+1 +: 4]),
                .offset           (cfg[7*i+5 +: 2]),
                .retrain          (retrain_pulse),
                .auto_train       (auto_pulse),
                .selected         (selected[i]),
                .command          (command[i]),
                .command_expect   (command_expect),
                .command_mode     (command_mode),
                .command_position (command_position),
                .command_start    (command_start),
                .new_position     (new_position),
                .new_start        (new_start),
                .group_start      (group_start),
                .group_moving     (group_moving),
                .scan_first       (scan_first),
                .line_move        (line_move),
                .line_direction   (line_direction),
                .probe_armed      (probe_armed),
                .verify_count     (verify_count),
                .mode             (link_mode[3*i +: 3]),
                .violation        (link_violation[i]),
                .clean            (link_clean[i]),
                .we               (ring_we[i]),
                .waddr            (ring_waddr[3*i +: 3]),
                .wdata            (ring_wdata[15*i +: 15]),
                .aligned          (status[30*i]),
                .training         (status[30*i+1]),
                .guard            (status[30*i+2]),
                .arrival          (status[30*i+3 +: 4]),
                .tap              (status[30*i+7 +: 7]),
                .errors           (status[30*i+14 +: 16])
            );
        end
    endgenerate

    // div_phase belongs to c40 and is brought over for the status vector
    sync_bit u_phase (
        .clk (clk),
        .d   (div_phase),
        .q   (status[540])
    );

endmodule
