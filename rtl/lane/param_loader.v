// Parameter loader. A command runs when its sequence number differs from the last one
// completed, and only once swap done is set, so no candidate stamped with the bank it
// writes can still be in flight. It reads the 356 used words of the set in the order of
// param_map.hex and writes each assembled field into one bank of both lanes, of its own
// threshold and calibration registers, or of the pile-up pedestal tables. The done sequence is published only once the last
// write has landed in the lanes' LUT RAMs. A reset aborts a load, which then runs again;
// loaded parameters and the done sequence survive it. Only the board reset (power-up and
// SYSRESET*) clears the done sequence, together with the command's sequence number. A swap
// waits while a load is busy, so a bank is never put in use half loaded.
module param_loader #(
    parameter MAP = "rtl/lane/param_map.hex"
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_board,
    input  wire        xlast,

    // configuration
    input  wire        cfg_valid,
    input  wire        active_bank,
    input  wire [3:0]  load_seq,
    input  wire        load_bank,
    input  wire [2:0]  load_source,

    // parameter store, data two cycles after the address
    output reg  [2:0]  rd_source,
    output wire [8:0]  rd_addr,
    input  wire [15:0] rd_data,

    // lane parameter writes
    output reg         pw_en,
    output reg  [6:0]  pw_field,
    output reg         pw_bank,
    output reg         pw_step,
    output reg  [31:0] pw_data,

    // thresholds thr[q] of bank b at 16(3b+q), factors cal[eta] at 12(3b+eta)
    output wire [95:0] thr_flat,
    output wire [71:0] cal_flat,

    // pedestal word 3 bin + group of a bank
    output reg         ped_we,
    output reg         ped_bank,
    output reg  [2:0]  ped_bin,
    output reg  [1:0]  ped_group,
    output reg  [15:0] ped_data,

    // status
    output reg  [3:0]  load_done_seq,
    output wire        load_busy,
    output wire        swap_done,
    output reg         bank
);

    localparam [6:0] FIELD_THR = 7'd85;
    localparam [6:0] FIELD_CAL = 7'd88;
    // pedestal fields are 96 + 4 bin + group
    localparam [1:0] FIELD_PED = 2'b11;

    // The pile-up unit samples the bank two crossing boundaries before the window
    // cutter stamps it, and the stamp is in use for eight more: six in the lane and two
    // in the calibration.
    localparam SWAP_CROSSINGS = 4'd10;

    // A lane write passes its port register and its group's copy before the LUT RAM.
    localparam LANE_WRITE_STAGES = 2;

    // Swap done: the active bank unchanged for ten crossing boundaries
    reg [3:0] stable;

    always @(posedge clk or posedge rst)
        if (rst) begin
            bank   <= 1'b0;
            stable <= 4'd0;
        end else if (active_bank != bank && !load_busy) begin
            bank   <= active_bank;
            stable <= 4'd0;
        end else if (xlast && stable != SWAP_CROSSINGS) begin
            stable <= stable + 4'd1;
        end

    assign swap_done = stable == SWAP_CROSSINGS;

    // Command
    localparam IDLE = 2'd0;
    localparam WAIT = 2'd1;
    localparam RUN = 2'd2;

    reg  [1:0]  state;
    reg  [3:0]  seq;
    reg         target;
    reg  [8:0]  map_addr;
    reg         issuing;
    reg         ended;
    reg  [19:0] map_entry;
    reg         map_valid;
    wire        end_read = map_valid && map_entry[19];
    wire        done;
    reg  [LANE_WRITE_STAGES-1:0] done_delay;
    wire        landed = done_delay[LANE_WRITE_STAGES-1];

    always @(posedge clk or posedge rst)
        if (rst) begin
            state     <= IDLE;
            seq       <= 4'd0;
            target    <= 1'b0;
            rd_source <= 3'd0;
            map_addr  <= 9'd0;
            issuing   <= 1'b0;
        end else begin
            case (state)
                IDLE:
                    if (cfg_valid && load_seq != load_done_seq) begin
                        state     <= WAIT;
                        seq       <= load_seq;
                        target    <= load_bank;
                        rd_source <= load_source;
                    end
                WAIT:
                    if (swap_done) begin
                        state    <= RUN;
                        map_addr <= 9'd0;
                        issuing  <= 1'b1;
                    end
                RUN: begin
                    if (issuing)
                        map_addr <= map_addr + 9'd1;
                    if (end_read)
                        issuing <= 1'b0;
                    if (landed)
                        state <= IDLE;
                end
                default:
                    state <= IDLE;
            endcase
        end

    always @(posedge clk or posedge rst)
        if (rst)
            done_delay <= {LANE_WRITE_STAGES{1'b0}};
        else
            done_delay <= {done_delay[LANE_WRITE_STAGES-2:0], done};

    always @(posedge clk or posedge rst_board)
        if (rst_board)
            load_done_seq <= 4'd0;
        else if (state == RUN && landed)
            load_done_seq <= seq;

    assign load_busy = state != IDLE;

    // Read order: {end, wide, last, step, field[6:0], word[8:0]}, in a block RAM whose
    // output goes straight into a register. Entries travel beside their word, which the
    // store returns two cycles after the address; the entries read after the end
    // marker are dropped.
    reg [19:0] map [0:511];
    reg [19:0] map_q;
    reg        map_q_valid;

    initial $readmemh(MAP, map);

    always @(posedge clk) begin
        map_q     <= map[map_addr];
        map_entry <= map_q;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            map_q_valid <= 1'b0;
            map_valid   <= 1'b0;
            ended       <= 1'b0;
        end else if (state != RUN) begin
            map_q_valid <= 1'b0;
            map_valid   <= 1'b0;
            ended       <= 1'b0;
        end else begin
            map_q_valid <= issuing;
            map_valid   <= map_q_valid && !ended && !end_read;
            if (end_read)
                ended <= 1'b1;
        end

    assign rd_addr = map_entry[8:0];

    reg [19:9] entry_q1, entry;
    reg        entry_q1_valid, entry_valid;

    always @(posedge clk or posedge rst)
        if (rst) begin
            entry_q1_valid <= 1'b0;
            entry_valid    <= 1'b0;
        end else begin
            entry_q1_valid <= map_valid;
            entry_valid    <= entry_q1_valid;
        end

    always @(posedge clk) begin
        entry_q1 <= map_entry[19:9];
        entry    <= entry_q1;
    end

    assign done = entry_valid && entry[19];

    // Assembly
    reg [25:0] assembly;

    wire        word_valid = entry_valid && !entry[19];
    wire        wide = entry[18];
    wire        last = entry[17];
    wire [6:0]  field = entry[15:9];
    wire [31:0] assembled = wide ? {assembly[15:0], rd_data} : {assembly[25:0], rd_data[5:0]};

    always @(posedge clk)
        if (word_valid)
            assembly <= assembled[25:0];

    always @(posedge clk or posedge rst)
        if (rst)
            pw_en <= 1'b0;
        else
            pw_en <= word_valid && last && field < FIELD_THR;

    always @(posedge clk) begin
        pw_field <= field;
        pw_bank  <= target;
        pw_step  <= entry[16];
        pw_data  <= assembled;
    end

    // Thresholds and calibration factors, written a cycle after the decode because the
    // registers are placed beside the calibration unit that reads them
    reg [5:0]  thr_we, cal_we;
    reg [15:0] thr_cal_data;

    integer n;
    always @(posedge clk or posedge rst)
        if (rst) begin
            thr_we <= 6'd0;
            cal_we <= 6'd0;
        end else
            for (n = 0; n < 3; n = n + 1) begin
                thr_we[n]     <= word_valid && last && !target && field == FIELD_THR + n[6:0];
                thr_we[3 + n] <= word_valid && last && target && field == FIELD_THR + n[6:0];
                cal_we[n]     <= word_valid && last && !target && field == FIELD_CAL + n[6:0];
                cal_we[3 + n] <= word_valid && last && target && field == FIELD_CAL + n[6:0];
            end

    always @(posedge clk)
        thr_cal_data <= assembled[15:0];

    // Pedestal words, one word a write
    always @(posedge clk or posedge rst)
        if (rst)
            ped_we <= 1'b0;
        else
            ped_we <= word_valid && last && field[6:5] == FIELD_PED;

    always @(posedge clk) begin
        ped_bank  <= target;
        ped_bin   <= field[4:2];
        ped_group <= field[1:0];
        ped_data  <= assembled[15:0];
    end

    reg [15:0] thr [0:5];
    reg [11:0] cal [0:5];

    integer i;

    initial
        for (i = 0; i < 6; i = i + 1) begin
            thr[i] = 16'd0;
            cal[i] = 12'd0;
        end

    always @(posedge clk)
        for (i = 0; i < 6; i = i + 1) begin
            if (thr_we[i])
                thr[i] <= thr_cal_data;
            if (cal_we[i])
                cal[i] <= thr_cal_data[11:0];
        end

    genvar b;
    generate
        for (b = 0; b < 6; b = b + 1) begin : flat
            assign thr_flat[16*b +: 16] = thr[b];
            assign cal_flat[12*b +: 12] = cal[b];
        end
    endgenerate

endmodule
