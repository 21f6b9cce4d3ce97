// Demultiplexer and seed path between registers, for out-of-context timing only. The
// input registers stand in for the ring words, the timebase and the configuration.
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

    output wire [575:0]      code,
    output wire [15:0]       parity_errors,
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

    always @(posedge clk) begin
        word_q     <= word;
        ok_q       <= ok;
        thr_q      <= tower_thr;
        seed_thr_q <= seed_thr;
        bank_q     <= bank;
        arun_q     <= arun;
        xlast_q    <= xlast;
    end

    demux u_demux (
        .clk_a         (clk),
        .rst_a         (rst),
        .arun          (arun_q),
        .xlast         (xlast_q),
        .word          (word_q),
        .ok            (ok_q),
        .code          (code),
        .parity_errors (parity_errors)
    );

    seed_path u_seeds (
        .clk          (clk),
        .rst          (rst),
        .xlast        (xlast_q),
        .tower_thr    (thr_q),
        .seed_thr     (seed_thr_q),
        .bank         (bank_q),
        .code         (code),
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
