// Readout settings (RO_ENABLE to SLICE_OFF), held once in the oscillator domain and
// copied whole into the bunch domain through cfg_sync. A host write waits in a
// one-entry buffer while a copy is in flight, and waiting is high meanwhile.
module bunch_settings (
    input  wire        clk,
    input  wire        rst,

    // register file
    input  wire        wr_en,
    input  wire [1:0]  wr_offset,
    input  wire [7:0]  wr_data,
    input  wire [7:0]  rd_offset,
    output reg  [15:0] rd_data,
    output wire        waiting,

    // bunch domain, where every cycle is a crossing boundary
    input  wire        clk_f,
    input  wire        rst_f,
    output wire [14:0] cfg_f,
    output wire        cfg_valid_f
);

    // Write buffer
    reg       pend;
    reg [1:0] pend_offset;
    reg [7:0] pend_data;

    wire busy;
    wire apply = pend && !busy;

    always @(posedge clk or posedge rst)
        if (rst)
            pend <= 1'b0;
        else if (wr_en)
            pend <= 1'b1;
        else if (apply)
            pend <= 1'b0;

    always @(posedge clk)
        if (wr_en) begin
            pend_offset <= wr_offset;
            pend_data   <= wr_data;
        end

    assign waiting = pend;

    // Settings
    reg       readout_enable;
    reg [7:0] accept_latency;
    reg [2:0] slice_count;
    reg [2:0] slice_offset;

    always @(posedge clk or posedge rst)
        if (rst) begin
            readout_enable <= 1'b0;
            accept_latency <= 8'd0;
            slice_count    <= 3'd1;
            slice_offset   <= 3'd0;
        end else if (apply)
            case (pend_offset)
                2'd0: readout_enable <= pend_data[0];
                2'd1: accept_latency <= pend_data;
                2'd2: slice_count    <= pend_data[2:0];
                default: slice_offset <= pend_data[2:0];
            endcase

    // Read back
    always @* begin
        rd_data = 16'd0;
        case (rd_offset)
            8'h00: rd_data = {15'd0, readout_enable};
            8'h01: rd_data = {8'd0, accept_latency};
            8'h02: rd_data = {13'd0, slice_count};
            8'h03: rd_data = {13'd0, slice_offset};
            default: ;
        endcase
    end

    // Crossing
    cfg_sync #(.W(15)) u_sync (
        .clk_o  (clk),
        .rst_o  (rst),
        .cfg_o  ({slice_offset, slice_count, accept_latency, readout_enable}),
        .send_o (apply),
        .busy_o (busy),
        .clk_f  (clk_f),
        .rst_f  (rst_f),
        .load_f (1'b1),
        .cfg_f  (cfg_f),
        .cfg_valid_f (cfg_valid_f)
    );

endmodule
