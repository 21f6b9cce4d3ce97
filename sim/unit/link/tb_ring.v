// Ring testbench: writes on the receiver's schedule, reads at the array's slot ends,
// over the whole phase range between the link and array PLLs
`timescale 1ps / 1fs

module tb_ring;

    localparam real LINK_HALF  = 25000.0 / 6.0;
    localparam real ARRAY_HALF = 5000.0;

    // Phase of the array crossings against the link crossings, lag of the link clock
    // behind c40_l, and the time the current setting starts from
    real phase = 0.0;
    real lag = 200.0;
    real base = 0.0;

    // Edges are placed from the current setting, so a new setting takes over at once.
    // Link cycle j starts at base + lag + j x 25/3 ns, array cycle i at
    // base + phase + i x 10 ns, so link and array crossing 0 start together at phase 0.
    reg clk_l = 1'b0;
    reg clk_a = 1'b0;
    integer next_l, next_a;

    initial
        forever begin
            next_l = $rtoi(($realtime - base - lag) / LINK_HALF + 1000000.0) - 1000000 + 1;
            if (base + lag + next_l * LINK_HALF - $realtime < 1.0)
                next_l = next_l + 1;
            #(base + lag + next_l * LINK_HALF - $realtime);
            clk_l = next_l % 2 == 0;
        end

    initial
        forever begin
            next_a = $rtoi(($realtime - base - phase) / ARRAY_HALF + 1000000.0) - 1000000 + 1;
            if (base + phase + next_a * ARRAY_HALF - $realtime < 1.0)
                next_a = next_a + 1;
            #(base + phase + next_a * ARRAY_HALF - $realtime);
            clk_a = next_a % 2 == 0;
        end

    // Link side: the frame of crossing n, tag n - 1 - offset, is written at the edge that
    // ends link cycle 2 of crossing n + 1. A frame complete only a crossing later is
    // written as one with the next higher offset.
    integer    link_cycle = 0;
    reg [2:0]  we = 3'd0;
    reg [8:0]  waddr = 9'd0;
    reg [44:0] wdata = 45'd0;
    integer    o, tag_l;
    reg        write_invalid = 1'b0;

    function [9:0] data_of;
        input integer t;
        begin
            data_of = (t * 37 + 5) & 10'h3FF;
        end
    endfunction

    always @(negedge clk_l) begin
        link_cycle = $rtoi(($realtime - base - lag) / (2.0 * LINK_HALF) + 1000000.0) - 1000000;
        for (o = 0; o < 3; o = o + 1) begin
            we[o] <= link_cycle % 3 == 2;
            tag_l = link_cycle / 3 - 2 - o;
            waddr[3*o +: 3]  <= tag_l[2:0];
            wdata[15*o +: 15] <= write_invalid ? {1'b0, tag_l[3:0], 10'd0}
                                               : {1'b1, tag_l[3:0], data_of(tag_l)};
        end
    end


    // Array side: five cycles per two crossings
    reg         rst_a = 1'b1;
    reg         arun = 1'b0;
    reg  [2:0]  read_offset = 3'd6;
    integer     array_cycle = 0;
    wire [2:0]  aph = array_cycle % 5;
    wire        xlast = aph == 3'd2 || aph == 3'd4;
    wire [11:0] xnum_a = 2 * (array_cycle / 5) + (aph >= 3'd3 ? 1 : 0);

    always @(posedge clk_a)
        array_cycle <= $rtoi(($realtime - base - phase) / (2.0 * ARRAY_HALF) + 1000000.5) - 1000000;

    wire [29:0] word;
    wire [2:0]  ok, tag_error;

    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : g_ring
            link_ring u_ring (
                .clk_l(clk_l), .we(we[g]), .waddr(waddr[3*g +: 3]), .wdata(wdata[15*g +: 15]),
                .clk_a(clk_a), .rst_a(rst_a), .arun(arun), .xlast(xlast),
                .xnum_low(xnum_a[3:0]), .read_offset(read_offset),
                .word(word[10*g +: 10]), .ok(ok[g]), .tag_error(tag_error[g])
            );
        end
    endgenerate

    // In the last cycle of slot X every ring presents tag X - offset
    integer errors = 0, checks = 0, missed = 0, wrong = 0, slots_checked = 0;
    integer tag_errors = 0, ok_seen = 0;
    integer want;

    always @(negedge clk_a)
        if (arun && xlast && xnum_a >= 14 && array_cycle >= 0) begin
            want = xnum_a - read_offset;
            slots_checked = slots_checked + 1;
            for (o = 0; o < 3; o = o + 1) begin
                if (tag_error[o])
                    tag_errors = tag_errors + 1;
                if (ok[o])
                    ok_seen = ok_seen + 1;
                if (tag_error[o] && (ok[o] || word[10*o +: 10] != 10'd0))
                    wrong = wrong + 1;
                if (!ok[o])
                    missed = missed + 1;
                else if (word[10*o +: 10] != data_of(want))
                    wrong = wrong + 1;
            end
        end

    task run_setting;
        input real set_phase;
        input real set_lag;
        input [2:0] set_offset;
        output integer set_missed;
        begin
            rst_a = 1'b1;
            arun  = 1'b0;
            #100000;
            base        = 100000.0 * $rtoi($realtime / 100000.0 + 2.0);
            phase       = set_phase;
            lag         = set_lag;
            read_offset = set_offset;
            #(base - $realtime + 1.0);
            missed = 0;
            wrong  = 0;
            #60000;
            rst_a = 1'b0;
            arun  = 1'b1;
            #1000000;
            set_missed = missed;
            checks = checks + 1;
            if (wrong != 0) begin
                errors = errors + 1;
                $display("FAIL phase %0.1f ns, lag %0.1f ns, offset %0d: %0d wrong words with ok",
                         set_phase / 1000.0, set_lag / 1000.0, set_offset, wrong);
            end
        end
    endtask

    integer p, m, short_fail;
    real    set_phase;

    initial begin
        short_fail = 0;
        for (p = -31; p <= 31; p = p + 1) begin
            set_phase = p * 400.0;
            run_setting(set_phase, 200.0, 3'd6, m);
            if (m != 0) begin
                errors = errors + 1;
                $display("FAIL phase %0.1f ns, offset 6: %0d words missed", set_phase / 1000.0, m);
            end
            run_setting(set_phase, 4000.0, 3'd6, m);
            if (m != 0) begin
                errors = errors + 1;
                $display("FAIL phase %0.1f ns, lag 4 ns, offset 6: %0d words missed",
                         set_phase / 1000.0, m);
            end
            run_setting(set_phase, 2000.0, 3'd7, m);
            if (m != 0) begin
                errors = errors + 1;
                $display("FAIL phase %0.1f ns, offset 7: %0d words missed", set_phase / 1000.0, m);
            end
            run_setting(set_phase, 200.0, 3'd5, m);
            if (m != 0)
                short_fail = short_fail + 1;
        end

        // A read offset of 5 reads before the latest writes over part of the phase range,
        // and the tags turn those reads into misses, never into wrong words.
        $display("offset 5 missed words at %0d of 63 phases", short_fail);
        if (short_fail == 0 || short_fail == 63) begin
            errors = errors + 1;
            $display("FAIL offset 5 should miss over part of the range");
        end

        // Stale slots read with offset 5 show up as tag errors
        tag_errors = 0;
        run_setting(-10000.0, 200.0, 3'd5, m);
        $display("offset 5 at -10 ns: %0d misses, %0d tag errors", m, tag_errors);
        if (tag_errors == 0 || tag_errors != m) begin
            errors = errors + 1;
            $display("FAIL a stale slot must give a tag error");
        end

        // Invalid frames give no data and no tag error
        write_invalid = 1'b1;
        tag_errors = 0;
        ok_seen = 0;
        run_setting(3000.0, 200.0, 3'd6, m);
        $display("invalid frames: %0d ok, %0d tag errors", ok_seen, tag_errors);
        if (ok_seen != 0 || tag_errors != 0) begin
            errors = errors + 1;
            $display("FAIL invalid frames must read as not ok without a tag error");
        end
        $display("%0d settings, %0d slots checked", checks, slots_checked);
        if (errors == 0)
            $display("PASS tb_ring");
        else
            $display("FAIL tb_ring: %0d errors", errors);
        $finish;
    end

endmodule
