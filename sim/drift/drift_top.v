// Both link sides on one edge clock, with the modes and measurements brought out
module drift_top (
    input  wire          clk,
    input  wire          eclk,
    input  wire          c40,
    input  wire          rst,
    input  wire          gear_rst,

    input  wire          start_t,
    input  wire [11:0]   start_xcnt,
`ifdef LINK_WINDOW
    input  wire [11:0]   start_bcn,
    input  wire [321:0]  cfg,
`else
    input  wire [261:0]  cfg,
`endif

    input  wire [35:0]   pin,
    input  wire          cfg_valid,

    output wire [35:0]   ring_we,
    output wire [539:0]  ring_wdata,
    output wire [107:0]  ring_waddr,
    output wire [1081:0] status,
    output wire [107:0]  link_mode,
    output wire [35:0]   probing,
    output wire [53:0]   eye_found,

    output wire [11:0]   xnum,
    output wire [1:0]    lcyc,
    output wire [1:0]    run,
    output wire [1:0]    div_phase
);

    // Sides
    // Left is links 0 to 17 and right 18 to 35, each with its own configuration bits: 131,
    // or 161 with the crossing window and the arrival lag
`ifdef LINK_WINDOW
    localparam integer CFG = 161;
`else
    localparam integer CFG = 131;
`endif
    wire [53:0]  waddr_left, waddr_right;

    assign ring_waddr = {waddr_right, waddr_left};
    wire [11:0]  xnum_right;
    wire [1:0]   lcyc_right;

    link_side u_left (
        .clk        (clk),
        .rst        (rst),
        .eclk       (eclk),
        .gear_rst   (gear_rst),
        .c40        (c40),
        .start_t    (start_t),
        .start_xcnt (start_xcnt),
`ifdef LINK_WINDOW
        .start_bcn  (start_bcn),
`endif
        .pin        (pin[17:0]),
        .cfg        (cfg[CFG-1:0]),
        .cfg_valid  (cfg_valid),
        .ring_we    (ring_we[17:0]),
        .ring_waddr (waddr_left),
        .ring_wdata (ring_wdata[269:0]),
        .status     (status[540:0]),
        .xnum       (xnum),
        .lcyc       (lcyc),
        .run        (run[0]),
        .div_phase  (div_phase[0])
    );

    link_side u_right (
        .clk        (clk),
        .rst        (rst),
        .eclk       (eclk),
        .gear_rst   (gear_rst),
        .c40        (c40),
        .start_t    (start_t),
        .start_xcnt (start_xcnt),
`ifdef LINK_WINDOW
        .start_bcn  (start_bcn),
`endif
        .pin        (pin[35:18]),
        .cfg        (cfg[2*CFG-1:CFG]),
        .cfg_valid  (cfg_valid),
        .ring_we    (ring_we[35:18]),
        .ring_waddr (waddr_right),
        .ring_wdata (ring_wdata[539:270]),
        .status     (status[1081:541]),
        .xnum       (xnum_right),
        .lcyc       (lcyc_right),
        .run        (run[1]),
        .div_phase  (div_phase[1])
    );

    // Receiver modes and the receiver each controller holds in a measurement
    assign link_mode = {u_right.link_mode, u_left.link_mode};
    assign probing   = {u_right.selected & {18{u_right.probe_armed}},
                        u_left.selected & {18{u_left.probe_armed}}};

    // Sweep results as each controller stores them: {stored, receiver, fail, moves, half eye}
    assign eye_found = {u_right.u_sweep.loaded, u_right.u_sweep.result_index, u_right.u_sweep.result[20:0],
                        u_left.u_sweep.loaded, u_left.u_sweep.result_index, u_left.u_sweep.result[20:0]};

endmodule
