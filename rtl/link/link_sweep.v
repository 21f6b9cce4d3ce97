// Training and tracking controller of one side's receivers. A delay sweep steps every
// receiver waiting for training through the 128 taps together, and the eye finder
// below keeps each one's longest clean run. The controller then serves one receiver at
// a time: it moves the delay to the centre of the eye, finds the frame by bit slip,
// and later takes each aligned receiver in turn for a measurement of one eye edge,
// when enough drift time has passed since its last one, or a wrap of the line by one
// bit time. With a crossing window set, measurements and wraps start only where they
// end inside it, and the receivers take one window each in a fixed round robin. The
// receiver writes no valid frame while a measurement has its line off the centre.
// Per-receiver state between visits is held in a small RAM. The control acts once per
// crossing, in link cycle 1, on a plan that it works out in cycle 0, so that its own
// cycle has little left to do.
module link_sweep #(
    parameter integer N            = 18,
    parameter integer SCAN_FRAMES  = 8,    // frames checked at each tap
    parameter integer ALIGN_RUN    = 16,   // good frames that accept an alignment
    parameter integer PROBE_DWELL  = 1,    // frames checked at a probe
    parameter integer UI_TAPS      = 83,   // taps in one bit time, nominal
    parameter integer HALF_EYE     = 36,   // taps from a lone eye edge to the centre
    parameter integer MEASURE_MARGIN = 8,  // taps of the half eye left when a measurement is due
    parameter integer DRIFT_TICK   = 8000, // crossings per tap of the fastest drift followed
    parameter integer WRAP_MARGIN  = 22,   // taps from a line end that start a wrap
    parameter integer HALF_LIMIT   = 52,   // largest half eye a measurement without an edge sets
    parameter integer PROBE_EXTRA  = 14,   // crossings of a measurement's frames beyond 2 h
    parameter integer WRAP_RUN     = 106,  // crossings of a wrap's frames, 104 and a spare
    parameter integer WINDOW_LEAD  = 6,    // crossings before the window that its turn is taken up
    parameter integer EARLY_SPAN   = 12    // crossings before the window that a turn waits
) (
    input  wire           clk,
    input  wire           rst,

    // link timebase
    input  wire [3:0]     xnum_low,
    input  wire [1:0]     lcyc,
    input  wire           run,
    input  wire [11:0]    bcn,

    // configuration
    input  wire [4*N-1:0] boundary,
    input  wire [2*N-1:0] offset,
    input  wire [11:0]    window_start,
    input  wire [11:0]    window_length,
    input  wire [5:0]     arrival_lag,
    input  wire [3:0]     retrain_value,
    input  wire           auto_value,

    // from the receivers
    input  wire [3*N-1:0] link_mode,
    input  wire [N-1:0]   link_violation,
    input  wire [N-1:0]   link_clean,

    // to the receivers
    output reg            retrain,
    output reg            auto_train,
    output reg  [N-1:0]   selected,
    output reg  [N-1:0]   command,
    output reg  [2:0]     command_expect,
    output reg  [2:0]     command_mode,
    output reg            command_position,
    output reg            command_start,
    output reg  [3:0]     new_position,
    output reg  [4:0]     new_start,
    output reg            group_start,
    output reg            group_moving,
    output reg            scan_first,
    output wire           line_move,
    output wire           line_direction,
    output reg            probe_armed,
    output reg            verify_count
);

    localparam integer TICK_LAST_N  = DRIFT_TICK - 1;
    localparam integer LAST_N       = N - 1;
    localparam integer SCAN_LAST_N  = 4 + SCAN_FRAMES - 1;
    localparam integer ALIGN_LAST_N = ALIGN_RUN - 1;
    localparam integer DWELL_LAST_N = (PROBE_DWELL > 0) ? PROBE_DWELL - 1 : 0;
    localparam integer WRAP_HIGH_N  = 127 - WRAP_MARGIN;

    localparam [6:0] HALF       = HALF_EYE[6:0];
    localparam [6:0] MARGIN     = MEASURE_MARGIN[6:0];
    localparam [6:0] HALF_TOP   = HALF_LIMIT[6:0];
    localparam [13:0] TICK_LAST = TICK_LAST_N[13:0];
    localparam [6:0] WRAP_LOW   = WRAP_MARGIN[6:0];
    localparam [6:0] WRAP_HIGH  = WRAP_HIGH_N[6:0];
    localparam [6:0] MIN_RUN    = 7'd8;
    localparam [4:0] LAST       = LAST_N[4:0];
    localparam [4:0] SCAN_FIRST = 5'd4;
    localparam [4:0] SCAN_LAST  = SCAN_LAST_N[4:0];
    localparam [4:0] ALIGN_LAST = ALIGN_LAST_N[4:0];
    localparam [4:0] DWELL_LAST = DWELL_LAST_N[4:0];
    localparam [6:0] UI         = UI_TAPS[6:0];

    // Receiver modes, as in link_rx
    localparam [2:0] M_IDLE  = 3'd0,
                     M_LOST  = 3'd1,
                     M_WAIT  = 3'd2,
                     M_SCAN  = 3'd3,
                     M_TRAIN = 3'd4,
                     M_TRACK = 3'd5,
                     M_PROBE = 3'd6;

    // Local copies of the timebase and configuration
    // copy_reg keeps them apart from the receivers' identical copies, which synthesis
    // would otherwise merge into one flop at some receiver.
    wire [1:0] lcyc_here;
    wire       probe_tick;
    wire       run_here;
    reg  [3:0] retrain_last;
    reg        act;
    reg        windowed;

    // In window mode a measurement starts in any crossing, not only where xnum ends in 15
    copy_reg #(.W(4)) u_copy (
        .clk (clk),
        .d   ({(lcyc == 2'd2) ? 2'd0 : lcyc + 2'd1, xnum_low == 4'd15 || windowed, run}),
        .q   ({lcyc_here, probe_tick, run_here})
    );

    always @(posedge clk) begin
        auto_train <= auto_value;
        act        <= lcyc_here == 2'd0;
    end

    // A new retrain value asks every receiver for a retrain
    always @(posedge clk or posedge rst)
        if (rst) begin
            retrain_last <= 4'd0;
            retrain      <= 1'b0;
        end else begin
            retrain_last <= retrain_value;
            retrain      <= retrain_value != retrain_last;
        end

    // Control state, one hot
    localparam [3:0] S_FREE   = 4'd0,   // looking for a receiver to serve
                     S_SCAN   = 4'd1,   // delay sweep of the waiting receivers
                     S_SEEK   = 4'd2,   // to the centre of the eye
                     S_ALIGN  = 4'd3,   // bit slip
                     S_TRACK  = 4'd4,   // aligned, waiting for the probe crossing
                     S_OUT    = 4'd5,   // probe, out to its tap
                     S_DWELL  = 4'd6,   // probe, frames checked
                     S_BACK   = 4'd7,   // probe, back to the centre
                     S_WRAP   = 4'd8,   // delay moved by one bit time
                     S_VERIFY = 4'd9;   // alignment checked after a wrap

    localparam [9:0] FREE_ONLY = 10'd1;

    reg [9:0] state;
    reg [6:0] tap_now;

    // Eye finder
    // During the sweep each receiver reports, for every tap, whether the stop-to-start
    // edge sat at one bit position in every frame. The finder serves one report per
    // cycle, keeps each receiver's longest clean run in a small RAM, and after tap 127
    // gives the moves to the eye centre as {open at a line end, fail, taps down to the
    // run's end, taps further down to the centre, half eye}.
    wire [N-1:0] report;
    wire         report_now;
    wire [N-1:0] report_clean = link_clean;
    reg          loaded;
    reg  [21:0]  result;
    reg  [4:0]   result_index;
    reg  [N-1:0] result_hot;

    // Reports waiting
    reg [N-1:0] pending;
    reg [N-1:0] clean_held;
    reg [4:0]   pointer;
    reg [N-1:0] pointer_hot;

    wire take = |(pending & pointer_hot);

    // Run state per receiver:
    // {prev_clean, run_len 7, run_low, best_len 7, best_end 7, best_low, best_high}
    // A report is read in one cycle, judged in the next and written back in the third.
    // A receiver's reports are a crossing apart, so its entry is never read while its
    // write is pending. Every report of one tap comes in the same cycle and is served
    // well before the next tap's, so the tap itself is held once for all of them.
    reg  [24:0] runs [0:31];
    reg  [24:0] entry;
    reg         stage;
    reg  [4:0]  stage_index;
    reg         stage_clean;
    reg         stage_first;
    reg         report_last;
    reg  [6:0]  report_below;

    integer i;
    initial
        for (i = 0; i < 32; i = i + 1)
            runs[i] = 25'd0;

    // Judge the tap
    // The run is compared with the best one straight from the entry, as longer or as
    // long, which is all that grown > best_len needs.
    wire       prev_clean = !stage_first && entry[24];
    wire [6:0] run_len    = entry[23:17];
    wire       run_low    = entry[16];
    wire [6:0] best_len   = stage_first ? 7'd0 : entry[15:9];
    wire       clean      = stage_clean;

    wire [6:0] grown   = !prev_clean ? 7'd1 : (run_len == 7'd127) ? run_len : run_len + 7'd1;
    wire       low_now = prev_clean ? run_low : !stage_first;
    wire       longer  = run_len > entry[15:9];
    wire       as_long = run_len == entry[15:9];
    wire       ended   = !clean && prev_clean && longer;
    wire       grows   = prev_clean ? longer || as_long && run_len != 7'd127
                                    : entry[15:9] == 7'd0;
    wire       topped  = clean && report_last && grows;

    reg        judged;
    reg [4:0]  judged_index;
    reg        judged_clean;
    reg [6:0]  judged_grown;
    reg        judged_low_now;
    reg        judged_ended;
    reg        judged_topped;
    reg [7:0]  judged_run;
    reg [15:0] judged_best;

    always @(posedge clk or posedge rst)
        if (rst) begin
            judged         <= 1'b0;
            judged_index   <= 5'd0;
            judged_clean   <= 1'b0;
            judged_grown   <= 7'd0;
            judged_low_now <= 1'b0;
            judged_ended   <= 1'b0;
            judged_topped  <= 1'b0;
            judged_run     <= 8'd0;
            judged_best    <= 16'd0;
        end else begin
            judged         <= stage;
            judged_index   <= stage_index;
            judged_clean   <= clean;
            judged_grown   <= grown;
            judged_low_now <= low_now;
            judged_ended   <= ended;
            judged_topped  <= topped;
            judged_run     <= {run_len, run_low};
            judged_best    <= {best_len, entry[8:0]};
        end

    // Write back
    wire [6:0]  run_end   = report_below;
    wire [15:0] best_next = judged_ended  ? {judged_run[7:1], run_end, judged_run[0], 1'b1} :
                            judged_topped ? {judged_grown, 7'd127, judged_low_now, 1'b0} :
                                            judged_best;
    wire [24:0] stepped   = {judged_clean,
                             judged_clean ? judged_grown : judged_run[7:1],
                             judged_clean ? judged_low_now : judged_run[0],
                             best_next};

    wire [4:0] judged_address;
    hold_delay #(.W(5)) u_hold_runs (.d(judged_index), .q(judged_address));

    always @(posedge clk)
        if (judged)
            runs[judged_address] <= stepped;

    // Seek from tap 127
    // The first move goes down to the end of the best run, and the second on down to
    // its centre: half its length for a run closed on both sides, HALF_EYE below its
    // end for one open at tap 0, HALF_EYE above its start for one open at tap 127.
    reg  [15:0] closing;
    reg  [6:0]  closing_excess;
    reg         closing_far;
    reg  [4:0]  closing_index;
    reg         finishing;

    wire [6:0] closing_len  = closing[15:9];
    wire [6:0] closing_end  = closing[8:2];
    wire       closing_low  = closing[1];
    wire       closing_high = closing[0];
    wire [6:0] top_excess = closing_excess;
    reg  [6:0] to_centre;

    always @(*)
        if (closing_low && closing_high)
            to_centre = {1'b0, closing_len[6:1]};
        else if (closing_high)
            to_centre = closing_far ? HALF : {1'b0, closing_end[6:1]};
        else if (closing_low)
            to_centre = top_excess[6] ? {1'b0, closing_len[6:1]} : top_excess;
        else
            to_centre = 7'd63;

    // Half eye kept for the measurements
    // A run open at a line end only shows its closed edge, and the eye may end just past
    // the line end. Its half eye is the distance from the centre to the nearer of the
    // closed edge and the line end, so that the first measurement falls due before
    // either can reach the centre. A short open run is centred on its middle like a
    // closed one and is then measured like one, because at the budgeted eye a
    // measurement without an edge means that the eye moved, not that it is wider.
    wire [5:0] closing_less = closing_len[6:1] - {5'd0, !closing_len[0]};
    wire       closing_long = closing_len > HALF;
    wire [5:0] open_half    = !closing_long ? closing_less :
                              (closing_excess < HALF) ? closing_excess[5:0] : HALF[5:0];
    wire [5:0] half_eye     = (closing_low && closing_high) ? closing_len[6:1] : open_half;
    wire       eye_wide     = !(closing_low && closing_high) && closing_long;

    always @(posedge clk or posedge rst)
        if (rst) begin
            pending           <= {N{1'b0}};
            clean_held        <= {N{1'b0}};
            pointer           <= 5'd0;
            pointer_hot       <= {{(N-1){1'b0}}, 1'b1};
            entry             <= 25'd0;
            stage             <= 1'b0;
            stage_index       <= 5'd0;
            stage_clean       <= 1'b0;
            stage_first       <= 1'b0;
            report_last       <= 1'b0;
            report_below      <= 7'd0;
            closing           <= 16'd0;
            closing_excess    <= 7'd0;
            closing_far       <= 1'b0;
            closing_index     <= 5'd0;
            finishing         <= 1'b0;
            loaded            <= 1'b0;
            result            <= 22'd0;
            result_index      <= 5'd0;
            result_hot        <= {N{1'b0}};
        end else begin
            // A report that is not waiting has no bit to clear, so the pointer's bit is
            // cleared whether it is taken or not.
            pending    <= (pending & ~pointer_hot) | report;
            clean_held <= (clean_held & ~report) | (report_clean & report);
            if (report_now) begin
                stage_first  <= tap_now == 7'd0;
                report_last  <= tap_now == 7'd127;
                report_below <= tap_now - 7'd1;
            end
            pointer     <= (pointer == LAST) ? 5'd0 : pointer + 5'd1;
            pointer_hot <= (pointer_hot << 1) | (pointer_hot >> LAST_N);

            // read
            stage       <= take;
            stage_index <= pointer;
            stage_clean <= |(clean_held & pointer_hot);
            entry       <= runs[pointer];

            // after the last tap: take the run, then hand back the moves
            finishing <= judged && report_last;
            if (judged && report_last) begin
                closing           <= best_next;
                closing_excess    <= best_next[15:9] - 7'd1 - HALF;
                closing_far       <= best_next[8:2] >= HALF;
                closing_index     <= judged_index;
            end
            loaded <= finishing;
            if (finishing) begin
                result_index <= closing_index;
                result_hot   <= {{(N-1){1'b0}}, 1'b1} << closing_index;
                result       <= {eye_wide, closing_len < MIN_RUN,
                                 ~closing_end, to_centre, half_eye};
            end
        end

    // The receiver being served
    // The control reads its mode, frame check, boundary and ready bit from flops loaded
    // in link cycle 0, after the commands of the last crossing have landed. current
    // only changes at the end of the control's cycle, so its one-hot copy is settled by
    // then and picks the receiver with an AND-OR. Boundaries above 11 act as 11.
    reg  [4:0]   current;
    reg  [N-1:0] current_hot;
    wire [4:0]   next_current = (current == LAST) ? 5'd0 : current + 5'd1;

    reg  [N-1:0] ready;
    reg  [2:0]   link_expect;
    reg          sel_match;
    reg          sel_scan_ready;
    reg          sel_violation;
    reg  [3:0]   sel_boundary;
    reg  [1:0]   sel_offset;
    reg          any_scan;
    reg          join_sweep;
    reg          sel_track;
    reg          sweep_idle;
    reg  [N-1:0] scan_vector;
    reg  [N-1:0] wait_vector;

    reg  [2:0]   mode_picked;
    reg          violation_picked;
    reg  [3:0]   boundary_picked;
    reg  [1:0]   offset_picked;
    reg          ready_picked;

    integer k;
    always @(*) begin
        mode_picked      = 3'd0;
        violation_picked = 1'b0;
        boundary_picked  = 4'd0;
        offset_picked    = 2'd0;
        ready_picked     = 1'b0;
        for (k = 0; k < N; k = k + 1) begin
            scan_vector[k]   = link_mode[3*k +: 3] == M_SCAN;
            wait_vector[k]   = link_mode[3*k +: 3] == M_WAIT;
            mode_picked      = mode_picked | (link_mode[3*k +: 3] & {3{current_hot[k]}});
            violation_picked = violation_picked | (link_violation[k] & current_hot[k]);
            boundary_picked  = boundary_picked |
                               (((boundary[4*k +: 4] > 4'd11) ? 4'd11 : boundary[4*k +: 4]) &
                                {4{current_hot[k]}});
            offset_picked    = offset_picked | (offset[2*k +: 2] & {2{current_hot[k]}});
            ready_picked     = ready_picked | (ready[k] & current_hot[k]);
        end
    end

    // A free control takes up a receiver with a result first, then starts a sweep when
    // receivers wait and none is in one, then takes up a tracking receiver.
    always @(posedge clk) begin
        sel_match      <= mode_picked == link_expect;
        sel_scan_ready <= mode_picked == M_SCAN && ready_picked;
        sel_violation  <= violation_picked;
        sel_boundary   <= boundary_picked;
        sel_offset     <= offset_picked;
        any_scan       <= |scan_vector;
        join_sweep     <= |wait_vector && !(|scan_vector);
        sel_track      <= mode_picked == M_TRACK;
        sweep_idle     <= !(|scan_vector) && !(|wait_vector);
        selected       <= current_hot;
    end

    // Per-receiver RAMs: the finder's result, and the state kept between visits as
    // {eye open, probe_up, half eye, tick of the last fix, slip position, start bit, tap}
    reg [21:0] results [0:31];
    reg [31:0] visits  [0:31];
    reg [21:0] result_now;
    reg [31:0] visit_now;
    reg        visit_late;

    reg        visit_write;
    reg [4:0]  visit_index;
    reg [31:0] visit_data;

    wire [4:0] result_address, visit_address;
    hold_delay #(.W(5)) u_hold_results (.d(result_index), .q(result_address));
    hold_delay #(.W(5)) u_hold_visits (.d(visit_index), .q(visit_address));

    always @(posedge clk) begin
        if (loaded)
            results[result_address] <= result;
        if (visit_write)
            visits[visit_address] <= visit_data;
        result_now <= results[current];
        visit_now  <= visits[current];
        visit_late <= visits[current][11:7] >= 5'd15;
    end

    // Control registers
    reg [4:0] count;
    reg [1:0] rounds;
    reg       seek_second;
    reg       probe_up;
    reg       wrap_up;
    reg [5:0] half;
    reg [7:0] fix;
    reg       due;
    reg       met;
    reg       eye_open;
    reg [6:0] centre_steps;
    reg [3:0] position;
    reg [4:0] start_bit;
    reg       settling;

    // Moves owed to the delay line, and their direction
    // A move is taken off owed when MOVE is raised, so owed plus MOVE is what is left.
    reg [6:0] owed;
    reg       down;
    reg       move;
    reg       direction;
    reg       direction_set;

    wire move_start = run_here && !state[S_FREE] && !move && owed != 7'd0 && !act &&
                      direction == down && direction_set;

    // The tap near either end of the line, a cycle late. The plan only looks at them in
    // tracking, where the line stands still.
    reg tap_low;
    reg tap_high;

    always @(posedge clk) begin
        tap_low  <= tap_now < WRAP_LOW;
        tap_high <= tap_now > WRAP_HIGH;
    end

    // Drift time, in ticks of DRIFT_TICK crossings
    reg [13:0] tick_count;
    reg [7:0]  epoch;

    always @(posedge clk or posedge rst)
        if (rst) begin
            tick_count <= 14'd0;
            epoch      <= 8'd0;
        end else if (act && run_here) begin
            if (tick_count == TICK_LAST) begin
                tick_count <= 14'd0;
                epoch      <= epoch + 8'd1;
            end else
                tick_count <= tick_count + 14'd1;
        end

    // Crossing window
    // Places count from the window's first crossing in the crossing numbers that the data
    // carry: a frame that a receiver with link offset o writes in link crossing w carries
    // crossing bcn(w) - o - arrival_lag, and one crossing less where the receiver's start
    // bit lies 13 bits or more into its window (start bit field 15 and up), since such a
    // frame is only complete a crossing later. A start planned for crossing c first writes
    // invalid in c + 1, so the flags of crossing c are for that frame. Every step below
    // is one register, the flags are taken at the end of cycle 2 of c - 1, and so they
    // come from the bcn of crossing c - 2, three crossings before the frame.
    localparam [11:0] ORBIT        = 12'd3564;
    localparam [11:0] LENGTH_TOP   = 12'd3500;
    localparam integer LEAD_N      = WINDOW_LEAD;
    localparam integer EARLY_N     = 3564 - EARLY_SPAN;
    localparam integer SOON_N      = 3564 - WINDOW_LEAD;
    localparam [11:0] EARLY_FROM   = EARLY_N[11:0];
    localparam [11:0] SOON_FROM    = SOON_N[11:0];
    localparam [12:0] LEAD         = LEAD_N[12:0];
    localparam [12:0] PROBE_OVER   = PROBE_EXTRA[12:0];
    localparam [12:0] WRAP_OVER    = WRAP_RUN[12:0];

    // Window settings, held still for the few cycles these take to settle
    reg  [11:0] start_used;
    reg  [11:0] length_used;
    reg  [12:0] delay_sum;
    reg  [11:0] delay;
    reg  [11:0] delay_back;
    reg  [12:0] lead_limit;
    reg  [12:0] probe_base;
    reg  [12:0] wrap_limit;

    always @(posedge clk) begin
        windowed    <= window_length != 12'd0;
        start_used  <= (window_start >= ORBIT) ? window_start - ORBIT : window_start;
        length_used <= (window_length > LENGTH_TOP) ? LENGTH_TOP : window_length;
        delay_sum   <= {7'd0, arrival_lag} + {1'b0, start_used};
        delay       <= (delay_sum >= {1'b0, ORBIT}) ? delay_sum[11:0] - ORBIT : delay_sum[11:0];
        delay_back  <= ORBIT - delay;
        lead_limit  <= {1'b0, length_used} - LEAD;
        probe_base  <= {1'b0, length_used} - PROBE_OVER;
        wrap_limit  <= {1'b0, length_used} - WRAP_OVER;
    end

    // A write of any of them holds every start for four crossings
    reg [65:0] settings_seen;
    reg        settings_moved;
    reg [2:0]  settle;

    always @(posedge clk) begin
        settings_seen  <= {window_start, window_length, arrival_lag, offset};
        settings_moved <= settings_seen != {window_start, window_length, arrival_lag, offset};
    end

    always @(posedge clk or posedge rst)
        if (rst)
            settle <= 3'd4;
        else if (settings_moved)
            settle <= 3'd4;
        else if (act && settle != 3'd0)
            settle <= settle - 3'd1;

    // Place of the served receiver's next frame
    reg  [11:0] bcn_ahead;
    reg  [11:0] window_place;
    reg  [11:0] place;
    reg         soon;
    reg  [12:0] probe_limit;
    reg         probe_fits;
    reg         wrap_fits;
    reg         early;

    wire [12:0] behind  = {1'b0, bcn_ahead} - {1'b0, delay};
    wire [11:0] ahead   = bcn_ahead + delay_back;
    // The late start bit enters as the borrow into the lowest bit, so that the
    // subtraction stays one carry chain.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] difference = {1'b0, window_place, 1'b0} - {11'd0, sel_offset, visit_late};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [12:0] shifted    = difference[13:1];

    always @(posedge clk) begin
        bcn_ahead    <= (bcn >= ORBIT - 12'd3) ? bcn - (ORBIT - 12'd3) : bcn + 12'd3;
        window_place <= behind[12] ? ahead : behind[11:0];
        place        <= shifted[12] ? shifted[11:0] + ORBIT : shifted[11:0];
        soon         <= window_place >= SOON_FROM ||
                        !lead_limit[12] && window_place < lead_limit[11:0];
        probe_limit  <= probe_base - {6'd0, visit_now[29:24], 1'b0};
        probe_fits   <= !probe_limit[12] && place <= probe_limit[11:0];
        wrap_fits    <= !wrap_limit[12] && place <= wrap_limit[11:0];
        early        <= place >= EARLY_FROM;
    end

    // Flags of the crossing, still from cycle 0 to cycle 2
    reg window_soon;
    reg window_never;
    reg window_probe;
    reg window_wrap;
    reg window_early;

    always @(posedge clk)
        if (lcyc_here == 2'd2) begin
            window_soon  <= soon;
            window_never <= probe_limit[12];
            window_probe <= probe_fits && settle == 3'd0;
            window_wrap  <= wrap_fits && settle == 3'd0;
            window_early <= early || settle != 3'd0;
        end

    // Round robin
    // The turn moves on in the control's cycle of the first crossing in which the window
    // is near, and is used from the next one. The turn's receiver is taken up once in
    // each window, whatever the control finds it doing. The turn only moves on once its
    // receiver was measured, or found out of tracking, since a retrain fixes it anyway.
    // A window lost to a wrap, a refused start or a busy control goes to the same
    // receiver again.
    reg  [4:0]   turn;
    reg  [N-1:0] turn_hot;
    reg          turn_done;
    reg          turn_served;
    reg          turn_here;
    reg          window_seen;
    wire         window_on = window_soon && window_seen;

    always @(posedge clk)
        turn_here <= |(current_hot & turn_hot);

    // Measurement of a tracking receiver
    // It is due once the drift allowed since the last fix may have left only
    // MEASURE_MARGIN taps of the half eye. It goes out by up to MEASURE_MARGIN taps
    // beyond the half eye, on the side that has the room for it, and comes back by
    // the half eye, or by what the line has left on that side. An edge is acted on
    // about two taps beyond the first tap with errors, because the frame is checked
    // after it is complete and the line goes on moving, so the way back from an edge
    // is two taps longer. half and the tap are loaded in the control's cycle, so the
    // side is settled in cycle 2, ahead of the plan.
    wire [6:0] excursion  = {1'b0, half} + MARGIN;
    wire [5:0] due_after  = (half > MARGIN[5:0]) ? half - MARGIN[5:0] : 6'd0;
    wire [5:0] half_reached = (excursion > HALF_TOP) ? HALF_TOP[5:0] : excursion[5:0];
    wire [6:0] back_room  = probe_up ? tap_now : 7'd127 - tap_now;
    wire [6:0] back_edge  = {1'b0, half} + 7'd2;
    wire       back_short = back_room < back_edge;
    wire [6:0] back_hit   = back_short ? back_room : back_edge;
    wire [6:0] back_steps = (back_room < {1'b0, half}) ? back_room : {1'b0, half};
    wire       room_up    = {1'b0, tap_now} + {1'b0, excursion} <= 8'd127;
    wire       room_down  = tap_now >= excursion;
    wire       side_swap  = state[S_TRACK] && lcyc_here == 2'd2 &&
                            (probe_up ? !room_up : !room_down);

    always @(posedge clk)
        due <= epoch - fix >= {2'b00, due_after};

    // Plan for the control's cycle
    // In link cycle 0 every condition and value that depends on the control's own
    // registers is worked out for the current state, with owed and the tap as they will
    // be in cycle 1, and held in plan flops that are high only in cycle 1. The control's
    // cycle then only adds what it learns from the served receiver: whether it is still
    // in the expected mode (if not, the control is freed), its frame check and, in the
    // sweep, whether any receiver is left in it. run is taken straight from the
    // timebase here, because run_here in cycle 1 is run in cycle 0.

    // Compares for the plan, from cycle 2
    // The counts, the slip position and the rounds only change in the control's cycle,
    // and no move ends in cycle 2, so these hold in cycle 0. owed can still lose the
    // move raised in cycle 2, which owed_done allows for. The timebase only shortens a
    // crossing when the link clock slips, and stops then, so the control's cycle always
    // comes two cycles after a cycle 2.
    reg count_scan_end;
    reg count_scan_before_first;
    reg count_wait_end;
    reg count_align_end;
    reg count_dwell_end;
    reg last_try;
    reg owed_done;
    reg tap_is_top;
    reg tap_is_top_less;
    reg tap_is_zero;

    always @(posedge clk) begin
        count_scan_end          <= count == SCAN_LAST;
        count_scan_before_first <= count == SCAN_FIRST - 5'd1;
        count_wait_end          <= count == 5'd3;
        count_align_end         <= count == ALIGN_LAST;
        count_dwell_end         <= count == DWELL_LAST;
        last_try                <= position == 4'd11 && rounds == 2'd3;
        owed_done               <= !run_here || owed == 7'd0 || owed == 7'd1 && move_start;
        tap_is_top              <= tap_now == 7'd127;
        tap_is_top_less         <= tap_now == 7'd126;
        tap_is_zero             <= tap_now == 7'd0;
    end

    wire upcoming  = lcyc_here == 2'd0;
    wire running   = run_here;
    wire starting  = upcoming && run;
    wire line_done = !running || owed_done;
    wire tap_top   = move ? (direction ? tap_is_zero : tap_is_top_less) : tap_is_top;
    wire to_wrap   = (tap_low || tap_high) && line_done;

    // Alignment acquired: the boundary decides the frame's crossing. Wrap: one bit time
    // more delay moves the start bit one position later, and a start bit that would
    // cross the boundary loses the link instead. Their inputs stay still for crossings
    // before they are used.
    wire [5:0] distance      = {1'b0, start_bit} - {2'b00, sel_boundary};
    wire [3:0] next_position = (position == 4'd11) ? 4'd0 : position + 4'd1;
    wire [3:0] prev_position = (position == 4'd0) ? 4'd11 : position - 4'd1;

    reg [4:0] acquired;
    reg [4:0] wrapped_start;
    reg       wrap_too_far;

    always @(posedge clk) begin
        acquired      <= (position >= sel_boundary) ? {1'b0, position} + 5'd2
                                                    : {1'b0, position} + 5'd14;
        wrapped_start <= wrap_up ? start_bit + 5'd1 : start_bit - 5'd1;
        wrap_too_far  <= wrap_up ? distance >= 6'd15 : distance == 6'd0;
    end

    // Plan flops, by state
    wire serve     = starting && running;
    wire s_scan    = serve && state[S_SCAN];
    wire s_seek    = serve && state[S_SEEK] && line_done;
    wire s_align   = serve && state[S_ALIGN] && !settling;
    wire s_track   = serve && state[S_TRACK];
    wire s_out     = serve && state[S_OUT];
    wire s_dwell   = serve && state[S_DWELL];
    wire s_back    = serve && state[S_BACK];
    wire s_wrap    = serve && state[S_WRAP] && line_done;
    wire s_verify  = serve && state[S_VERIFY] && !settling;
    wire judge_end = (s_align || s_verify) && count_align_end;
    wire track_wrap_go  = s_track && to_wrap && (!windowed || window_wrap);
    wire track_probe_go = s_track && !to_wrap && (windowed ? window_probe : due);
    wire track_idle     = s_track && (windowed ? !window_early && !(to_wrap ? window_wrap : window_probe)
                                               : !to_wrap && !due);

    reg       plan_free;
    reg       plan_track_allowed;
    reg       plan_jump;
    reg       plan_turn_visit;
    reg       plan_serving;
    reg       plan_scan_step;
    reg       plan_scan_report;
    reg       plan_scan_end;
    reg       plan_scan_first;
    reg       plan_seek_centre;
    reg       plan_seek_done;
    reg       plan_slip;
    reg       plan_acquire;
    reg       plan_settled;
    reg       plan_track_wrap;
    reg       plan_track_probe;
    reg       plan_probing;
    reg       plan_out_end;
    reg       plan_dwell_end;
    reg       plan_wrap_end;
    reg       plan_back_end;
    reg       plan_count_clear;
    reg       plan_count_clear_clean;
    reg       plan_count_step;
    reg       plan_count_step_clean;
    reg       plan_order;
    reg       plan_order_violation;
    reg       plan_order_clean;
    reg       plan_hand_back_violation;
    reg       plan_hand_back_clean;
    reg       plan_owed_load;
    reg       plan_owed_load_clean;
    reg [2:0] plan_mode_violation;
    reg [2:0] plan_mode_clean;
    reg [6:0] plan_owed;
    reg       plan_down;
    reg [3:0] plan_position;

    always @(posedge clk) begin
        plan_free                  <= starting && (state[S_FREE] || !running);
        plan_track_allowed         <= !windowed || turn_here && window_on && !turn_done;
        plan_jump                  <= windowed && window_on && !turn_done && !turn_here;
        plan_turn_visit            <= windowed && window_on && turn_here;
        plan_serving               <= serve && !state[S_FREE] && !state[S_SCAN];

        // sweep: one window of frames per tap
        plan_scan_step             <= s_scan && !count_scan_end;
        plan_scan_report           <= s_scan && count_scan_end;
        plan_scan_end              <= s_scan && count_scan_end && tap_top;
        plan_scan_first            <= s_scan && count_scan_before_first;

        // seek, then slip until ALIGN_RUN clean frames, a wrap and its check
        plan_seek_centre           <= s_seek && !seek_second;
        plan_seek_done             <= s_seek && seek_second && count_wait_end;
        plan_slip                  <= s_align;
        plan_acquire               <= s_align && count_align_end;
        plan_settled               <= serve && (state[S_ALIGN] || state[S_VERIFY]) && settling;
        plan_wrap_end              <= s_wrap && count_wait_end;

        // tracking and the probe
        plan_track_wrap            <= track_wrap_go;
        plan_track_probe           <= track_probe_go;
        plan_probing               <= s_out || s_dwell;
        plan_out_end               <= s_out && line_done;
        plan_dwell_end             <= s_dwell && count_dwell_end;
        plan_back_end              <= s_back && line_done;

        // count: cleared or stepped, whatever the frame check, or only on one outcome
        plan_count_clear           <= s_seek && (!seek_second || count_wait_end) ||
                                      track_wrap_go || s_wrap && count_wait_end;
        plan_count_clear_clean     <= s_out && line_done;
        plan_count_step            <= s_seek && seek_second && !count_wait_end ||
                                      s_wrap && !count_wait_end;
        plan_count_step_clean      <= (s_align || s_verify) && !count_align_end ||
                                      s_dwell && !count_dwell_end;

        // orders to the receiver and its hand-back
        plan_order                 <= s_seek && seek_second && count_wait_end ||
                                      track_wrap_go || s_back && line_done;
        plan_order_violation       <= s_align || s_verify;
        plan_order_clean           <= judge_end;
        plan_hand_back_violation   <= s_align && last_try || s_verify ||
                                      s_back && line_done || track_idle;
        plan_hand_back_clean       <= judge_end || s_back && line_done || track_idle;
        plan_mode_violation        <= state[S_ALIGN] && last_try || state[S_VERIFY] ?
                                      M_LOST :
                                      state[S_BACK] ? M_TRACK :
                                      state[S_TRACK] && !to_wrap ? M_PROBE : M_TRAIN;
        plan_mode_clean            <= state[S_ALIGN] || state[S_VERIFY] || state[S_BACK] ?
                                      M_TRACK :
                                      state[S_TRACK] && !to_wrap ? M_PROBE : M_TRAIN;

        // moves: the next leg of the line and its direction
        plan_owed_load             <= s_seek && !seek_second || track_wrap_go;
        plan_owed_load_clean       <= s_out && line_done || s_dwell && count_dwell_end;
        plan_owed                  <= state[S_SCAN]  ? 7'd1 :
                                      state[S_SEEK]  ? centre_steps :
                                      state[S_TRACK] && to_wrap ? UI :
                                      state[S_TRACK] ? excursion :
                                      state[S_OUT] && PROBE_DWELL != 0 ? 7'd0 :
                                                       back_steps;
        plan_down                  <= state[S_SCAN]  ? 1'b0 :
                                      state[S_SEEK]  ? down :
                                      state[S_TRACK] ? (to_wrap ? !tap_low : !probe_up) :
                                                       probe_up;

        // slip position and start bit written to the receiver
        plan_position              <= state[S_SEEK] ? 4'd0 :
                                      state[S_ALIGN] || wrap_up ? next_position :
                                                                  prev_position;
    end

    // Actions in the control's cycle
    // Each is a plan flop with what the control learns from the served receiver, and
    // they exclude one another. kept is the served receiver still in the mode that the
    // control expects.
    wire kept      = sel_match;
    wire violation = sel_violation;
    wire clean_now = !sel_violation;
    wire quit      = plan_serving && !sel_match ||
                     (plan_scan_step || plan_scan_report) && !any_scan;

    wire free_lost   = plan_free && sel_scan_ready && result_now[20];
    wire free_seek   = plan_free && sel_scan_ready && !result_now[20];
    wire free_claim  = plan_free && sel_scan_ready;
    wire free_sweep  = plan_free && !sel_scan_ready && join_sweep;
    wire free_track  = plan_free && !sel_scan_ready && sel_track && sweep_idle && plan_track_allowed;
    wire free_skip   = plan_free && !sel_scan_ready && !join_sweep &&
                       !(sel_track && sweep_idle && plan_track_allowed);

    wire scan_step   = any_scan && plan_scan_step;
    wire scan_report = any_scan && plan_scan_report;
    wire scan_end    = any_scan && plan_scan_end;
    wire scan_next   = scan_report && !plan_scan_end;

    wire seek_centre = kept && plan_seek_centre;
    wire seek_done   = kept && plan_seek_done;
    wire slip        = kept && violation && plan_slip;
    wire acquire     = kept && clean_now && plan_acquire;
    wire settled     = kept && plan_settled;
    wire track_wrap  = kept && plan_track_wrap;
    wire track_probe = kept && probe_tick && plan_track_probe;
    wire probe_hit   = kept && violation && plan_probing;
    wire out_end     = kept && clean_now && plan_out_end;
    wire dwell_end   = kept && clean_now && plan_dwell_end;
    wire wrap_end    = kept && plan_wrap_end;
    wire wrap_lost   = wrap_end && wrap_too_far;
    wire wrap_verify = wrap_end && !wrap_too_far;

    wire ordered     = kept && (plan_order || violation && plan_order_violation ||
                                clean_now && plan_order_clean) || track_probe || wrap_end;
    wire hand_back   = kept && (violation ? plan_hand_back_violation : plan_hand_back_clean) ||
                       wrap_lost;
    wire advance     = free_lost || free_skip || hand_back;
    wire back_end    = kept && plan_back_end;

    wire count_clear = free_sweep || scan_report || slip ||
                       kept && (plan_count_clear || clean_now && plan_count_clear_clean);
    wire count_step  = scan_step ||
                       kept && (plan_count_step || clean_now && plan_count_step_clean);
    wire owed_load   = scan_next || track_probe ||
                       kept && (plan_owed_load || clean_now && plan_owed_load_clean);
    wire [2:0] order_mode = wrap_lost ? M_LOST :
                            violation ? plan_mode_violation : plan_mode_clean;
    wire [4:0] start_new  = state[S_ALIGN] ? acquired : wrapped_start;

    wire [N-1:0] ready_loaded = ready | (loaded ? result_hot : {N{1'b0}});

    // Control state
    always @(posedge clk or posedge rst)
        if (rst)
            state <= FREE_ONLY;
        else if (!running || quit || scan_end || hand_back)
            state <= FREE_ONLY;
        else
            (* parallel_case *)
            case (1'b1)
                free_sweep:            state <= 10'd1 << S_SCAN;
                free_seek:             state <= 10'd1 << S_SEEK;
                free_track:            state <= 10'd1 << S_TRACK;
                seek_done:             state <= 10'd1 << S_ALIGN;
                track_wrap:            state <= 10'd1 << S_WRAP;
                track_probe:           state <= 10'd1 << S_OUT;
                out_end:               state <= 10'd1 << (PROBE_DWELL == 0 ? S_BACK : S_DWELL);
                probe_hit, dwell_end:  state <= 10'd1 << S_BACK;
                wrap_verify:           state <= 10'd1 << S_VERIFY;
                default:               state <= state;
            endcase

    // The receiver served, and the orders it gets
    // Writes to the receiver land a cycle after the control's, in link cycle 2. A
    // receiver handed back goes to tracking or is lost, its state is kept for the next
    // visit, and the next one is looked at.
    always @(posedge clk or posedge rst)
        if (rst) begin
            current        <= 5'd0;
            current_hot    <= {{(N-1){1'b0}}, 1'b1};
            command        <= {N{1'b0}};
            command_expect <= M_IDLE;
            command_mode   <= M_IDLE;
            link_expect    <= M_IDLE;
            visit_write    <= 1'b0;
        end else begin
            if (advance && plan_jump) begin
                current     <= turn;
                current_hot <= turn_hot;
            end else if (advance) begin
                current     <= next_current;
                current_hot <= (current_hot << 1) | (current_hot >> LAST_N);
            end

            command <= (ordered || free_claim) ? current_hot : {N{1'b0}};
            if (ordered) begin
                command_expect <= link_expect;
                command_mode   <= order_mode;
                link_expect    <= order_mode;
            end else if (free_claim) begin
                command_expect <= M_SCAN;
                command_mode   <= result_now[20] ? M_LOST : M_TRAIN;
                link_expect    <= result_now[20] ? M_SCAN : M_TRAIN;
            end else if (free_track)
                link_expect <= M_TRACK;

            visit_write <= hand_back;
        end

    // On a receiver whose training run was open at a line end and longer than HALF_EYE,
    // a measurement that met no edge is a fix as well, and keeps the distance it reached
    // as the half eye, up to HALF_LIMIT. Otherwise such a receiver, whose eye is wider
    // than the run, stays due at every visit. On any other eye the same result means
    // that the eye has moved, and the receiver stays due so that the other side is
    // measured next.
    wire keep_reach = state[S_BACK] && !met && eye_open;

    always @(posedge clk) begin
        visit_index <= current;
        visit_data  <= {eye_open, state[S_BACK] ? ~probe_up : probe_up,
                        keep_reach ? half_reached : half,
                        keep_reach ? epoch : fix,
                        state[S_WRAP] ? plan_position : position,
                        state[S_WRAP] || state[S_ALIGN] && clean_now ? start_new : start_bit,
                        tap_now};
    end

    // Receivers with a result waiting
    always @(posedge clk or posedge rst)
        if (rst)
            ready <= {N{1'b0}};
        else if (free_sweep)
            ready <= {N{1'b0}};
        else if (free_claim)
            ready <= ready_loaded & ~current_hot;
        else
            ready <= ready_loaded;

    // Turn of the round robin
    // A measurement that cannot fit even from the window's first crossing serves the
    // turn as well, so that a short window does not hold the round robin for good.
    always @(posedge clk or posedge rst)
        if (rst) begin
            turn        <= LAST;
            turn_hot    <= {1'b1, {(N-1){1'b0}}};
            turn_done   <= 1'b0;
            turn_served <= 1'b1;
            window_seen <= 1'b0;
        end else if (act && running) begin
            window_seen <= window_soon;
            if (window_soon && !window_seen) begin
                if (turn_served) begin
                    turn     <= (turn == LAST) ? 5'd0 : turn + 5'd1;
                    turn_hot <= (turn_hot << 1) | (turn_hot >> LAST_N);
                end
                turn_done   <= 1'b0;
                turn_served <= 1'b0;
            end else begin
                if (plan_free && plan_turn_visit)
                    turn_done <= 1'b1;
                if (track_probe || plan_free && plan_turn_visit && !sel_track ||
                    state[S_TRACK] && window_never)
                    turn_served <= 1'b1;
            end
        end

    // Slip position, start bit and their writes to the receiver
    // The frame after a slip may mix both positions and is not judged.
    wire new_place = seek_done || slip || wrap_end;

    always @(posedge clk or posedge rst)
        if (rst) begin
            position         <= 4'd0;
            start_bit        <= 5'd2;
            settling         <= 1'b0;
            rounds           <= 2'd0;
            command_position <= 1'b0;
            command_start    <= 1'b0;
            new_position     <= 4'd0;
            new_start        <= 5'd2;
        end else begin
            command_position <= new_place;
            command_start    <= acquire || wrap_end;

            if (new_place) begin
                position     <= plan_position;
                new_position <= plan_position;
            end else if (free_track)
                position <= visit_now[15:12];

            if (acquire || wrap_end) begin
                start_bit <= start_new;
                new_start <= start_new;
            end else if (free_track)
                start_bit <= visit_now[11:7];

            if (seek_done)
                rounds <= 2'd0;
            else if (slip && position == 4'd11)
                rounds <= rounds + 2'd1;

            if (new_place)
                settling <= 1'b1;
            else if (settled)
                settling <= 1'b0;
        end

    // Frame and settle counts
    always @(posedge clk or posedge rst)
        if (rst)
            count <= 5'd0;
        else if (count_clear)
            count <= 5'd0;
        else if (count_step)
            count <= count + 5'd1;

    // Line moves owed, their direction and the tap
    always @(posedge clk or posedge rst)
        if (rst) begin
            owed <= 7'd0;
            down <= 1'b0;
        end else begin
            (* parallel_case *)
            case (1'b1)
                !running, quit: owed <= 7'd0;
                free_seek:      owed <= result_now[19:13];
                probe_hit:      owed <= back_hit;
                owed_load:      owed <= plan_owed;
                move_start:     owed <= owed - 7'd1;
                default:        owed <= owed;
            endcase

            if (free_seek)
                down <= 1'b1;
            else if (owed_load || probe_hit)
                down <= plan_down;
        end

    always @(posedge clk or posedge rst)
        if (rst)
            tap_now <= 7'd0;
        else
            (* parallel_case *)
            case (1'b1)
                free_seek:  tap_now <= 7'd127;
                free_sweep: tap_now <= 7'd0;
                free_track: tap_now <= visit_now[6:0];
                move:       tap_now <= tap_now + {{6{direction}}, 1'b1};
                default:    tap_now <= tap_now;
            endcase

    // Per-visit settings
    always @(posedge clk or posedge rst)
        if (rst) begin
            probe_up     <= 1'b0;
            half         <= HALF[5:0];
            eye_open     <= 1'b0;
            fix          <= 8'd0;
            met          <= 1'b0;
            centre_steps <= 7'd0;
            seek_second  <= 1'b0;
            wrap_up      <= 1'b0;
            group_start  <= 1'b0;
        end else begin
            group_start <= free_sweep;

            if (free_seek) begin
                probe_up     <= 1'b0;
                half         <= result_now[5:0];
                eye_open     <= result_now[21];
                centre_steps <= result_now[12:6];
                seek_second  <= 1'b0;
            end else if (free_track) begin
                probe_up <= visit_now[30];
                eye_open <= visit_now[31];
                half     <= visit_now[29:24];
            end else if (back_end || side_swap)
                probe_up <= ~probe_up;

            // The sweep has just measured the eye, or an edge was met where the line had
            // room to put the centre its half eye away from it
            if (free_seek || probe_hit && !back_short)
                fix <= epoch;
            else if (free_track)
                fix <= visit_now[23:16];

            if (track_probe)
                met <= 1'b0;
            else if (probe_hit)
                met <= 1'b1;

            if (seek_centre)
                seek_second <= 1'b1;

            if (track_wrap)
                wrap_up <= tap_low;
        end

    // Copies for the receivers
    // The control's state only changes at the end of its cycle, so these copies are
    // right in the next control cycle, where the receivers use them. The sweep's first
    // move comes crossings after the state changes. scan_first is made in the control's
    // cycle from the count it leaves behind, since the receivers take it in cycle 2.
    wire probing_now = state[S_OUT] || state[S_DWELL] || state[S_BACK];

    always @(posedge clk) begin
        group_moving <= state[S_SCAN];
        probe_armed  <= probing_now;
        verify_count <= state[S_VERIFY] && !settling;
    end

    always @(posedge clk or posedge rst)
        if (rst)
            scan_first <= 1'b0;
        else if (!running)
            scan_first <= 1'b0;
        else if (act)
            scan_first <= any_scan && plan_scan_first;

    assign line_move      = move;
    assign line_direction = direction;

    // Sweep reports at the last window of each tap
    assign report_now = scan_report;
    assign report     = report_now ? scan_vector : {N{1'b0}};

    // Delay line moves
    // Up to one tap every second link cycle: MOVE is high for one cycle and the tap
    // counts on its falling edge. DIRECTION changes only while MOVE is low, a cycle ahead
    // of the move that needs it, and is set once at the start of every visit, since the
    // receiver's own copy may differ. No move starts in the control's cycle, where owed
    // and down may change.
    always @(posedge clk or posedge rst)
        if (rst) begin
            move          <= 1'b0;
            direction     <= 1'b0;
            direction_set <= 1'b0;
        end else if (!running || state[S_FREE]) begin
            move          <= 1'b0;
            direction_set <= 1'b0;
        end else if (move)
            move <= 1'b0;
        else if (owed != 7'd0 && !act) begin
            if (direction == down && direction_set)
                move <= 1'b1;
            else begin
                direction     <= down;
                direction_set <= 1'b1;
            end
        end

endmodule
