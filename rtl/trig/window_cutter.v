// Window cutter: cuts the 4x4, two-layer window around each seed from the held codes,
// normalizes it to six bits and stamps it with the active bank. The nine positions fall
// into four groups of mutual neighbours, {0, 1, 3, 4}, {2, 5}, {6, 7} and {8}, and each
// group holds at most one local maximum. In the ranking cycle the window of each of the
// first three groups is cut at that group's winner, which needs only the neighbour
// compares, and each seed's group and the group shifts are registered. In the last
// cycle each seed picks one of the four group windows and its shift, and the windows
// load at the end of the slot.
module window_cutter (
    input  wire              clk,
    input  wire              rst,
    input  wire              xlast,
    input  wire [72*6-1:0]   energy_high,
    input  wire [72*8-1:0]   held,
    input  wire [71:0]       held_kept,
    input  wire [8:0]        first,
    input  wire [8:0]        second,
    input  wire [8:0]        maxima,
    // the rows need no bit 0 of any copy of the winner
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [4*4-1:0]    winner,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [4*2-1:0]    pair_winner,
    input  wire              bank,

    output reg               win0_valid,
    output reg  [3:0]        win0_pos,
    output wire [3:0]        win0_bank,
    output reg  [2:0]        win0_sh,
    output wire [32*6-1:0]   win0_x,
    output reg               win1_valid,
    output reg  [3:0]        win1_pos,
    output wire [3:0]        win1_bank,
    output reg  [2:0]        win1_sh,
    output wire [32*6-1:0]   win1_x,
    output reg               win_overflow
);

    genvar l, r, c, p, w, m;

    // Stages 2 and 3: shift of each position from energy bits 11 to 6 ORed over its
    // window. Rows i-1 to i+2 are the row pairs starting at i-1 and i+1, so the row pairs
    // of both layers are ORed and registered first, and the four columns and the encode
    // take the next cycle. The energies arrive combinational from the tower builder.
    wire [5*6*6-1:0] pair_now;
    reg  [5*6*6-1:0] pair_high;
    wire [5*3*6-1:0] band_high;
    wire [9*6-1:0]   high;

    generate
        for (r = 0; r < 5; r = r + 1) begin : pair
            for (c = 0; c < 6; c = c + 1) begin : pair_col
                assign pair_now[6*(6*r+c) +: 6] =
                    energy_high[6*(6*r+c) +: 6]      | energy_high[6*(6*(r+1)+c) +: 6] |
                    energy_high[6*(36+6*r+c) +: 6]   | energy_high[6*(36+6*(r+1)+c) +: 6];
            end
            for (c = 0; c < 3; c = c + 1) begin : band
                assign band_high[6*(3*r+c) +: 6] =
                    pair_high[6*(6*r+c) +: 6]   | pair_high[6*(6*r+c+1) +: 6] |
                    pair_high[6*(6*r+c+2) +: 6] | pair_high[6*(6*r+c+3) +: 6];
            end
        end

        for (p = 0; p < 9; p = p + 1) begin : position
            localparam integer I = p / 3 + 1;
            localparam integer J = p % 3 + 1;
            assign high[6*p +: 6] = band_high[6*(3*(I-1)+J-1) +: 6] | band_high[6*(3*(I+1)+J-1) +: 6];
        end
    endgenerate

    reg [9*3-1:0] shift;
    integer i;

    always @(posedge clk) begin
        pair_high <= pair_now;
        for (i = 0; i < 9; i = i + 1)
            shift[3*i +: 3] <= high[6*i+5] ? 3'd6 : high[6*i+4] ? 3'd5 : high[6*i+3] ? 3'd4 :
                               high[6*i+2] ? 3'd3 : high[6*i+1] ? 3'd2 : high[6*i]   ? 3'd1 : 3'd0;
    end

    // Stage 4: group windows, each cut at its group's winner, with the towers that were
    // not kept cleared. Window g, layer l, row r, column c is at tower 32 g + 16 l + 4 r + c.
    // The group {0, 1, 3, 4} moves down for 3 and 4 and right for 1 and 4, {2, 5} moves
    // down for 5 and {6, 7} right for 7. Each window row has its own copy of the winners,
    // so a select drives 72 cells and not 288. The four-way cut of the first group is a
    // PFUMX per bit, its two LUTs taking the right-hand pick of the upper and lower row.
    reg [3*32*8-1:0] group_window;

    generate
        for (r = 0; r < 4; r = r + 1) begin : group_row
            wire down    = winner[4*r+2] | winner[4*r+3];
            wire right   = winner[4*r+1] | winner[4*r+3];
            wire down25  = ~pair_winner[2*r];
            wire right67 = ~pair_winner[2*r+1];

            for (l = 0; l < 2; l = l + 1) begin : group_layer
                for (c = 0; c < 4; c = c + 1) begin : group_col
                    localparam integer T0 = 36*l + 6*r + c;
                    localparam integer T1 = 36*l + 6*r + c + 2;
                    localparam integer T2 = 36*l + 6*(r+2) + c;
                    localparam integer G  = 16*l + 4*r + c;

                    wire [8:0] upper = right ? {held_kept[T0+1], held[8*(T0+1) +: 8]}
                                             : {held_kept[T0], held[8*T0 +: 8]};
                    wire [8:0] lower = right ? {held_kept[T0+7], held[8*(T0+7) +: 8]}
                                             : {held_kept[T0+6], held[8*(T0+6) +: 8]};
                    wire [8:0] cut0;
                    wire       kept1 = down25 ? held_kept[T1+6] : held_kept[T1];
                    wire       kept2 = right67 ? held_kept[T2+1] : held_kept[T2];

                    for (m = 0; m < 9; m = m + 1) begin : cut_bit
                        PFUMX u_cut (
                            .ALUT (lower[m]),
                            .BLUT (upper[m]),
                            .C0   (down),
                            .Z    (cut0[m])
                        );
                    end

                    always @(posedge clk) begin
                        group_window[8*G +: 8] <= cut0[8] ? cut0[7:0] : 8'd0;
                        group_window[8*(32+G) +: 8] <=
                            kept1 ? (down25 ? held[8*(T1+6) +: 8] : held[8*T1 +: 8]) : 8'd0;
                        group_window[8*(64+G) +: 8] <=
                            kept2 ? (right67 ? held[8*(T2+1) +: 8] : held[8*T2 +: 8]) : 8'd0;
                    end
                end
            end
        end
    endgenerate

    // overflow: neighbouring positions are never both maxima, so the maxima fall into
    // the four groups, at most one each, and more than two maxima means three or four
    wire [3:0] group_max = {maxima[8], maxima[6] | maxima[7], maxima[2] | maxima[5],
                            maxima[0] | maxima[1] | maxima[3] | maxima[4]};
    wire       overflow_now = (group_max[0] & group_max[1] & group_max[2]) |
                              (group_max[0] & group_max[1] & group_max[3]) |
                              (group_max[0] & group_max[2] & group_max[3]) |
                              (group_max[1] & group_max[2] & group_max[3]);

    reg [2*9-1:0] seed_q;
    reg           overflow;

    always @(posedge clk) begin
        seed_q   <= {second, first};
        overflow <= overflow_now;
    end

    // Seed shifts. A seed is its group's winner, so its shift is the shift of the group
    // window that it picks. Each row takes the four group shifts at its own copy of the
    // winners, and the pick between them waits for the last cycle, beside the pick of
    // the codes, so the ranking cycle ends at the picks.
    wire [4*4*3-1:0] group_sh;

    generate
        for (r = 0; r < 4; r = r + 1) begin : row_shift
            wire [3:0] win4 = winner[4*r +: 4];
            wire       win2 = pair_winner[2*r];
            wire       win6 = pair_winner[2*r+1];

            assign group_sh[12*r +: 3] = ({3{win4[0]}} & shift[0 +: 3]) | ({3{win4[1]}} & shift[3 +: 3]) |
                                         ({3{win4[2]}} & shift[9 +: 3]) | ({3{win4[3]}} & shift[12 +: 3]);
            assign group_sh[12*r+3 +: 3] = win2 ? shift[6 +: 3] : shift[15 +: 3];
            assign group_sh[12*r+6 +: 3] = win6 ? shift[18 +: 3] : shift[21 +: 3];
            assign group_sh[12*r+9 +: 3] = shift[24 +: 3];
        end
    endgenerate

    reg [4*3-1:0] group_sh_q;

    always @(posedge clk)
        group_sh_q <= group_sh[0 +: 12];

    wire [2*3-1:0] sh;
    wire [2*4-1:0] pos;

    generate
        for (w = 0; w < 2; w = w + 1) begin : field
            wire [8:0] seed = seed_q[9*w +: 9];
            wire       in0  = seed[0] | seed[1] | seed[3] | seed[4];
            wire       in1  = seed[2] | seed[5];
            wire       in2  = seed[6] | seed[7];
            reg  [3:0] code;
            integer n;

            always @* begin
                code = 4'd0;
                for (n = 0; n < 9; n = n + 1)
                    code = code | ({4{seed[n]}} & n[3:0]);
            end

            assign sh[3*w +: 3] = ({3{in0}} & group_sh_q[0 +: 3]) | ({3{in1}} & group_sh_q[3 +: 3]) |
                                  ({3{in2}} & group_sh_q[6 +: 3]) | ({3{seed[8]}} & group_sh_q[9 +: 3]);
            assign pos[4*w +: 4] = code;
        end
    endgenerate

    // Stage 5: pick and convert, one slice per window row
    wire [2*192-1:0] x;

    generate
        for (w = 0; w < 2; w = w + 1) begin : window
            for (r = 0; r < 4; r = r + 1) begin : row
                wire [2*4*6-1:0] slice_x;
                wire [3*2*4*8-1:0] rows;

                for (p = 0; p < 3; p = p + 1) begin : row_group
                    for (l = 0; l < 2; l = l + 1) begin : row_layer
                        assign rows[8*(8*p+4*l) +: 4*8] = group_window[8*(32*p+16*l+4*r) +: 4*8];
                    end
                end

                window_slice u_slice (
                    .clk       (clk),
                    .rst       (rst),
                    .xlast     (xlast),
                    .seed      ((w == 0) ? first : second),
                    .group_sh  (group_sh[12*r +: 12]),
                    .group     (rows),
                    .last      ({held[8*(36+6*(r+2)+2) +: 4*8], held[8*(6*(r+2)+2) +: 4*8]}),
                    .last_kept ({held_kept[36+6*(r+2)+2 +: 4], held_kept[6*(r+2)+2 +: 4]}),
                    .x         (slice_x)
                );

                for (c = 0; c < 4; c = c + 1) begin : column
                    assign x[192*w+6*(4*r+c) +: 6]    = slice_x[6*c +: 6];
                    assign x[192*w+6*(16+4*r+c) +: 6] = slice_x[6*(4+c) +: 6];
                end
            end
        end
    endgenerate

    assign win0_x = x[0 +: 192];
    assign win1_x = x[192 +: 192];

    always @(posedge clk or posedge rst)
        if (rst) begin
            win0_valid   <= 1'b0;
            win0_pos     <= 4'd0;
            win0_sh      <= 3'd0;
            win1_valid   <= 1'b0;
            win1_pos     <= 4'd0;
            win1_sh      <= 3'd0;
            win_overflow <= 1'b0;
        end else if (xlast) begin
            win0_valid   <= |seed_q[0 +: 9];
            win0_pos     <= pos[0 +: 4];
            win0_sh      <= sh[0 +: 3];
            win1_valid   <= |seed_q[9 +: 9];
            win1_pos     <= pos[4 +: 4];
            win1_sh      <= sh[3 +: 3];
            win_overflow <= overflow;
        end

    // Bank stamps, four copies a window, each its own register so that the placer can
    // put one beside each group of a lane's loads. copy_reg has no reset, so the copies
    // take rst through their input and clear at the first clock edge in reset, which
    // reset_sync's synchronous release always gives them.
    wire [2*4-1:0] bank_q;

    generate
        for (w = 0; w < 2; w = w + 1) begin : stamp
            for (c = 0; c < 4; c = c + 1) begin : copy
                wire next = rst ? 1'b0 : xlast ? bank : bank_q[4*w+c];

                copy_reg #(.W(1)) u_bank (
                    .clk (clk),
                    .d   (next),
                    .q   (bank_q[4*w+c])
                );
            end
        end
    endgenerate

    assign win0_bank = bank_q[0 +: 4];
    assign win1_bank = bank_q[4 +: 4];

endmodule
