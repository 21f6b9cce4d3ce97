// Link-domain timebase of one side: link cycle and crossing number, locked to the
// link PLL's 40 MHz phase. A toggle on every falling edge of c40 marks each crossing in
// the link clock, which keeps lcyc in step, and the bunch domain's start toggle, caught
// on the same edge, loads xnum and bcn. The divider phase is measured against c40 as well.
// The hierarchy is kept because synthesis otherwise merges the two sides' start
// captures into one flop, which then lies far from one side's retiming flop.
(* keep_hierarchy *)
module link_timebase (
    input  wire        clk,
    input  wire        rst,
    input  wire        c40,

    // start from the bunch domain
    input  wire        start_t,
    input  wire [11:0] start_xcnt,
    input  wire [11:0] start_bcn,

    output reg  [11:0] xnum,
    output reg  [11:0] bcn,
    output reg  [1:0]  lcyc,
    output wire        run,
    output reg         div_phase
);

    // Capture on the falling edge of c40
    // Half a crossing from the bunch clock edge that launches start_t, so the phase
    // between the PLLs can move by nearly 12.5 ns either way.
    reg crossing_t;
    reg start_c40;

    initial begin
        crossing_t = 1'b0;
        start_c40  = 1'b0;
    end

    always @(negedge c40) begin
        crossing_t <= ~crossing_t;
        start_c40  <= start_t;
    end

    // Retiming into the link clock
    // In the chosen divider phase the link clock rises one edge-clock period after the
    // falling edge of c40, so one flop retimes both toggles with 4.2 ns either side and
    // the crossing mark is high in link cycle 2. In the other phase a link edge meets the
    // falling edge of c40, which is why the sequencer sends the start only once the
    // divider phase is right.
    reg crossing_1, crossing_2;
    reg start_1, start_2;

    initial begin
        crossing_1 = 1'b0;
        crossing_2 = 1'b0;
        start_1    = 1'b0;
        start_2    = 1'b0;
    end

    always @(posedge clk) begin
        crossing_1 <= crossing_t;
        crossing_2 <= crossing_1;
        start_1    <= start_c40;
        start_2    <= start_1;
    end

    wire crossing_mark = crossing_1 ^ crossing_2;
    wire start_mark    = (start_1 ^ start_2) & ~rst;

    // Link cycle and crossing number
    // Neither is reset: only the start sets xnum, and lcyc follows c40. A crossing mark
    // outside cycle 2, or a cycle 2 without one, means the link clock slipped against
    // c40, and the timebase stops until the next start. A start toggle seen during the
    // link domain's reset is ignored, because start_t is parked then and the sequencer
    // sends the real start after the release.
    reg started;

    localparam [11:0] BCN_LAST = 12'd3563;

    initial begin
        xnum = 12'd0;
        bcn  = 12'd0;
        lcyc = 2'd0;
    end

    wire phase_ok = crossing_mark == (lcyc == 2'd2);

    // start_xcnt and start_bcn changed with the launching edge, more than half a
    // crossing before the start mark, and are taken here without a synchronizer.
    always @(posedge clk) begin
        lcyc <= (crossing_mark || lcyc == 2'd2) ? 2'd0 : lcyc + 2'd1;
        if (start_mark) begin
            xnum <= start_xcnt + 12'd1;
            bcn  <= (start_bcn == BCN_LAST) ? 12'd0 : start_bcn + 12'd1;
        end else if (lcyc == 2'd2) begin
            xnum <= xnum + 12'd1;
            bcn  <= (bcn == BCN_LAST) ? 12'd0 : bcn + 12'd1;
        end
    end

    always @(posedge clk or posedge rst)
        if (rst)
            started <= 1'b0;
        else if (!phase_ok)
            started <= 1'b0;
        else if (start_mark)
            started <= 1'b1;

    assign run = started;

    // Divider phase
    // A free-running count of link cycles is sampled on both edges of c40. The link clock
    // comes through ECLKSYNCB and CLKDIVF, so it lags the c40 edge that it meets by a
    // fraction of an edge-clock period and c40 sees the count from before that edge. In
    // the chosen phase the link clock rises just after c40 rises, and two link edges fall
    // between the rising and the falling edge of c40; in the other phase only one does.
    // div_phase is low in the chosen phase, and high in the other or while the divider is
    // held. It belongs to c40 and is valid a few crossings after the divider restarts.
    reg [1:0] link_count;
    reg [1:0] count_at_rise;

    initial begin
        link_count    = 2'd0;
        count_at_rise = 2'd0;
        div_phase     = 1'b1;
    end

    always @(posedge clk)
        link_count <= (link_count == 2'd2) ? 2'd0 : link_count + 2'd1;

    always @(posedge c40)
        count_at_rise <= link_count;

    always @(negedge c40)
        div_phase <= link_count != ((count_at_rise == 2'd0) ? 2'd2 : count_at_rise - 2'd1);

endmodule
