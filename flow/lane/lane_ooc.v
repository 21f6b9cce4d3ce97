// Out-of-context top for the lane: every port registered, as the units around it are,
// and the window's bank in four copies like the window cutter's
module lane_ooc (
    input  wire         clk,
    input  wire         rst,
    input  wire [2:0]   aph,
    input  wire [203:0] win,
    input  wire         pw_en,
    input  wire [6:0]   pw_field,
    input  wire         pw_bank,
    input  wire         pw_step,
    input  wire [31:0]  pw_data,
    output reg  [44:0]  res
);

    reg [2:0]   aph_q;
    reg [203:0] win_q;
    reg         pw_en_q, pw_bank_q, pw_step_q;
    reg [6:0]   pw_field_q;
    reg [31:0]  pw_data_q;

    always @(posedge clk) begin
        aph_q      <= aph;
        win_q      <= win;
        pw_en_q    <= pw_en;
        pw_field_q <= pw_field;
        pw_bank_q  <= pw_bank;
        pw_step_q  <= pw_step;
        pw_data_q  <= pw_data;
    end

    wire        valid, bank;
    wire [3:0]  pos;
    wire [2:0]  sh;
    wire [17:0] yid, ye;

    lane u_lane (
        .clk(clk), .rst(rst), .aph(aph_q),
        .win_valid(win_q[203]), .win_pos(win_q[202:199]), .win_bank(win_q[198:195]),
        .win_sh(win_q[194:192]), .win_x(win_q[191:0]),
        .pw_en(pw_en_q), .pw_field(pw_field_q), .pw_bank(pw_bank_q), .pw_step(pw_step_q),
        .pw_data(pw_data_q),
        .res_valid(valid), .res_pos(pos), .res_bank(bank), .res_sh(sh),
        .res_yid(yid), .res_ye(ye));

    always @(posedge clk)
        res <= {valid, pos, bank, sh, yid, ye};

endmodule
