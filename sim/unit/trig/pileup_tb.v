// Self-checking testbench of the demultiplexer with the pile-up level against the model
`timescale 1ns / 1ps

module pileup_tb;

    parameter MAXN = 2048;

    reg [445:0] stimulus [0:MAXN-1];
    reg [634:0] expected [0:MAXN-1];
    reg [21:0]  table_words [0:47];

    integer n_cross;
    reg [1023:0] dir;

    // Clock, reset and a free-running crossing phase
    reg clk = 1'b0;
    reg rst = 1'b1;
    reg arun = 1'b0;

    always #5 clk = ~clk;

    reg [2:0] aph = 3'd0;
    wire xstart = aph == 3'd0 || aph == 3'd3;
    wire xlast  = aph == 3'd2 || aph == 3'd4;

    always @(posedge clk)
        aph <= (aph == 3'd4) ? 3'd0 : aph + 3'd1;

    // Words and settings of each crossing, changed at the end of a slot. The level goes
    // one crossing ahead, since the unit takes its copies of it at the end of a slot.
    integer slot = -1;
    reg [359:0] word = 360'd0;
    reg [35:0]  ok = 36'd0;
    reg [41:0]  edges = 42'd0;
    reg [5:0]   level = 6'd0;
    reg         enable = 1'b0;
    reg         bank = 1'b0;

    always @(posedge clk)
        if (xlast && arun) begin
            slot <= slot + 1;
            if (slot + 1 < n_cross)
                {bank, enable, edges, ok, word} <= {stimulus[slot+1][445:444], stimulus[slot+1][437:0]};
            else
                {ok, word} <= 396'd0;
            if (slot + 2 < n_cross)
                level <= stimulus[slot+2][443:438];
        end

    // Pedestal writes
    reg        ped_we = 1'b0;
    reg        ped_bank = 1'b0;
    reg [2:0]  ped_bin = 3'd0;
    reg [1:0]  ped_group = 2'd0;
    reg [15:0] ped_data = 16'd0;

    wire [575:0] code;
    wire [71:0]  below;
    wire [15:0]  parity_errors;
    wire [47:0]  pedestal;
    wire         crossing_bank;
    wire [5:0]   crossing_level;
    wire [2:0]   crossing_bin;

    demux u_demux (
        .clk_a         (clk),
        .rst_a         (rst),
        .arun          (arun),
        .xlast         (xlast),
        .word          (word),
        .ok            (ok),
        .pedestal      (pedestal),
        .code          (code),
        .below         (below),
        .parity_errors (parity_errors)
    );

    pileup_level u_pileup (
        .clk            (clk),
        .rst            (rst),
        .xlast          (xlast),
        .word           (word),
        .ok             (ok),
        .enable         (enable),
        .level          (level),
        .edges          (edges),
        .bank           (bank),
        .ped_we         (ped_we),
        .ped_bank       (ped_bank),
        .ped_bin        (ped_bin),
        .ped_group      (ped_group),
        .ped_data       (ped_data),
        .pedestal       (pedestal),
        .crossing_bank  (crossing_bank),
        .crossing_level (crossing_level),
        .crossing_bin   (crossing_bin)
    );

    // Checks
    // Crossing k's towers, pedestals, level, bin and bank are due in slot k+1 and must
    // hold for the whole slot. A tower flagged below its pedestal, or left with a zero
    // mantissa, is a zero tower. Crossings just after a change of the edges, while the
    // bin table is rewritten, are not checked.
    reg [575:0] effective;
    integer t;

    always @* begin
        effective = code;
        for (t = 0; t < 72; t = t + 1)
            if (below[t] || code[8*t +: 6] == 6'd0)
                effective[8*t +: 8] = 8'd0;
    end

    wire [633:0] got = {crossing_bank, crossing_bin, crossing_level, pedestal, effective};

    integer passed = 0;
    integer failed = 0;
    integer shown = 0;
    reg [633:0] held;
    integer k;

    always @(posedge clk)
        if (arun && slot >= 1 && slot - 1 < n_cross) begin
            k = slot - 1;
            if (xstart) begin
                held = got;
                if (!expected[k][634]) begin
                end else if (got === expected[k][633:0]) begin
                    passed = passed + 1;
                end else begin
                    failed = failed + 1;
                    if (shown < 10) begin
                        shown = shown + 1;
                        $display("crossing %0d: got bank %b bin %0d level %0d pedestals %h", k,
                                 got[633], got[632:630], got[629:624], got[623:576]);
                        $display("crossing %0d: exp bank %b bin %0d level %0d pedestals %h", k,
                                 expected[k][633], expected[k][632:630], expected[k][629:624],
                                 expected[k][623:576]);
                        if (got[575:0] !== expected[k][575:0])
                            $display("crossing %0d: towers differ: %h", k, got[575:0] ^ expected[k][575:0]);
                    end
                end
            end else if (got !== held) begin
                failed = failed + 1;
                $display("crossing %0d: outputs changed inside slot %0d", k, slot);
            end
        end

    integer w;

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("pileup_tb: no +dir= given");
            $fatal(1);
        end
        if (!$value$plusargs("n=%d", n_cross) || n_cross < 3 || n_cross > MAXN - 1) begin
            $display("pileup_tb: bad +n=");
            $fatal(1);
        end
        $readmemh({dir, "/words.hex"}, stimulus, 0, n_cross - 1);
        $readmemh({dir, "/expect.hex"}, expected, 0, n_cross - 1);
        $readmemh({dir, "/table.hex"}, table_words, 0, 47);
        level = stimulus[0][443:438];

        repeat (7) @(posedge clk);
        rst <= 1'b0;

        // both banks' tables, one word a cycle as the loader writes them
        for (w = 0; w < 48; w = w + 1) begin
            @(posedge clk);
            {ped_bank, ped_bin, ped_group, ped_data} <= table_words[w];
            ped_we <= 1'b1;
        end
        @(posedge clk);
        ped_we <= 1'b0;

        @(posedge clk) while (aph != 3'd4) @(posedge clk);
        arun <= 1'b1;
        wait (slot == n_cross + 1);
        @(posedge clk);
        $display("pileup_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0)
            $fatal(1, "pileup_tb: FAIL");
        $finish;
    end

endmodule
