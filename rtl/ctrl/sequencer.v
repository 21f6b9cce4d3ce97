// Clock, PLL and reset sequencer for the whole board, in the oscillator domain.
// It locks both PLLs on the bunch clock or, while that is missing, on the oscillator,
// sets the edge-clock divider phase, starts the crossing counters and releases the
// domains in a fixed order. A lost clock, a lost lock, a domain reset, a stuck step or
// a PLL that came back at another phase than at timing-in sends it back to the PLL
// reset, which is held across every switch of the reference.
module sequencer #(
    parameter TICK         = 40,     // oscillator cycles per microsecond
    parameter PLL_RESET_US = 1000,   // PLL reset, half before and half after the switch
    parameter TIMEOUT_US   = 50000,  // longest wait in any step
    parameter SETTLE       = 64,     // cycles for a new divider phase to be measured
    parameter CHECK_WAIT   = 64,     // cycles from the start to the phase check
    parameter STEP         = 8,      // cycles between domain releases
    parameter QUIET_WAIT   = 40      // cycles for the serializers to go static
) (
    input  wire        clk,
    input  wire        rst,

    // monitored (asynchronous except clock_ok and load_done)
    input  wire        clock_ok,
    input  wire        pll_lock_l,
    input  wire        pll_lock_a,
    input  wire        div_phase_l,
    input  wire        div_phase_r,
    input  wire        b_run,
    input  wire        b_start_t,
    input  wire        b_start_done,
    input  wire        b_restart,
    input  wire        cfg_valid_ll,
    input  wire        cfg_valid_lr,
    input  wire        cfg_valid_a,
    input  wire        cfg_valid_b,
    input  wire        load_done,
    input  wire        preset_mapped,
    input  wire [2:0]  probe_l,
    input  wire [2:0]  probe_a,
    input  wire        phase_take,
    input  wire        tx_silent,
    input  wire        tx_beat,

    // settings
    input  wire [7:0]  loss_time,
    input  wire [15:0] lock_time,
    input  wire [1:0]  phase_want,
    input  wire [7:0]  phase_limit,
    input  wire [3:0]  reset_cmd,

    // clocking primitives
    output reg         dcsc_sel,
    output wire        dcsc_modesel,
    output reg         pll_rst,
    output reg         eclk_stop_l,
    output reg         eclk_stop_r,
    output reg         cdiv_rst_l,
    output reg         cdiv_rst_r,
    output reg         release_fall_l,
    output reg         release_fall_r,

    // domain resets and start
    output reg         rst_req_ll,
    output reg         rst_req_lr,
    output reg         rst_req_tx,
    output reg         tx_quiet,
    output wire        silent,
    output wire        link_stopped,
    output reg         rst_req_a,
    output reg         rst_req_b,
    output reg         start_req,
    output reg         start_park,
    output reg         traffic_en,
    output reg         retrain,
    output reg         preset_load,

    // host view
    output reg  [3:0]  state,
    output reg         ref_osc,
    output reg         preset_done,
    output wire [3:0]  down,
    output wire [6:0]  seen,
    output reg         ev_loss,
    output reg         ev_relock,
    output reg         ev_unlock,
    output reg         ev_retry,
    output reg         ev_timeout,
    output reg         ev_phase_retry,
    output wire [15:0] phase_seen,
    output reg  [7:0]  phase_fails,
    output wire        phase_fault
);

    localparam [3:0] S_POR       = 4'd0,
                     S_DOWN      = 4'd1,
                     S_SWITCH    = 4'd2,
                     S_LOCK      = 4'd3,
                     S_PHASE     = 4'd4,
                     S_TX        = 4'd5,
                     S_HOLD      = 4'd6,
                     S_BUNCH     = 4'd7,
                     S_PARK      = 4'd8,
                     S_RELEASE   = 4'd9,
                     S_START     = 4'd10,
                     S_START_END = 4'd11,
                     S_CONFIG    = 4'd12,
                     S_PRESET    = 4'd13,
                     S_TRAFFIC   = 4'd14,
                     S_RUN       = 4'd15;

    // The DCSC stays a plain multiplexer. Every switch is made with both PLLs in
    // reset, and the glitchless mode would wait for an edge of a clock that may be dead.
    assign dcsc_modesel = 1'b1;

    // Synchronizers
    wire lock_l, lock_a, phase_l, phase_r;
    wire run_b, start_t, start_done, restart;
    wire ready_ll, ready_lr, ready_a, ready_b;

    sync_bit u_lock_l  (.clk(clk), .d(pll_lock_l),   .q(lock_l));
    sync_bit u_lock_a  (.clk(clk), .d(pll_lock_a),   .q(lock_a));
    sync_bit u_phase_l (.clk(clk), .d(div_phase_l),  .q(phase_l));
    sync_bit u_phase_r (.clk(clk), .d(div_phase_r),  .q(phase_r));
    sync_bit u_run_b   (.clk(clk), .d(b_run),        .q(run_b));
    sync_bit u_start_t (.clk(clk), .d(b_start_t),    .q(start_t));
    sync_bit u_done    (.clk(clk), .d(b_start_done), .q(start_done));
    sync_bit u_restart (.clk(clk), .d(b_restart),    .q(restart));
    sync_bit u_rdy_ll  (.clk(clk), .d(cfg_valid_ll), .q(ready_ll));
    sync_bit u_rdy_lr  (.clk(clk), .d(cfg_valid_lr), .q(ready_lr));
    sync_bit u_rdy_a   (.clk(clk), .d(cfg_valid_a),  .q(ready_a));
    sync_bit u_rdy_b   (.clk(clk), .d(cfg_valid_b),  .q(ready_b));
    sync_bit u_silent  (.clk(clk), .d(tx_silent),    .q(silent));

    wire locked = lock_l && lock_a;

    // Link clock watch
    // The beat from the link domain changes at least every third sample while the link
    // clock runs, so seven samples without a change mean that it has stopped and the
    // serializers cannot answer. Like the silent synchronizer it has no reset, because
    // the SYSRESET* stage uses it while the oscillator domain is held.
    wire      beat;
    reg       beat_last;
    reg [2:0] beat_still;

    sync_bit u_beat (.clk(clk), .d(tx_beat), .q(beat));

    initial begin
        beat_last  = 1'b0;
        beat_still = 3'd0;
    end

    always @(posedge clk) begin
        beat_last <= beat;
        if (beat != beat_last)
            beat_still <= 3'd0;
        else if (!link_stopped)
            beat_still <= beat_still + 3'd1;
    end

    assign link_stopped = beat_still == 3'd7;

    assign seen = {run_b, phase_r, phase_l, lock_a, lock_l, clock_ok, ready_ll && ready_lr && ready_a && ready_b};

    // Phase probes
    // Gray coded, so each bit can be synchronized alone
    wire [2:0] gray_l, gray_a;

    sync_bit u_probe_l0 (.clk(clk), .d(probe_l[0]), .q(gray_l[0]));
    sync_bit u_probe_l1 (.clk(clk), .d(probe_l[1]), .q(gray_l[1]));
    sync_bit u_probe_l2 (.clk(clk), .d(probe_l[2]), .q(gray_l[2]));
    sync_bit u_probe_a0 (.clk(clk), .d(probe_a[0]), .q(gray_a[0]));
    sync_bit u_probe_a1 (.clk(clk), .d(probe_a[1]), .q(gray_a[1]));
    sync_bit u_probe_a2 (.clk(clk), .d(probe_a[2]), .q(gray_a[2]));

    wire [2:0] position_l = {gray_l[2], gray_l[2] ^ gray_l[1], gray_l[2] ^ gray_l[1] ^ gray_l[0]};
    wire [2:0] position_a = {gray_a[2], gray_a[2] ^ gray_a[1], gray_a[2] ^ gray_a[1] ^ gray_a[0]};

    // Figure kept at timing-in, and the positions of the last check
    reg       figure_kept;
    reg       figure_host;
    reg [2:0] figure_l, figure_a;
    reg [2:0] checked_l, checked_a;

    // Moves in twelfths of 10 ns (a link step is 5, an array step 6), positive when the
    // bunch-clock edge comes later in the frame, that is when the PLL moved earlier
    wire signed [4:0] steps_l = $signed({2'b00, position_l}) - $signed({2'b00, figure_l});
    wire signed [4:0] steps_a = $signed({2'b00, position_a}) - $signed({2'b00, figure_a});
    wire signed [7:0] apart   = 8'sd5 * steps_l - 8'sd6 * steps_a;

    wire near_l    = steps_l >= -5'sd1 && steps_l <= 5'sd1;
    wire near_a    = steps_a >= -5'sd1 && steps_a <= 5'sd1;
    wire near_both = apart >= -8'sd6 && apart <= 8'sd6;
    wire phase_bad = figure_kept && !(near_l && near_a && near_both);

    assign phase_seen = {figure_kept, figure_a, figure_host, figure_l, 1'b0, checked_a, 1'b0, checked_l};

    // The board goes on relocking after the limit. The flag only tells the host that
    // the PLLs have not come back to the figure for phase_limit checks in a row.
    assign phase_fault = phase_fails != 8'd0 && phase_fails >= phase_limit;

    // Microsecond tick
    reg [7:0] prescale;
    wire      tick = prescale == TICK - 1;

    always @(posedge clk or posedge rst)
        if (rst)       prescale <= 8'd0;
        else if (tick) prescale <= 8'd0;
        else           prescale <= prescale + 8'd1;

    // Lock filter
    // LOCK must stay high for lock_time from the PLL release, so a LOCK that never fell
    // proves nothing. The count goes one tick past lock_time because the first tick
    // can come right after the release.
    reg [16:0] lock_run;
    wire       lock_stable = lock_run > {1'b0, lock_time};

    always @(posedge clk or posedge rst)
        if (rst)
            lock_run <= 17'd0;
        else if (pll_rst || !locked)
            lock_run <= 17'd0;
        else if (tick && !lock_stable)
            lock_run <= lock_run + 17'd1;

    // Unlock count
    // The PLL drops LOCK within two periods of a stopped reference, long before the
    // clock monitor gives up on the clock. A LOCK low is acted on at once, but on the
    // bunch clock it is counted only if no loss is seen within loss_time + 4 cycles,
    // so that a stopped clock counts as a loss alone.
    reg       unlock_pending;
    reg [8:0] unlock_wait;
    wire      unlock_due = unlock_wait > {1'b0, loss_time} + 9'd3;

    // Step timers
    reg [7:0]  cyc;
    reg [15:0] us;
    reg [2:0]  step;
    reg [1:0]  redo;
    reg        restart_only;
    reg        b_cmd;
    reg        quieting;

    wire phase_ok_l = phase_l == phase_want[0];
    wire phase_ok_r = phase_r == phase_want[1];
    wire waiting    = state == S_LOCK || state == S_PHASE || state == S_BUNCH ||
                      state == S_PARK || state == S_START || state == S_START_END ||
                      state == S_CONFIG || state == S_PRESET;
    wire watched    = state >= S_LOCK && state != S_HOLD;
    wire loss_watch = state != S_POR && state != S_HOLD;

    // Next state
    reg [3:0] state_next;
    reg       ref_next;
    reg       loss;
    reg       unlocked;
    reg       timeout;
    reg       phase_fail;
    reg       redown;

    always @* begin
        state_next = state;
        ref_next   = ref_osc;
        loss       = 1'b0;
        unlocked   = 1'b0;
        timeout    = 1'b0;
        phase_fail = 1'b0;
        redown     = 1'b0;

        case (state)
            S_POR:       if (cyc == 8'd15) state_next = S_DOWN;
            S_DOWN:      if (!quieting && us >= PLL_RESET_US / 2) state_next = S_SWITCH;
            S_SWITCH:    if (us >= PLL_RESET_US / 2) state_next = S_LOCK;
            S_LOCK:      if (lock_stable) state_next = S_PHASE;
            S_PHASE:     if (step == 3'd4 && phase_ok_l && phase_ok_r) state_next = S_TX;
            S_TX:        if (cyc == 8'd3) state_next = ref_osc ? S_HOLD : S_BUNCH;
            S_HOLD:      if (clock_ok) begin
                             state_next = S_DOWN;
                             ref_next   = 1'b0;
                         end
            S_BUNCH:     if (run_b && ready_b) state_next = S_PARK;
            S_PARK:      if (!start_t) state_next = S_RELEASE;
            S_RELEASE:   if (cyc == 4 * STEP) state_next = S_START;
            S_START:     if (start_done) state_next = S_START_END;
            S_START_END: if (!start_done) state_next = restart_only ? S_RUN : S_CONFIG;
            S_CONFIG:    if (ready_ll && ready_lr && ready_a && ready_b && (ref_osc || cyc >= CHECK_WAIT)) begin
                             if (!ref_osc && phase_bad) begin
                                 phase_fail = 1'b1;
                                 state_next = S_DOWN;
                             end else begin
                                 state_next = S_PRESET;
                             end
                         end
            S_PRESET:    if (preset_done || !preset_mapped || (cyc >= 8'd8 && load_done))
                             state_next = S_TRAFFIC;
            S_TRAFFIC:   state_next = S_RUN;
            S_RUN:       if (restart) state_next = S_START;
            default:     state_next = S_DOWN;
        endcase

        // Faults, most serious first
        // A loss in state 1 starts it again, now with the oscillator.
        if (loss_watch && !ref_osc && !clock_ok) begin
            loss       = 1'b1;
            redown     = state == S_DOWN;
            state_next = S_DOWN;
            ref_next   = 1'b1;
        end else if ((watched && state != S_LOCK || state == S_HOLD) && !locked) begin
            unlocked   = 1'b1;
            state_next = S_DOWN;
        end else if (waiting && us >= TIMEOUT_US) begin
            timeout    = 1'b1;
            state_next = S_DOWN;
        end else if (reset_cmd != 4'd0 && state != S_POR) begin
            state_next = S_DOWN;
        end
    end

    wire entering  = state_next != state || redown;
    wire quiet_end = state == S_DOWN && quieting && (silent || link_stopped || cyc == QUIET_WAIT - 1);

    // State, timers and flags
    always @(posedge clk or posedge rst)
        if (rst) begin
            state        <= S_POR;
            ref_osc      <= 1'b1;
            cyc          <= 8'd0;
            us           <= 16'd0;
            step         <= 3'd0;
            redo         <= 2'b11;
            restart_only <= 1'b0;
            b_cmd        <= 1'b0;
            quieting     <= 1'b0;
            release_fall_l <= 1'b0;
            release_fall_r <= 1'b0;
            preset_done  <= 1'b0;
            ev_loss      <= 1'b0;
            ev_relock    <= 1'b0;
            ev_unlock    <= 1'b0;
            unlock_pending <= 1'b0;
            unlock_wait  <= 9'd0;
            ev_retry     <= 1'b0;
            ev_timeout   <= 1'b0;
            ev_phase_retry <= 1'b0;
            phase_fails  <= 8'd0;
            figure_kept  <= 1'b0;
            figure_host  <= 1'b0;
            figure_l     <= 3'd0;
            figure_a     <= 3'd0;
            checked_l    <= 3'd0;
            checked_a    <= 3'd0;
        end else begin
            state      <= state_next;
            ref_osc    <= ref_next;
            ev_loss    <= loss;
            ev_relock  <= state == S_LOCK && state_next == S_PHASE;
            ev_unlock  <= unlocked && ref_osc || unlock_pending && unlock_due && !loss;
            ev_retry   <= 1'b0;
            ev_timeout <= timeout;
            ev_phase_retry <= phase_fail && !loss && !unlocked && !timeout;

            if (unlocked && !ref_osc) begin
                unlock_pending <= 1'b1;
                unlock_wait    <= 9'd0;
            end else if (loss || unlock_due) begin
                unlock_pending <= 1'b0;
            end else if (unlock_pending) begin
                unlock_wait <= unlock_wait + 9'd1;
            end

            // Phase check
            // The first check on the bunch clock keeps a provisional figure. A host write
            // at the end of timing-in takes the positions of the running lock. It is taken
            // only in state 15 on the bunch clock. In any other state the positions belong
            // to no running lock, and a figure made of them could make the board relock
            // without end.
            if (state == S_CONFIG && state_next != S_CONFIG && !ref_osc) begin
                checked_l <= position_l;
                checked_a <= position_a;
            end
            if (phase_fail && !loss && !unlocked && !timeout) begin
                if (phase_fails != 8'hFF)
                    phase_fails <= phase_fails + 8'd1;
            end else if (state == S_CONFIG && state_next == S_PRESET && !ref_osc) begin
                phase_fails <= 8'd0;
            end
            if (phase_take && state == S_RUN && !ref_osc) begin
                figure_kept <= 1'b1;
                figure_host <= 1'b1;
                figure_l    <= position_l;
                figure_a    <= position_a;
            end else if (state == S_CONFIG && state_next == S_PRESET && !ref_osc && !figure_kept) begin
                figure_kept <= 1'b1;
                figure_l    <= position_l;
                figure_a    <= position_a;
            end

            // Serializers quiet before the clocks stop
            // Every entry to state 1 with the serializers running first has them end the
            // frame under way and go static. The PLLs, gearing and serializers are reset
            // once they answer, or as soon as the link clock is seen stopped, before a PLL
            // that stopped on a disturbed reference can start again and send more frames.
            // QUIET_WAIT bounds the wait, and state 1 is timed from its end.
            if (state_next == S_DOWN && entering)
                quieting <= !rst_req_tx;
            else if (quiet_end)
                quieting <= 1'b0;

            if (entering || quiet_end) begin
                cyc <= 8'd0;
                us  <= 16'd0;
            end else begin
                if (cyc != 8'hFF)
                    cyc <= cyc + 8'd1;
                if (tick && us != 16'hFFFF)
                    us <= us + 16'd1;
            end

            // domain reset requests from the host
            if (state_next == S_DOWN && reset_cmd[3])
                b_cmd <= 1'b1;
            else if (state_next == S_BUNCH)
                b_cmd <= 1'b0;

            // restart without a reset, after a BCR slip
            if (state == S_RUN && state_next == S_START)
                restart_only <= 1'b1;
            else if (state_next == S_DOWN)
                restart_only <= 1'b0;

            if (state == S_PRESET && state_next == S_TRAFFIC && preset_mapped)
                preset_done <= 1'b1;

            // Divider phase loop
            if (state_next != S_PHASE) begin
                step <= 3'd0;
                redo <= 2'b11;
            end else if (!entering) begin
                case (step)
                    3'd0, 3'd1, 3'd2:
                        if (cyc == 8'd3) begin
                            step <= step + 3'd1;
                            cyc  <= 8'd0;
                            if (step == 3'd0) begin
                                release_fall_l <= release_fall_l ^ redo[0];
                                release_fall_r <= release_fall_r ^ redo[1];
                            end
                        end
                    3'd3:
                        if (cyc == SETTLE - 1) begin
                            step <= 3'd4;
                            cyc  <= 8'd0;
                        end
                    default: begin
                        redo     <= {!phase_ok_r, !phase_ok_l};
                        ev_retry <= 1'b1;
                        step     <= 3'd0;
                        cyc      <= 8'd0;
                    end
                endcase
            end
        end

    // Registered outputs, one cycle behind the state
    wire pll_down = state == S_POR || state == S_DOWN || state == S_SWITCH;
    wire clk_down = pll_down || state == S_LOCK;
    wire in_phase = state == S_PHASE;
    wire pre_rel  = state <= S_PARK;

    always @(posedge clk or posedge rst)
        if (rst) begin
            dcsc_sel    <= 1'b1;
            pll_rst     <= 1'b1;
            eclk_stop_l <= 1'b1;
            eclk_stop_r <= 1'b1;
            cdiv_rst_l  <= 1'b1;
            cdiv_rst_r  <= 1'b1;
            rst_req_ll  <= 1'b1;
            rst_req_lr  <= 1'b1;
            rst_req_tx  <= 1'b1;
            tx_quiet    <= 1'b1;
            rst_req_a   <= 1'b1;
            rst_req_b   <= 1'b1;
            start_req   <= 1'b0;
            start_park  <= 1'b1;
            traffic_en  <= 1'b0;
            retrain     <= 1'b0;
            preset_load <= 1'b0;
        end else begin
            if (state == S_SWITCH)
                dcsc_sel <= ref_osc;

            // Gearing start, also the divider resync
            // cdiv_rst also resets the side's IDDRX2F and ODDRX2F cells. It falls one
            // step before STOP does, so every one of them leaves reset with the edge clock
            // stopped and counts its word phase from the same first edge. Everything that
            // would cut a frame on the output pins waits while the serializers go quiet.
            if (!quieting) begin
                pll_rst     <= pll_down;
                eclk_stop_l <= clk_down || in_phase && redo[0] && step <= 3'd2;
                eclk_stop_r <= clk_down || in_phase && redo[1] && step <= 3'd2;
                cdiv_rst_l  <= clk_down || in_phase && redo[0] && step <= 3'd1;
                cdiv_rst_r  <= clk_down || in_phase && redo[1] && step <= 3'd1;
                rst_req_tx  <= clk_down || in_phase;
            end
            tx_quiet <= clk_down || in_phase;

            // fast domains: ll, lr, then a
            rst_req_ll <= pre_rel || state == S_HOLD;
            rst_req_lr <= pre_rel || state == S_HOLD || state == S_RELEASE && cyc < STEP;
            rst_req_a  <= pre_rel || state == S_HOLD || state == S_RELEASE && cyc < 2 * STEP;
            start_park <= pre_rel || state == S_HOLD || state == S_RELEASE && cyc < 3 * STEP;

            // the bunch domain follows one cycle after the fast domains
            if (state == S_DOWN && cyc != 8'd0 && (ref_osc || b_cmd))
                rst_req_b <= 1'b1;
            else if (state == S_BUNCH)
                rst_req_b <= 1'b0;

            if (state == S_DOWN)
                traffic_en <= 1'b0;
            else if (state == S_TRAFFIC)
                traffic_en <= 1'b1;

            start_req   <= state == S_START;
            retrain     <= state == S_TRAFFIC;
            preset_load <= state == S_PRESET && cyc == 8'd0 && !preset_done && preset_mapped;
        end

    assign down = {rst_req_b  || !ready_b  || !run_b,
                   rst_req_a  || !ready_a  || !lock_a || !traffic_en,
                   rst_req_lr || !ready_lr || !lock_l || !traffic_en,
                   rst_req_ll || !ready_ll || !lock_l || !traffic_en};

endmodule
