// Window cutter: cuts the 4x4, two-layer window around each seed from the held codes,
// normalizes it to six bits and stamps it with the active bank. The shift of every
// position comes from an OR over its window, one cycle after the tower builder. In the
// ranking cycle the window of the group {0, 1, 3, 4} is cut at the group's winner, the
// only one of the four that can be a local maximum, and each seed's shift is registered.
// In the last cycle each seed picks that window or one of the fixed windows of the other
// five positions, and the windows load at the end of the slot (xlast).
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

    generate
        for (r = 0; r < 4; r = r + 1) begin : group_row
            wire down  = winner[4*r+2] | winner[4*r+3];
            wire right = winner[4*r+1] | winner[4*r+3];

            for (l = 0; l < 2; l = l + 1) begin : group_layer
                wire [5*8-1:0] band      = down ? held[8*(36*l+6*(r+1)) +: 5*8] : held[8*(36*l+6*r) +: 5*8];
                wire [4:0]     band_kept = down ? held_kept[36*l+6*(r+1) +: 5] : held_kept[36*l+6*r +: 5];

                for (c = 0; c < 4; c = c + 1) begin : group_col
                    wire keep = right ? band_kept[c+1] : band_kept[c];

                    always @(posedge clk)
                        if (!keep)
                            group_window[8*(16*l+4*r+c) +: 8] <= 8'd0;
                        else
                            group_window[8*(16*l+4*r+c) +: 8] <= right ? band[8*(c+1) +: 8] : band[8*c +: 8];
                end
            end
        end
    endgenerate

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

    // Seed shifts. A seed in the group {0, 1, 3, 4} is the group's winner, so the shift
    // at the seed's own position is the shift of the window it picks. The shift is
    // registered here and again in every slice, so that the last cycle holds only the
    // pick and the conversion.
    wire [2*3-1:0] sh_now;
    reg  [2*3-1:0] sh;
    wire [2*4-1:0] pos;

    generate
        for (w = 0; w < 2; w = w + 1) begin : field
            wire [8:0] seed_now = (w == 0) ? first : second;
            wire [8:0] seed     = seed_q[9*w +: 9];
            reg  [2:0] value;
            reg  [3:0] code;
            integer n;

            always @* begin
                value = 3'd0;
                code  = 4'd0;
                for (n = 0; n < 9; n = n + 1) begin
                    value = value | ({3{seed_now[n]}} & shift[3*n +: 3]);
                    code  = code | ({4{seed[n]}} & n[3:0]);
                end
            end

            assign sh_now[3*w +: 3] = value;
            assign pos[4*w +: 4]    = code;
        end
    endgenerate

    always @(posedge clk)
        sh <= sh_now;

    wire [2*192-1:0] x;

    generate
        for (w = 0; w < 2; w = w + 1) begin : window
            for (r = 0; r < 4; r = r + 1) begin : row
                wire [2*2*4*8-1:0] upper      = {held[8*(36+6*(r+1)+2) +: 4*8], held[8*(36+6*r+2) +: 4*8],
                                                 held[8*(6*(r+1)+2) +: 4*8],    held[8*(6*r+2) +: 4*8]};
                wire [2*2*4-1:0]   upper_kept = {held_kept[36+6*(r+1)+2 +: 4], held_kept[36+6*r+2 +: 4],
                                                 held_kept[6*(r+1)+2 +: 4],    held_kept[6*r+2 +: 4]};
                wire [2*6*8-1:0]   lower      = {held[8*(36+6*(r+2)) +: 6*8], held[8*6*(r+2) +: 6*8]};
                wire [2*6-1:0]     lower_kept = {held_kept[36+6*(r+2) +: 6], held_kept[6*(r+2) +: 6]};
                wire [2*4*6-1:0]   slice_x;

                window_slice u_slice (
                    .clk        (clk),
                    .rst        (rst),
                    .xlast      (xlast),
                    .seed       ((w == 0) ? first : second),
                    .sh_now     (sh_now[3*w +: 3]),
                    .group      ({group_window[8*(16+4*r) +: 4*8], group_window[8*4*r +: 4*8]}),
                    .upper      (upper),
                    .upper_kept (upper_kept),
                    .lower      (lower),
                    .lower_kept (lower_kept),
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

