// Self-checking testbench of seed_path against the model's windows
`timescale 1ns / 1ps

module seed_path_tb;

    parameter MAXN = 4096;

    reg [575:0] codes     [0:MAXN-1];
    reg [71:0]  belows    [0:MAXN-1];
    reg [863:0] tower_thr [0:MAXN-1];
    reg [16:0]  misc      [0:MAXN-1];
    reg [400:0] expected    [0:MAXN-1];

    integer n_cross;
    reg [1023:0] dir;

    // Clock, reset and a free-running crossing phase
    reg clk = 1'b0;
    reg rst = 1'b1;

    always #5 clk = ~clk;

    reg [2:0] aph = 3'd0;
    wire xstart = aph == 3'd0 || aph == 3'd3;
    wire xlast  = aph == 3'd2 || aph == 3'd4;

    always @(posedge clk)
        aph <= (aph == 3'd4) ? 3'd0 : aph + 3'd1;

    // Per-crossing inputs, changed at the end of a slot
    integer slot = -1;
    reg [575:0] code_in = 576'd0;
    reg [71:0]  below_in = 72'd0;
    reg [863:0] thr_in = 864'd0;
    reg [14:0]  seed_thr_in = 15'd0;
    reg         bank_in = 1'b0;

    always @(posedge clk)
        if (xlast && !rst) begin
            slot <= slot + 1;
            if (slot + 1 < n_cross) begin
                code_in     <= codes[slot+1];
                below_in    <= belows[slot+1];
                thr_in      <= tower_thr[slot+1];
                seed_thr_in <= misc[slot+1][14:0];
                bank_in     <= misc[slot+1][15];
            end else begin
                code_in  <= 576'd0;
                below_in <= 72'd0;
                bank_in  <= 1'b0;
            end
        end

    wire         win0_valid, win1_valid, win_overflow;
    wire [3:0]   win0_bank, win1_bank;
    wire [3:0]   win0_pos, win1_pos;
    wire [2:0]   win0_sh, win1_sh;
    wire [191:0] win0_x, win1_x;

    seed_path dut (
        .clk          (clk),
        .rst          (rst),
        .xlast        (xlast),
        .tower_thr    (thr_in),
        .seed_thr     (seed_thr_in),
        .code         (code_in),
        .below        (below_in),
        .bank         (bank_in),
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

    // Checks
    // The windows of crossing k are due in slot k+2 and must hold for the whole slot.
    // The bank is the one given with the codes of crossing k, in all four copies of
    // each window's stamp.
    wire [400:0] got = {win_overflow, win0_valid, win0_pos, win0_sh, win0_x,
                        win1_valid, win1_pos, win1_sh, win1_x};
    wire [1:0]   got_bank = {win0_bank[0], win1_bank[0]};
    wire         copies_equal = win0_bank == {4{win0_bank[0]}} && win1_bank == {4{win1_bank[0]}};

    integer passed = 0;
    integer failed = 0;
    integer shown = 0;
    reg [400:0] held;
    reg [1:0]   held_bank;
    integer k;

    // Bank copies: equal in every cycle after the first, and cleared by the reset
    integer edges = 0;

    always @(posedge clk)
        edges <= edges + 1;

    always @(posedge clk)
        if (edges == 0) begin
        end else if (copies_equal !== 1'b1) begin
            failed = failed + 1;
            $display("slot %0d: bank copies differ: %b %b", slot, win0_bank, win1_bank);
        end else if (rst && slot < 0 && {win0_bank, win1_bank} !== 8'd0) begin
            failed = failed + 1;
            $display("bank copies not cleared in reset: %b %b", win0_bank, win1_bank);
        end

    always @(posedge clk)
        if (!rst && slot >= 2 && slot - 2 < n_cross) begin
            k = slot - 2;
            if (xstart) begin
                held = got;
                held_bank = got_bank;
                if (misc[k][16]) begin
                    if (got === expected[k] &&
                        (got_bank & {win0_valid, win1_valid}) ===
                        ({2{misc[k][15]}} & {win0_valid, win1_valid})) begin
                        passed = passed + 1;
                    end else begin
                        failed = failed + 1;
                        if (shown < 10) begin
                            shown = shown + 1;
                            $display("crossing %0d: got %h bank %b", k, got, got_bank);
                            $display("crossing %0d: exp %h", k, expected[k]);
                        end
                    end
                end
            end else if (got !== held || got_bank !== held_bank) begin
                failed = failed + 1;
                $display("crossing %0d: windows changed inside slot %0d", k, slot);
            end
        end

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("seed_path_tb: no +dir= given");
            $fatal(1);
        end
        if (!$value$plusargs("n=%d", n_cross) || n_cross < 3 || n_cross > MAXN - 1) begin
            $display("seed_path_tb: bad +n=");
            $fatal(1);
        end
        $readmemh({dir, "/codes.hex"}, codes, 0, n_cross - 1);
        $readmemh({dir, "/below.hex"}, belows, 0, n_cross - 1);
        $readmemh({dir, "/tower_thr.hex"}, tower_thr, 0, n_cross - 1);
        $readmemh({dir, "/misc.hex"}, misc, 0, n_cross - 1);
        $readmemh({dir, "/expect.hex"}, expected, 0, n_cross - 1);
        misc[n_cross] = 17'd0;

        repeat (7) @(posedge clk);
        rst <= 1'b0;
        wait (slot == n_cross + 2);
        @(posedge clk);
        $display("seed_path_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0)
            $fatal(1, "seed_path_tb: FAIL");
        $finish;
    end

endmodule
