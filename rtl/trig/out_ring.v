// Output ring from the array domain to the right link domain. The array domain writes
// each crossing's frame and crossing tag into slot xnum mod 8 in the first cycle of
// the slot. The link domain reads, in link cycle 1 of crossing n, the slot of crossing
// n+1-READ_OFFSET, checks the tag and holds the frame for the serializers to send in
// crossing n+1; a slot from a stopped array domain or a wrong tag gives the idle frame.
module out_ring #(
    parameter integer READ_OFFSET = 2
) (
    // array domain
    input  wire        clk_a,
    input  wire        xstart,
    input  wire [3:0]  xtag,
    input  wire        arun,
    input  wire [39:0] frame,

    // right link domain
    input  wire        clk_l,
    input  wire        rst_l,
    input  wire        lrun,
    input  wire [3:0]  ltag,
    input  wire [1:0]  lcyc,
    output reg  [39:0] tx_frame,
    output reg         tx_live,
    output reg         tag_error,
    output reg  [15:0] tag_errors
);

    function [39:0] words;
        input [35:0] payload;
        integer p;
        begin
            for (p = 0; p < 4; p = p + 1)
                words[10*p +: 10] = {^payload[9*p +: 9], payload[9*p +: 9]};
        end
    endfunction

    // idle frame: both positions 15, every other payload bit zero
    localparam [39:0] IDLE_FRAME = words((36'd15 << 17) | (36'd15 << 1));

    // Write side
    // While the array domain is not running every slot is overwritten in turn with an
    // invalid entry, so no frame from before a reset can be read after it.
    reg [2:0] sweep;

    initial sweep = 3'd0;

    always @(posedge clk_a)
        sweep <= sweep + 3'd1;

    wire        ring_we    = arun ? xstart : 1'b1;
    wire [2:0]  ring_waddr = arun ? xtag[2:0] : sweep;
    wire [44:0] ring_wdata = {arun, xtag, frame};

    // Eight slots in a 16-entry LUT RAM whose top address bit repeats the lowest, so
    // that no address input is tied to a constant
    reg [44:0] ring [0:15];

    always @(posedge clk_a)
        if (ring_we)
            ring[{ring_waddr[0], ring_waddr}] <= ring_wdata;

    // Read offset
    // We count time from the start of bunch crossing k, with ea and el the phases of
    // the array and link PLLs' 40 MHz outputs. The array slot of crossing k starts
    // between ea-5 and ea+5 ns (see array_timebase) and is written at the end of its
    // first cycle, so the ring holds crossing k from ea+15 ns at the latest. With offset
    // D the slot is read at the end of link cycle 1 of crossing k+D-1, at
    // 25(D-1)+16.7+el ns, which follows the write when 25(D-1)+1.7 > ea-el. The input
    // rings already need the two PLLs within 12.5 ns of each other, and with that bound
    // D = 2 leaves 14.2 ns for the write and the read register's setup. The slot is
    // written again for crossing k+8 from ea+205 ns, long after the read. The 4-bit tag
    // catches any other offset, a slot left from eight crossings before included.

    // Read side
    wire arun_l;

    sync_bit u_arun (.clk(clk_l), .d(arun), .q(arun_l));

    localparam [3:0] AHEAD = 4'd1 - READ_OFFSET[3:0];

    // The wanted tag is registered in every cycle, which takes the wire from the
    // timebase out of the ring read. The tag changes only at the end of link cycle 2, so
    // in cycle 1 the register holds the tag of that cycle.
    reg [3:0] want;

    always @(posedge clk_l)
        want <= ltag + AHEAD;

`ifndef SYNTHESIS
    always @(posedge clk_l)
        if (lrun && arun_l && lcyc == 2'd1 && want != ltag + AHEAD)
            $error("out_ring: read tag registered from another crossing");
`endif

    wire [44:0] slot    = ring[{want[0], want[2:0]}];
    wire        written = slot[44];
    wire        match   = slot[43:40] == want;

    always @(posedge clk_l or posedge rst_l)
        if (rst_l) begin
            tx_frame   <= IDLE_FRAME;
            tx_live    <= 1'b0;
            tag_error  <= 1'b0;
            tag_errors <= 16'd0;
        end else if (!lrun || !arun_l) begin
            tx_frame  <= IDLE_FRAME;
            tx_live   <= 1'b0;
            tag_error <= 1'b0;
        end else if (lcyc == 2'd1) begin
            tx_frame  <= written && match ? slot[39:0] : IDLE_FRAME;
            tx_live   <= written && match;
            tag_error <= written && !match;
            if (written && !match && tag_errors != 16'hFFFF)
                tag_errors <= tag_errors + 16'd1;
        end else begin
            tag_error <= 1'b0;
        end

endmodule
