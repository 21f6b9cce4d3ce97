// Tower codes to candidate windows in two crossings (tower builder, seed finder,
// window cutter). The codes of slot k are registered on entry and every stage runs
// each cycle, so the sums work on the codes of the first cycle of slot k, and the raw
// codes and their kept flags load from its last. Two slots always hold five cycles. The
// entry register, the layer sums, the compares and the ranks take four, and the window
// registers load in the fifth, at the end of slot k+1, with exactly the data of slot k.
// The bank comes with the codes, as sampled for their crossing's pedestals, and is
// carried to the windows' bank stamps.
module seed_path (
    input  wire              clk,
    input  wire              rst,
    input  wire              xlast,

    // configuration
    input  wire [72*12-1:0]  tower_thr,
    input  wire [14:0]       seed_thr,

    // codes, below flags and bank of one crossing, slot k
    input  wire [72*8-1:0]   code,
    input  wire [71:0]       below,
    input  wire              bank,

    // windows, slot k+2
    output wire              win0_valid,
    output wire [3:0]        win0_pos,
    output wire [3:0]        win0_bank,
    output wire [2:0]        win0_sh,
    output wire [32*6-1:0]   win0_x,
    output wire              win1_valid,
    output wire [3:0]        win1_pos,
    output wire [3:0]        win1_bank,
    output wire [2:0]        win1_sh,
    output wire [32*6-1:0]   win1_x,
    output wire              win_overflow
);

    // Stages 1 and 2
    wire [72*12-1:0] linear;
    wire [71:0]      kept;
    wire [72*6-1:0]  energy_high;
    wire [72*8-1:0]  held;
    wire [71:0]      held_kept;

    tower_builder u_towers (
        .clk         (clk),
        .xlast       (xlast),
        .code        (code),
        .below       (below),
        .thr         (tower_thr),
        .linear      (linear),
        .kept        (kept),
        .energy_high (energy_high),
        .held        (held),
        .held_kept   (held_kept)
    );

    // Stages 2 to 4
    wire [8:0]     first;
    wire [8:0]     second;
    wire [8:0]     maxima;
    wire [4*4-1:0] winner;
    wire [4*2-1:0] pair_winner;

    seed_finder u_seeds (
        .clk         (clk),
        .linear      (linear),
        .kept        (kept),
        .seed_thr    (seed_thr),
        .first       (first),
        .second      (second),
        .maxima      (maxima),
        .winner      (winner),
        .pair_winner (pair_winner)
    );

    // Bank of the crossing, for the stamps at the end of slot k+1
    reg bank_held;

    always @(posedge clk or posedge rst)
        if (rst)
            bank_held <= 1'b0;
        else if (xlast)
            bank_held <= bank;

    // Stages 2 to 5
    window_cutter u_windows (
        .clk          (clk),
        .rst          (rst),
        .xlast        (xlast),
        .energy_high  (energy_high),
        .held         (held),
        .held_kept    (held_kept),
        .first        (first),
        .second       (second),
        .maxima       (maxima),
        .winner       (winner),
        .pair_winner  (pair_winner),
        .bank         (bank_held),
        .win0_valid   (win0_valid),
        .win0_pos     (win0_pos),
        .win0_bank    (win0_bank),
        .win0_sh      (win0_sh),
        .win0_x       (win0_x),
        .win1_valid   (win1_valid),
        .win1_pos     (win1_pos),
        .win1_bank    (win1_bank),
        .win1_sh      (win1_sh),
        .win1_x       (win1_x),
        .win_overflow (win_overflow)
    );

endmodule
