// Ring read tag against the array timebase: the registered tag must equal
// xnum + 1 - read_offset in every xlast cycle, through starts, restarts and resets
`timescale 1ps / 1fs

module tb_ring_tag;

    // Array clock and c40_a from one VCO, sharing a rising edge every 50 ns. The bunch
    // domain's even crossings begin at offset + k x 50 ns, so offset picks whether the
    // shared edge starts even or odd crossings, and adds a PLL phase error.
    reg  clk = 1'b0;
    reg  c40 = 1'b0;
    real offset = 0.0;

    always #5000 clk = ~clk;
    always #12500 c40 = ~c40;

    // Start toggles on the bunch-clock edge that begins an even crossing
    reg        start_t = 1'b0;
    reg [11:0] start_xcnt = 12'd0;
    reg [11:0] start_bcn = 12'd0;
    real       launch;

    task send_start;
        input [11:0] xcnt;
        begin
            launch = offset + 50000.0 * $ceil(($realtime - offset) / 50000.0 + 0.5);
            #(launch - $realtime);
            start_t    = ~start_t;
            start_xcnt = xcnt;
            start_bcn  = xcnt;
        end
    endtask

    reg         rst = 1'b1;
    wire [2:0]  aph;
    wire        xstart, xlast, xlast_next, arun;
    wire [11:0] xnum, xnum_next, bcn;

    array_timebase u_time (
        .clk        (clk),
        .rst        (rst),
        .c40        (c40),
        .start_t    (start_t),
        .start_xcnt (start_xcnt),
        .start_bcn  (start_bcn),
        .aph        (aph),
        .xstart     (xstart),
        .xlast      (xlast),
        .xlast_next (xlast_next),
        .xnum       (xnum),
        .xnum_next  (xnum_next),
        .bcn        (bcn),
        .arun       (arun)
    );

    // Read offset loaded at slot edges, as cfg_sync does with load_f = xlast
    reg [2:0] read_offset = 3'd6;
    reg [2:0] offset_next = 3'd6;

    always @(posedge clk)
        if (xlast)
            read_offset <= offset_next;

    // The ring reads the crossing number and the slot end from copies loaded with
    // xnum_next and xlast_next, as in tau_top, which must equal xnum and xlast in
    // every cycle
    wire [3:0] xnum_copy;
    wire       xlast_copy;

    copy_reg #(.W(4)) u_xnum_copy (.clk(clk), .d(xnum_next[3:0]), .q(xnum_copy));
    copy_reg u_xlast_copy (.clk(clk), .d(xlast_next), .q(xlast_copy));

    // The ring's write side is idle, the read tag is what is checked
    wire [9:0] word;
    wire       ok, tag_error;

    link_ring u_ring (
        .clk_l       (1'b0),
        .we          (1'b0),
        .waddr       (3'd0),
        .wdata       (15'd0),
        .clk_a       (clk),
        .rst_a       (rst),
        .arun        (arun),
        .xlast       (xlast_copy),
        .xnum_low    (xnum_copy),
        .read_offset (read_offset),
        .word        (word),
        .ok          (ok),
        .tag_error   (tag_error)
    );

    // Check in the middle of every cycle
    integer   loads = 0, stale = 0, short_slots = 0, starts_seen = 0;
    integer   slot_length = 0;
    reg [3:0] want;

    integer copy_errors = 0;

    always @(negedge clk)
        if (!rst) begin
            if (xnum_copy !== xnum[3:0] || xlast_copy !== xlast)
                copy_errors = copy_errors + 1;
            slot_length = xstart ? 1 : slot_length + 1;
            if (xlast) begin
                want = xnum[3:0] + 4'd1 - {1'b0, read_offset};
                loads = loads + 1;
                if (slot_length == 2)
                    short_slots = short_slots + 1;
                if (u_ring.read_tag !== want) begin
                    stale = stale + 1;
                    if (stale <= 5)
                        $display("FAIL at %0t: aph %0d xnum %0d offset %0d tag %0d, want %0d",
                                 $time, aph, xnum, read_offset, u_ring.read_tag, want);
                end
            end
        end

    always @(posedge clk)
        if (u_time.start_seen)
            starts_seen = starts_seen + 1;

    integer k, errors = 0;

    task run_phase;
        input real set_offset;
        begin
            rst = 1'b1;
            #100000;
            offset = set_offset;
            #50000;
            rst = 1'b0;
            #300000;
            send_start(12'd100);
            #2000000;

            // a start while running, onto another count
            send_start(12'd2001);
            #1000000;

            // offset changes at random slots
            for (k = 0; k < 40; k = k + 1) begin
                #($urandom_range(20, 200) * 1000);
                offset_next = $urandom_range(0, 7);
            end

            // a reset in mid-run, then the start again
            #3333;
            rst = 1'b1;
            #47000;
            rst = 1'b0;
            #200000;
            send_start(12'd4094);
            #2000000;
        end
    endtask

    initial begin
        run_phase(0.0);
        run_phase(25000.0);
        run_phase(2500.0);
        run_phase(47500.0);
        $display("%0d loads checked, %0d in two-cycle slots, %0d starts, %0d stale tags",
                 loads, short_slots, starts_seen, stale);
        $display("%0d cycles with a copy unequal to xnum or xlast", copy_errors);
        if (stale != 0 || copy_errors != 0)
            errors = errors + 1;
        if (starts_seen != 12 || short_slots < 600 || loads < 1200) begin
            errors = errors + 1;
            $display("FAIL the run did not cover the starts and slots it should");
        end
        if (errors == 0)
            $display("PASS tb_ring_tag");
        else
            $display("FAIL tb_ring_tag: %0d errors", errors);
        $finish;
    end

endmodule
