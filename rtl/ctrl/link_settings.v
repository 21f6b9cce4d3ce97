// Settings of one link side (LINK, SIDE and window registers), held once in the
// oscillator domain and copied whole into the link domain through cfg_sync, with the
// array's arrival lag that the window is counted in.
// A host write goes into a one-entry buffer and is applied when no copy is in flight,
// together with a retrain request from the sequencer or a new arrival lag that had to
// wait as well. Every change launches a new copy. While a write waits, waiting is high
// and the register file treats the side as down, which only happens when the link clock
// has stopped.
module link_settings (
    input  wire         clk,
    input  wire         rst,

    // register file
    input  wire         wr_en,
    input  wire [7:0]   wr_offset,
    input  wire [15:0]  wr_data,
    input  wire [7:0]   rd_offset,
    output reg  [15:0]  rd_data,
    input  wire         seq_retrain,
    input  wire [5:0]   arrival_lag,
    output wire         waiting,

    // link domain
    input  wire         clk_f,
    input  wire         rst_f,
    input  wire         load_f,
    output wire [160:0] cfg_f,
    output wire         cfg_valid_f
);

    // Write buffer
    reg        pend;
    reg [7:0]  pend_offset;
    reg [15:0] pend_data;
    reg        retrain_wait;
    reg  [5:0] lag_sent;

    wire busy;
    wire lag_moved = arrival_lag != lag_sent;
    wire apply     = (pend || retrain_wait || lag_moved) && !busy;

    // A host retrain and a sequencer retrain in the same cycle count once
    wire host_retrain = wr_en && wr_offset == 8'h20 && wr_data[15];

    always @(posedge clk or posedge rst)
        if (rst) begin
            pend         <= 1'b0;
            retrain_wait <= 1'b0;
        end else begin
            if (wr_en)
                pend <= 1'b1;
            else if (apply)
                pend <= 1'b0;

            if (seq_retrain && !host_retrain)
                retrain_wait <= 1'b1;
            else if (apply)
                retrain_wait <= 1'b0;
        end

    always @(posedge clk)
        if (wr_en) begin
            pend_offset <= wr_offset;
            pend_data   <= wr_data;
        end

    assign waiting = pend;

    wire unused_data = &{1'b0, pend_data[14:12]};

    // Settings
    reg [125:0] links;
    reg [3:0]   retrain;
    reg         auto_train;
    reg [11:0]  window_start;
    reg [11:0]  window_length;

    wire side_write = pend && pend_offset == 8'h20;
    wire [3:0] retrain_add = {3'd0, retrain_wait} + {3'd0, side_write && pend_data[15]};

    always @(posedge clk or posedge rst)
        if (rst) begin
            retrain       <= 4'd0;
            auto_train    <= 1'b1;
            window_start  <= 12'd3445;
            window_length <= 12'd119;
            lag_sent      <= 6'd1;
        end else if (apply) begin
            if (side_write)
                auto_train <= pend_data[4];
            if (pend && pend_offset == 8'h21)
                window_start <= pend_data[11:0];
            if (pend && pend_offset == 8'h22)
                window_length <= pend_data[11:0];
            retrain  <= retrain + retrain_add;
            lag_sent <= arrival_lag;
        end

    genvar n;
    generate
        for (n = 0; n < 18; n = n + 1) begin : g_link
            always @(posedge clk or posedge rst)
                if (rst)
                    links[7 * n +: 7] <= 7'b0000001;
                else if (apply && pend && pend_offset == n)
                    links[7 * n +: 7] <= pend_data[6:0];
        end
    endgenerate

    // Read back
    wire [4:0] link_index = rd_offset[4:0] < 5'd18 ? rd_offset[4:0] : 5'd0;

    always @* begin
        rd_data = 16'd0;
        if (rd_offset < 8'h12)
            rd_data = {9'd0, links[7 * link_index +: 7]};
        else if (rd_offset == 8'h20)
            rd_data = {11'd0, auto_train, retrain};
        else if (rd_offset == 8'h21)
            rd_data = {4'd0, window_start};
        else if (rd_offset == 8'h22)
            rd_data = {4'd0, window_length};
    end

    // Crossing
    cfg_sync #(.W(161)) u_sync (
        .clk_o  (clk),
        .rst_o  (rst),
        .cfg_o  ({lag_sent, window_length, window_start, auto_train, retrain, links}),
        .send_o (apply),
        .busy_o (busy),
        .clk_f  (clk_f),
        .rst_f  (rst_f),
        .load_f (load_f),
        .cfg_f  (cfg_f),
        .cfg_valid_f (cfg_valid_f)
    );

endmodule
