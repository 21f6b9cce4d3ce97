// Host registers, counters and memory windows, in the oscillator domain.
// Every access takes exactly two cycles from the request to the acknowledge. Each
// address belongs to one domain, and while that domain is down, or a write to its
// settings still waits for the crossing, a read returns 0xDEAD and sets a sticky bit,
// and a write is dropped and counted. A write is decided in its request cycle and
// leaves one cycle later, from registered strobes. The settings of the fast domains
// are held in their own units, which this file writes and reads back. The map is in
// doc/interface.rst.
module regfile #(
    parameter [15:0] BOARD_ID    = 16'h7A55,
    parameter [15:0] VERSION     = 16'h0100,
    parameter [7:0]  LOSS_TIME   = 8'd20,
    parameter [15:0] RETURN_TIME = 16'd1000,
    parameter [15:0] LOCK_TIME   = 16'd100,
    parameter [7:0]  PHASE_LIMIT = 8'd16
) (
    input  wire         clk,
    input  wire         rst,

    // register bus
    input  wire [17:0]  bus_addr,
    input  wire [15:0]  bus_wdata,
    input  wire         bus_we,
    input  wire         bus_re,
    input  wire         bus_tag,
    output reg  [15:0]  bus_rdata,
    output reg          bus_ack,
    output reg          bus_ack_tag,

    input  wire [4:0]   ga_slot,
    input  wire [3:0]   ga_crate,

    // settings of the fast domains
    output wire [7:0]   set_offset,
    output wire [15:0]  set_data,
    output wire [3:0]   set_we,
    input  wire [15:0]  set_rd_ll,
    input  wire [15:0]  set_rd_lr,
    input  wire [15:0]  set_rd_a,
    input  wire [15:0]  set_rd_b,
    input  wire [3:0]   set_wait,
    input  wire [3:0]   load_seq,
    input  wire         load_waiting,

    // status
    input  wire [15:0]  link_stat_l,
    input  wire [15:0]  link_stat_r,
    input  wire [77:0]  stat_a,
    input  wire         stat_fresh_a,
    input  wire [61:0]  stat_b,
    input  wire [15:0]  bcr_errors,

    // sequencer
    input  wire [3:0]   down,
    input  wire [3:0]   seq_state,
    input  wire         ref_osc,
    input  wire         preset_done,
    input  wire         preset_missing,
    input  wire         traffic_en,
    input  wire [6:0]   seen,
    input  wire         clock_seen,
    input  wire         ev_loss,
    input  wire         ev_relock,
    input  wire         ev_unlock,
    input  wire         ev_retry,
    input  wire         ev_timeout,
    input  wire         ev_bus_timeout,
    input  wire         ev_phase_retry,
    input  wire [15:0]  phase_seen,
    input  wire [7:0]   phase_fails,
    input  wire         phase_fault,
    output reg          phase_take,
    output wire         load_done,
    output reg  [3:0]   reset_cmd,
    output reg  [7:0]   loss_time,
    output reg  [15:0]  return_time,
    output reg  [15:0]  lock_time,
    output reg  [1:0]   phase_want,
    output reg  [7:0]   phase_limit,
    output wire         alarm,

    // memory windows
    output wire [8:0]   stg_addr,
    output reg          stg_we,
    output wire [15:0]  stg_wdata,
    input  wire [15:0]  stg_rdata,
    output reg          pb_we,
    output wire [15:0]  pb_wdata,
    input  wire [15:0]  pb_rdata,
    input  wire [15:0]  spy_rdata
);

    localparam [15:0] DEAD = 16'hDEAD;

    // Address decode
    wire       in_regs = bus_addr[17:12] == 6'd0;
    wire [3:0] block   = bus_addr[11:8];
    wire [7:0] offset  = bus_addr[7:0];
    wire       sel_stg = bus_addr[17:9] == 9'h008;
    wire       sel_pb  = bus_addr[17:16] == 2'd1;
    wire       sel_spy = bus_addr[17:16] == 2'd2;
    wire       sel_mem = sel_stg || sel_pb || sel_spy;

    wire blk_ll = in_regs && block == 4'd1;
    wire blk_lr = in_regs && block == 4'd2;
    wire blk_a  = in_regs && block == 4'd3 || sel_mem;
    wire blk_b  = in_regs && block == 4'd4;

    wire [3:0] dom_down = down | set_wait;

    wire is_down = blk_ll && dom_down[0] || blk_lr && dom_down[1] ||
                   blk_a && dom_down[2] || blk_b && dom_down[3];

    // Write stage
    // The domain state and the decode take most of a cycle and the memories lie all
    // over the die, so a write is registered here and lands one cycle after its
    // request. bus_addr and bus_wdata hold until the next access.
    reg wr;

    always @(posedge clk or posedge rst)
        if (rst) begin
            wr     <= 1'b0;
            stg_we <= 1'b0;
            pb_we  <= 1'b0;
        end else begin
            wr     <= bus_we && !is_down;
            stg_we <= bus_we && !is_down && sel_stg;
            pb_we  <= bus_we && !is_down && sel_pb;
        end

    // Memory ports
    assign stg_addr  = bus_addr[8:0];
    assign stg_wdata = bus_wdata;
    assign pb_wdata  = bus_wdata;

    // Board registers
    reg [15:0] scratch;

    wire wr_osc = wr && in_regs && block == 4'd0;
    wire wr_ll  = wr && blk_ll;
    wire wr_lr  = wr && blk_lr;
    wire wr_a   = wr && in_regs && block == 4'd3;
    wire wr_b   = wr && blk_b;

    always @(posedge clk or posedge rst)
        if (rst) begin
            scratch     <= 16'd0;
            loss_time   <= LOSS_TIME;
            return_time <= RETURN_TIME;
            lock_time   <= LOCK_TIME;
            phase_want  <= 2'd0;
            phase_limit <= PHASE_LIMIT;
            reset_cmd   <= 4'd0;
            phase_take <= 1'b0;
        end else begin
            reset_cmd <= 4'd0;
            phase_take <= wr_osc && offset == 8'h18;
            if (wr_osc)
                case (offset)
                    8'h03: scratch     <= bus_wdata;
                    8'h07: reset_cmd   <= bus_wdata[3:0];
                    8'h19: phase_limit <= bus_wdata[7:0];
                    8'h20: loss_time   <= bus_wdata[7:0] < 8'd5 ? 8'd5 : bus_wdata[7:0];
                    8'h21: return_time <= bus_wdata;
                    8'h22: lock_time   <= bus_wdata;
                    // PHASE takes no write and stays 0, because divider phase 1 puts a
                    // link-clock edge on the falling edge of c40_l, where the start is taken.
                    default: ;
                endcase
        end

    // Settings writes
    assign set_offset = offset;
    assign set_data   = bus_wdata;
    assign set_we     = {wr_b && offset < 8'h04, wr_a, wr_lr, wr_ll};

    // Load completion
    // A status copy taken after the command has left its buffer must show its
    // sequence number.
    reg load_wait;

    always @(posedge clk or posedge rst)
        if (rst)
            load_wait <= 1'b0;
        else if (load_waiting)
            load_wait <= 1'b1;
        else if (stat_fresh_a)
            load_wait <= 1'b0;

    assign load_done = !load_wait && !load_waiting && stat_a[37:34] == load_seq && !stat_a[38];

    // Counters and sticky bits
    reg [15:0] dropped;
    reg [15:0] losses;
    reg [15:0] relocks;
    reg [15:0] unlocks;
    reg [15:0] retries;
    reg [15:0] timeouts;
    reg [15:0] bus_timeouts;
    reg [15:0] phase_retries;
    reg [7:0]  sticky;

    wire clear = wr_osc;

    always @(posedge clk or posedge rst)
        if (rst) begin
            dropped      <= 16'd0;
            losses       <= 16'd0;
            relocks      <= 16'd0;
            unlocks      <= 16'd0;
            retries      <= 16'd0;
            timeouts     <= 16'd0;
            bus_timeouts <= 16'd0;
            phase_retries <= 16'd0;
            sticky       <= 8'd0;
        end else begin
            if (clear && offset == 8'h10)        dropped <= 16'd0;
            else if (bus_we && is_down && ~&dropped) dropped <= dropped + 16'd1;

            if (clear && offset == 8'h11)        losses <= 16'd0;
            else if (ev_loss && ~&losses)        losses <= losses + 16'd1;

            if (clear && offset == 8'h12)        relocks <= 16'd0;
            else if (ev_relock && ~&relocks)     relocks <= relocks + 16'd1;

            if (clear && offset == 8'h13)        unlocks <= 16'd0;
            else if (ev_unlock && ~&unlocks)     unlocks <= unlocks + 16'd1;

            if (clear && offset == 8'h14)        retries <= 16'd0;
            else if (ev_retry && ~&retries)      retries <= retries + 16'd1;

            if (clear && offset == 8'h15)        timeouts <= 16'd0;
            else if (ev_timeout && ~&timeouts)   timeouts <= timeouts + 16'd1;

            if (clear && offset == 8'h16)        bus_timeouts <= 16'd0;
            else if (ev_bus_timeout && ~&bus_timeouts) bus_timeouts <= bus_timeouts + 16'd1;

            if (clear && offset == 8'h17)        phase_retries <= 16'd0;
            else if (ev_phase_retry && ~&phase_retries) phase_retries <= phase_retries + 16'd1;

            // write one to clear
            sticky <= (clear && offset == 8'h06 ? sticky & ~bus_wdata[7:0] : sticky) |
                      {ev_unlock, ev_loss, ev_bus_timeout, bus_we && is_down,
                       bus_re && blk_b  && dom_down[3], bus_re && blk_a  && dom_down[2],
                       bus_re && blk_lr && dom_down[1], bus_re && blk_ll && dom_down[0]};
        end

    assign alarm = |sticky;

    // Register read
    reg [15:0] reg_data;
    reg [3:0]  high_b;
    reg [3:0]  high_b_next;

    always @* begin
        reg_data    = 16'd0;
        high_b_next = high_b;
        if (in_regs)
            case (block)
                4'd0:
                    case (offset)
                        8'h00: reg_data = BOARD_ID;
                        8'h01: reg_data = VERSION;
                        8'h02: reg_data = {7'd0, ga_crate, ga_slot};
                        8'h03: reg_data = scratch;
                        8'h04: reg_data = {6'd0, phase_fault, preset_missing, preset_done, traffic_en, ref_osc, 1'b0, seq_state};
                        8'h05: reg_data = {4'd0, clock_seen, seen, down};
                        8'h06: reg_data = {8'd0, sticky};
                        8'h10: reg_data = dropped;
                        8'h11: reg_data = losses;
                        8'h12: reg_data = relocks;
                        8'h13: reg_data = unlocks;
                        8'h14: reg_data = retries;
                        8'h15: reg_data = timeouts;
                        8'h16: reg_data = bus_timeouts;
                        8'h17: reg_data = phase_retries;
                        8'h18: reg_data = phase_seen;
                        8'h19: reg_data = {phase_fails, phase_limit};
                        8'h20: reg_data = {8'd0, loss_time};
                        8'h21: reg_data = return_time;
                        8'h22: reg_data = lock_time;
                        8'h23: reg_data = {14'd0, phase_want};
                        default: ;
                    endcase

                4'd1, 4'd2:
                    if (offset >= 8'h40 && offset <= 8'h64)
                        reg_data = blk_ll ? link_stat_l : link_stat_r;
                    else
                        reg_data = blk_ll ? set_rd_ll : set_rd_lr;

                4'd3:
                    case (offset)
                        8'h10: reg_data = stat_a[15:0];
                        8'h11: reg_data = stat_a[31:16];
                        8'h12: reg_data = {7'd0, stat_a[56:55], stat_a[38:32]};
                        8'h13: reg_data = stat_a[54:39];
                        8'h14: reg_data = {4'd0, stat_a[68:57]};
                        8'h15: reg_data = {5'd0, stat_a[77:75], 2'd0, stat_a[74:69]};
                        default: reg_data = set_rd_a;
                    endcase

                4'd4:
                    case (offset)
                        8'h10: begin
                            reg_data    = stat_b[15:0];
                            high_b_next = stat_b[19:16];
                        end
                        8'h11: reg_data = {12'd0, high_b};
                        8'h12: begin
                            reg_data    = stat_b[35:20];
                            high_b_next = stat_b[39:36];
                        end
                        8'h13: reg_data = {12'd0, high_b};
                        8'h14: reg_data = stat_b[55:40];
                        8'h15: reg_data = {10'd0, stat_b[61:56]};
                        8'h16: reg_data = bcr_errors;
                        default: reg_data = set_rd_b;
                    endcase

                default: ;
            endcase
    end

    // Read pipeline: decode and register in the first cycle, answer in the second
    reg        pending;
    reg        pending_tag;
    reg        pending_dead;
    reg [1:0]  pending_mem;
    reg [15:0] pending_data;

    always @(posedge clk or posedge rst)
        if (rst) begin
            high_b       <= 4'd0;
            pending      <= 1'b0;
            pending_tag  <= 1'b0;
            pending_dead <= 1'b0;
            pending_mem  <= 2'd0;
            pending_data <= 16'd0;
            bus_rdata    <= 16'd0;
            bus_ack      <= 1'b0;
            bus_ack_tag  <= 1'b0;
        end else begin
            pending <= bus_re || bus_we;
            if (bus_re || bus_we) begin
                pending_tag  <= bus_tag;
                pending_dead <= bus_re && is_down;
                pending_mem  <= !bus_re ? 2'd0 : sel_stg ? 2'd1 : sel_pb ? 2'd2 : sel_spy ? 2'd3 : 2'd0;
                pending_data <= bus_re ? reg_data : 16'd0;
            end
            if (bus_re && !is_down)
                high_b <= high_b_next;

            bus_ack     <= pending;
            bus_ack_tag <= pending_tag;
            if (pending)
                bus_rdata <= pending_dead       ? DEAD :
                             pending_mem == 2'd1 ? stg_rdata :
                             pending_mem == 2'd2 ? pb_rdata :
                             pending_mem == 2'd3 ? spy_rdata : pending_data;
        end

endmodule
