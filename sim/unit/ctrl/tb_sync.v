// cfg_sync and stat_sync: transfer, no torn copies across load groups, resend after each reset
`timescale 1ns/1ps
module tb_sync;

    localparam W = 152;

    reg clk_o = 0;
    reg clk_f = 0;
    reg arst_o = 1;
    reg arst_f = 1;
    reg load_f = 0;
    reg [W-1:0] cfg_o = 0;
    reg [W-1:0] stat_f = 0;

    // oscillator 40 MHz, fast domain 100 MHz with a slight offset
    always #12.5   clk_o = !clk_o;
    always #4.9973 clk_f = !clk_f;

    wire rst_o, rst_f;
    reset_sync u_rst_o (.clk(clk_o), .arst(arst_o), .rst(rst_o));
    reset_sync u_rst_f (.clk(clk_f), .arst(arst_f), .rst(rst_f));

    // crossing boundary in two of every five fast cycles, as xlast
    reg [2:0] phase = 0;
    always @(posedge clk_f) begin
        phase  <= phase == 3'd4 ? 3'd0 : phase + 3'd1;
        load_f <= phase == 3'd1 || phase == 3'd3;
    end

    wire [W-1:0] cfg_f;
    wire         cfg_valid_f;
    wire [W-1:0] stat_o;
    wire         stat_fresh_o;

    cfg_sync #(.W(W)) u_cfg (
        .clk_o(clk_o), .rst_o(rst_o), .cfg_o(cfg_o),
        .clk_f(clk_f), .rst_f(rst_f), .load_f(load_f),
        .cfg_f(cfg_f), .cfg_valid_f(cfg_valid_f)
    );

    stat_sync #(.W(W)) u_stat (
        .clk_f(clk_f), .rst_f(rst_f), .stat_f(stat_f),
        .clk_o(clk_o), .rst_o(rst_o), .stat_o(stat_o), .stat_fresh_o(stat_fresh_o)
    );

    integer errors = 0;
    integer copies = 0;
    integer freshes = 0;

    // Every value is six equal bytes, so a torn copy shows up at once
    function [W-1:0] pattern(input [7:0] b);
        pattern = {(W / 8){b}};
    endfunction

    function consistent(input [W-1:0] v);
        consistent = v == pattern(v[7:0]);
    endfunction

    // cfg_f changes only at load_f, to a whole value
    reg [W-1:0] cfg_last = 0;
    reg         load_last = 0;
    always @(posedge clk_f) begin
        #0.5;
        if (cfg_f !== cfg_last && !rst_f && cfg_valid_f) begin
            copies = copies + 1;
            if (!load_last) begin
                $display("FAIL %0t configuration copied outside a crossing boundary", $time);
                errors = errors + 1;
            end
            if (consistent(cfg_f) !== 1'b1) begin
                $display("FAIL %0t torn configuration copy %h", $time, cfg_f);
                errors = errors + 1;
            end
        end
        cfg_last  = cfg_f;
        load_last = load_f;
    end

    always @(posedge clk_o)
        if (stat_fresh_o) begin
            freshes = freshes + 1;
            if (consistent(stat_o) !== 1'b1) begin
                $display("FAIL %0t torn status copy %h", $time, stat_o);
                errors = errors + 1;
            end
        end

    // status counts up in the fast domain
    always @(posedge clk_f)
        stat_f <= pattern(stat_f[7:0] + 8'd1);

    task expect_cfg(input [W-1:0] v, input integer limit_ns);
        integer t;
        begin
            t = 0;
            while (!(cfg_f === v && cfg_valid_f) && t < limit_ns) begin
                #1;
                t = t + 1;
            end
            if (t >= limit_ns) begin
                $display("FAIL %0t cfg_f %h valid %b, expected %h", $time, cfg_f, cfg_valid_f, v);
                errors = errors + 1;
            end else begin
                $display("ok   cfg_f %h after %0d ns", v, t);
            end
        end
    endtask

    integer i;
    integer t0;
    reg [7:0] seen;

    initial begin
        #100 arst_o = 0;
        #50  arst_f = 0;

        // after both resets
        expect_cfg(0, 500);

        // changes, including one every few cycles
        for (i = 1; i < 40; i = i + 1) begin
            @(posedge clk_o) cfg_o <= pattern(i);
            if (i % 8 == 0)
                expect_cfg(pattern(i), 500);
            else
                repeat (i % 5) @(posedge clk_o);
        end
        expect_cfg(pattern(39), 500);

        // fast-domain reset: cleared, then the same value again with no host write
        @(posedge clk_o) cfg_o <= pattern(8'h5A);
        expect_cfg(pattern(8'h5A), 500);
        #3 arst_f = 1;
        #40;
        if (cfg_valid_f !== 1'b0 || cfg_f !== 0) begin
            $display("FAIL fast reset did not clear the copy");
            errors = errors + 1;
        end
        #200 arst_f = 0;
        expect_cfg(pattern(8'h5A), 500);

        // fast-domain clock stopped through its reset, as in a clock loss
        #7 arst_f = 1;
        force clk_f = 1'b0;
        @(posedge clk_o) cfg_o <= pattern(8'h33);
        #2000;
        release clk_f;
        #100 arst_f = 0;
        expect_cfg(pattern(8'h33), 600);

        // oscillator-domain reset alone, the registers returning to a default
        for (i = 0; i < 6; i = i + 1) begin
            #(5 + i * 3) arst_o = 1;
            cfg_o = pattern(8'h70 + i);
            #60 arst_o = 0;
            expect_cfg(pattern(8'h70 + i), 600);
        end

        // status keeps refreshing and follows the fast domain
        t0 = freshes;
        #2000;
        if (freshes - t0 < 10) begin
            $display("FAIL status refreshed only %0d times in 2 us", freshes - t0);
            errors = errors + 1;
        end else begin
            $display("ok   status refreshed %0d times in 2 us", freshes - t0);
        end
        seen = stat_o[7:0];
        #500;
        if (stat_o[7:0] == seen) begin
            $display("FAIL status not moving");
            errors = errors + 1;
        end

        $display("%0d configuration copies, %0d status copies", copies, freshes);
        if (errors == 0) $display("PASS tb_sync");
        else             $display("FAIL tb_sync: %0d errors", errors);
        $finish;
    end

endmodule
