// Array-domain timebase: crossing phase, crossing count and bunch number at 100 MHz.
// The bunch domain's start toggle is caught on the falling edge of the array PLL's
// 40 MHz output and retimed into the array clock, which loads aph, xnum and bcn from
// the held bunch-domain counters and sets arun. Before the first start the phase
// counter runs freely, so xstart and xlast keep pulsing for the configuration loads.
module array_timebase (
    input  wire        clk,
    input  wire        rst,
    input  wire        c40,

    // start from the bunch domain
    input  wire        start_t,
    input  wire [11:0] start_xcnt,
    input  wire [11:0] start_bcn,

    // timebase
    output reg  [2:0]  aph,
    output reg         xstart,
    output reg         xlast,
    output wire        xlast_next,
    output reg  [11:0] xnum,
    output wire [11:0] xnum_next,
    output reg  [11:0] bcn,
    output reg         arun
);

    localparam [11:0] BCN_LAST = 12'd3563;

    // Start capture and retiming
    // The start toggles on the bunch-clock edge that begins an even crossing X. c40_a
    // follows that edge within the PLL's phase error, and its falling edge comes half a
    // crossing later, so start_c40 changes in the middle of crossing X whatever the
    // error. The 100 MHz and 40 MHz outputs come from one VCO and share a rising edge
    // every 50 ns, at the start either of even or of odd crossings, which is not known
    // after a lock. The first array edge after the falling edge is then 7.5 ns or 2.5 ns
    // later (20 or 15 ns into crossing X), and we call the cycle it begins phase 2 of
    // crossing X. With the shared edge at even crossings the slots of X and X+1 are
    // [0, 30) and [30, 50) ns, otherwise [-5, 25) and [25, 45) ns, so a slot never
    // starts more than 5 ns away from its crossing. In the second case the path from
    // start_c40 to start_s1 has 2.5 ns and must be placed tight; it is listed with the
    // clock crossings.
    //
    // These flops have no reset. They follow start_t at all times, so a domain that
    // leaves reset never takes an old toggle for a new one.
    reg start_c40;
    reg start_s1;
    reg start_s2;

    initial begin
        start_c40 = 1'b0;
        start_s1  = 1'b0;
        start_s2  = 1'b0;
    end

    always @(negedge c40)
        start_c40 <= start_t;

    always @(posedge clk) begin
        start_s1 <= start_c40;
        start_s2 <= start_s1;
    end

    wire start_seen = start_s1 ^ start_s2;

    // Counters
    // start_xcnt and start_bcn were set with the launch, half a crossing and more
    // before start_seen, so they are taken directly.
    wire [2:0]  aph_next   = (aph == 3'd4) ? 3'd0 : aph + 3'd1;
    wire [11:0] start_bcn1 = (start_bcn == BCN_LAST) ? 12'd0 : start_bcn + 12'd1;
    wire [11:0] bcn_next   = (bcn == BCN_LAST) ? 12'd0 : bcn + 12'd1;

    // Next values of xlast and xnum, which load the registers below and the copies in
    // tau_top alike, so each copy equals its register in every cycle
    assign xlast_next = !rst && !start_seen && (aph_next == 3'd2 || aph_next == 3'd4);

    assign xnum_next = rst        ? 12'd0 :
                       start_seen ? start_xcnt + 12'd1 :
                       xlast      ? xnum + 12'd1 : xnum;

    always @(posedge clk or posedge rst)
        if (rst) begin
            xlast <= 1'b0;
            xnum  <= 12'd0;
        end else begin
            xlast <= xlast_next;
            xnum  <= xnum_next;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            aph    <= 3'd0;
            xstart <= 1'b1;
            bcn    <= 12'd0;
            arun   <= 1'b0;
        end else if (start_seen) begin
            // the detecting cycle was phase 2 of crossing start_xcnt
            aph    <= 3'd3;
            xstart <= 1'b1;
            bcn    <= start_bcn1;
            arun   <= 1'b1;
        end else begin
            aph    <= aph_next;
            xstart <= aph_next == 3'd0 || aph_next == 3'd3;
            if (xlast)
                bcn <= bcn_next;
        end

endmodule
