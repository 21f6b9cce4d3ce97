// Host registers, counters and memory windows, in the oscillator domain.
// Every access takes exactly two cycles from the request to the acknowledge. Each
// address belongs to one domain, and while the sequencer reports that domain down a
// read returns 0xDEAD and sets a sticky bit, and a write is dropped and counted. A
// write is decided in its request cycle and takes effect one cycle later, from
// registered strobes. The map is in doc/interface.rst.
module regfile #(
    parameter [15:0] BOARD_ID    = 16'h7A55,
    parameter [15:0] VERSION     = 16'h0100,
    parameter [2:0]  RING_OFFSET = 3'd6,
    parameter [7:0]  LOSS_TIME   = 8'd20,
    parameter [15:0] RETURN_TIME = 16'd1000,
    parameter [15:0] LOCK_TIME   = 16'd100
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

    // configuration and status vectors
    output wire [130:0] cfg_ll,
    output wire [130:0] cfg_lr,
    output wire [906:0] cfg_a,
    output wire [14:0]  cfg_b,
    input  wire [540:0] stat_ll,
    input  wire [540:0] stat_lr,
    input  wire [56:0]  stat_a,
    input  wire         stat_fresh_a,
    input  wire [61:0]  stat_b,
    input  wire [15:0]  bcr_errors,

    // sequencer
    input  wire [3:0]   down,
    input  wire [3:0]   seq_state,
    input  wire         ref_osc,
    input  wire         preset_done,
    input  wire         traffic_en,
    input  wire [6:0]   seen,
    input  wire         clock_seen,
    input  wire         seq_retrain,
    input  wire         seq_preset_load,
    input  wire         ev_loss,
    input  wire         ev_relock,
    input  wire         ev_unlock,
    input  wire         ev_retry,
    input  wire         ev_timeout,
    input  wire         ev_bus_timeout,
    output wire         load_done,
    output reg  [3:0]   reset_cmd,
    output reg  [7:0]   loss_time,
    output reg  [15:0]  return_time,
    output reg  [15:0]  lock_time,
    output reg  [1:0]   phase_want,
    output wire         alarm,

    // memory windows
    output wire [8:0]   stg_addr,
    output reg          stg_we,
    output wire [15:0]  stg_wdata,
    input  wire [15:0]  stg_rdata,
    output reg          pb_we,
    output wire [15:0]  pb_wdata,
    input  wire [15:0]  pb_rdata,
    output reg          spy_we,
    output wire [15:0]  spy_wdata,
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

    wire is_down = blk_ll && down[0] || blk_lr && down[1] || blk_a && down[2] || blk_b && down[3];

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
            spy_we <= 1'b0;
        end else begin
            wr     <= bus_we && !is_down;
            stg_we <= bus_we && !is_down && sel_stg;
            pb_we  <= bus_we && !is_down && sel_pb;
            spy_we <= bus_we && !is_down && sel_spy;
        end

    // Memory ports
    assign stg_addr  = bus_addr[8:0];
    assign stg_wdata = bus_wdata;
    assign pb_wdata  = bus_wdata;
    assign spy_wdata = bus_wdata;

    // Configuration registers
    reg [15:0]  scratch;
    reg [125:0] links_l;
    reg [125:0] links_r;
    reg [3:0]   retrain_l;
    reg [3:0]   retrain_r;
    reg         auto_l;
    reg         auto_r;
    reg [2:0]   ring_offset;
    reg [14:0]  seed_threshold;
    reg [863:0] tower_threshold;
    reg         active_bank;
    reg [3:0]   load_seq;
    reg         load_bank;
    reg [2:0]   load_source;
    reg [1:0]   playback_mode;
    reg [1:0]   spy_mode;
    reg [11:0]  start_crossing;
    reg         readout_enable;
    reg [7:0]   accept_latency;
    reg [2:0]   slice_count;
    reg [2:0]   slice_offset;

    assign cfg_ll = {auto_l, retrain_l, links_l};
    assign cfg_lr = {auto_r, retrain_r, links_r};
    assign cfg_a  = {start_crossing, spy_mode, playback_mode,
                     load_source, load_bank, load_seq, active_bank,
                     tower_threshold, seed_threshold, ring_offset};
    assign cfg_b  = {slice_offset, slice_count, accept_latency, readout_enable};

    wire [6:0] tower = offset[6:0];

    wire wr_osc = wr && in_regs && block == 4'd0;
    wire wr_ll  = wr && blk_ll;
    wire wr_lr  = wr && blk_lr;
    wire wr_a   = wr && in_regs && block == 4'd3;
    wire wr_b   = wr && blk_b;

    always @(posedge clk or posedge rst)
        if (rst) begin
            scratch         <= 16'd0;
            retrain_l       <= 4'd0;
            retrain_r       <= 4'd0;
            auto_l          <= 1'b1;
            auto_r          <= 1'b1;
            ring_offset     <= RING_OFFSET;
            seed_threshold  <= 15'd0;
            active_bank     <= 1'b0;
            load_seq        <= 4'd0;
            load_bank       <= 1'b0;
            load_source     <= 3'd0;
            playback_mode   <= 2'd0;
            spy_mode        <= 2'd0;
            start_crossing  <= 12'd0;
            readout_enable  <= 1'b0;
            accept_latency  <= 8'd0;
            slice_count     <= 3'd1;
            slice_offset    <= 3'd0;
            loss_time       <= LOSS_TIME;
            return_time     <= RETURN_TIME;
            lock_time       <= LOCK_TIME;
            phase_want      <= 2'd0;
            reset_cmd       <= 4'd0;
        end else begin
            reset_cmd <= 4'd0;

            // board
            if (wr_osc)
                case (offset)
                    8'h03: scratch     <= bus_wdata;
                    8'h07: reset_cmd   <= bus_wdata[3:0];
                    8'h20: loss_time   <= bus_wdata[7:0];
                    8'h21: return_time <= bus_wdata;
                    8'h22: lock_time   <= bus_wdata;
                    8'h23: phase_want  <= bus_wdata[1:0];
                    default: ;
                endcase

            // links
            if (wr_ll && offset == 8'h20)
                auto_l <= bus_wdata[4];
            if (wr_lr && offset == 8'h20)
                auto_r <= bus_wdata[4];

            // retraining, by the host or after every resume
            if (seq_retrain || wr_ll && offset == 8'h20 && bus_wdata[15])
                retrain_l <= retrain_l + 4'd1;
            if (seq_retrain || wr_lr && offset == 8'h20 && bus_wdata[15])
                retrain_r <= retrain_r + 4'd1;

            // array
            if (wr_a)
                case (offset)
                    8'h00: ring_offset    <= bus_wdata[2:0];
                    8'h01: seed_threshold <= bus_wdata[14:0];
                    8'h02: active_bank    <= bus_wdata[0];
                    8'h04: playback_mode  <= bus_wdata[1:0];
                    8'h05: spy_mode       <= bus_wdata[1:0];
                    8'h06: start_crossing <= bus_wdata[11:0];
                    default: ;
                endcase

            // parameter loads carry a fresh sequence number
            if (seq_preset_load) begin
                load_seq    <= load_seq + 4'd1;
                load_bank   <= active_bank;
                load_source <= {1'b1, ga_slot[1:0]};
            end else if (wr_a && offset == 8'h03) begin
                load_seq    <= load_seq + 4'd1;
                load_bank   <= bus_wdata[4];
                load_source <= bus_wdata[7:5];
            end

            // bunch
            if (wr_b)
                case (offset)
                    8'h00: readout_enable <= bus_wdata[0];
                    8'h01: accept_latency <= bus_wdata[7:0];
                    8'h02: slice_count    <= bus_wdata[2:0];
                    8'h03: slice_offset   <= bus_wdata[2:0];
                    default: ;
                endcase
        end

    // Per-link and per-tower settings
    genvar n;

    generate
        for (n = 0; n < 18; n = n + 1) begin : g_link
            always @(posedge clk or posedge rst)
                if (rst) begin
                    links_l[7 * n +: 7] <= 7'b0000001;
                    links_r[7 * n +: 7] <= 7'b0000001;
                end else begin
                    if (wr_ll && offset == n)
                        links_l[7 * n +: 7] <= bus_wdata[6:0];
                    if (wr_lr && offset == n)
                        links_r[7 * n +: 7] <= bus_wdata[6:0];
                end
        end

        for (n = 0; n < 72; n = n + 1) begin : g_tower
            always @(posedge clk or posedge rst)
                if (rst)
                    tower_threshold[12 * n +: 12] <= 12'd0;
                else if (wr_a && offset == 8'h80 + n)
                    tower_threshold[12 * n +: 12] <= bus_wdata[11:0];
        end
    endgenerate

    // Load completion
    // A status copy taken after the command was issued must show its sequence number.
    reg load_wait;

    always @(posedge clk or posedge rst)
        if (rst)
            load_wait <= 1'b0;
        else if (seq_preset_load || wr_a && offset == 8'h03)
            load_wait <= 1'b1;
        else if (stat_fresh_a)
            load_wait <= 1'b0;

    assign load_done = !load_wait && stat_a[37:34] == load_seq && !stat_a[38];

    // Counters and sticky bits
    reg [15:0] dropped;
    reg [15:0] losses;
    reg [15:0] relocks;
    reg [15:0] unlocks;
    reg [15:0] retries;
    reg [15:0] timeouts;
    reg [15:0] bus_timeouts;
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

            // write one to clear
            sticky <= (clear && offset == 8'h06 ? sticky & ~bus_wdata[7:0] : sticky) |
                      {ev_unlock, ev_loss, ev_bus_timeout, bus_we && is_down,
                       bus_re && blk_b  && down[3], bus_re && blk_a  && down[2],
                       bus_re && blk_lr && down[1], bus_re && blk_ll && down[0]};
        end

    assign alarm = |sticky;

    // Register read
    wire [15:0] stat_word_l [0:35];
    wire [15:0] stat_word_r [0:35];
    wire [6:0]  link_cfg_l  [0:17];
    wire [6:0]  link_cfg_r  [0:17];
    wire [11:0] tower_word  [0:71];

    generate
        for (n = 0; n < 18; n = n + 1) begin : g_link_read
            assign stat_word_l[2 * n]     = {2'd0, stat_ll[30 * n +: 14]};
            assign stat_word_l[2 * n + 1] = stat_ll[30 * n + 14 +: 16];
            assign stat_word_r[2 * n]     = {2'd0, stat_lr[30 * n +: 14]};
            assign stat_word_r[2 * n + 1] = stat_lr[30 * n + 14 +: 16];
            assign link_cfg_l[n] = links_l[7 * n +: 7];
            assign link_cfg_r[n] = links_r[7 * n +: 7];
        end

        for (n = 0; n < 72; n = n + 1) begin : g_tower_read
            assign tower_word[n] = tower_threshold[12 * n +: 12];
        end
    endgenerate

    wire [5:0]  stat_index = offset[5:0] < 6'd36 ? offset[5:0] : 6'd0;
    wire [4:0]  link_index = offset[4:0] < 5'd18 ? offset[4:0] : 5'd0;
    wire [6:0]  tower_index = tower < 7'd72 ? tower : 7'd0;
    wire [15:0] link_stat = blk_ll ? stat_word_l[stat_index] : stat_word_r[stat_index];
    wire [6:0]  link_cfg  = blk_ll ? link_cfg_l[link_index] : link_cfg_r[link_index];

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
                        8'h04: reg_data = {8'd0, preset_done, traffic_en, ref_osc, 1'b0, seq_state};
                        8'h05: reg_data = {4'd0, clock_seen, seen, down};
                        8'h06: reg_data = {8'd0, sticky};
                        8'h10: reg_data = dropped;
                        8'h11: reg_data = losses;
                        8'h12: reg_data = relocks;
                        8'h13: reg_data = unlocks;
                        8'h14: reg_data = retries;
                        8'h15: reg_data = timeouts;
                        8'h16: reg_data = bus_timeouts;
                        8'h20: reg_data = {8'd0, loss_time};
                        8'h21: reg_data = return_time;
                        8'h22: reg_data = lock_time;
                        8'h23: reg_data = {14'd0, phase_want};
                        default: ;
                    endcase

                4'd1, 4'd2:
                    if (offset < 8'h12)
                        reg_data = {9'd0, link_cfg};
                    else if (offset == 8'h20)
                        reg_data = blk_ll ? {11'd0, auto_l, retrain_l} : {11'd0, auto_r, retrain_r};
                    else if (offset >= 8'h40 && offset < 8'h64)
                        reg_data = link_stat;
                    else if (offset == 8'h64)
                        reg_data = {15'd0, blk_ll ? stat_ll[540] : stat_lr[540]};

                4'd3:
                    if (offset >= 8'h80 && offset < 8'hC8)
                        reg_data = {4'd0, tower_word[tower_index]};
                    else
                        case (offset)
                            8'h00: reg_data = {13'd0, ring_offset};
                            8'h01: reg_data = {1'd0, seed_threshold};
                            8'h02: reg_data = {15'd0, active_bank};
                            8'h03: reg_data = {8'd0, load_source, load_bank, load_seq};
                            8'h04: reg_data = {14'd0, playback_mode};
                            8'h05: reg_data = {14'd0, spy_mode};
                            8'h06: reg_data = {4'd0, start_crossing};
                            8'h10: reg_data = stat_a[15:0];
                            8'h11: reg_data = stat_a[31:16];
                            8'h12: reg_data = {7'd0, stat_a[56:55], stat_a[38:32]};
                            8'h13: reg_data = stat_a[54:39];
                            default: ;
                        endcase

                4'd4:
                    case (offset)
                        8'h00: reg_data = {15'd0, readout_enable};
                        8'h01: reg_data = {8'd0, accept_latency};
                        8'h02: reg_data = {13'd0, slice_count};
                        8'h03: reg_data = {13'd0, slice_offset};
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
                        default: ;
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
