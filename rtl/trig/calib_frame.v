// Calibration and output framing: ID bits, calibrated energy and its 6+2 code for
// both candidates, each with its own bank's parameters, then the 40-bit output frame
// two crossings after the lane results. The stages run every cycle, the results of
// slot k being taken in its first cycle, and the frame register loads at the end of
// slot k+1. Frames stay idle until the array domain has run for FILL crossings, so
// nothing computed before the start leaves.
module calib_frame #(
    parameter integer FILL = 12
) (
    input  wire              clk,
    input  wire              rst,
    input  wire              xlast,
    input  wire              arun,

    // lane results, slot k
    input  wire              res0_valid,
    input  wire [3:0]        res0_pos,
    input  wire              res0_bank,
    input  wire [2:0]        res0_sh,
    input  wire [17:0]       res0_yid,
    input  wire [17:0]       res0_ye,
    input  wire              res1_valid,
    input  wire [3:0]        res1_pos,
    input  wire              res1_bank,
    input  wire [2:0]        res1_sh,
    input  wire [17:0]       res1_yid,
    input  wire [17:0]       res1_ye,
    input  wire              overflow,

    // bunch number of slot k, and how many crossings the results lag it
    input  wire [11:0]       bcn,
    input  wire [6:0]        bcn_lag,

    // parameters of both banks
    input  wire [2*3*16-1:0] thr_flat,
    input  wire [2*3*12-1:0] cal_flat,

    // output frame, slot k+2: pair p is bits 10p+9 to 10p (d9 to d0)
    output reg  [39:0]       frame,
    output reg               fvalid
);

    // Frame from a 36-bit payload
    function [39:0] words;
        input [35:0] payload;
        integer p;
        begin
            for (p = 0; p < 4; p = p + 1)
                words[10*p +: 10] = {^payload[9*p +: 9], payload[9*p +: 9]};
        end
    endfunction

    // idle frame: both positions 15, every other payload bit zero
    localparam [35:0] IDLE_PAYLOAD = (36'd15 << 17) | (36'd15 << 1);
    localparam [39:0] IDLE_FRAME   = words(IDLE_PAYLOAD);

    // Low bits of the candidates' bunch number
    // A negative difference wraps by adding 3564, which is 4 modulo 8.
    wire       bcn_wraps = bcn < {5'd0, bcn_lag};
    wire [2:0] bcn_low   = bcn[2:0] - bcn_lag[2:0] + {bcn_wraps, 2'b00};

    // Stage 1: ID bits, restored energy and calibration factor
    wire [1:0]  valid1_now = {res1_valid, res0_valid};
    wire [7:0]  pos1_now   = {res1_pos, res0_pos};
    wire [1:0]  bank1_now  = {res1_bank, res0_bank};
    wire [5:0]  sh1_now    = {res1_sh, res0_sh};
    wire [35:0] yid1_now   = {res1_yid, res0_yid};
    wire [35:0] ye1_now    = {res1_ye, res0_ye};

    wire [5:0]  ids_now;
    wire [31:0] energy_now;
    wire [23:0] factor_now;

    genvar c, q;

    generate
        for (c = 0; c < 2; c = c + 1) begin : cand
            wire        bank = bank1_now[c];
            wire [3:0]  pos  = pos1_now[4*c +: 4];
            wire [2:0]  sh   = sh1_now[3*c +: 3];
            wire [17:0] yid  = yid1_now[18*c +: 18];
            wire [17:0] ye   = ye1_now[18*c +: 18];

            wire [47:0] bank_thr = bank ? thr_flat[48 +: 48] : thr_flat[0 +: 48];
            wire [35:0] bank_cal = bank ? cal_flat[36 +: 36] : cal_flat[0 +: 36];

            for (q = 0; q < 3; q = q + 1) begin : id
                wire [15:0] thr = bank_thr[16*q +: 16];
                assign ids_now[3*c+q] = $signed({{2{thr[15]}}, thr}) < $signed(yid);
            end

            // en = min(65535, max(0, ye) << sh)
            wire [16:0] ye_pos  = ye[17] ? 17'd0 : ye[16:0];
            wire [22:0] shifted = {6'd0, ye_pos} << sh;
            assign energy_now[16*c +: 16] = |shifted[22:16] ? 16'hFFFF : shifted[15:0];

            // eta row is pos / 3
            assign factor_now[12*c +: 12] = (pos >= 4'd6) ? bank_cal[24 +: 12] :
                                            (pos >= 4'd3) ? bank_cal[12 +: 12] : bank_cal[0 +: 12];
        end
    endgenerate

    // Operands are registered in the fabric and again in the multipliers, so that the
    // path from the lanes ends at a flip-flop and not at a multiplier input
    reg [31:0] energy2;
    reg [23:0] factor2;

    always @(posedge clk) begin
        energy2 <= energy_now;
        factor2 <= factor_now;
    end

    // Stages 2 and 3: products (operands registered in the multipliers)
    // bits 6 to 0 of each product fall below the rounding
    /* verilator lint_off UNUSEDSIGNAL */
    wire [55:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    cal_mult u_mult0 (.clk(clk), .a(energy2[15:0]),  .b(factor2[11:0]),  .p(product[27:0]));
    cal_mult u_mult1 (.clk(clk), .a(energy2[31:16]), .b(factor2[23:12]), .p(product[55:28]));

    // Fields alongside the products
    reg [1:0] valid2, valid3, valid4;
    reg [7:0] pos2, pos3, pos4;
    reg [5:0] ids2, ids3, ids4;
    reg [3:0] tail2, tail3, tail4;

    always @(posedge clk) begin
        valid2 <= valid1_now;
        pos2   <= pos1_now;
        ids2   <= ids_now;
        tail2  <= {bcn_low, overflow};
        valid3 <= valid2;
        pos3   <= pos2;
        ids3   <= ids2;
        tail3  <= tail2;
        valid4 <= valid3;
        pos4   <= pos3;
        ids4   <= ids3;
        tail4  <= tail3;
    end

    // Stage 4: ecal = min(4095, (en * cal + 128) >> 8) and its 6+2 code
    // The rounding carry reaches bit 12 only when bits 19 to 7 are all set.
    wire [23:0] ecal;

    generate
        for (c = 0; c < 2; c = c + 1) begin : round
            assign ecal[12*c +: 12] = (|product[28*c+20 +: 8] || &product[28*c+7 +: 13]) ? 12'hFFF :
                                      product[28*c+8 +: 12] + {11'd0, product[28*c+7]};
        end
    endgenerate

    reg [15:0] code5;
    reg [1:0]  valid5;
    reg [7:0]  pos5;
    reg [5:0]  ids5;
    reg [3:0]  tail5;

    function [7:0] encode;
        input [11:0] e;
        begin
            if (|e[11:10])
                encode = {2'd3, e[11:6]};
            else if (|e[9:8])
                encode = {2'd2, e[9:4]};
            else if (|e[7:6])
                encode = {2'd1, e[7:2]};
            else
                encode = {2'd0, e[5:0]};
        end
    endfunction

    always @(posedge clk) begin
        code5  <= {encode(ecal[23:12]), encode(ecal[11:0])};
        valid5 <= valid4;
        pos5   <= pos4;
        ids5   <= ids4;
        tail5  <= tail4;
    end

    // Stage 5: payload, parity and the frame register
    wire [15:0] cand0 = valid5[0] ? {ids5[2:0], code5[7:0],  pos5[3:0], 1'b1} : 16'd0;
    wire [15:0] cand1 = valid5[1] ? {ids5[5:3], code5[15:8], pos5[7:4], 1'b1} : 16'd0;
    wire [39:0] data_frame = words({tail5[3:1], tail5[0], cand1, cand0});

    // Frames are data once the array domain has run for FILL crossings
    localparam [4:0] FILLED = FILL[4:0];

    reg [4:0] filled;
    wire      running = arun && filled == FILLED;

    always @(posedge clk or posedge rst)
        if (rst)
            filled <= 5'd0;
        else if (!arun)
            filled <= 5'd0;
        else if (xlast && !running)
            filled <= filled + 5'd1;

    always @(posedge clk or posedge rst)
        if (rst) begin
            frame  <= IDLE_FRAME;
            fvalid <= 1'b0;
        end else if (xlast) begin
            frame  <= running ? data_frame : IDLE_FRAME;
            fvalid <= running;
        end

endmodule
