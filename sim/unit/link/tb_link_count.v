// Saturating flag counts of link_count for 36 flags and for one, against a reference
`timescale 1ns / 1ps

module tb_link_count;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #5 clk = ~clk;

    // Stimulus
    // Inputs change on the falling edge. The phase runs 0 to 4 as in the array
    // timebase, so slots are three and two cycles long with xlast in phases 2 and 4.
    reg [2:0]  aph = 3'd4;
    reg        xlast = 1'b0;
    reg [35:0] flags_wide = 36'd0;
    reg        flag_one = 1'b0;

    // An xlast cycle raises the low ones flags, or draws each flag at density_last
    // per mille while ones is negative. Other cycles draw at density_other.
    integer seed;
    integer ones = -1;
    integer density_last = 0;
    integer density_other = 0;

    function [35:0] random_flags;
        input integer density;
        integer b;
        begin
            random_flags = 36'd0;
            for (b = 0; b < 36; b = b + 1)
                random_flags[b] = ($unsigned($random(seed)) % 1000) < density;
        end
    endfunction

    integer slot_length = 0;
    integer slots_of [0:3];
    event   slot_end;

    initial begin
        slots_of[2] = 0;
        slots_of[3] = 0;
    end

    always @(negedge clk) begin
        aph   = (aph == 3'd4) ? 3'd0 : aph + 3'd1;
        xlast = aph == 3'd2 || aph == 3'd4;
        slot_length = slot_length + 1;

        if (xlast && ones >= 0) begin
            flags_wide = (ones >= 36) ? {36{1'b1}} : (36'd1 << ones) - 36'd1;
            flag_one   = ones > 0;
        end else begin
            flags_wide = random_flags(xlast ? density_last : density_other);
            flag_one   = ($unsigned($random(seed)) % 1000) < (xlast ? density_last : density_other);
        end

        if (xlast) begin
            if (slot_length == 2 || slot_length == 3)
                slots_of[slot_length] = slots_of[slot_length] + 1;
            slot_length = 0;
            -> slot_end;
        end
    end

    // Units under test
    link_count_check #(.N(36)) u_wide (
        .clk   (clk),
        .rst   (rst),
        .xlast (xlast),
        .flags (flags_wide)
    );

    link_count_check #(.N(1)) u_one (
        .clk   (clk),
        .rst   (rst),
        .xlast (xlast),
        .flags (flag_one)
    );

    // Sequence helpers
    task slots;
        input integer n;
        repeat (n) @(slot_end);
    endtask

    task traffic;
        input integer n;
        integer k;
        begin
            ones = -1;
            for (k = 0; k < n; k = k + 50) begin
                case ($unsigned($random(seed)) % 6)
                    0: density_last = 0;
                    1: density_last = 20;
                    2: density_last = 100;
                    3: density_last = 500;
                    4: density_last = 900;
                    default: density_last = 1000;
                endcase
                density_other = $unsigned($random(seed)) % 1001;
                slots(50);
            end
        end
    endtask

    // Reset asserted a given number of edges (at least one) after the end of an xlast
    // cycle, at a random point of the cycle, and held for a given number of edges.
    // Both ends keep at least 0.5 ns from a rising edge, so the order against the
    // clock is never a race.
    real assert_at, release_at;

    task reset_after;
        input integer edges;
        input integer hold;
        begin
            repeat (edges) @(posedge clk);
            assert_at = 0.5 + ($unsigned($random(seed)) % 8000) / 1000.0;
            #(assert_at) rst = 1'b1;
            if (hold == 0) begin
                release_at = assert_at + 0.3 + ($unsigned($random(seed)) % 1000) / 1000.0 *
                             (9.2 - assert_at);
                #(release_at - assert_at) rst = 1'b0;
            end else begin
                repeat (hold) @(posedge clk);
                release_at = 0.5 + ($unsigned($random(seed)) % 9000) / 1000.0;
                #(release_at) rst = 1'b0;
            end
        end
    endtask

    task random_reset;
        begin
            slots($unsigned($random(seed)) % 4 + 1);
            reset_after($unsigned($random(seed)) % 4 + 1, $unsigned($random(seed)) % 5);
        end
    endtask

    // Reset asserted just after a full slot is taken and released in an xlast cycle
    // with every flag raised, so the first edge after the reset takes a full slot
    task release_in_last;
        begin
            ones = 36;
            slots(1);
            @(posedge clk) #2 rst = 1'b1;
            slots(2);
            #1 rst = 1'b0;
            slots(1);
            ones = -1;
        end
    endtask

    integer k, stage, errors = 0;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;

        // Traffic from reset
        repeat (3) @(posedge clk);
        #3 rst = 1'b0;
        traffic(3000);

        // Flags outside xlast only
        density_last  = 0;
        density_other = 1000;
        slots(300);

        // Resets with a slot in each step of the count, and after it
        for (k = 0; k < 8; k = k + 1)
            for (stage = 1; stage <= 5; stage = stage + 1) begin
                traffic(50);
                ones = 36;
                slots(1);
                ones = -1;
                reset_after(stage, k % 3);
            end

        for (k = 0; k < 4; k = k + 1) begin
            traffic(50);
            release_in_last;
        end

        for (k = 0; k < 40; k = k + 1) begin
            traffic(50);
            random_reset;
        end

        // Wide count to the top: 1,820 full slots give 65,520, then 15 flags land
        // exactly on 0xFFFF and one more must hold it there
        ones = 0;
        slots(1);
        reset_after(1, 1);
        slots(2);
        ones = 36;
        slots(1820);
        ones = 15;
        slots(1);
        ones = 1;
        slots(1);
        ones = 36;
        slots(10);
        traffic(500);

        // Single-flag count to the top, then traffic and resets there
        ones = 36;
        slots(65535);
        traffic(500);
        reset_after(2, 1);
        traffic(1000);
        for (k = 0; k < 10; k = k + 1) begin
            ones = 36;
            slots(2000);
            traffic(50);
            random_reset;
        end
        traffic(500);

        slots(2);
        $display("slots of two cycles %0d, of three cycles %0d", slots_of[2], slots_of[3]);
        errors = u_wide.report(0) + u_one.report(0);
        if (slots_of[2] < 1000 || slots_of[3] < 1000 || slots_of[2] - slots_of[3] > 1 ||
            slots_of[3] - slots_of[2] > 1) begin
            errors = errors + 1;
            $display("FAIL the slot pattern is not three, two, three, two");
        end

        if (errors == 0)
            $display("PASS tb_link_count");
        else
            $display("FAIL tb_link_count: %0d errors", errors);
        $finish;
    end

endmodule

// One counter with its reference and checks
module link_count_check #(
    parameter integer N = 36
) (
    input wire         clk,
    input wire         rst,
    input wire         xlast,
    input wire [N-1:0] flags
);

    wire [15:0] count;

    link_count #(.N(N)) u_count (
        .clk   (clk),
        .rst   (rst),
        .xlast (xlast),
        .flags (flags),
        .count (count)
    );

    function integer saturate;
        input integer value;
        saturate = (value > 65535) ? 65535 : value;
    endfunction

    // Reference
    // A slot is taken at the edge that ends its xlast cycle and must be in count from
    // the fourth cycle after that one, which begins three edges after the take. newest,
    // older and oldest are the takes at the last three edges, so count may hold either
    // settled or settled with them.
    integer settled = 0, newest = 0, older = 0, oldest = 0, raised, b;
    reg     in_reset = 1'b0;

    integer takes = 0, full_takes = 0, ignored = 0, exact_top = 0, over_top = 0;
    integer at_top = 0, resets = 0, in_flight = 0, top_resets = 0, first_takes = 0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            if (!in_reset) begin
                resets = resets + 1;
                if (newest + older + oldest != 0)
                    in_flight = in_flight + 1;
                if (count === 16'hFFFF)
                    top_resets = top_resets + 1;
            end
            in_reset = 1'b1;
            settled  = 0;
            newest   = 0;
            older    = 0;
            oldest   = 0;
        end else begin
            if (oldest != 0) begin
                if (settled == 65535)
                    at_top = at_top + 1;
                else if (settled + oldest == 65535)
                    exact_top = exact_top + 1;
                else if (settled + oldest > 65535)
                    over_top = over_top + 1;
            end
            settled = saturate(settled + oldest);
            oldest  = older;
            older   = newest;

            raised = 0;
            for (b = 0; b < N; b = b + 1)
                raised = raised + flags[b];
            newest = xlast ? raised : 0;

            if (xlast && raised != 0) begin
                takes = takes + 1;
                if (in_reset)
                    first_takes = first_takes + 1;
            end
            if (xlast && raised == N)
                full_takes = full_takes + 1;
            if (!xlast && raised != 0)
                ignored = ignored + 1;
            in_reset = 1'b0;
        end

    // Checks in the middle of every cycle
    integer checks = 0, top_checks = 0, errors = 0;
    integer allowed;
    reg [15:0] last_count = 16'd0;

    always @(negedge clk) begin
        checks  = checks + 1;
        allowed = saturate(settled + newest + older + oldest);
        if (count === 16'hFFFF)
            top_checks = top_checks + 1;
        if ((count !== settled[15:0] && count !== allowed[15:0]) ||
            (count < last_count && !rst)) begin
            errors = errors + 1;
            if (errors <= 10)
                $display("FAIL at %0t N=%0d: count %0d, want %0d or %0d, before %0d",
                         $time, N, count, settled, allowed, last_count);
        end
        last_count = rst ? 16'd0 : count;
    end

    // The reset clears count at once, without an edge
    always @(posedge rst) begin
        #0.1;
        last_count = 16'd0;
        if (count !== 16'd0) begin
            errors = errors + 1;
            if (errors <= 10)
                $display("FAIL at %0t N=%0d: count %0d just after reset", $time, N, count);
        end
    end

    // Summary, failing when the run missed a case it should cover
    function integer report;
        input dummy;
        begin
            $display("N=%0d: %0d cycles checked, %0d at 0xFFFF, %0d slots with flags (%0d full), %0d other cycles with flags",
                     N, checks, top_checks, takes, full_takes, ignored);
            $display("N=%0d: adds onto 0xFFFF exactly %0d, past it %0d, at it %0d",
                     N, exact_top, over_top, at_top);
            $display("N=%0d: %0d resets, %0d with an addition in flight, %0d at 0xFFFF, %0d takes in the first cycle after",
                     N, resets, in_flight, top_resets, first_takes);
            $display("N=%0d: %0d count errors", N, errors);
            report = errors;
            if (exact_top < 1 || (N > 1 && over_top < 1) || at_top < 100 || in_flight < 16 ||
                top_resets < 1 || first_takes < 4 || ignored < 1000 || top_checks < 1000) begin
                report = report + 1;
                $display("FAIL N=%0d: the run did not cover the cases it should", N);
            end
        end
    endfunction

endmodule
