// Seed finder: 2x2 sums, local-maximum test of the nine core windows and top-two
// ranking. The layer sums take the cycle of the tower builder's energies and clear the
// towers that were not kept in their own carry chains. The phi pairs, the 2x2 sums and
// every compare take the cycle after that. The ranks, and the winners of the groups
// that the window cutter cuts ahead, are worked out in the next cycle and left
// combinational, because the cutter registers what it needs at its end. Every compare
// is a seed_compare chain, whose result needs no LUT before its flip-flop.
module seed_finder (
    input  wire              clk,
    input  wire [72*12-1:0]  linear,
    input  wire [71:0]       kept,
    input  wire [14:0]       seed_thr,
    output wire [8:0]        first,
    output wire [8:0]        second,
    output wire [8:0]        maxima,
    output wire [4*4-1:0]    winner,
    output wire [4*2-1:0]    pair_winner
);

    genvar t, i, j, p, q, k;

    // Stage 2: layer sums of the kept towers
    wire [36*13-1:0] tower_now;

    generate
        for (t = 0; t < 36; t = t + 1) begin : layers
            seed_add #(.W(12), .KEPT(1)) u_add (
                .a      (linear[12*t +: 12]),
                .a_kept (kept[t]),
                .b      (linear[12*(36+t) +: 12]),
                .b_kept (kept[36+t]),
                .s      (tower_now[13*t +: 13])
            );
        end
    endgenerate

    reg [36*13-1:0] tower_sum;

    always @(posedge clk)
        tower_sum <= tower_now;

    // Stage 3: phi pairs, then 2x2 sums S(i, j) at 15 (5 i + j)
    wire [30*14-1:0] pair_sum;
    wire [25*15-1:0] sum2x2;

    generate
        for (i = 0; i < 6; i = i + 1) begin : pair_row
            for (j = 0; j < 5; j = j + 1) begin : pair_col
                seed_add #(.W(13)) u_add (
                    .a      (tower_sum[13*(6*i+j) +: 13]),
                    .a_kept (1'b1),
                    .b      (tower_sum[13*(6*i+j+1) +: 13]),
                    .b_kept (1'b1),
                    .s      (pair_sum[14*(5*i+j) +: 14])
                );
            end
        end

        for (i = 0; i < 5; i = i + 1) begin : sum_row
            for (j = 0; j < 5; j = j + 1) begin : sum_col
                seed_add #(.W(14)) u_add (
                    .a      (pair_sum[14*(5*i+j) +: 14]),
                    .a_kept (1'b1),
                    .b      (pair_sum[14*(5*(i+1)+j) +: 14]),
                    .b_kept (1'b1),
                    .s      (sum2x2[15*(5*i+j) +: 15])
                );
            end
        end
    endgenerate

    // Local-maximum compares
    // win[8 p + k] is seed p's win against neighbour k: 0 to 3 are (-1,-1), (-1,0),
    // (-1,1) and (0,-1), won with >=, and 4 to 7 are (0,1), (1,-1), (1,0) and (1,1),
    // won with >. Two neighbouring seeds share one compare, the later sum >= the earlier.
    wire [9*4-1:0] later_now;
    reg  [9*4-1:0] later_ge;
    reg  [8:0]     above;
    wire [9*8-1:0] win;

    generate
        for (p = 0; p < 9; p = p + 1) begin : seed
            localparam integer SI = p / 3 + 1;
            localparam integer SJ = p % 3 + 1;
            wire [14:0] own = sum2x2[15*(5*SI+SJ) +: 15];

            wire own_above;

            seed_compare #(.W(15), .STRICT(1)) u_above (
                .a      (own),
                .b      (seed_thr),
                .result (own_above)
            );

            always @(posedge clk)
                above[p] <= own_above;

            for (k = 4; k < 8; k = k + 1) begin : later
                localparam integer NI = SI + (k == 4 ? 0 : 1);
                localparam integer NJ = SJ + (k == 4 ? 1 : k - 6);

                seed_compare #(.W(15), .STRICT(0)) u_compare (
                    .a      (sum2x2[15*(5*NI+NJ) +: 15]),
                    .b      (own),
                    .result (later_now[4*p+k-4])
                );

                always @(posedge clk)
                    later_ge[4*p+k-4] <= later_now[4*p+k-4];

                assign win[8*p+k] = ~later_ge[4*p+k-4];
            end

            for (k = 0; k < 4; k = k + 1) begin : earlier
                localparam integer NI = SI + (k == 3 ? 0 : -1);
                localparam integer NJ = SJ + (k == 3 ? -1 : k - 1);
                if (NI >= 1 && NJ >= 1 && NJ <= 3) begin : shared
                    // the neighbour is seed 3 (NI-1) + NJ-1, and we are its later neighbour 7-k
                    assign win[8*p+k] = later_ge[4*(3*(NI-1)+NJ-1)+3-k];
                end else begin : halo
                    wire own_ge_now;
                    reg  own_ge;

                    seed_compare #(.W(15), .STRICT(0)) u_compare (
                        .a      (own),
                        .b      (sum2x2[15*(5*NI+NJ) +: 15]),
                        .result (own_ge_now)
                    );

                    always @(posedge clk)
                        own_ge <= own_ge_now;

                    assign win[8*p+k] = own_ge;
                end
            end
        end
    endgenerate

    // Ranking compares
    // Only seeds that are not neighbours can both be local maxima, so only those sixteen
    // pairs are compared. rank_ge is set when the lower position's sum is greater or
    // equal, so that the lower position outranks the higher one on a tie.
    function rival;
        input integer a, b;
        integer da, db;
        begin
            da = a / 3 - b / 3;
            db = a % 3 - b % 3;
            rival = da > 1 || da < -1 || db > 1 || db < -1;
        end
    endfunction

    function integer rival_index;
        input integer lo, hi;
        integer a, b, n;
        begin
            n = 0;
            rival_index = 0;
            for (a = 0; a < 9; a = a + 1)
                for (b = a + 1; b < 9; b = b + 1)
                    if (rival(a, b)) begin
                        if (a == lo && b == hi)
                            rival_index = n;
                        n = n + 1;
                    end
        end
    endfunction

    reg [15:0] rank_ge;

    generate
        for (p = 0; p < 9; p = p + 1) begin : rank_lo
            for (q = p + 1; q < 9; q = q + 1) begin : rank_hi
                if (rival(p, q)) begin : pair
                    wire ge_now;

                    seed_compare #(.W(15), .STRICT(0)) u_compare (
                        .a      (sum2x2[15*(5*(p/3+1)+p%3+1) +: 15]),
                        .b      (sum2x2[15*(5*(q/3+1)+q%3+1) +: 15]),
                        .result (ge_now)
                    );

                    always @(posedge clk)
                        rank_ge[rival_index(p, q)] <= ge_now;
                end
            end
        end
    endgenerate

    // Stage 4: local maxima and ranks
    // outranked[9 p + q] is set when seed q is a local maximum that outranks seed p
    function exactly_one;
        input [8:0] v;
        integer n;
        reg seen, twice;
        begin
            seen = 1'b0;
            twice = 1'b0;
            for (n = 0; n < 9; n = n + 1) begin
                twice = twice | (seen & v[n]);
                seen = seen | v[n];
            end
            exactly_one = seen & ~twice;
        end
    endfunction

    wire [81-1:0] outranked;

    generate
        for (p = 0; p < 9; p = p + 1) begin : rank
            assign maxima[p] = &win[8*p +: 8] & above[p];

            for (q = 0; q < 9; q = q + 1) begin : against
                if (rival(p, q) && q < p) begin : lower
                    assign outranked[9*p+q] = maxima[q] & rank_ge[rival_index(q, p)];
                end else if (rival(p, q)) begin : higher
                    assign outranked[9*p+q] = maxima[q] & ~rank_ge[rival_index(p, q)];
                end else begin : near
                    assign outranked[9*p+q] = 1'b0;
                end
            end

            assign first[p]  = maxima[p] & ~|outranked[9*p +: 9];
            assign second[p] = maxima[p] & exactly_one(outranked[9*p +: 9]);
        end
    endgenerate

    // Winner of the group {0, 1, 3, 4}: pairs 0-1, 0-3, 0-4, 1-3, 1-4 and 3-4. Winners of
    // the pairs {2, 5} and {6, 7}: bit 0 is set when 2 beats 5, bit 1 when 6 beats 7. Both
    // come in four copies for the window cutter's rows, and copies 1 to 3 have their own
    // registers.
    wire [5:0] group_now = {later_now[4*3+0], later_now[4*1+2], later_now[4*1+1],
                            later_now[4*0+3], later_now[4*0+2], later_now[4*0+0]};
    wire [1:0] pair_now  = {later_now[4*6+0], later_now[4*2+2]};

    group_winner u_winner (
        .later_ge ({later_ge[4*3+0], later_ge[4*1+2], later_ge[4*1+1],
                    later_ge[4*0+3], later_ge[4*0+2], later_ge[4*0+0]}),
        .winner   (winner[0 +: 4])
    );

    assign pair_winner[0 +: 2] = ~{later_ge[4*6+0], later_ge[4*2+2]};

    generate
        for (k = 1; k < 4; k = k + 1) begin : winner_copy
            wire [5:0] pairs;
            wire [1:0] pair_ge;

            copy_reg #(.W(8)) u_pairs (
                .clk (clk),
                .d   ({pair_now, group_now}),
                .q   ({pair_ge, pairs})
            );

            group_winner u_winner (
                .later_ge (pairs),
                .winner   (winner[4*k +: 4])
            );

            assign pair_winner[2*k +: 2] = ~pair_ge;
        end
    endgenerate

endmodule
