// tau_clocks with the timed cell models: divider tries with the oscillator and the bunch
// clock at one frequency
`timescale 1ps/1ps
module tb_clocks;

    // Both clocks at 25.000 ns, the oscillator 3.9 ns behind the bunch clock
    reg clk_bunch = 0;
    reg clk_osc = 0;

    always #12500 clk_bunch = !clk_bunch;
    initial begin
        #3900;
        forever #12500 clk_osc = !clk_osc;
    end

    reg ref_sel = 0;
    reg pll_rst = 1;
    reg stop = 1;
    reg cdiv_rst = 1;
    reg release_fall = 0;

    wire clk_b, clk_o, eclk_l, eclk_r, clk_ll, clk_lr, clk_a, gear_rst_l, gear_rst_r;
    wire c40_l, c40_a, lock_l, lock_a;

    tau_clocks dut (
        .pin_bunch(clk_bunch), .pin_osc(clk_osc), .ref_sel(ref_sel), .pll_rst(pll_rst),
        .eclk_stop_l(stop), .eclk_stop_r(stop), .cdiv_rst_l(cdiv_rst), .cdiv_rst_r(cdiv_rst),
        .release_fall_l(release_fall), .release_fall_r(release_fall),
        .clk_b(clk_b), .clk_o(clk_o), .eclk_l(eclk_l), .eclk_r(eclk_r), .clk_ll(clk_ll),
        .clk_lr(clk_lr), .clk_a(clk_a), .gear_rst_l(gear_rst_l), .gear_rst_r(gear_rst_r),
        .c40_l(c40_l), .c40_a(c40_a), .lock_l(lock_l), .lock_a(lock_a)
    );

    integer errors = 0;

    task check(input cond, input [8*72-1:0] what);
        if (!cond) begin
            $display("FAIL %0t %0s", $time, what);
            errors = errors + 1;
        end
    endtask

    // Divider phase: in phase 0 the link clock rises just after c40_l rises, so it is
    // high 2 ns after that edge
    reg phase_l, phase_r;

    always @(posedge c40_l) begin
        #2000;
        phase_l = !clk_ll;
        phase_r = !clk_lr;
    end

    // The sequencer's steps, four oscillator cycles each, then the measure
    integer try;
    reg     last_l, last_r;
    integer flips = 0;

    task divider_try;
        begin
            @(posedge clk_osc) begin stop <= 1; cdiv_rst <= 1; end
            repeat (4) @(posedge clk_osc);
            release_fall <= !release_fall;
            repeat (4) @(posedge clk_osc);
            cdiv_rst <= 0;
            repeat (4) @(posedge clk_osc);
            stop <= 0;
            repeat (64) @(posedge clk_osc);
        end
    endtask

    initial begin
        repeat (40) @(posedge clk_osc);
        pll_rst <= 0;
        wait (lock_l && lock_a);
        repeat (40) @(posedge clk_osc);
        for (try = 0; try < 8; try = try + 1) begin
            divider_try;
            $display("try %0d: release on the %0s edge of c40_l, divider phase %0d left, %0d right",
                     try, release_fall ? "falling" : "rising", phase_l, phase_r);
            check(phase_l === phase_r, "the two sides differ after the same release");
            if (try > 0) begin
                check(phase_l !== last_l, "left divider phase repeated from the try before");
                check(phase_r !== last_r, "right divider phase repeated from the try before");
                if (phase_l !== last_l) flips = flips + 1;
            end
            last_l = phase_l;
            last_r = phase_r;
        end
        $display("%0d of 7 tries flipped the divider phase", flips);
        if (errors == 0) $display("PASS tb_clocks");
        else             $display("FAIL tb_clocks: %0d errors", errors);
        $finish;
    end

    initial begin
        #200_000_000;
        $display("FAIL tb_clocks: time limit");
        $finish;
    end

endmodule
