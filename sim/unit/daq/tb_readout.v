// Readout unit testbench: drives the schedule from readout_case.py and dumps the readout
`timescale 1ns / 1ps

module tb_readout;

    localparam FRAME_DELAY = 10;
    localparam FIRST_BCN   = 3000;
    localparam MAX_CMDS    = 1024;

    // Slice data, as in readout_case.py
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

    // Clocks: bunch 40 MHz, array 100 MHz, 3 ns apart
    reg clk_b = 1'b0;
    reg clk_a = 1'b0;

    always #12.5 clk_b = ~clk_b;

    initial begin
        #3;
        forever #5 clk_a = ~clk_a;
    end

    // Schedule
    integer cmd_tick [0:MAX_CMDS-1];
    integer cmd_code [0:MAX_CMDS-1];
    integer cmd_a    [0:MAX_CMDS-1];
    integer cmd_b    [0:MAX_CMDS-1];
    integer cmd_c    [0:MAX_CMDS-1];
    integer cmd_d    [0:MAX_CMDS-1];
    integer ncmds;
    integer next_cmd;
    integer fd;
    integer out;
    integer got;
    reg [1023:0] path;

    initial begin
        if (!$value$plusargs("dir=%s", path)) begin
            $display("FAIL: no +dir=");
            $finish;
        end
        fd = $fopen({path, "/schedule.txt"}, "r");
        if (fd == 0) begin
            $display("FAIL: cannot open the schedule");
            $finish;
        end
        ncmds = 0;
        got = 6;
        while (got == 6 && ncmds < MAX_CMDS) begin
            got = $fscanf(fd, "%d %d %d %d %d %d\n", cmd_tick[ncmds], cmd_code[ncmds],
                          cmd_a[ncmds], cmd_b[ncmds], cmd_c[ncmds], cmd_d[ncmds]);
            if (got == 6)
                ncmds = ncmds + 1;
        end
        $fclose(fd);
        out = $fopen({path, "/readout.txt"}, "w");
        if (out == 0) begin
            $display("FAIL: cannot write the dump");
            $finish;
        end
    end

    // Bunch domain: tick is the crossing of the current cycle. A reset command at tick
    // T of length L asserts its reset in the middle of cycle T and releases it at the
    // start of cycle T + L.
    integer    tick = -1;
    integer    upcoming;
    integer    bcn_next;
    integer    array_at = -1;
    integer    array_until = 20;
    integer    array_run_at = 30;
    integer    bunch_at = -1;
    integer    bunch_until = 3;
    reg        l1a = 1'b0;
    reg [14:0] cfg = 15'd1;
    reg [11:0] xcnt = 12'd0;
    reg [11:0] bcn = 12'd0;
    reg        array_early = 1'b1;
    reg        array_hold = 1'b1;
    reg        array_block = 1'b1;
    reg        bunch_early = 1'b1;
    reg        bunch_hold = 1'b1;
    reg        finished = 1'b0;
    reg        snapshot = 1'b0;

    initial next_cmd = 0;

    always @(posedge clk_b) begin
        upcoming = tick + 1;
        tick <= upcoming;
        xcnt <= upcoming[11:0];
        bcn_next = (FIRST_BCN + upcoming) % 3564;
        bcn  <= bcn_next[11:0];
        l1a  <= 1'b0;
        snapshot <= 1'b0;
        while (next_cmd < ncmds && cmd_tick[next_cmd] == upcoming) begin
            case (cmd_code[next_cmd])
                1: begin
                    l1a <= cmd_d[next_cmd] != 0;
                    cfg <= {cmd_b[next_cmd][2:0], cmd_a[next_cmd][2:0],
                            cmd_c[next_cmd][7:0], 1'b1};
                end
                2: begin
                    array_at     = upcoming;
                    array_until  = upcoming + cmd_a[next_cmd];
                    array_run_at = array_until + cmd_b[next_cmd];
                end
                3: begin
                    bunch_at    = upcoming;
                    bunch_until = upcoming + cmd_a[next_cmd];
                end
                4: snapshot <= 1'b1;
                9: finished <= 1'b1;
                default: $display("FAIL: unknown command %0d", cmd_code[next_cmd]);
            endcase
            next_cmd = next_cmd + 1;
        end
        array_hold  <= upcoming > array_at && upcoming < array_until;
        bunch_hold  <= upcoming > bunch_at && upcoming < bunch_until;
        array_block <= upcoming < array_run_at;
    end

    always @(negedge clk_b) begin
        array_early <= tick == array_at;
        bunch_early <= tick == bunch_at;
    end

    wire array_reset_req = array_early | array_hold;
    wire rst_b           = bunch_early | bunch_hold;

    // Array timebase
    reg         rst_a = 1'b1;
    reg         arun = 1'b0;
    reg [2:0]   aph = 3'd4;
    integer     acycle = -1;
    integer     crossing = -1;

    always @(posedge clk_a or posedge array_reset_req)
        if (array_reset_req) rst_a <= 1'b1;
        else                 rst_a <= 1'b0;

    always @(posedge clk_a) begin
        acycle   <= acycle + 1;
        aph      <= aph == 3'd4 ? 3'd0 : aph + 3'd1;
        crossing <= 2 * ((acycle + 1) / 5) + (((acycle + 1) % 5) >= 3 ? 1 : 0);
    end

    always @(posedge clk_a or posedge rst_a)
        if (rst_a)
            arun <= 1'b0;
        else if (array_block)
            arun <= 1'b0;
        else if (aph == 3'd4)
            arun <= 1'b1;

    wire        xlast = aph == 3'd2 || aph == 3'd4;
    wire [11:0] xnum  = crossing[11:0];

    reg [359:0] word;
    reg [35:0]  ok;
    reg [39:0]  frame;
    reg         fvalid;
    integer     l;

    always @* begin
        for (l = 0; l < 36; l = l + 1) begin
            word[10*l +: 10] = link_word(crossing, l);
            ok[l]            = link_ok(crossing, l);
        end
        for (l = 0; l < 4; l = l + 1)
            frame[10*l +: 10] = pair_word(crossing - FRAME_DELAY, l);
        fvalid = frame_valid(crossing - FRAME_DELAY);
    end

    // Device under test
    wire [61:0] status;
    wire [19:0] ro_d;
    wire        ro_dav;

    readout #(.FRAME_DELAY(FRAME_DELAY)) dut (
        .clk_a     (clk_a),
        .rst_a     (rst_a),
        .arun      (arun),
        .xlast     (xlast),
        .xnum      (xnum),
        .word      (word),
        .ok        (ok),
        .frame     (frame),
        .fvalid    (fvalid),
        .clk_b     (clk_b),
        .rst_b     (rst_b),
        .xcnt      (xcnt),
        .bcn       (bcn),
        .l1a       (l1a),
        .cfg       (cfg),
        .status    (status),
        .ro_d      (ro_d),
        .ro_dav    (ro_dav)
    );

    // Dump and checks that need no model
    reg     rst_b_seen = 1'b1;
    reg     arun_seen = 1'b0;
    integer errors = 0;
    integer peak = 0;
    integer level;
    integer bunch_assert = 0;

    always @(posedge clk_a)
        if (arun && !arun_seen)
            $fwrite(out, "U %0d\n", crossing);

    // Data entries of the event being copied when an array reset hits
    integer copied = 0;

    always @(posedge clk_a)
        if (dut.status_we)
            copied <= 0;
        else if (dut.data_we)
            copied <= copied + 1;

    always @(posedge rst_a)
        if (tick > 30)
            $fwrite(out, "P %0d\n", copied);

    always @(posedge clk_a)
        arun_seen <= arun;

    // The copy engine's room check must keep every entry write off a full data FIFO
    always @(posedge clk_a)
        if (dut.u_data.wr_en && dut.u_data.wr_full) begin
            $display("FAIL: data entry written into a full FIFO at tick %0d", tick);
            errors = errors + 1;
        end

    // Nothing is checked before the first clock edge, which applies the resets
    always @(posedge clk_b) if (tick >= 0) begin
        if (rst_b && !rst_b_seen)
            bunch_assert = tick;
        if (!rst_b && rst_b_seen && tick > 3)
            $fwrite(out, "R %0d %0d\n", bunch_assert, tick);
        rst_b_seen <= rst_b;
        if (ro_dav)
            $fwrite(out, "F %0d %05x\n", tick, ro_d);
        level = {27'd0, status[60:56]};
        if (!rst_b && level > peak)
            peak = level;
        if (!rst_b && level > 16) begin
            $display("FAIL: queue level %0d", level);
            errors = errors + 1;
        end
        if (!ro_dav && ro_d != 20'd0) begin
            $display("FAIL: readout data while data available is low at tick %0d", tick);
            errors = errors + 1;
        end
        if (rst_b && ro_dav) begin
            $display("FAIL: data available during the bunch reset at tick %0d", tick);
            errors = errors + 1;
        end
        if (snapshot)
            $fwrite(out, "Q %0d %0d %0d %0d %0d %0d\n", status[19:0], status[39:20],
                    status[55:40], status[60:56], status[61], peak);
        if (finished) begin
            $fwrite(out, "S %0d %0d %0d %0d %0d %0d\n", status[19:0], status[39:20],
                    status[55:40], status[60:56], status[61], peak);
            $fclose(out);
            if (errors != 0)
                $display("FAIL: %0d testbench errors", errors);
            else
                $display("tb_readout: simulation done at tick %0d", tick);
            $finish;
        end
    end

endmodule
