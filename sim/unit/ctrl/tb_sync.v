// cfg_sync, stat_sync and stat_words: transfer, no torn copies, resend and refill after each reset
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

    // oscillator 40 MHz, fast domain 100 MHz and link domain 120 MHz, each with a
    // slight offset
    always #12.5   clk_o = !clk_o;
    always #4.9973 clk_f = !clk_f;

    reg clk_l = 0;
    reg arst_l = 1;
    always #4.16711 clk_l = !clk_l;

    wire rst_o, rst_f, rst_l;
    reset_sync u_rst_o (.clk(clk_o), .arst(arst_o), .rst(rst_o));
    reset_sync u_rst_f (.clk(clk_f), .arst(arst_f), .rst(rst_f));
    reset_sync u_rst_l (.clk(clk_l), .arst(arst_l), .rst(rst_l));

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
    wire         busy_o;

    // Owner of cfg_o, as the settings units are: the latest value asked for is taken
    // in a cycle without a copy in flight
    reg [W-1:0] cfg_next = 0;
    integer     asked = 0;
    integer     given = 0;
    wire        send_o = asked != given && !busy_o;

    always @(posedge clk_o)
        if (send_o) begin
            cfg_o <= cfg_next;
            given <= asked;
        end

    task set_cfg(input [W-1:0] v);
        begin
            cfg_next <= v;
            asked    <= asked + 1;
        end
    endtask

    cfg_sync #(.W(W)) u_cfg (
        .clk_o(clk_o), .rst_o(rst_o), .cfg_o(cfg_o), .send_o(send_o), .busy_o(busy_o),
        .clk_f(clk_f), .rst_f(rst_f), .load_f(load_f),
        .cfg_f(cfg_f), .cfg_valid_f(cfg_valid_f)
    );

    stat_sync #(.W(W)) u_stat (
        .clk_f(clk_f), .rst_f(rst_f), .stat_f(stat_f),
        .clk_o(clk_o), .rst_o(rst_o), .stat_o(stat_o), .stat_fresh_o(stat_fresh_o)
    );

    // Status words: word k carries k and a count of 25-ns ticks in the link domain, so
    // a read shows where the word belongs and how old it is
    localparam WORDS     = 37;
    localparam AGE_BOUND = 204;

    reg  [9:0]          tick = 0;
    reg  [1:0]          tick_div = 0;
    reg  [16*WORDS-1:0] words_l;
    reg  [5:0]          word_addr = 0;
    wire [15:0]         word_data;
    integer             k;

    always @(posedge clk_l) begin
        tick_div <= tick_div == 2'd2 ? 2'd0 : tick_div + 2'd1;
        if (tick_div == 2'd2)
            tick <= tick + 10'd1;
    end

    always @* begin
        for (k = 0; k < WORDS; k = k + 1)
            words_l[16 * k +: 16] = {k[5:0], tick};
    end

    stat_words #(.WORDS(WORDS)) u_words (
        .clk_f(clk_l), .rst_f(rst_l), .stat_f(words_l),
        .clk_o(clk_o), .rst_o(rst_o), .rd_addr(word_addr), .rd_data(word_data)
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

    // cfg_o moves only while no copy is in flight, that is once the fast side has
    // answered the last request
    reg [W-1:0] cfg_before;
    reg         flight_before;
    integer     moves = 0;

    always @(posedge clk_o) begin
        cfg_before    = cfg_o;
        flight_before = u_cfg.req_t !== u_cfg.req_seen;
        #0.5;
        if (cfg_o !== cfg_before) begin
            moves = moves + 1;
            if (flight_before) begin
                $display("FAIL %0t configuration changed while a copy was in flight", $time);
                errors = errors + 1;
            end
        end
    end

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


    // Every word read is its own, and no older than AGE_BOUND ticks, from the first
    // complete loop after the resets on. words_check is cleared around each reset.
    reg     words_check = 0;
    integer word_reads = 0;
    integer zero_reads = 0;
    integer age_max = 0;
    integer age;

    always @(posedge clk_o) begin
        if (words_check) begin
            word_reads = word_reads + 1;
            age = (tick - word_data[9:0]) & 10'h3FF;
            if (age > age_max) age_max = age;
            if (word_data[15:10] !== word_addr || age > AGE_BOUND) begin
                $display("FAIL %0t status word %0d reads %h, age %0d ticks", $time, word_addr, word_data, age);
                errors = errors + 1;
            end
        end else if (word_data === 16'd0) begin
            zero_reads = zero_reads + 1;
        end
        word_addr <= word_addr == WORDS - 1 ? 6'd0 : word_addr + 6'd1;
    end

    // Waits until every word has come through after a reset, which must take no more
    // than one loop, then checks again
    task words_refill(input integer limit_ns);
        realtime t0;
        begin
            words_check = 0;
            t0 = $realtime;
            while (u_words.filled !== 1'b1 && $realtime - t0 < limit_ns) @(posedge clk_o);
            if (u_words.filled !== 1'b1) begin
                $display("FAIL %0t status words not refilled within %0d ns", $time, limit_ns);
                errors = errors + 1;
            end else begin
                $display("ok   status words refilled %0.0f ns after the reset", $realtime - t0);
            end
            @(posedge clk_o);
            words_check = 1;
        end
    endtask

    // Words read zero from the reset until the refill
    task words_zero(input integer cycles);
        integer c;
        begin
            words_check = 0;
            for (c = 0; c < cycles; c = c + 1) begin
                @(posedge clk_o);
                #1;
                if (word_data !== 16'd0) begin
                    $display("FAIL %0t status word %0d reads %h after a reset", $time, word_addr, word_data);
                    errors = errors + 1;
                end
            end
        end
    endtask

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
        arst_l = 0;

        // after both resets
        expect_cfg(0, 500);
        words_refill(6000);

        // changes, including one every few cycles
        for (i = 1; i < 40; i = i + 1) begin
            @(posedge clk_o) set_cfg(pattern(i));
            if (i % 8 == 0)
                expect_cfg(pattern(i), 500);
            else
                repeat (i % 5) @(posedge clk_o);
        end
        expect_cfg(pattern(39), 500);

        // fast-domain reset: cleared, then the same value again with no host write
        @(posedge clk_o) set_cfg(pattern(8'h5A));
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
        @(posedge clk_o) set_cfg(pattern(8'h33));
        #2000;
        release clk_f;
        #100 arst_f = 0;
        expect_cfg(pattern(8'h33), 600);

        // link-domain reset: the words read zero until the first loop after it
        words_check = 0;
        #3 arst_l = 1;
        repeat (3) @(posedge clk_o);
        words_zero(40);
        #500 arst_l = 0;
        words_zero(20);
        words_refill(6000);
        #20000;

        // oscillator-domain reset alone, the registers returning to a default
        words_check = 0;
        for (i = 0; i < 6; i = i + 1) begin
            #(5 + i * 3) arst_o = 1;
            @(posedge clk_o) set_cfg(pattern(8'h70 + i));
            #60 arst_o = 0;
            expect_cfg(pattern(8'h70 + i), 600);
        end
        words_refill(6000);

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

        $display("%0d configuration copies, %0d changes of the source, %0d status copies",
                 copies, moves, freshes);
        $display("%0d status word reads, oldest %0d ns (bound %0d ns), %0d zero reads in resets",
                 word_reads, age_max * 25, AGE_BOUND * 25, zero_reads);
        if (word_reads < 1000) begin
            $display("FAIL too few status word reads");
            errors = errors + 1;
        end
        if (errors == 0) $display("PASS tb_sync");
        else             $display("FAIL tb_sync: %0d errors", errors);
        $finish;
    end

endmodule
