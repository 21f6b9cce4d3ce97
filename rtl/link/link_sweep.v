// Training and tracking controller of one side's receivers. A delay sweep steps every
// receiver waiting for training through the 128 taps together, and the eye finder
// below keeps each one's longest clean run. The controller then serves one receiver at
// a time: it moves the delay to the centre of the eye, finds the frame by bit slip,
// and later takes each aligned receiver in turn for a probe either side of the centre
// or a wrap of the line by one bit time. Per-receiver state between visits is held in
// a small RAM.
module link_sweep #(
    parameter integer N            = 18,
    parameter integer SCAN_FRAMES  = 8,    // frames checked at each tap
    parameter integer ALIGN_RUN    = 16,   // good frames that accept an alignment
    parameter integer PROBE_DWELL  = 1,    // frames checked at a probe
    parameter integer UI_TAPS      = 83,   // taps in one bit time, nominal
    parameter integer HALF_EYE     = 36,   // taps from a lone eye edge to the centre
    parameter integer EYE_GUARD    = 16,   // taps between a probe and the eye edge
    parameter integer WRAP_MARGIN  = 22    // taps from a line end that start a wrap
) (
    input  wire           clk,
    input  wire           rst,

    // link timebase
    input  wire [3:0]     xnum_low,
    input  wire [1:0]     lcyc,
    input  wire           run,

    // configuration
    input  wire [4*N-1:0] boundary,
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
    output wire           scan_first,
    output wire           line_move,
    output wire           line_direction,
    output reg            probe_armed,
    output reg            verify_count
);

    localparam integer PROBE_MAX_N  = HALF_EYE - EYE_GUARD;
    localparam integer LAST_N       = N - 1;
    localparam integer SCAN_LAST_N  = 4 + SCAN_FRAMES - 1;
    localparam integer ALIGN_LAST_N = ALIGN_RUN - 1;
    localparam integer DWELL_LAST_N = (PROBE_DWELL > 0) ? PROBE_DWELL - 1 : 0;
    localparam integer WRAP_HIGH_N  = 127 - WRAP_MARGIN;

    localparam [6:0] HALF       = HALF_EYE[6:0];
    localparam [6:0] GUARD      = EYE_GUARD[6:0];
    localparam [6:0] PROBE_MAX  = PROBE_MAX_N[6:0];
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

    // Eye finder
    // During the sweep each receiver reports, for every tap, whether the stop-to-start
    // edge sat at one bit position in every frame. The finder serves one report per
    // cycle, keeps each receiver's longest clean run in a small RAM, and after tap 127
    // gives the moves to the eye centre as
    // {fail, taps down to the run's end, taps further down to the centre, probe reach}.
    wire [N-1:0] report;
    wire         report_now;
    wire [N-1:0] report_clean = link_clean;
    reg          loaded;
    reg  [19:0]  result;
    reg  [4:0]   result_index;
    reg  [6:0]   tap_now;

    // Reports waiting
    reg [N-1:0] pending;
    reg [N-1:0] clean_held;
    reg [4:0]   pointer;

    wire [N-1:0] pointer_bit = {{(N-1){1'b0}}, 1'b1} << pointer;
    wire         take        = |(pending & pointer_bit);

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
    reg  [6:0]  report_tap;
    reg  [6:0]  report_below;

    integer i;
    initial
        for (i = 0; i < 32; i = i + 1)
            runs[i] = 25'd0;

    // Judge the tap
    wire [6:0] tap        = report_tap;
    wire       prev_clean = !stage_first && entry[24];
    wire [6:0] run_len    = entry[23:17];
    wire       run_low    = entry[16];
    wire [6:0] best_len   = stage_first ? 7'd0 : entry[15:9];
    wire       clean      = stage_clean;

    wire [6:0] grown   = !prev_clean ? 7'd1 : (run_len == 7'd127) ? run_len : run_len + 7'd1;
    wire       low_now = prev_clean ? run_low : tap != 7'd0;
    wire       ended   = !clean && prev_clean && run_len > best_len;
    wire       topped  = clean && tap == 7'd127 && grown > best_len;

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

    always @(posedge clk)
        if (judged)
            runs[judged_index] <= stepped;

    // Seek from tap 127
    // The first move goes down to the end of the best run, and the second on down to
    // its centre: half its length for a run closed on both sides, HALF_EYE below its
    // end for one open at tap 0, HALF_EYE above its start for one open at tap 127.
    reg  [15:0] closing;
    reg  [6:0]  closing_excess;
    reg  [6:0]  closing_half_less;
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
            to_centre = (closing_end >= HALF) ? HALF : {1'b0, closing_end[6:1]};
        else if (closing_low)
            to_centre = top_excess[6] ? {1'b0, closing_len[6:1]} : top_excess;
        else
            to_centre = 7'd63;

    // Probe reach: the measured half eye less EYE_GUARD, between 4 and the wrap margin
    wire [6:0] half_less = closing_half_less;
    wire [6:0] reach     = !(closing_low && closing_high) ? PROBE_MAX :
                           half_less[6] ? 7'd4 : half_less;
    wire [4:0] reach_cap = (reach < 7'd4) ? 5'd4 :
                           (reach > WRAP_LOW) ? WRAP_LOW[4:0] : reach[4:0];

    always @(posedge clk or posedge rst)
        if (rst) begin
            pending           <= {N{1'b0}};
            clean_held        <= {N{1'b0}};
            pointer           <= 5'd0;
            entry             <= 25'd0;
            stage             <= 1'b0;
            stage_index       <= 5'd0;
            stage_clean       <= 1'b0;
            stage_first       <= 1'b0;
            report_tap        <= 7'd0;
            report_below      <= 7'd0;
            closing           <= 16'd0;
            closing_excess    <= 7'd0;
            closing_half_less <= 7'd0;
            closing_index     <= 5'd0;
            finishing         <= 1'b0;
            loaded            <= 1'b0;
            result            <= 20'd0;
            result_index      <= 5'd0;
        end else begin
            pending    <= (pending & ~(take ? pointer_bit : {N{1'b0}})) | report;
            clean_held <= (clean_held & ~report) | (report_clean & report);
            if (report_now) begin
                stage_first  <= tap_now == 7'd0;
                report_tap   <= tap_now;
                report_below <= tap_now - 7'd1;
            end
            pointer    <= (pointer == LAST) ? 5'd0 : pointer + 5'd1;

            // read
            stage       <= take;
            stage_index <= pointer;
            stage_clean <= |(clean_held & pointer_bit);
            entry       <= runs[pointer];

            // after the last tap: take the run, then hand back the moves
            finishing <= judged && report_tap == 7'd127;
            if (judged && report_tap == 7'd127) begin
                closing           <= best_next;
                closing_excess    <= best_next[15:9] - 7'd1 - HALF;
                closing_half_less <= {1'b0, best_next[15:10]} - GUARD;
                closing_index     <= judged_index;
            end
            loaded <= finishing;
            if (finishing)
                result_index <= closing_index;
            if (finishing)
                result <= {closing_len < MIN_RUN, ~closing_end, to_centre, reach_cap};
        end

    // Local copies of the timebase and configuration
    // copy_reg keeps them apart from the receivers' identical copies, which synthesis
    // would otherwise merge into one flop at some receiver.
    wire [1:0] lcyc_here;
    wire [3:0] xnum_here;
    wire       run_here;
    reg  [3:0] retrain_last;
    reg        act;

    copy_reg #(.W(7)) u_copy (
        .clk (clk),
        .d   ({(lcyc == 2'd2) ? 2'd0 : lcyc + 2'd1, xnum_low, run}),
        .q   ({lcyc_here, xnum_here, run_here})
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

    // The receiver being served
    // Everything the control reads from it is registered here, two cycles after the
    // current receiver last changed, so the reads are settled by the control's cycle.
    reg  [4:0]   current;
    wire [4:0]   next_current = (current == LAST) ? 5'd0 : current + 5'd1;
    wire [N-1:0] current_bit  = {{(N-1){1'b0}}, 1'b1} << current;

    reg  [N-1:0] ready;
    reg  [2:0]   sel_mode;
    reg          sel_violation;
    reg  [3:0]   sel_boundary;
    reg          sel_ready;
    reg  [N-1:0] scan_vector;
    reg  [N-1:0] wait_vector;
    reg          any_scan;
    reg          any_wait;

    integer k;
    always @(*)
        for (k = 0; k < N; k = k + 1) begin
            scan_vector[k] = link_mode[3*k +: 3] == M_SCAN;
            wait_vector[k] = link_mode[3*k +: 3] == M_WAIT;
        end

    always @(posedge clk) begin
        sel_mode      <= link_mode[3*current +: 3];
        sel_violation <= link_violation[current];
        sel_boundary  <= boundary[4*current +: 4];
        sel_ready     <= ready[current];
        any_scan      <= |scan_vector;
        any_wait      <= |wait_vector;
        selected      <= current_bit;
    end

    // Per-receiver RAMs: the finder's result, and the state kept between visits as
    // {probe_up, probe reach, slip position, start bit, tap}
    reg [19:0] results [0:31];
    reg [21:0] visits  [0:31];
    reg [19:0] result_now;
    reg [21:0] visit_now;

    reg        visit_write;
    reg [4:0]  visit_index;
    reg [21:0] visit_data;

    always @(posedge clk) begin
        if (loaded)
            results[result_index] <= result;
        if (visit_write)
            visits[visit_index] <= visit_data;
        result_now <= results[current];
        visit_now  <= visits[current];
    end

    // Control
    localparam [3:0] S_FREE   = 4'd0,   // looking for a receiver to serve
                     S_SCAN   = 4'd2,   // delay sweep of the waiting receivers
                     S_SEEK   = 4'd3,   // to the centre of the eye
                     S_ALIGN  = 4'd4,   // bit slip
                     S_TRACK  = 4'd5,   // aligned, waiting for the probe crossing
                     S_OUT    = 4'd6,   // probe, out to its tap
                     S_DWELL  = 4'd7,   // probe, frames checked
                     S_BACK   = 4'd8,   // probe, back to the centre
                     S_WRAP   = 4'd9,   // delay moved by one bit time
                     S_VERIFY = 4'd10;  // alignment checked after a wrap

    reg [3:0] state;
    reg [2:0] link_expect;
    reg [4:0] count;
    reg [1:0] rounds;
    reg       seek_second;
    reg       probe_up;
    reg       grazed;
    reg       wrap_up;
    reg [4:0] excursion;
    reg [4:0] probe_taps;
    reg [6:0] centre_steps;
    reg [3:0] position;
    reg [4:0] start_bit;
    reg       settling;

    // Moves still owed to the delay line, and their direction
    reg [6:0] steps;
    reg       down;
    reg       move;
    reg       direction;
    reg       direction_set;

    wire line_free  = steps == 7'd0 && !move;
    wire probe_tick = xnum_here == 4'd15;
    wire serving    = state != S_FREE && state != S_SCAN;
    wire left       = serving && sel_mode != link_expect;
    wire scan_end   = state == S_SCAN && any_scan && count == SCAN_LAST;

    assign scan_first     = state == S_SCAN && count == SCAN_FIRST;
    assign line_move      = move;
    assign line_direction = direction;

    // The control's state only changes at the end of its cycle, so these copies are
    // right in the next control cycle, where the receivers use them. The sweep's first
    // move comes crossings after the state changes.
    wire probing_now = state == S_OUT || state == S_DWELL || state == S_BACK && !grazed;

    always @(posedge clk) begin
        group_moving <= state == S_SCAN;
        probe_armed  <= probing_now;
        verify_count <= state == S_VERIFY && !settling;
    end

    // Sweep reports at the last window of each tap
    assign report_now = act && run_here && scan_end;
    assign report     = report_now ? scan_vector : {N{1'b0}};

    // The tap near either end of the line, a cycle late
    reg tap_low;
    reg tap_high;

    always @(posedge clk) begin
        tap_low  <= tap_now < WRAP_LOW;
        tap_high <= tap_now > WRAP_HIGH;
    end

    wire probe_hit_now = act && sel_violation && !left && probing_now;

    // A probe that meets the edge of the eye finds that edge EYE_GUARD taps closer than
    // the centre assumed, so the way back is EYE_GUARD taps longer.
    reg  [6:0] way_back;
    wire [6:0] way_back_hit = way_back + GUARD;

    always @(*)
        case (state)
            S_OUT:   way_back = {2'b00, excursion} + {6'd0, move};
            S_DWELL: way_back = {2'b00, probe_taps};
            default: way_back = steps - {6'd0, move};
        endcase

    // Alignment acquired: the boundary decides the frame's crossing. Wrap: one bit time
    // more delay moves the start bit one position later. Both are registered, because
    // their inputs stay still for crossings before they are used.
    wire [3:0] boundary_used = (sel_boundary > 4'd11) ? 4'd11 : sel_boundary;
    wire [5:0] distance      = {1'b0, start_bit} - {2'b00, boundary_used};
    wire [3:0] next_position = (position == 4'd11) ? 4'd0 : position + 4'd1;

    reg [4:0] acquired;
    reg [3:0] wrapped_position;
    reg [4:0] wrapped_start;
    reg       wrap_too_far;

    always @(posedge clk) begin
        acquired         <= (position >= boundary_used) ? {1'b0, position} + 5'd2
                                                        : {1'b0, position} + 5'd14;
        wrapped_position <= wrap_up ? next_position
                                    : ((position == 4'd0) ? 4'd11 : position - 4'd1);
        wrapped_start    <= wrap_up ? start_bit + 5'd1 : start_bit - 5'd1;
        wrap_too_far     <= wrap_up ? distance >= 6'd15 : distance == 6'd0;
    end

    // Writes to the receiver land a cycle after the control's, in link cycle 2
    task order;
        input [2:0] to_mode;
        begin
            command        <= current_bit;
            command_expect <= link_expect;
            command_mode   <= to_mode;
            link_expect    <= to_mode;
        end
    endtask

    // The receiver goes back to tracking or is lost, and the next one is looked at
    task hand_back;
        input [2:0] to_mode;
        input       up;
        input [3:0] at_position;
        input [4:0] at_start;
        begin
            order(to_mode);
            state            <= S_FREE;
            current          <= next_current;
            visit_write      <= 1'b1;
            visit_index      <= current;
            visit_data       <= {up, probe_taps, at_position, at_start, tap_now};
        end
    endtask

    always @(posedge clk or posedge rst)
        if (rst) begin
            state            <= S_FREE;
            link_expect      <= M_IDLE;
            current          <= 5'd0;
            ready            <= {N{1'b0}};
            command          <= {N{1'b0}};
            command_expect   <= M_IDLE;
            command_mode     <= M_IDLE;
            command_position <= 1'b0;
            command_start    <= 1'b0;
            new_position     <= 4'd0;
            new_start        <= 5'd2;
            group_start      <= 1'b0;
            visit_write      <= 1'b0;
            visit_index      <= 5'd0;
            visit_data       <= 22'd0;
            count            <= 5'd0;
            rounds           <= 2'd0;
            seek_second      <= 1'b0;
            probe_up         <= 1'b0;
            grazed           <= 1'b0;
            wrap_up          <= 1'b0;
            excursion        <= 5'd0;
            probe_taps       <= 5'd4;
            centre_steps     <= 7'd0;
            tap_now          <= 7'd0;
            position         <= 4'd0;
            start_bit        <= 5'd2;
            settling         <= 1'b0;
            steps            <= 7'd0;
            down             <= 1'b0;
        end else begin
            command          <= {N{1'b0}};
            command_position <= 1'b0;
            command_start    <= 1'b0;
            group_start      <= 1'b0;
            visit_write      <= 1'b0;

            if (loaded)
                ready[result_index] <= 1'b1;

            if (move) begin
                steps   <= steps - 7'd1;
                tap_now <= tap_now + {{6{direction}}, 1'b1};
                if (state == S_OUT)
                    excursion <= excursion + 5'd1;
            end

            if (!run_here) begin
                state <= S_FREE;
                steps <= 7'd0;
            end else if (act) begin
                if (left || state == S_SCAN && !any_scan) begin
                    // the receiver went on its own, or the sweep has no one left
                    state <= S_FREE;
                    steps <= 7'd0;
                end else
                    case (state)
                        S_FREE:
                            if (sel_mode == M_SCAN && sel_ready) begin
                                ready[current] <= 1'b0;
                                link_expect    <= M_SCAN;
                                if (result_now[19]) begin
                                    command        <= current_bit;
                                    command_expect <= M_SCAN;
                                    command_mode   <= M_LOST;
                                    current        <= next_current;
                                end else begin
                                    command        <= current_bit;
                                    command_expect <= M_SCAN;
                                    command_mode   <= M_TRAIN;
                                    link_expect    <= M_TRAIN;
                                    state          <= S_SEEK;
                                    steps          <= result_now[18:12];
                                    down           <= 1'b1;
                                    centre_steps   <= result_now[11:5];
                                    probe_taps     <= result_now[4:0];
                                    probe_up       <= 1'b0;
                                    seek_second    <= 1'b0;
                                    tap_now        <= 7'd127;
                                end
                            end else if (any_wait && !any_scan) begin
                                // every waiting receiver joins the sweep at tap 0
                                state         <= S_SCAN;
                                group_start   <= 1'b1;
                                ready         <= {N{1'b0}};
                                count         <= 5'd0;
                                tap_now       <= 7'd0;
                            end else if (sel_mode == M_TRACK && !any_scan) begin
                                state         <= S_TRACK;
                                link_expect   <= M_TRACK;
                                probe_up      <= visit_now[21];
                                probe_taps    <= visit_now[20:16];
                                position      <= visit_now[15:12];
                                start_bit     <= visit_now[11:7];
                                tap_now       <= visit_now[6:0];
                            end else
                                current <= next_current;

                        S_SCAN: begin
                            count <= count + 5'd1;
                            if (count == SCAN_LAST) begin
                                count <= 5'd0;
                                if (tap_now == 7'd127)
                                    state <= S_FREE;
                                else begin
                                    steps <= 7'd1;
                                    down  <= 1'b0;
                                end
                            end
                        end

                        // Down to the end of the best run, then on to its centre
                        S_SEEK:
                            if (line_free) begin
                                if (!seek_second) begin
                                    steps       <= centre_steps;
                                    seek_second <= 1'b1;
                                    count       <= 5'd0;
                                end else begin
                                    count <= count + 5'd1;
                                    if (count == 5'd3) begin
                                        state            <= S_ALIGN;
                                        count            <= 5'd0;
                                        rounds           <= 2'd0;
                                        position         <= 4'd0;
                                        settling         <= 1'b1;
                                        order(M_TRAIN);
                                        command_position <= 1'b1;
                                        new_position     <= 4'd0;
                                    end
                                end
                            end

                        // The frame after a slip may mix both positions and is not judged.
                        S_ALIGN:
                            if (settling)
                                settling <= 1'b0;
                            else if (sel_violation) begin
                                position         <= next_position;
                                settling         <= 1'b1;
                                count            <= 5'd0;
                                command_position <= 1'b1;
                                new_position     <= next_position;
                                if (position == 4'd11) begin
                                    rounds <= rounds + 2'd1;
                                    if (rounds == 2'd3)
                                        hand_back(M_LOST, probe_up, position, start_bit);
                                    else
                                        order(M_TRAIN);
                                end else
                                    order(M_TRAIN);
                            end else if (count == ALIGN_LAST) begin
                                start_bit     <= acquired;
                                command_start <= 1'b1;
                                new_start     <= acquired;
                                hand_back(M_TRACK, probe_up, position, acquired);
                            end else
                                count <= count + 5'd1;

                        S_TRACK:
                            if ((tap_low || tap_high) && line_free) begin
                                state   <= S_WRAP;
                                wrap_up <= tap_low;
                                steps   <= UI;
                                down    <= !tap_low;
                                count   <= 5'd0;
                                order(M_TRAIN);
                            end else if (probe_tick) begin
                                state     <= S_OUT;
                                grazed    <= 1'b0;
                                excursion <= 5'd0;
                                steps     <= {2'b00, probe_taps};
                                down      <= !probe_up;
                                order(M_PROBE);
                            end

                        // Probe: out, dwell, back. A violation on the way out, at the
                        // dwell or early on the way back turns the probe round at once.
                        S_OUT, S_DWELL, S_BACK:
                            if (probe_hit_now) begin
                                state  <= S_BACK;
                                grazed <= 1'b1;
                                steps  <= way_back_hit;
                                down   <= probe_up;
                            end else if (state == S_OUT) begin
                                if (line_free) begin
                                    state <= (PROBE_DWELL == 0) ? S_BACK : S_DWELL;
                                    steps <= (PROBE_DWELL == 0) ? {2'b00, probe_taps} : 7'd0;
                                    down  <= probe_up;
                                    count <= 5'd0;
                                end
                            end else if (state == S_DWELL) begin
                                if (count == DWELL_LAST) begin
                                    state <= S_BACK;
                                    steps <= {2'b00, probe_taps};
                                end else
                                    count <= count + 5'd1;
                            end else if (line_free) begin
                                probe_up <= ~probe_up;
                                hand_back(M_TRACK, ~probe_up, position, start_bit);
                            end

                        S_WRAP:
                            if (line_free) begin
                                count <= count + 5'd1;
                                if (count == 5'd3) begin
                                    count            <= 5'd0;
                                    position         <= wrapped_position;
                                    start_bit        <= wrapped_start;
                                    settling         <= 1'b1;
                                    command_position <= 1'b1;
                                    new_position     <= wrapped_position;
                                    command_start    <= 1'b1;
                                    new_start        <= wrapped_start;
                                    if (wrap_too_far)
                                        hand_back(M_LOST, probe_up, wrapped_position, wrapped_start);
                                    else begin
                                        state <= S_VERIFY;
                                        order(M_TRAIN);
                                    end
                                end
                            end

                        S_VERIFY:
                            if (settling)
                                settling <= 1'b0;
                            else if (sel_violation)
                                hand_back(M_LOST, probe_up, position, start_bit);
                            else if (count == ALIGN_LAST)
                                hand_back(M_TRACK, probe_up, position, start_bit);
                            else
                                count <= count + 5'd1;

                        default:
                            state <= S_FREE;
                    endcase
            end
        end

    // Delay line moves
    // Up to one tap every second link cycle: MOVE is high for one cycle and the tap
    // counts on its falling edge. DIRECTION changes only while MOVE is low, a cycle ahead
    // of the move that needs it, and is set once at the start of every visit, since the
    // receiver's own copy may differ. No move starts in the control's cycle, where steps
    // and down may change.
    always @(posedge clk or posedge rst)
        if (rst) begin
            move          <= 1'b0;
            direction     <= 1'b0;
        end else if (!run_here || state == S_FREE) begin
            move          <= 1'b0;
            direction_set <= 1'b0;
        end else if (move)
            move <= 1'b0;
        else if (steps != 7'd0 && !act) begin
            if (direction == down && direction_set)
                move <= 1'b1;
            else begin
                direction     <= down;
                direction_set <= 1'b1;
            end
        end

endmodule
