// Demultiplexer testbench: every multiplexing case on every link, parity errors and
// words without ok, against an encoder and a decoder written from the format tables,
// with pedestals subtracted from the decoded towers
`timescale 1ns / 1ps

module tb_demux;

    localparam integer CROSSINGS = 820;

    // Array clock and crossing slots: five cycles per two crossings
    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg        rst = 1'b1;
    reg        arun = 1'b0;
    reg  [2:0] aph = 3'd0;
    wire       xlast = aph == 3'd2 || aph == 3'd4;

    always @(posedge clk)
        aph <= (aph == 3'd4) ? 3'd0 : aph + 3'd1;

    // Towers, words and flags per crossing
    reg [7:0] tower_a [0:CROSSINGS-1][0:35];
    reg [7:0] tower_b [0:CROSSINGS-1][0:35];
    reg [9:0] sent    [0:CROSSINGS-1][0:35];
    reg       sent_ok [0:CROSSINGS-1][0:35];
    reg [7:0] want_a  [0:CROSSINGS-1][0:35];
    reg [7:0] want_b  [0:CROSSINGS-1][0:35];
    reg [3:0] ped     [0:CROSSINGS-1][0:11];
    integer   parity_planted = 0;

    integer seed = 11;
    integer n, l;

    function [7:0] energy;
        input integer dummy;
        begin
            energy = ($random(seed) & 8'hFF) | 8'h01;
        end
    endfunction

    function [9:0] with_parity;
        input [8:0] low;
        begin
            with_parity = {^low, low};
        end
    endfunction

    // Stimulus
    // Each link takes the cases in turn, 100 crossings each: lone A, lone B, A and B
    // together, A then B, B then A, A then A two crossings on, and two stretches of
    // random towers. Every tower keeps the rule that it is never non-zero in two
    // crossings running.
    task make_towers;
        integer phase, kind;
        reg put_a, put_b;
        begin
            for (n = 0; n < CROSSINGS; n = n + 1)
                for (l = 0; l < 36; l = l + 1) begin
                    phase = n % 4;
                    kind  = (l + n / 100) % 8;
                    case (kind)
                        0: begin put_a = phase == 1; put_b = 1'b0; end
                        1: begin put_a = 1'b0; put_b = phase == 1; end
                        2: begin put_a = phase == 1; put_b = phase == 1; end
                        3: begin put_a = phase == 1; put_b = phase == 2; end
                        4: begin put_a = phase == 2; put_b = phase == 1; end
                        5: begin put_a = phase == 0 || phase == 2; put_b = 1'b0; end
                        default: begin
                            put_a = ($random(seed) & 3) == 0;
                            put_b = ($random(seed) & 3) == 0;
                        end
                    endcase
                    tower_a[n][l] = (put_a && (n == 0 || tower_a[n-1][l] == 8'd0)) ? energy(0) : 8'd0;
                    tower_b[n][l] = (put_b && (n == 0 || tower_b[n-1][l] == 8'd0)) ? energy(0) : 8'd0;
                end
        end
    endtask

    // Encoder, the four rules of the format in order
    task encode;
        reg carried_a;
        begin
            for (l = 0; l < 36; l = l + 1) begin
                carried_a = 1'b0;
                for (n = 0; n < CROSSINGS; n = n + 1) begin
                    if (tower_a[n][l] != 8'd0) begin
                        sent[n][l] = with_parity({1'b0, tower_a[n][l]});
                        carried_a = 1'b1;
                    end else if (carried_a) begin
                        if (n > 0 && tower_b[n-1][l] != 8'd0)
                            sent[n][l] = with_parity({1'b1, tower_b[n-1][l]});
                        else
                            sent[n][l] = with_parity({1'b0, tower_b[n][l]});
                        carried_a = 1'b0;
                    end else if (tower_b[n][l] != 8'd0)
                        sent[n][l] = with_parity({1'b1, tower_b[n][l]});
                    else
                        sent[n][l] = 10'd0;
                    sent_ok[n][l] = 1'b1;
                end
            end
        end
    endtask

    // Errors: a flipped bit on some words, no ok on others, never on the same word
    task spoil;
        begin
            for (n = 20; n < CROSSINGS - 20; n = n + 10) begin
                l = (n / 10) % 36;
                sent[n][l] = sent[n][l] ^ (10'd1 << ((n / 10) % 10));
                parity_planted = parity_planted + 1;
                l = (n / 10 * 7 + 3) % 36;
                sent_ok[n + 5][l] = 1'b0;
            end
        end
    endtask

    // Pedestals: none in every third crossing, otherwise any value per layer and row
    task make_pedestals;
        integer x;
        begin
            for (n = 0; n < CROSSINGS; n = n + 1)
                for (x = 0; x < 12; x = x + 1)
                    ped[n][x] = (n % 3 == 0) ? 4'd0 : $random(seed) & 4'hF;
        end
    endtask

    // A tower after its pedestal, as the tower builder sees it: zero when the
    // subtraction leaves nothing, whatever the code beside the flag
    function [7:0] effective;
        input [7:0] c;
        input       below;
        begin
            effective = (below || c[5:0] == 6'd0) ? 8'd0 : c;
        end
    endfunction

    function [8:0] subtract;
        input [7:0] c;
        input [3:0] p;
        reg   [6:0] m;
        begin
            m = {1'b0, c[5:0]} - {3'd0, (c[7:6] == 2'd0) ? p : 4'd0};
            subtract = {m[6], c[7:6], m[5:0]};
        end
    endfunction

    // Decoder from the format's table, on the words as received
    task decode;
        reg       was_a, usable, flag, next_usable, next_flag;
        reg [7:0] c, next_c;
        begin
            for (l = 0; l < 36; l = l + 1) begin
                was_a = 1'b0;
                for (n = 0; n < CROSSINGS - 1; n = n + 1) begin
                    usable      = sent_ok[n][l] && !(^sent[n][l]);
                    flag        = usable && sent[n][l][8];
                    c           = usable ? sent[n][l][7:0] : 8'd0;
                    next_usable = sent_ok[n+1][l] && !(^sent[n+1][l]);
                    next_flag   = next_usable && sent[n+1][l][8];
                    next_c      = next_usable ? sent[n+1][l][7:0] : 8'd0;
                    want_a[n][l] = 8'd0;
                    want_b[n][l] = 8'd0;
                    if (!was_a && !flag && c != 8'd0) begin
                        want_a[n][l] = c;
                        if (next_flag)
                            want_b[n][l] = next_c;
                    end else if (!was_a && flag)
                        want_b[n][l] = c;
                    else if (was_a && !flag)
                        want_b[n][l] = c;
                    was_a = !was_a && !flag && c != 8'd0;
                end
            end
        end
    endtask

    // Device under test
    reg  [359:0] word = 360'd0;
    reg  [35:0]  ok = 36'd0;
    reg  [47:0]  pedestal = 48'd0;
    wire [575:0] code;
    wire [71:0]  below;
    wire [15:0]  parity_errors;

    demux dut (
        .clk_a(clk), .rst_a(rst), .arun(arun), .xlast(xlast),
        .word(word), .ok(ok), .pedestal(pedestal), .code(code), .below(below),
        .parity_errors(parity_errors)
    );

    integer errors = 0, checks = 0;

    task check;
        input ok_in;
        input [8*48-1:0] what;
        begin
            checks = checks + 1;
            if (!ok_in) begin
                errors = errors + 1;
                if (errors < 20)
                    $display("%0t ns  FAIL %0s", $time, what);
            end
        end
    endtask

    // Words change at the edge that ends a slot, as the ring outputs do. The codes in
    // slot j + 1 are the towers of the word presented in slot j, and the pedestals of
    // crossing j come with them.
    integer slot = -1;
    integer crossing, lossless = 0, subtracted = 0, cleared = 0;
    reg [575:0] code_at_start;
    reg [71:0]  below_at_start;
    reg [8:0]   sub_a, sub_b;

    always @(posedge clk)
        if (arun) begin
            if (slot >= 1 && slot < CROSSINGS) begin
                if (aph == 3'd0 || aph == 3'd3) begin
                    code_at_start  = code;
                    below_at_start = below;
                end else
                    check(code == code_at_start && below == below_at_start, "codes hold for the whole slot");
                if (xlast) begin
                    crossing = slot - 1;
                    for (l = 0; l < 36; l = l + 1) begin
                        sub_a = subtract(want_a[crossing][l], ped[crossing][l / 3]);
                        sub_b = subtract(want_b[crossing][l], ped[crossing][l / 3]);
                        check(effective(code[16*l +: 8], below[2*l]) == effective(sub_a[7:0], sub_a[8]),
                              "tower A");
                        check(effective(code[16*l + 8 +: 8], below[2*l+1]) == effective(sub_b[7:0], sub_b[8]),
                              "tower B");
                        if (ped[crossing][l / 3] == 4'd0) begin
                            check(code[16*l +: 16] == {want_b[crossing][l], want_a[crossing][l]} &&
                                  below[2*l +: 2] == 2'd0, "towers without a pedestal");
                            if (code[16*l +: 8] == tower_a[crossing][l] &&
                                code[16*l + 8 +: 8] == tower_b[crossing][l])
                                lossless = lossless + 1;
                        end
                        if (want_a[crossing][l] != 8'd0 && want_a[crossing][l] != sub_a[7:0])
                            subtracted = subtracted + 1;
                        if (want_a[crossing][l] != 8'd0 && sub_a[8])
                            cleared = cleared + 1;
                    end
                end
            end
            if (xlast) begin
                slot = slot + 1;
                for (l = 0; l < 12; l = l + 1)
                    pedestal[4*l +: 4] <= (slot >= 1 && slot <= CROSSINGS) ? ped[slot-1][l] : 4'd0;
                for (l = 0; l < 36; l = l + 1) begin
                    word[10*l +: 10] <= (slot < CROSSINGS) ? sent[slot][l] : 10'd0;
                    ok[l]            <= (slot < CROSSINGS) ? sent_ok[slot][l] : 1'b0;
                end
            end
        end

    integer clean_pairs;

    initial begin
        make_towers;
        make_pedestals;
        encode;

        // the decoder gives back every tower while nothing is spoiled
        decode;
        clean_pairs = 0;
        for (n = 0; n < CROSSINGS - 1; n = n + 1)
            for (l = 0; l < 36; l = l + 1)
                if (want_a[n][l] == tower_a[n][l] && want_b[n][l] == tower_b[n][l])
                    clean_pairs = clean_pairs + 1;
        check(clean_pairs == (CROSSINGS - 1) * 36, "multiplexing is lossless");

        spoil;
        decode;

        repeat (4) @(posedge clk);
        rst = 1'b0;
        repeat (3) @(posedge clk);
        check(code == 576'd0 && parity_errors == 16'd0, "idle while not running");
        @(posedge clk) while (aph != 3'd4) @(posedge clk);
        arun = 1'b1;

        wait (slot == CROSSINGS + 1);
        repeat (4) @(posedge clk);
        $display("%0d tower pairs decoded equal to the towers sent without a pedestal", lossless);
        $display("%0d A towers changed by their pedestal, %0d of them below it", subtracted, cleared);
        check(subtracted > 1000 && cleared > 100, "pedestals changed towers and cleared some");
        $display("parity errors counted %0d, planted %0d", parity_errors, parity_planted);
        check(parity_errors == parity_planted, "parity errors counted");

        // stopping the array domain clears the outputs
        arun = 1'b0;
        repeat (2) @(posedge clk);
        check(code == 576'd0, "zero codes after arun falls");

        $display("%0d checks", checks);
        if (errors == 0)
            $display("PASS tb_demux");
        else
            $display("FAIL tb_demux: %0d errors", errors);
        $finish;
    end

endmodule
