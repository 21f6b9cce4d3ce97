// One link side with its 18 rings and the array timebase, for out-of-context timing
module ooc_side_rings (
    // link domain
    input  wire         clk,
    input  wire         rst,
    input  wire         eclk,
    input  wire         gear_rst,
    input  wire         c40,
    input  wire         start_t,
    input  wire [11:0]  start_xcnt,
    input  wire [11:0]  start_bcn,
    input  wire [17:0]  pin,
    input  wire [160:0] cfg,
    input  wire         cfg_valid,
    output wire [540:0] status,

    // array domain
    input  wire         clk_a,
    input  wire         rst_a,
    input  wire         c40_a,
    input  wire [2:0]   read_offset,
    output wire [179:0] word,
    output wire [17:0]  ok,
    output wire [17:0]  tag_error
);

    wire [17:0]  we;
    wire [53:0]  waddr;
    wire [269:0] wdata;

    /* verilator lint_off PINCONNECTEMPTY */
    link_side u_side (
        .clk        (clk),
        .rst        (rst),
        .eclk       (eclk),
        .gear_rst   (gear_rst),
        .c40        (c40),
        .start_t    (start_t),
        .start_xcnt (start_xcnt),
        .start_bcn  (start_bcn),
        .pin        (pin),
        .cfg        (cfg),
        .cfg_valid  (cfg_valid),
        .ring_we    (we),
        .ring_waddr (waddr),
        .ring_wdata (wdata),
        .status     (status),
        .xnum       (),
        .lcyc       (),
        .run        (),
        .div_phase  ()
    );

    wire        xlast, arun;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] xnum;
    /* verilator lint_on UNUSEDSIGNAL */

    array_timebase u_time (
        .clk        (clk_a),
        .rst        (rst_a),
        .c40        (c40_a),
        .start_t    (start_t),
        .start_xcnt (start_xcnt),
        .start_bcn  (start_bcn),
        .aph        (),
        .xstart     (),
        .xlast      (xlast),
        .xnum       (xnum),
        .bcn        (),
        .arun       (arun)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    genvar n;
    generate
        for (n = 0; n < 18; n = n + 1) begin : g_ring
            link_ring u_ring (
                .clk_l       (clk),
                .we          (we[n]),
                .waddr       (waddr[3*n +: 3]),
                .wdata       (wdata[15*n +: 15]),
                .clk_a       (clk_a),
                .rst_a       (rst_a),
                .arun        (arun),
                .xlast       (xlast),
                .xnum_low    (xnum[3:0]),
                .read_offset (read_offset),
                .word        (word[10*n +: 10]),
                .ok          (ok[n]),
                .tag_error   (tag_error[n])
            );
        end
    endgenerate

endmodule
