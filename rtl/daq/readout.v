// Accept pipeline and readout: the array-domain slice buffer, the bunch-domain event
// builder and the FIFOs between them.
// Requests go to the array domain, and slice data and a status per request come back,
// all through dual-clock FIFOs. The FIFOs are reset only by the builder's clear, never
// by the array reset alone, so their two sides always restart together.
module readout #(
    parameter FRAME_DELAY = 10
) (
    // array domain
    input  wire         clk_a,
    input  wire         rst_a,
    input  wire         arun,
    input  wire         xlast,
    input  wire [11:0]  xnum,
    input  wire [359:0] word,
    input  wire [35:0]  ok,
    input  wire [39:0]  frame,
    input  wire         fvalid,

    // bunch domain
    input  wire         clk_b,
    input  wire         rst_b,
    input  wire [11:0]  xcnt,
    input  wire [11:0]  bcn,
    input  wire         l1a,
    input  wire [14:0]  cfg,
    output wire [61:0]  status,
    output wire [19:0]  ro_d,
    output wire         ro_dav
);

    // Data path state seen from the bunch domain
    wire array_reset_b;
    wire arun_b;

    reset_sync u_array_reset_b (.clk(clk_b), .arst(rst_a), .rst(array_reset_b));
    sync_bit   u_arun_b        (.clk(clk_b), .d(arun), .q(arun_b));

    wire path_down = array_reset_b | ~arun_b;

    // FIFO clear, both sides
    wire clear;
    wire clear_a;
    wire copy_rst;

    reset_sync u_clear_a  (.clk(clk_a), .arst(clear), .rst(clear_a));
    reset_sync u_copy_rst (.clk(clk_a), .arst(clear | rst_a), .rst(copy_rst));

    // Requests, bunch to array
    wire        req_we;
    wire [14:0] req_wdata;
    wire        req_full;
    wire        req_take;
    wire [14:0] req_rdata;
    wire        req_empty;

    // Unused level and flag outputs of the FIFOs are left open
    /* verilator lint_off PINCONNECTEMPTY */
    readout_fifo #(.WIDTH(15), .DEPTH_LOG2(4)) u_requests (
        .wr_clk   (clk_b),
        .wr_rst   (clear),
        .wr_en    (req_we),
        .wr_data  (req_wdata),
        .wr_full  (req_full),
        .wr_level (),
        .rd_clk   (clk_a),
        .rd_rst   (clear_a),
        .rd_en    (req_take),
        .rd_data  (req_rdata),
        .rd_empty (req_empty),
        .rd_level ()
    );

    // Slice data, five frames an entry, and one status per request, array to bunch
    wire        data_we;
    wire [99:0] data_wentry;
    wire [9:0]  data_wlevel;
    wire        data_re;
    wire [99:0] data_rentry;
    wire [9:0]  data_rlevel;

    readout_fifo #(.WIDTH(100), .DEPTH_LOG2(9), .LEVEL_REG(1)) u_data (
        .wr_clk   (clk_a),
        .wr_rst   (clear_a),
        .wr_en    (data_we),
        .wr_data  (data_wentry),
        .wr_full  (),
        .wr_level (data_wlevel),
        .rd_clk   (clk_b),
        .rd_rst   (clear),
        .rd_en    (data_re),
        .rd_data  (data_rentry),
        .rd_empty (),
        .rd_level (data_rlevel)
    );

    wire       status_we;
    wire [3:0] status_wflags;
    wire       status_full;
    wire       status_re;
    wire [3:0] status_rflags;
    wire       status_empty;

    readout_fifo #(.WIDTH(4), .DEPTH_LOG2(4)) u_status (
        .wr_clk   (clk_a),
        .wr_rst   (clear_a),
        .wr_en    (status_we),
        .wr_data  (status_wflags),
        .wr_full  (status_full),
        .wr_level (),
        .rd_clk   (clk_b),
        .rd_rst   (clear),
        .rd_en    (status_re),
        .rd_data  (status_rflags),
        .rd_empty (status_empty),
        .rd_level ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    slice_buffer #(.FRAME_DELAY(FRAME_DELAY)) u_slices (
        .clk          (clk_a),
        .rst          (rst_a),
        .copy_rst     (copy_rst),
        .arun         (arun),
        .xlast        (xlast),
        .xnum         (xnum),
        .word         (word),
        .ok           (ok),
        .frame        (frame),
        .fvalid       (fvalid),
        .req_empty    (req_empty),
        .req_data     (req_rdata),
        .req_take     (req_take),
        .data_level   (data_wlevel),
        .data_we      (data_we),
        .data_entry   (data_wentry),
        .status_full  (status_full),
        .status_we    (status_we),
        .status_flags (status_wflags)
    );

    // Configuration: readout enable 1, accept latency 8, slice count 3, slice offset 3
    readout_event u_events (
        .clk          (clk_b),
        .rst          (rst_b),
        .xcnt         (xcnt),
        .bcn          (bcn),
        .l1a          (l1a),
        .enable       (cfg[0]),
        .latency      (cfg[8:1]),
        .slice_count  (cfg[11:9]),
        .slice_offset (cfg[14:12]),
        .path_down    (path_down),
        .clear        (clear),
        .req_we       (req_we),
        .req_data     (req_wdata),
        .req_full     (req_full),
        .status_re    (status_re),
        .status_flags (status_rflags),
        .status_empty (status_empty),
        .data_re      (data_re),
        .data_entry   (data_rentry),
        .data_level   (data_rlevel),
        .ro_d         (ro_d),
        .ro_dav       (ro_dav),
        .status       (status)
    );

endmodule
