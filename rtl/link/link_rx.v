// Receiver of one 480 Mb/s input pair, with DELAYF and IDDRX2F on the pin. It keeps
// only the work of every frame: frame assembly at the slip position, the frame checks,
// the retiming to link cycle 2 of the first crossing in which the frame is complete, the
// ring write and the error count. Training and tracking are run by the side's link_sweep,
// which serves one receiver at a time and drives its mode, slip position and delay line.
// The receiver keeps its own copies of the reset, timebase and configuration, so that
// it can be placed at its pin, and drives the ring's write port from flops.
module link_rx #(
    parameter integer LOSS_RUN = 4    // framing errors in a row that lose alignment
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        eclk,
    input  wire        gear_rst,
    input  wire        pin,

    // link timebase
    input  wire [3:0]  xnum_low,
    input  wire [1:0]  lcyc,
    input  wire        run,

    // configuration
    input  wire        enable,
    input  wire [3:0]  boundary,
    input  wire [1:0]  offset,

    // from the side's link_sweep
    input  wire        retrain,
    input  wire        auto_train,
    input  wire        selected,
    input  wire        command,
    input  wire [2:0]  command_expect,
    input  wire [2:0]  command_mode,
    input  wire        command_position,
    input  wire        command_start,
    input  wire [3:0]  new_position,
    input  wire [4:0]  new_start,
    input  wire        group_start,
    input  wire        group_moving,
    input  wire        scan_first,
    input  wire        line_move,
    input  wire        line_direction,
    input  wire        probe_armed,
    input  wire        verify_count,

    // to the side's link_sweep
    output reg  [2:0]  mode,
    output reg         violation,
    output reg         clean,

    // ring write
    output reg         we,
    output wire [2:0]  waddr,
    output wire [14:0] wdata,

    // status
    output wire        aligned,
    output wire        training,
    output wire        guard,
    output wire [3:0]  arrival,
    output wire [6:0]  tap,
    output reg  [15:0] errors
);

    localparam [2:0] M_IDLE  = 3'd0,
                     M_LOST  = 3'd1,
                     M_WAIT  = 3'd2,   // waiting for the next delay sweep
                     M_SCAN  = 3'd3,   // in the delay sweep
                     M_TRAIN = 3'd4,   // seek, bit slip, wrap or its check
                     M_TRACK = 3'd5,
                     M_PROBE = 3'd6;

    localparam integer LOSS_LAST_N = LOSS_RUN - 1;
    localparam [2:0]   LOSS_LAST   = LOSS_LAST_N[2:0];

    // Local reset
    // Each receiver has its own copy, asserted at once and released two cycles after the
    // side's reset, so that one far flop does not drive every receiver. The instance
    // keeps its hierarchy, since synthesis would merge identical copies. The gearing
    // reset is not retimed, because it is released while the edge clock is stopped.
    wire rst_here;

    reset_sync u_rst (
        .clk  (clk),
        .arst (rst),
        .rst  (rst_here)
    );

    // Pin cells
    reg        loadn;
    reg        move;
    reg        direction;
    wire       delayed;
    wire [3:0] q;

    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (0)
    ) u_delay (
        .A         (pin),
        .LOADN     (loadn),
        .MOVE      (move),
        .DIRECTION (direction),
        .Z         (delayed),
        .CFLAG     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F u_gearing (
        .D       (delayed),
        .SCLK    (clk),
        .ECLK    (eclk),
        .RST     (gear_rst),
        .ALIGNWD (1'b0),
        .Q0      (q[0]),
        .Q1      (q[1]),
        .Q2      (q[2]),
        .Q3      (q[3])
    );

    // Local copies of the timebase and configuration
    // lcyc is copied from its next value and so stays in step, the rest follow a cycle
    // late. copy_reg keeps the 18 receivers' copies apart.
    wire [1:0] lcyc_here;
    wire [3:0] xnum_here;
    wire       run_here;
    wire       enable_here;
    wire [1:0] offset_here;

    copy_reg #(.W(10)) u_copy (
        .clk (clk),
        .d   ({(lcyc == 2'd2) ? 2'd0 : lcyc + 2'd1, xnum_low, run, enable, offset}),
        .q   ({lcyc_here, xnum_here, run_here, enable_here, offset_here})
    );

    // Sample stream
    // stream[1] is the oldest bit kept. In link cycle c the newest four bits are
    // positions 4c to 4c+3 of the crossing's window, so in cycle 2 stream[j] is position
    // j-4.
    reg  [3:0]  sample;
    reg  [11:1] history;
    wire [15:1] stream = {sample, history};

    always @(posedge clk) begin
        sample  <= q;
        history <= {sample, history[11:5]};
    end

    wire cross_end = lcyc_here == 2'd2;

    // Stop-to-start edges of the window, position p for a start bit at p
    wire [11:0] rise = ~stream[14:3] & stream[15:4];

    // Frame extraction
    // position is the start bit's place in its window, so the frame's last bit lands in
    // cycle done_cycle at bit end_bit of the newest four. fresh is the frame ending in the
    // current cycle, as {parity error, framing error, d9..d0}.
    reg  [3:0]  position;
    wire [3:0]  last_bit   = (position == 4'd0) ? 4'd11 : position - 4'd1;
    wire [1:0]  done_cycle = last_bit[3:2];
    wire [1:0]  end_bit    = last_bit[1:0];
    wire [13:0] half_shift = end_bit[0] ? stream[15:2] : stream[14:1];
    wire [11:0] frame      = end_bit[1] ? half_shift[13:2] : half_shift[11:0];

    wire [11:0] fresh = {^frame[10:1], ~frame[0] | frame[11], frame[10:1]};

    // The same frame taken from the stream of the next cycle, for the ring write
    wire [15:1] upcoming     = {q, sample, history[11:5]};
    wire [13:0] half_upcoming = end_bit[0] ? upcoming[15:2] : upcoming[14:1];
    wire [11:0] frame_ahead  = end_bit[1] ? half_upcoming[13:2] : half_upcoming[11:0];
    wire [10:0] fresh_ahead  = {~frame_ahead[0] | frame_ahead[11], frame_ahead[10:1]};

    // Retiming
    // completed is the frame that ends in this crossing's window, previous the one of the
    // window before. A frame of crossing n whose start bit is at s (counted from the start
    // of window n) ends in window n + lag. It is written at the end of window n + 1 from
    // completed (lag 1) or previous (lag 0), and a frame with lag 2 at the end of window
    // n + 2 from completed. Every frame of crossing n has the tag n - 1 - offset, so a
    // change of lag moves no frame to another slot, only its write time.
    reg  [11:0] held;
    reg  [10:0] previous;
    wire [11:0] completed = (done_cycle == 2'd2) ? fresh : held;

    always @(posedge clk) begin
        if (lcyc_here == done_cycle)
            held <= fresh;
        if (cross_end)
            previous <= completed[10:0];
    end

    // start_bit is s + 2, 0 to 26
    reg  [4:0]  start_bit;
    wire [1:0]  lag      = (start_bit >= 5'd15) ? 2'd2 : (start_bit >= 5'd3) ? 2'd1 : 2'd0;

    // Ring write
    // A measurement samples on the eye edge, where a frame can carry two bit errors
    // that parity does not see. Every frame is written invalid while the side's
    // controller has this receiver's line off the centre, and for HOLD crossings
    // after, which covers the frames still in the gearing and the retiming registers.
    // A parity error alone is left to the demultiplexer, because upstream parity
    // errors must reach it as single zero words.
    localparam [2:0] HOLD = 3'd4;

    wire       delivering = mode == M_TRACK || mode == M_PROBE;
    reg  [2:0] quarantine;
    reg  [3:0] tag;

    always @(posedge clk)
        tag <= xnum_here - 4'd2 - {2'b00, offset_here} - {3'b000, lag == 2'd2};

    // Frame checks on the frame that ended in this window, taken at the crossing edge.
    // The mode acts on them in link cycle 1, the same cycle as link_sweep.
    reg act;
    reg framing;

    always @(posedge clk) begin
        act <= lcyc_here == 2'd0;
        if (cross_end) begin
            framing   <= completed[10];
            violation <= completed[11] | completed[10];
        end
    end

    // Sweep mask: bit positions with a stop-to-start edge in every window checked
    reg [11:0] mask;

    always @(posedge clk)
        if (cross_end && mode == M_SCAN)
            mask <= scan_first ? rise : mask & rise;

    // Read by link_sweep only in link cycle 1, while mask holds from the crossing edge
    always @(posedge clk)
        clean <= |mask;

    // Mode
    // The receiver leaves for a retrain, a loss or a disable on its own, and link_sweep
    // writes the other changes. Those writes land in link cycle 2 and are dropped when
    // the mode is no longer the one they were made for.
    reg       request;
    reg [2:0] bad_run;
    reg       reload;

    wire start_wait = act && (request && mode != M_IDLE || mode == M_LOST && auto_train);

    always @(posedge clk or posedge rst_here)
        if (rst_here) begin
            mode    <= M_IDLE;
            request <= 1'b0;
            bad_run <= 3'd0;
            reload  <= 1'b0;
        end else begin
            reload <= start_wait && enable_here && run_here;

            if (retrain)
                request <= 1'b1;
            else if (start_wait && enable_here && run_here)
                request <= 1'b0;

            if (act)
                bad_run <= mode != M_TRACK || !framing ? 3'd0 :
                           (bad_run == LOSS_LAST) ? bad_run : bad_run + 3'd1;

            if (!enable_here || !run_here)
                mode <= M_IDLE;
            else if (start_wait)
                mode <= M_WAIT;
            else if (act && mode == M_TRACK && framing && bad_run == LOSS_LAST)
                mode <= M_LOST;
            else if (act && mode == M_IDLE)
                mode <= M_LOST;
            else if (group_start && mode == M_WAIT)
                mode <= M_SCAN;
            else if (command && mode == command_expect)
                mode <= command_mode;
        end

    always @(posedge clk or posedge rst_here)
        if (rst_here) begin
            position  <= 4'd0;
            start_bit <= 5'd2;
        end else if (command && mode == command_expect) begin
            if (command_position)
                position <= new_position;
            if (command_start)
                start_bit <= new_start;
        end

    // Delay line
    // link_sweep runs the moves and the receiver follows a cycle later, so MOVE and
    // DIRECTION keep their order. LOADN takes the line to tap 0 in idle and for one cycle
    // on the way to a sweep.
    reg  [6:0] tap_now;
    wire       target = selected && (mode == M_TRAIN || mode == M_PROBE) ||
                        group_moving && mode == M_SCAN;

    always @(posedge clk or posedge rst_here)
        if (rst_here) begin
            loadn     <= 1'b0;
            move      <= 1'b0;
            direction <= 1'b0;
            tap_now   <= 7'd0;
        end else if (!enable_here || !run_here || reload || mode == M_IDLE) begin
            loadn     <= 1'b0;
            move      <= 1'b0;
            direction <= 1'b0;
            tap_now   <= 7'd0;
        end else begin
            loadn <= 1'b1;
            move  <= line_move && target;
            if (target)
                direction <= line_direction;
            if (move)
                tap_now <= tap_now + {{6{direction}}, 1'b1};
        end

    // Errors while aligned and in the check after a wrap, a cycle after the frame check
    reg         count_error;
    wire [16:0] errors_next = {1'b0, errors} + 17'd1;

    always @(posedge clk or posedge rst_here)
        if (rst_here) begin
            count_error <= 1'b0;
            errors      <= 16'd0;
        end else begin
            count_error <= act && enable_here && run_here && violation &&
                           (delivering || selected && verify_count && mode == M_TRAIN);
            if (count_error && !errors_next[16])
                errors <= errors_next[15:0];
        end

    // selected and probe_armed change only at the end of link cycle 2, so their local
    // copy is right in cycle 1, where it is used.
    reg       probe_watch;
    reg [2:0] quarantine_next;

    always @(posedge clk)
        probe_watch <= selected && probe_armed;

    always @(*)
        if (act && probe_watch)
            quarantine_next = HOLD;
        else if (act && quarantine != 3'd0)
            quarantine_next = quarantine - 3'd1;
        else
            quarantine_next = quarantine;

    always @(posedge clk or posedge rst_here)
        if (rst_here)
            quarantine <= 3'd0;
        else
            quarantine <= quarantine_next;

    // Write stage
    // The RAM writes at the edge that ends link cycle 2. we, the tag and the data are
    // flops loaded at the end of cycle 1 with what the frame, the mode and the quarantine
    // will be in cycle 2, so the write edge stays put and only flops drive the ring.
    // A frame that ends in cycle 2 comes from the stream as it will be then. The side's
    // commands land in cycle 2 and change the mode and the frame selection (position,
    // start bit) only at its end, so the write stage leaves them out and takes the
    // selection from cycle 1; tb_link_rx checks that no command comes in another cycle.
    // The valid bit and data clear with the reset, as the mode does.
    reg  [1:0]  write_lag;
    reg         write_late;
    reg         valid_ahead_q;
    reg  [9:0]  word_ahead_q;

    always @(posedge clk) begin
        write_lag  <= lag;
        write_late <= done_cycle == 2'd2;
    end

    wire [10:0] completed_ahead = write_late ? fresh_ahead :
                                  (done_cycle == 2'd1) ? fresh[10:0] : held[10:0];
    wire [10:0] outgoing_ahead  = (write_lag == 2'd0) ? previous : completed_ahead;
    wire        mode_kept       = enable_here && run_here && !(act && request) &&
                                  !(act && mode == M_TRACK && framing && bad_run == LOSS_LAST);
    wire        valid_ahead     = mode_kept && delivering && !outgoing_ahead[10] &&
                                  quarantine_next == 3'd0;

    always @(posedge clk)
        we <= lcyc_here == 2'd1;

    always @(posedge clk or posedge rst_here)
        if (rst_here) begin
            valid_ahead_q <= 1'b0;
            word_ahead_q  <= 10'd0;
        end else begin
            valid_ahead_q <= valid_ahead;
            word_ahead_q  <= valid_ahead ? outgoing_ahead[9:0] : 10'd0;
        end

    assign waddr = tag[2:0];
    assign wdata = {valid_ahead_q, tag, word_ahead_q};

    // Crossing boundary and guard band
    // The band is registered, so the guard flag follows a new start bit one cycle late.
    // Worked out in the same cycle, the subtraction sat behind the controller's command
    // decode or in front of the host's status word select and limited the link clock.
    wire [3:0] boundary_used = (boundary > 4'd11) ? 4'd11 : boundary;
    wire [5:0] distance      = {1'b0, start_bit} - {2'b00, boundary_used};
    reg        in_band;

    always @(posedge clk)
        in_band <= distance < 6'd4 || distance > 6'd11;

    // Status
    assign aligned  = delivering;
    assign training = mode == M_WAIT || mode == M_SCAN || mode == M_TRAIN;
    assign guard    = delivering && in_band;
    assign arrival  = position;
    assign tap      = tap_now;

endmodule
