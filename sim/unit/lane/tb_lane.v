// Lane testbench: two lanes, the loader and the parameter store against the model
`timescale 1ns / 1ps

module tb_lane;

    parameter DIR = "case";
    parameter PRESETS = "rtl/lane/presets.hex";
    parameter MAP = "rtl/lane/param_map.hex";
    parameter MAX_CROSSINGS = 4096;
    parameter LATENCY = 6;

    // Clocks and resets
    reg clk_a = 1'b0;
    reg clk_o = 1'b0;
    reg rst_a = 1'b1;       // timebase, and the loader's board reset
    reg rst_lane = 1'b1;    // lanes and loader, also pulsed in mid-traffic

    always #5 clk_a = ~clk_a;
    always #12.5 clk_o = ~clk_o;

    // Array timebase: five phases per two crossings
    reg [2:0] aph = 3'd0;
    wire      xlast = aph == 3'd2 || aph == 3'd4;

    always @(posedge clk_a)
        aph <= rst_a ? 3'd0 : aph == 3'd4 ? 3'd0 : aph + 3'd1;

    // Configuration, changed at crossing boundaries like cfg_sync does
    reg       cfg_valid = 1'b0;
    reg       active_bank = 1'b0;
    reg [3:0] load_seq = 4'd0;
    reg       load_bank = 1'b0;
    reg [2:0] load_source = 3'd0;

    // Host port
    reg  [8:0]  host_addr = 9'd0;
    reg         host_we = 1'b0;
    reg  [15:0] host_wdata = 16'd0;
    wire [15:0] host_rdata;

    // Windows
    reg  [202:0] win [0:1];

    initial begin
        win[0] = 203'd0;
        win[1] = 203'd0;
    end

    // Design
    wire [2:0]  store_source;
    wire [8:0]  store_addr;
    wire [15:0] store_data;
    wire        pw_en, pw_bank, pw_step;
    wire [6:0]  pw_field;
    wire [31:0] pw_data;
    wire [95:0] thr_flat;
    wire [71:0] cal_flat;
    wire [3:0]  load_done_seq;
    wire        load_busy, swap_done, bank;

    param_store #(.PRESETS(PRESETS)) u_store (
        .clk_o(clk_o), .host_addr(host_addr), .host_we(host_we), .host_wdata(host_wdata),
        .host_rdata(host_rdata),
        .clk_a(clk_a), .rd_source(store_source), .rd_addr(store_addr), .rd_data(store_data));

    param_loader #(.MAP(MAP)) u_loader (
        .clk(clk_a), .rst(rst_lane), .rst_board(rst_a), .xlast(xlast),
        .cfg_valid(cfg_valid), .active_bank(active_bank), .load_seq(load_seq),
        .load_bank(load_bank), .load_source(load_source),
        .rd_source(store_source), .rd_addr(store_addr), .rd_data(store_data),
        .pw_en(pw_en), .pw_field(pw_field), .pw_bank(pw_bank), .pw_step(pw_step),
        .pw_data(pw_data), .thr_flat(thr_flat), .cal_flat(cal_flat),
        .load_done_seq(load_done_seq), .load_busy(load_busy), .swap_done(swap_done),
        .bank(bank));

    wire [44:0] res [0:1];

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : lanes
            wire        valid, res_bank;
            wire [3:0]  pos;
            wire [2:0]  sh;
            wire [17:0] yid, ye;

            lane u_lane (
                .clk(clk_a), .rst(rst_lane), .aph(aph),
                .win_valid(win[g][202]), .win_pos(win[g][201:198]), .win_bank({4{win[g][197]}}),
                .win_sh(win[g][196:194]), .win_x(win[g][191:0]),
                .pw_en(pw_en), .pw_field(pw_field), .pw_bank(pw_bank), .pw_step(pw_step),
                .pw_data(pw_data),
                .res_valid(valid), .res_pos(pos), .res_bank(res_bank), .res_sh(sh),
                .res_yid(yid), .res_ye(ye));

            assign res[g] = {valid, pos, res_bank, sh, yid, ye};
        end
    endgenerate

    // Biases are loaded for step 0 only, so their step-1 entries (5 and 15 of each LUT
    // RAM) would read zero anyway; filled with other values they show that the lane
    // clears the bias in step 1 itself.
    genvar fl, fn;
    generate
        for (fl = 0; fl < 2; fl = fl + 1) begin : fill_lane
            for (fn = 0; fn < 10; fn = fn + 1) begin : fill_neuron
                initial begin
                    #1;
                    lanes[fl].u_lane.neuron[fn].u_b.mem[5] = 16'h7A51 + fn[15:0];
                    lanes[fl].u_lane.neuron[fn].u_b.mem[15] = 16'h8C3E - fn[15:0];
                end
            end
            initial begin
                #1;
                lanes[fl].u_lane.u_head_bias.mem[5] = 32'h6B2D_91C4;
                lanes[fl].u_lane.u_head_bias.mem[15] = 32'h94E7_3A0F;
            end
        end
    endgenerate

    // Stimulus and expected results
    reg [15:0]  params_a [0:511];
    reg [15:0]  params_b [0:511];
    reg [15:0]  presets [0:2047];
    reg [203:0] win_file0 [0:MAX_CROSSINGS-1];
    reg [203:0] win_file1 [0:MAX_CROSSINGS-1];
    reg [47:0]  expect_file0 [0:MAX_CROSSINGS-1];
    reg [47:0]  expect_file1 [0:MAX_CROSSINGS-1];
    reg [15:0]  schedule [0:6];

    integer errors = 0;
    integer checks = 0;
    integer count, s1, s2, s3, preset, preset2, reset_slot;

    initial begin
        $readmemh({DIR, "/params_a.hex"}, params_a);
        $readmemh({DIR, "/params_b.hex"}, params_b);
        $readmemh({DIR, "/win0.hex"}, win_file0);
        $readmemh({DIR, "/win1.hex"}, win_file1);
        $readmemh({DIR, "/expect0.hex"}, expect_file0);
        $readmemh({DIR, "/expect1.hex"}, expect_file1);
        $readmemh({DIR, "/schedule.hex"}, schedule);
        $readmemh(PRESETS, presets);
        count = schedule[0];
        s1 = schedule[1];
        s2 = schedule[2];
        preset = schedule[3];
        reset_slot = schedule[4];
        s3 = schedule[5];
        preset2 = schedule[6];
    end

    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR at %0t ns: %0s", $time, what);
        end
    endtask

    // Traffic state: crossing k of the stimulus is presented in slot k
    reg     traffic = 1'b0;
    integer slot = -1;
    integer since_swap = 0;

    task next_crossing;
        begin
            @(posedge clk_a);
            while (!xlast)
                @(posedge clk_a);
        end
    endtask

    // Words 336 to 511 of a set are zero and stay so in the staging memory.
    task stage;
        input which;
        integer i;
        begin
            for (i = 0; i < 336; i = i + 1) begin
                @(posedge clk_o);
                host_addr  <= i[8:0];
                host_wdata <= which ? params_b[i] : params_a[i];
                host_we    <= 1'b1;
            end
            @(posedge clk_o);
            host_we <= 1'b0;
        end
    endtask

    task command;
        input [3:0] seq;
        input       target;
        input [2:0] source;
        begin
            next_crossing;
            load_seq    <= seq;
            load_bank   <= target;
            load_source <= source;
        end
    endtask

    task wait_done;
        input [3:0] seq;
        integer cycles;
        begin
            cycles = 0;
            while (load_done_seq != seq && cycles < 20000) begin
                @(posedge clk_a);
                cycles = cycles + 1;
            end
            if (load_done_seq != seq)
                fail("load did not complete");
        end
    endtask

    // Windows enter at crossing boundaries; the bank change comes with the same edge
    always @(posedge clk_a)
        if (xlast && traffic) begin
            slot <= slot + 1;
            if (slot + 1 < count) begin
                win[0] <= win_file0[slot + 1][202:0];
                win[1] <= win_file1[slot + 1][202:0];
            end else begin
                win[0] <= 203'd0;
                win[1] <= 203'd0;
            end
        end

    // Results: slot k holds the result of the window of slot k-6, in every cycle of it.
    // The lanes are reset for the slots after reset_slot up to reset_slot+4, so the
    // windows in flight then are lost and their slots, up to reset_slot+10, show no
    // valid result; the window of reset_slot+5 is the first one after the reset.
    integer   lane_index;
    reg [44:0] expected;
    always @(posedge clk_a)
        if (traffic && slot > reset_slot + 1 && slot <= reset_slot + 10) begin
            checks = checks + 1;
            if (res[0][44] || res[1][44])
                fail("valid result from a window lost in the reset");
        end else if (traffic && slot >= LATENCY && slot - LATENCY < count && slot != reset_slot + 1)
            for (lane_index = 0; lane_index < 2; lane_index = lane_index + 1) begin
                expected = lane_index == 0 ? expect_file0[slot - LATENCY][44:0] :
                                             expect_file1[slot - LATENCY][44:0];
                checks = checks + 1;
                if (res[lane_index] !== expected) begin
                    fail("result differs from the model");
                    if (errors <= 20)
                        $display("  lane %0d window %0d: got %h expected %h", lane_index,
                                 slot - LATENCY, res[lane_index], expected);
                end
            end

    // No unknown bit on the result port once out of reset (four-state simulators)
    always @(posedge clk_a)
        if (!rst_a && (^res[0] === 1'bx || ^res[1] === 1'bx))
            fail("unknown bit on a result port");

    // A load writes only after the active bank has been stable for eight crossings
    reg bank_seen = 1'b0;
    always @(posedge clk_a) begin
        bank_seen <= active_bank;
        if (active_bank != bank_seen)
            since_swap <= 0;
        else if (xlast)
            since_swap <= since_swap + 1;
        if (pw_en && since_swap < 8)
            fail("parameter write within eight crossings of a swap");
    end

    // A new done sequence only once the last lane write has landed: a write leaves the
    // loader with pw_en and takes LANE_WRITE_STAGES more cycles to reach the LUT RAM.
    parameter LANE_WRITE_STAGES = 2;

    reg [LANE_WRITE_STAGES:1] pw_en_history = 0;
    reg [3:0]                 done_seen = 4'd0;

    always @(posedge clk_a) begin
        pw_en_history <= {pw_en_history, pw_en};
        done_seen <= load_done_seq;
        if (load_done_seq != done_seen && (pw_en || |pw_en_history))
            fail("load done before its last lane write landed");
    end

    // Thresholds and calibration of a bank against a parameter image
    task check_thr_cal;
        input       b;
        input [2:0] src;   // 0 set A, 1 set B, 4 to 7 preset 0 to 3
        integer q;
        reg [15:0] word;
        begin
            for (q = 0; q < 6; q = q + 1) begin
                word = src == 0 ? params_a[326 + q] : src == 1 ? params_b[326 + q] :
                       presets[512 * src[1:0] + 326 + q];
                if (q < 3 && thr_flat[16*(3*b + q) +: 16] !== word)
                    fail("threshold differs from the set loaded");
                if (q >= 3 && cal_flat[12*(3*b + q - 3) +: 12] !== word[11:0])
                    fail("calibration factor differs from the set loaded");
            end
        end
    endtask

    // Lane and loader reset in mid-traffic, during the load of the next preset into bank 1
    always @(posedge clk_a)
        if (xlast && traffic) begin
            if (slot == reset_slot)
                rst_lane <= 1'b1;
            if (slot == reset_slot + 4)
                rst_lane <= 1'b0;
        end

    integer idle;
    initial begin
        repeat (20) @(posedge clk_a);
        rst_a <= 1'b0;
        rst_lane <= 1'b0;
        next_crossing;
        cfg_valid <= 1'b1;

        // Set A into bank 0, set B into bank 1, both through the staging memory
        stage(1'b0);
        command(4'd1, 1'b0, 3'd0);
        wait_done(4'd1);
        stage(1'b1);
        command(4'd2, 1'b1, 3'd0);
        wait_done(4'd2);
        check_thr_cal(1'b0, 3'd0);
        check_thr_cal(1'b1, 3'd1);

        // Host read-back
        @(posedge clk_o);
        host_addr <= 9'd7;
        @(posedge clk_o);
        @(posedge clk_o);
        if (host_rdata !== params_b[7])
            fail("host read-back differs");

        // Traffic with a swap to bank 1 and a preset load into bank 0 at s1, and a swap
        // back at s2
        next_crossing;
        traffic <= 1'b1;
        while (slot < count + 8) begin
            next_crossing;
            if (slot + 1 == s1) begin
                active_bank <= 1'b1;
                load_seq    <= 4'd3;
                load_bank   <= 1'b0;
                load_source <= 3'd4 + preset[2:0];
            end
            if (slot + 1 == s2) begin
                if (load_done_seq != 4'd3)
                    fail("preset load not complete before the swap back");
                active_bank <= 1'b0;
            end
            if (slot + 1 == s2 + 20) begin
                load_seq    <= 4'd4;
                load_bank   <= 1'b1;
                load_source <= 3'd4 + preset2[2:0];
            end
            if (slot + 1 == s3) begin
                if (load_done_seq != 4'd4)
                    fail("load interrupted by the reset not complete before the swap");
                active_bank <= 1'b1;
            end
        end
        traffic <= 1'b0;
        check_thr_cal(1'b0, 3'd4 + preset[2:0]);
        check_thr_cal(1'b1, 3'd4 + preset2[2:0]);

        // The same command again does nothing
        command(4'd4, 1'b0, 3'd4);
        idle = 0;
        repeat (200) begin
            @(posedge clk_a);
            if (load_busy)
                idle = idle + 1;
        end
        if (idle != 0)
            fail("a repeated command started a load");

        $display("tb_lane: %0d result checks, %0d errors", checks, errors);
        if (errors != 0 || checks < 4 * count) begin
            $display("FAIL");
            $fatal(1, "tb_lane failed");
        end
        $display("PASS");
        $finish;
    end

endmodule
