// Window cutter: cuts the 4x4, two-layer window around each seed from the held codes,
// normalizes it to six bits and stamps it with the active bank. The shift of every
// position comes from an OR over its window, one cycle after the tower builder. In the
// ranking cycle the window of the group {0, 1, 3, 4} is cut at the group's winner, the
// only one of the four that can be a local maximum. In the last cycle each seed picks
// that window or one of the fixed windows of the other five positions, and the windows
// load at the end of the slot (xlast).
module window_cutter (
    input  wire              clk,
    input  wire              rst,
    input  wire              xlast,
    input  wire [72*6-1:0]   energy_high,
    input  wire [72*8-1:0]   held,
    input  wire [8:0]        first,
    input  wire [8:0]        second,
    input  wire [8:0]        maxima,
    // copies 1 to 3 of the winner serve only the rows, which need no bit 0
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [4*4-1:0]    winner,
    /* verilator lint_on UNUSEDSIGNAL */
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

    genvar l, r, c, p, w;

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
    integer m;

    always @(posedge clk) begin
        pair_high <= pair_now;
        for (m = 0; m < 9; m = m + 1)
            shift[3*m +: 3] <= high[6*m+5] ? 3'd6 : high[6*m+4] ? 3'd5 : high[6*m+3] ? 3'd4 :
                               high[6*m+2] ? 3'd3 : high[6*m+1] ? 3'd2 : high[6*m]   ? 3'd1 : 3'd0;
    end

    // Stage 4: window of the group {0, 1, 3, 4} at its winner (one-hot over positions
    // 0, 1, 3 and 4), rows first, then columns. Each window row has its own copy of the
    // winner, so a select drives 64 cells and not 256.
    reg  [2*4*4*8-1:0] group_window;
    wire [2:0]         group_sh_now;
    reg  [2:0]         group_sh;

    generate
        for (r = 0; r < 4; r = r + 1) begin : group_row
            wire down  = winner[4*r+2] | winner[4*r+3];
            wire right = winner[4*r+1] | winner[4*r+3];

            for (l = 0; l < 2; l = l + 1) begin : group_layer
                wire [5*8-1:0] band = down ? held[8*(36*l+6*(r+1)) +: 5*8] : held[8*(36*l+6*r) +: 5*8];

                always @(posedge clk)
                    group_window[8*(16*l+4*r) +: 4*8] <= right ? band[8 +: 4*8] : band[0 +: 4*8];
            end
        end
    endgenerate

    assign group_sh_now = ({3{winner[0]}} & shift[3*0 +: 3]) | ({3{winner[1]}} & shift[3*1 +: 3]) |
                          ({3{winner[2]}} & shift[3*3 +: 3]) | ({3{winner[3]}} & shift[3*4 +: 3]);

    always @(posedge clk)
        group_sh <= group_sh_now;

    // overflow: neighbouring positions are never both maxima, so the maxima fall into
    // four groups of mutual neighbours, {0, 1, 3, 4}, {2, 5}, {6, 7} and {8}, at most
    // one each, and more than two maxima means three or four groups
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

    // Shift of each candidate, in the ranking cycle for the slices' copies and in the last
    // cycle for the window fields. The shifts of the fixed windows still belong to this
    // crossing in the last cycle.
    wire [6*3-1:0] shifts_now = {shift[3*8 +: 3], shift[3*7 +: 3], shift[3*6 +: 3], shift[3*5 +: 3],
                                 shift[3*2 +: 3], group_sh_now};
    wire [6*3-1:0] shifts     = {shift[3*8 +: 3], shift[3*7 +: 3], shift[3*6 +: 3], shift[3*5 +: 3],
                                 shift[3*2 +: 3], group_sh};

    // Stage 5: each seed's shift and position, then the windows, one slice per window row
    wire [2*3-1:0] sh;
    wire [2*4-1:0] pos;

    generate
        for (w = 0; w < 2; w = w + 1) begin : field
            wire [8:0] seed = seed_q[9*w +: 9];
            reg  [3:0] code;
            integer n;

            always @* begin
                code = 4'd0;
                for (n = 0; n < 9; n = n + 1)
                    code = code | ({4{seed[n]}} & n[3:0]);
            end

            assign sh[3*w +: 3] = ({3{seed[0] | seed[1] | seed[3] | seed[4]}} & shifts[0 +: 3]) |
                                  ({3{seed[2]}} & shifts[3 +: 3]) | ({3{seed[5]}} & shifts[6 +: 3]) |
                                  ({3{seed[6]}} & shifts[9 +: 3]) | ({3{seed[7]}} & shifts[12 +: 3]) |
                                  ({3{seed[8]}} & shifts[15 +: 3]);
            assign pos[4*w +: 4] = code;
        end
    endgenerate

    wire [2*192-1:0] x;

    generate
        for (w = 0; w < 2; w = w + 1) begin : window
            // Each window has its own copy of the held codes, one cycle behind, so that
            // its slices can sit beside its lane. The codes load at the end of a slot and
            // the slices read them in the last cycle of the next, at least two cycles
            // later. The slices never read columns 0 and 1 of rows 0 and 1.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [72*8-1:0] codes;
            /* verilator lint_on UNUSEDSIGNAL */

            copy_reg #(.W(72*8)) u_held (
                .clk (clk),
                .d   (held),
                .q   (codes)
            );

            for (r = 0; r < 4; r = r + 1) begin : row
                wire [2*2*4*8-1:0] upper = {codes[8*(36+6*(r+1)+2) +: 4*8], codes[8*(36+6*r+2) +: 4*8],
                                            codes[8*(6*(r+1)+2) +: 4*8],    codes[8*(6*r+2) +: 4*8]};
                wire [2*6*8-1:0]   lower = {codes[8*(36+6*(r+2)) +: 6*8], codes[8*6*(r+2) +: 6*8]};
                wire [2*4*6-1:0]   slice_x;

                window_slice u_slice (
                    .clk        (clk),
                    .rst        (rst),
                    .xlast      (xlast),
                    .seed       ((w == 0) ? first : second),
                    .shifts_now (shifts_now),
                    .group      ({group_window[8*(16+4*r) +: 4*8], group_window[8*4*r +: 4*8]}),
                    .upper      (upper),
                    .lower      (lower),
                    .x          (slice_x)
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
