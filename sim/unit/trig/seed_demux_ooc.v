// Demultiplexer, pile-up level and seed path between registers, for out-of-context
// timing only. The input registers stand in for the ring words, the timebase, the
// configuration and the loader's pedestal writes.
module seed_demux_ooc (
    input  wire              clk,
    input  wire              rst,
    input  wire              arun,
    input  wire              xlast,
    input  wire [359:0]      word,
    input  wire [35:0]       ok,
    input  wire [72*12-1:0]  tower_thr,
    input  wire [14:0]       seed_thr,
    input  wire              bank,
    input  wire              pileup_enable,
    input  wire [5:0]        pileup_level,
    input  wire [41:0]       pileup_edges,
    input  wire              ped_we,
    input  wire              ped_bank,
    input  wire [2:0]        ped_bin,
    input  wire [1:0]        ped_group,
    input  wire [15:0]       ped_data,

    output wire [575:0]      code,
    output wire [15:0]       parity_errors,
    output wire [5:0]        crossing_level,
    output wire [2:0]        crossing_bin,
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

    // Stand-in registers
    reg [359:0]     word_q;
    reg [35:0]      ok_q;
    reg [72*12-1:0] thr_q;
    reg [14:0]      seed_thr_q;
    reg             bank_q;
    reg             arun_q;
    reg             xlast_q;
    reg             enable_q;
    reg [5:0]       level_q;
    reg [41:0]      edges_q;
    reg             ped_we_q, ped_bank_q;
    reg [2:0]       ped_bin_q;
    reg [1:0]       ped_group_q;
    reg [15:0]      ped_data_q;

    always @(posedge clk) begin
        word_q      <= word;
        ok_q        <= ok;
        thr_q       <= tower_thr;
        seed_thr_q  <= seed_thr;
        bank_q      <= bank;
        arun_q      <= arun;
        xlast_q     <= xlast;
        enable_q    <= pileup_enable;
        level_q     <= pileup_level;
        edges_q     <= pileup_edges;
        ped_we_q    <= ped_we;
        ped_bank_q  <= ped_bank;
        ped_bin_q   <= ped_bin;
        ped_group_q <= ped_group;
        ped_data_q  <= ped_data;
    end

    wire [71:0] below;
    wire [47:0] pedestal;
    wire        crossing_bank;

    demux u_demux (
        .clk_a         (clk),
        .rst_a         (rst),
        .arun          (arun_q),
        .xlast         (xlast_q),
        .word          (word_q),
        .ok            (ok_q),
        .pedestal      (pedestal),
        .code          (code),
        .below         (below),
        .parity_errors (parity_errors)
    );

    pileup_level u_pileup (
        .clk            (clk),
        .rst            (rst),
        .xlast          (xlast_q),
        .word           (word_q),
        .ok             (ok_q),
        .enable         (enable_q),
        .level          (level_q),
        .edges          (edges_q),
        .bank           (bank_q),
        .ped_we         (ped_we_q),
        .ped_bank       (ped_bank_q),
        .ped_bin        (ped_bin_q),
        .ped_group      (ped_group_q),
        .ped_data       (ped_data_q),
        .pedestal       (pedestal),
        .crossing_bank  (crossing_bank),
        .crossing_level (crossing_level),
        .crossing_bin   (crossing_bin)
    );

    seed_path u_seeds (
        .clk          (clk),
        .rst          (rst),
        .xlast        (xlast_q),
        .tower_thr    (thr_q),
        .seed_thr     (seed_thr_q),
        .code         (code),
        .below        (below),
        .bank         (crossing_bank),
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
