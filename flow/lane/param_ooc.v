// Out-of-context top for the parameter store and loader, every port registered
module param_ooc (
    input  wire        clk_o,
    input  wire [8:0]  host_addr,
    input  wire        host_we,
    input  wire [15:0] host_wdata,
    output reg  [15:0] host_rdata,

    input  wire        clk_a,
    input  wire        rst,
    input  wire        rst_board,
    input  wire        xlast,
    input  wire [9:0]  cfg,
    output reg  [41:0] pw,
    output reg  [167:0] thr_cal,
    output reg  [6:0]  status
);

    reg [8:0]  host_addr_q;
    reg        host_we_q;
    reg [15:0] host_wdata_q;
    wire [15:0] host_rdata_w;

    always @(posedge clk_o) begin
        host_addr_q  <= host_addr;
        host_we_q    <= host_we;
        host_wdata_q <= host_wdata;
        host_rdata   <= host_rdata_w;
    end

    reg        xlast_q;
    reg [9:0]  cfg_q;

    always @(posedge clk_a) begin
        xlast_q <= xlast;
        cfg_q   <= cfg;
    end

    wire [2:0]  source;
    wire [8:0]  addr;
    wire [15:0] data;
    wire        pw_en, pw_bank, pw_step;
    wire [6:0]  pw_field;
    wire [31:0] pw_data;
    wire [95:0] thr_flat;
    wire [71:0] cal_flat;
    wire [3:0]  done_seq;
    wire        busy, swap_done, bank;

    param_store u_store (
        .clk_o(clk_o), .host_addr(host_addr_q), .host_we(host_we_q),
        .host_wdata(host_wdata_q), .host_rdata(host_rdata_w),
        .clk_a(clk_a), .rd_source(source), .rd_addr(addr), .rd_data(data));

    param_loader u_loader (
        .clk(clk_a), .rst(rst), .rst_board(rst_board), .xlast(xlast_q),
        .cfg_valid(cfg_q[9]), .active_bank(cfg_q[8]), .load_seq(cfg_q[3:0]),
        .load_bank(cfg_q[4]), .load_source(cfg_q[7:5]),
        .rd_source(source), .rd_addr(addr), .rd_data(data),
        .pw_en(pw_en), .pw_field(pw_field), .pw_bank(pw_bank), .pw_step(pw_step),
        .pw_data(pw_data), .thr_flat(thr_flat), .cal_flat(cal_flat),
        .load_done_seq(done_seq), .load_busy(busy), .swap_done(swap_done), .bank(bank));

    always @(posedge clk_a) begin
        pw      <= {pw_en, pw_field, pw_bank, pw_step, pw_data};
        thr_cal <= {thr_flat, cal_flat};
        status  <= {done_seq, busy, swap_done, bank};
    end

endmodule
