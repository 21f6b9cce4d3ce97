// Array settings (RING_OFFSET to PU_EDGE7 and TOWER_THR), held once in the oscillator
// domain and copied whole into the array domain through cfg_sync.
// A host write goes into a one-entry buffer and is applied when no copy is in flight,
// as is the sequencer's preset load. Every LOAD command takes the next sequence number
// number when it is applied. While a write waits, waiting is high and the register
// file treats the array domain as down, which only happens when the array clock has
// stopped.
module array_settings #(
    parameter [2:0]  RING_OFFSET = 3'd6,
    // the board's pile-up defaults come from rtl/trig/pileup_defaults.vh through tau_top
    parameter [5:0]  PU_LEVEL    = 6'd0,
    parameter [41:0] PU_EDGES    = 42'd0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [1:0]   preset,
    input  wire         preset_missing,

    // register file
    input  wire         wr_en,
    input  wire [7:0]   wr_offset,
    input  wire [14:0]  wr_data,
    input  wire [7:0]   rd_offset,
    output reg  [15:0]  rd_data,
    input  wire         seq_preset_load,
    output wire         waiting,
    output wire         load_waiting,
    output wire [3:0]   load_seq,

    // array domain
    input  wire         clk_f,
    input  wire         rst_f,
    input  wire         load_f,
    output wire [962:0] cfg_f,
    output wire         cfg_valid_f
);

    // Write buffer
    reg        pend;
    reg [7:0]  pend_offset;
    reg [14:0] pend_data;
    reg        preset_wait;

    wire busy;
    wire apply = (pend || preset_wait) && !busy;

    always @(posedge clk or posedge rst)
        if (rst) begin
            pend        <= 1'b0;
            preset_wait <= 1'b0;
        end else begin
            if (wr_en)
                pend <= 1'b1;
            else if (apply)
                pend <= 1'b0;

            if (seq_preset_load)
                preset_wait <= 1'b1;
            else if (apply)
                preset_wait <= 1'b0;
        end

    always @(posedge clk)
        if (wr_en) begin
            pend_offset <= wr_offset;
            pend_data   <= wr_data[14:0];
        end

    assign waiting      = pend;
    assign load_waiting = preset_wait || pend && pend_offset == 8'h03;

    // Settings
    reg [2:0]   ring_offset;
    reg [14:0]  seed_threshold;
    reg [863:0] tower_threshold;
    reg         active_bank;
    reg [3:0]   load_number;
    reg         load_bank;
    reg [2:0]   load_source;
    reg [1:0]   playback_mode;
    reg [1:0]   spy_mode;
    reg [11:0]  start_crossing;
    reg [5:0]   arrival_lag;
    reg         pileup_enable;
    reg [5:0]   pileup_level;
    reg [41:0]  pileup_edges;

    // Host set in use
    // Without a preset the frames stay idle until the host has swapped in a bank that
    // it loaded itself.
    reg  [1:0]  host_loaded;
    reg         host_swapped;
    wire        set_missing = preset_missing && !host_swapped;

    wire write = apply && pend;

    always @(posedge clk or posedge rst)
        if (rst) begin
            host_loaded  <= 2'b00;
            host_swapped <= 1'b0;
        end else if (write) begin
            if (pend_offset == 8'h03)
                host_loaded[pend_data[4]] <= 1'b1;
            if (pend_offset == 8'h02 && pend_data[0] != active_bank && host_loaded[pend_data[0]])
                host_swapped <= 1'b1;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            ring_offset    <= RING_OFFSET;
            seed_threshold <= 15'd0;
            active_bank    <= 1'b0;
            load_number    <= 4'd0;
            load_bank      <= 1'b0;
            load_source    <= 3'd0;
            playback_mode  <= 2'd0;
            spy_mode       <= 2'd0;
            start_crossing <= 12'd0;
            arrival_lag    <= 6'd1;
            pileup_enable  <= 1'b1;
            pileup_level   <= PU_LEVEL;
            pileup_edges   <= PU_EDGES;
        end else begin
            if (write)
                case (pend_offset)
                    8'h00: ring_offset    <= pend_data[2:0];
                    8'h01: seed_threshold <= pend_data[14:0];
                    8'h02: active_bank    <= pend_data[0];
                    8'h04: playback_mode  <= pend_data[1:0];
                    8'h05: spy_mode       <= pend_data[1:0];
                    8'h06: start_crossing <= pend_data[11:0];
                    8'h07: arrival_lag    <= pend_data[5:0];
                    8'h08: pileup_enable  <= pend_data[0];
                    8'h09: pileup_level   <= pend_data[5:0];
                    8'h0A: pileup_edges[11:0]  <= {pend_data[13:8], pend_data[5:0]};
                    8'h0B: pileup_edges[23:12] <= {pend_data[13:8], pend_data[5:0]};
                    8'h0C: pileup_edges[35:24] <= {pend_data[13:8], pend_data[5:0]};
                    8'h0D: pileup_edges[41:36] <= pend_data[5:0];
                    default: ;
                endcase

            // parameter loads carry a fresh load_number number
            if (apply && preset_wait) begin
                load_number    <= load_number + 4'd1;
                load_bank   <= active_bank;
                load_source <= {1'b1, preset};
            end else if (write && pend_offset == 8'h03) begin
                load_number    <= load_number + 4'd1;
                load_bank   <= pend_data[4];
                load_source <= pend_data[7:5];
            end
        end

    genvar t;
    generate
        for (t = 0; t < 72; t = t + 1) begin : g_tower
            always @(posedge clk or posedge rst)
                if (rst)
                    tower_threshold[12 * t +: 12] <= 12'd0;
                else if (write && pend_offset == 8'h80 + t)
                    tower_threshold[12 * t +: 12] <= pend_data[11:0];
        end
    endgenerate

    assign load_seq = load_number;

    // Read back
    wire [6:0] tower = rd_offset[6:0] < 7'd72 ? rd_offset[6:0] : 7'd0;

    always @* begin
        rd_data = 16'd0;
        if (rd_offset >= 8'h80 && rd_offset < 8'hC8)
            rd_data = {4'd0, tower_threshold[12 * tower +: 12]};
        else
            case (rd_offset)
                8'h00: rd_data = {13'd0, ring_offset};
                8'h01: rd_data = {1'd0, seed_threshold};
                8'h02: rd_data = {15'd0, active_bank};
                8'h03: rd_data = {8'd0, load_source, load_bank, load_number};
                8'h04: rd_data = {14'd0, playback_mode};
                8'h05: rd_data = {14'd0, spy_mode};
                8'h06: rd_data = {4'd0, start_crossing};
                8'h07: rd_data = {10'd0, arrival_lag};
                8'h08: rd_data = {15'd0, pileup_enable};
                8'h09: rd_data = {10'd0, pileup_level};
                8'h0A: rd_data = {2'd0, pileup_edges[11:6], 2'd0, pileup_edges[5:0]};
                8'h0B: rd_data = {2'd0, pileup_edges[23:18], 2'd0, pileup_edges[17:12]};
                8'h0C: rd_data = {2'd0, pileup_edges[35:30], 2'd0, pileup_edges[29:24]};
                8'h0D: rd_data = {10'd0, pileup_edges[41:36]};
                default: ;
            endcase
    end

    // Crossing
    cfg_sync #(.W(963)) u_sync (
        .clk_o  (clk),
        .rst_o  (rst),
        .cfg_o  ({pileup_edges, pileup_level, pileup_enable, arrival_lag, set_missing,
                  start_crossing, spy_mode, playback_mode, load_source, load_bank, load_number,
                  active_bank, tower_threshold, seed_threshold, ring_offset}),
        .send_o (apply),
        .busy_o (busy),
        .clk_f  (clk_f),
        .rst_f  (rst_f),
        .load_f (load_f),
        .cfg_f  (cfg_f),
        .cfg_valid_f (cfg_valid_f)
    );

endmodule
