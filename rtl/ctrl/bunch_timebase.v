// Bunch-domain crossing counters, accept and BCR capture, and the start launch.
// xcnt counts every crossing and bcn follows the orbit, cleared by BCR. On a start
// request the counters of the next even crossing are held and start_t toggles on the
// same edge, and the fast domains load their own counters from the held values.
// start_t is parked at zero while the sequencer keeps the fast domains in reset, so
// every fast domain leaves reset with start_t low.
module bunch_timebase (
    input  wire        clk_b,
    input  wire        rst_b,

    // pin samples from the falling-edge I/O registers
    input  wire        l1a_pin,
    input  wire        bcr_pin,

    // crossing counters
    output reg         l1a,
    output reg         bcr,
    output reg  [11:0] xcnt,
    output reg  [11:0] bcn,
    output reg         brun,

    // start launch
    output reg         start_t,
    output reg  [11:0] start_xcnt,
    output reg  [11:0] start_bcn,

    // sequencer handshake (requests asynchronous, answers bunch domain levels)
    input  wire        start_req,
    input  wire        start_park,
    output reg         start_done,
    output reg         restart,
    output reg  [15:0] bcr_errors,

    // divided clock for the clock monitor
    output wire        clk_div
);

    localparam [11:0] BCN_LAST = 12'd3563;

    // Clock monitor divider
    // Free running from configuration, so it keeps toggling while the domain is in
    // reset and the monitor sees the clock as soon as it returns.
    reg [2:0] div_count;

    initial div_count = 3'd0;

    always @(posedge clk_b)
        div_count <= div_count + 3'd1;

    assign clk_div = div_count[2];

    // Trigger retiming
    always @(posedge clk_b or posedge rst_b)
        if (rst_b) begin
            l1a <= 1'b0;
            bcr <= 1'b0;
        end else begin
            l1a <= l1a_pin;
            bcr <= bcr_pin;
        end

    // Crossing and orbit counters
    wire [11:0] xcnt_next = xcnt + 12'd1;
    wire [11:0] bcn_next  = (bcr || bcn == BCN_LAST) ? 12'd0 : bcn + 12'd1;
    wire        bcr_slip  = bcr && bcn != BCN_LAST;

    reg bcn_locked;

    always @(posedge clk_b or posedge rst_b)
        if (rst_b) begin
            xcnt       <= 12'd0;
            bcn        <= 12'd0;
            brun       <= 1'b0;
            bcn_locked <= 1'b0;
            bcr_errors <= 16'd0;
        end else begin
            xcnt <= xcnt_next;
            bcn  <= bcn_next;
            brun <= 1'b1;
            if (bcr)
                bcn_locked <= 1'b1;
            if (bcr_slip && bcn_locked && bcr_errors != 16'hFFFF)
                bcr_errors <= bcr_errors + 16'd1;
        end

    // Sequencer requests
    wire req_sync;
    wire park_sync;

    sync_bit u_req  (.clk(clk_b), .d(start_req),  .q(req_sync));
    sync_bit u_park (.clk(clk_b), .d(start_park), .q(park_sync));

    // Start launch
    // The held counters are those of the crossing that begins at the launching edge.
    reg armed;

    always @(posedge clk_b or posedge rst_b)
        if (rst_b) begin
            armed      <= 1'b0;
            start_t    <= 1'b0;
            start_done <= 1'b0;
            start_xcnt <= 12'd0;
            start_bcn  <= 12'd0;
            restart    <= 1'b0;
        end else begin
            if (bcr_slip)
                restart <= 1'b1;

            if (!req_sync)
                start_done <= 1'b0;

            if (park_sync) begin
                armed   <= 1'b0;
                start_t <= 1'b0;
            end else if (armed) begin
                if (!xcnt_next[0]) begin
                    start_t    <= ~start_t;
                    start_xcnt <= xcnt_next;
                    start_bcn  <= bcn_next;
                    start_done <= 1'b1;
                    armed      <= 1'b0;
                    restart    <= bcr_slip;
                end
            end else if (req_sync && !start_done) begin
                armed <= 1'b1;
            end
        end

endmodule
