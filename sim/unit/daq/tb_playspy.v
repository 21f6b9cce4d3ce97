// Playback and spy unit testbench, self-checking
`timescale 1ns / 1ps

module tb_playspy;

    localparam FRAME_DELAY = 10;
    localparam OPEN        = 32'h7fffffff;

    // Live data and playback contents
    function [9:0] link_word(input integer c, input integer link);
        integer v;
        begin
            v = 1 + (c * 37 + link * 113 + (c / 8) * 7) % 1023;
            link_word = v[9:0];
        end
    endfunction

    function [9:0] pair_word(input integer c, input integer pair);
        integer v;
        begin
            v = 1 + (c * 53 + pair * 211 + 3) % 1023;
            pair_word = v[9:0];
        end
    endfunction

    function frame_valid(input integer c);
        frame_valid = c >= 0 && c % 97 != 13;
    endfunction

    function link_ok(input integer c, input integer link);
        link_ok = !(c % 251 == 17 && link == c % 36);
    endfunction

    function [9:0] play_word(input integer entry, input integer link);
        integer v;
        begin
            v = (entry * 29 + link * 71 + 5) % 1024;
            play_word = v[9:0];
        end
    endfunction

    function [9:0] idle_word(input integer pair);
        idle_word = pair == 0 ? 10'h01E : pair == 1 ? 10'h300 : pair == 2 ? 10'h207 : 10'h000;
    endfunction

    // Clocks: array 100 MHz, oscillator 40 MHz, unrelated
    reg clk_a = 1'b0;
    reg clk_o = 1'b0;

    always #5 clk_a = ~clk_a;

    initial begin
        #7.3;
        forever #12.55 clk_o = ~clk_o;
    end

    // Array timebase
    reg         rst_a = 1'b1;
    reg         arun = 1'b0;
    reg         run_block = 1'b0;
    reg [2:0]   aph = 3'd4;
    integer     acycle = -1;
    integer     crossing = -1;

    always @(posedge clk_a) begin
        acycle   <= acycle + 1;
        aph      <= aph == 3'd4 ? 3'd0 : aph + 3'd1;
        crossing <= 2 * ((acycle + 1) / 5) + (((acycle + 1) % 5) >= 3 ? 1 : 0);
    end

    always @(posedge clk_a or posedge rst_a)
        if (rst_a)
            arun <= 1'b0;
        else if (aph == 3'd4 && !run_block)
            arun <= 1'b1;

    wire        xlast = aph == 3'd2 || aph == 3'd4;
    wire [11:0] xnum  = crossing[11:0];

    reg [359:0] link_in;
    reg [35:0]  ok_in;
    reg [39:0]  frame;
    reg         fvalid;
    integer     l;

    always @* begin
        for (l = 0; l < 36; l = l + 1) begin
            link_in[10*l +: 10] = link_word(crossing, l);
            ok_in[l]            = link_ok(crossing, l);
        end
        for (l = 0; l < 4; l = l + 1)
            frame[10*l +: 10] = pair_word(crossing - FRAME_DELAY, l);
        fvalid = frame_valid(crossing - FRAME_DELAY);
    end

    // Configuration, changed at the end of a slot as the configuration copy does
    reg [1:0]  play_mode = 2'd0;
    reg [1:0]  spy_mode = 2'd0;
    reg [11:0] start_crossing = 12'd0;

    // Host ports
    reg  [15:0] host_addr = 16'd0;
    reg         host_open = 1'b1;
    reg         play_we = 1'b0;
    reg  [15:0] play_wdata = 16'd0;
    wire [15:0] play_rdata;
    wire [15:0] spy_rdata;

    wire [359:0] out_word, level_word;
    wire [35:0]  out_ok, level_ok;
    wire         spy_done;

    playspy #(.FRAME_DELAY(FRAME_DELAY)) dut (
        .clk_a          (clk_a),
        .rst_a          (rst_a),
        .arun           (arun),
        .xlast          (xlast),
        .xnum           (xnum),
        .link_word      (link_in),
        .link_ok        (ok_in),
        .frame          (frame),
        .fvalid         (fvalid),
        .out_word       (out_word),
        .out_ok         (out_ok),
        .level_word     (level_word),
        .level_ok       (level_ok),
        .play_mode      (play_mode),
        .spy_mode       (spy_mode),
        .start_crossing (start_crossing),
        .spy_done       (spy_done),
        .clk_o          (clk_o),
        .host_addr      (host_addr),
        .host_open      (host_open),
        .play_we        (play_we),
        .play_wdata     (play_wdata),
        .play_rdata     (play_rdata),
        .spy_rdata      (spy_rdata)
    );

    // Results
    integer passed = 0;
    integer failed = 0;
    integer shown = 0;
    reg     corrupt = 1'b0;

    initial corrupt = $test$plusargs("corrupt");

    task result(input ok, input [8*48-1:0] what, input integer a, input integer b);
        begin
            if (ok) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (shown < 20)
                    $display("FAIL %0s: %0d %0d", what, a, b);
                shown = shown + 1;
            end
        end
    endtask

    // Output check, every array cycle. Playback covers crossings play_from up to, not
    // including, play_until.
    integer play_from = OPEN;
    integer play_until = OPEN;
    integer played = 0;
    integer c_seen;
    integer entry;
    reg [359:0] want_word;
    reg [35:0]  want_ok;
    reg         on;

    always @(posedge clk_a) begin
        c_seen = crossing;
        on = c_seen >= play_from && c_seen < play_until;
        entry = on ? (c_seen - play_from) % 1024 : 0;
        for (l = 0; l < 36; l = l + 1) begin
            want_word[10*l +: 10] = on ? play_word(entry, l) : link_word(c_seen, l);
            want_ok[l]            = on ? 1'b1 : link_ok(c_seen, l);
        end
        if (corrupt && on && entry == 17)
            want_word[30] = ~want_word[30];
        if (c_seen >= 0) begin
            result(out_word == want_word && out_ok == want_ok, "output word at crossing",
                   c_seen, entry);
            result(level_word == want_word && level_ok == want_ok, "pile-up level word at crossing",
                   c_seen, entry);
            if (on && xlast)
                played = played + 1;
        end
    end

    // Returns 1 ns into the first cycle after slot c, where a change is first seen by
    // the design at the end of a cycle of slot c + 1
    task wait_slot_end(input integer c);
        begin
            @(posedge clk_a);
            #1;
            while (!(crossing == c && xlast)) begin
                @(posedge clk_a);
                #1;
            end
            @(posedge clk_a);
            #1;
        end
    endtask

    // Host accesses are driven 1 ns after an oscillator edge. Read data are checked two
    // cycles after the edge that takes the address, one cycle for the memory and one
    // for the group's read word.
    task host_read_check(input spy, input [15:0] a, input [9:0] want);
        begin
            @(posedge clk_o);
            #1;
            host_addr = a;
            repeat (3) @(posedge clk_o);
            #1;
            if (spy)
                result(spy_rdata == {6'd0, want}, "spy read", {16'd0, a}, {16'd0, spy_rdata});
            else
                result(play_rdata == {6'd0, want}, "playback read", {16'd0, a}, {16'd0, play_rdata});
        end
    endtask

    integer u;
    integer e;
    integer m;
    integer base;
    integer stop_at;
    integer first;
    integer c;
    reg [9:0] want10;

    initial begin
        // start-up
        repeat (30) @(posedge clk_a);
        #1;
        rst_a = 1'b0;

        // Load the playback memory while the board runs live, and check it. As the
        // VME slave does, the address is taken while host_open is high, and host_open
        // is low in the strobe cycle. Other addresses are on host_addr from the strobe
        // cycle on, which the memories must not take.
        @(posedge clk_o);
        for (u = 0; u < 37; u = u + 1)
            for (e = 0; e < 1024; e = e + 1) begin
                @(posedge clk_o);
                #1;
                host_addr  = u < 36 ? {u[5:0], e[9:0]} : {6'd40, 10'd5};
                host_open  = 1'b1;
                play_we    = 1'b0;
                @(posedge clk_o);
                #1;
                host_addr  = ~host_addr;
                host_open  = 1'b0;
                play_we    = u < 36 || e == 0;
                play_wdata = u < 36 ? {6'h2a, play_word(e, u)} : 16'h03ff;
            end
        @(posedge clk_o);
        #1;
        host_open = 1'b1;
        play_we   = 1'b0;

        // back-to-back reads, checked two cycles after the edge that takes each address
        for (m = 0; m < 36 * 1024 + 3; m = m + 1) begin
            @(posedge clk_o);
            #1;
            if (m >= 3)
                result(play_rdata == {6'd0, play_word((m - 3) % 1024, (m - 3) / 1024)},
                       "playback read", m - 3, {16'd0, play_rdata});
            if (m < 36 * 1024)
                host_addr = m[15:0];
        end
        host_read_check(1'b0, {6'd40, 10'd5}, 10'd0);
        host_read_check(1'b0, {6'd63, 10'd1023}, 10'd0);
        $display("playback memory loaded and read back at crossing %0d", crossing);

        // Playback once and spy once from the same start crossing
        base = crossing + 200;
        wait_slot_end(base);
        start_crossing = base[11:0] + 12'd100;
        play_mode      = 2'd1;
        spy_mode       = 2'd1;
        play_from  = base + 100;
        play_until = base + 100 + 1024;
        wait_slot_end(base + 600);
        result(spy_done == 1'b0, "spy done while recording", base + 600, 0);
        wait_slot_end(base + 100 + 1024 + 2);
        result(spy_done == 1'b0, "spy done before the last frames", crossing, 0);
        wait_slot_end(base + 100 + 1024 + FRAME_DELAY + 4);
        result(spy_done == 1'b1, "spy done after recording", crossing, 0);
        for (u = 0; u < 40; u = u + 1)
            for (e = 0; e < 1024; e = e + 1) begin
                c = base + 100 + e;
                want10 = u < 36 ? link_word(c, u) :
                         frame_valid(c) ? pair_word(c, u - 36) : idle_word(u - 36);
                host_read_check(1'b1, {u[5:0], e[9:0]}, want10);
            end
        host_read_check(1'b1, {6'd41, 10'd3}, 10'd0);
        $display("once: %0d crossings played, spy memory read back", played);

        // Looping playback, stopped after two and a half passes
        played = 0;
        base = crossing + 50;
        wait_slot_end(base);
        play_mode = 2'd0;
        wait_slot_end(base + 10);
        start_crossing = base[11:0] + 12'd200;
        play_mode      = 2'd2;
        play_from  = base + 200;
        play_until = OPEN;
        stop_at = base + 200 + 2560;
        wait_slot_end(stop_at);
        play_mode = 2'd0;
        play_until = stop_at + 2;
        wait_slot_end(stop_at + 100);
        result(spy_done == 1'b1, "spy done kept", crossing, 0);
        $display("looping: %0d crossings played", played);

        // Continuous spy, stopped after 1500 crossings
        base = crossing + 20;
        wait_slot_end(base);
        spy_mode = 2'd0;
        wait_slot_end(base + 5);
        start_crossing = base[11:0] + 12'd100;
        spy_mode       = 2'd2;
        wait_slot_end(base + 20);
        result(spy_done == 1'b0, "spy done cleared by a new mode", crossing, 0);
        stop_at = base + 100 + 1500;
        wait_slot_end(stop_at);
        spy_mode = 2'd0;
        wait_slot_end(stop_at + 3);
        result(spy_done == 1'b0, "spy done before the last frames", crossing, 0);
        wait_slot_end(stop_at + 1 + FRAME_DELAY + 4);
        result(spy_done == 1'b1, "spy done after a stop", crossing, 0);
        // the newest recorded crossing is stop_at + 1
        first = stop_at + 1 - 1023;
        for (u = 0; u < 40; u = u + 1)
            for (e = 0; e < 1024; e = e + 1) begin
                c = first + ((e - (first - (base + 100))) % 1024 + 1024) % 1024;
                want10 = u < 36 ? link_word(c, u) :
                         frame_valid(c) ? pair_word(c, u - 36) : idle_word(u - 36);
                host_read_check(1'b1, {u[5:0], e[9:0]}, want10);
            end
        $display("continuous: spy memory read back");

        // Array reset during looping playback: live words until the start crossing
        // comes round again, then playback from entry 0
        played = 0;
        base = crossing + 20;
        wait_slot_end(base);
        start_crossing = base[11:0] + 12'd100;
        play_mode      = 2'd2;
        play_from  = base + 100;
        play_until = OPEN;
        wait_slot_end(base + 400);
        #2;
        rst_a     = 1'b1;
        run_block = 1'b1;
        play_until = base + 400 + 1;
        repeat (50) @(posedge clk_a);
        #1;
        rst_a = 1'b0;
        repeat (20) @(posedge clk_a);
        #1;
        run_block = 1'b0;
        wait_slot_end(base + 500);
        result(spy_done == 1'b0, "spy done cleared by the reset", crossing, 0);
        play_from  = base + 100 + 4096;
        play_until = OPEN;
        wait_slot_end(base + 100 + 4096 + 300);
        $display("after reset: %0d crossings played", played);
        play_mode = 2'd0;
        play_until = crossing + 1;
        wait_slot_end(crossing + 10);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
