// Self-checking testbench of calib_frame against the model's output frames, with a
// reset of the array domain in mid-traffic
`timescale 1ns / 1ps

module calib_frame_tb;

    parameter MAXN = 4096;
    parameter FILL = 12;
    parameter LAG  = 77;
    parameter RESET_AT = 1500;

    reg [102:0] results  [0:MAXN-1];
    reg [167:0] params   [0:MAXN-1];
    reg [40:0]  expected [0:MAXN-1];
    reg [39:0]  idle     [0:0];

    integer n_cross;
    reg [1023:0] dir;

    // Clock, reset, arun and a free-running crossing phase
    reg clk = 1'b0;
    reg rst = 1'b1;
    reg arun = 1'b0;

    always #5 clk = ~clk;

    reg [2:0] aph = 3'd0;
    wire xstart = aph == 3'd0 || aph == 3'd3;
    wire xlast  = aph == 3'd2 || aph == 3'd4;

    always @(posedge clk)
        aph <= (aph == 3'd4) ? 3'd0 : aph + 3'd1;

    // Per-crossing inputs
    integer slot = -1;
    reg [102:0] res_in = 103'd0;
    reg [167:0] par_in = 168'd0;
    reg [11:0]  bcn_in = 12'd0;
    integer     bcn_slot;

    always @(posedge clk)
        if (xlast) begin
            slot <= slot + 1;
            if (slot + 1 < n_cross) begin
                res_in   <= results[slot+1];
                par_in   <= params[slot+1];
                bcn_slot  = results[slot+1][11:0] + LAG;
                bcn_in   <= bcn_slot >= 3564 ? bcn_slot - 3564 : bcn_slot;
            end else begin
                res_in <= 103'd0;
            end
        end

    wire [39:0] frame;
    wire        fvalid;

    calib_frame #(.FILL(FILL)) dut (
        .clk        (clk),
        .rst        (rst),
        .xlast      (xlast),
        .arun       (arun),
        .res0_valid (res_in[102]),
        .res0_pos   (res_in[101:98]),
        .res0_bank  (res_in[97]),
        .res0_sh    (res_in[96:94]),
        .res0_yid   (res_in[93:76]),
        .res0_ye    (res_in[75:58]),
        .res1_valid (res_in[57]),
        .res1_pos   (res_in[56:53]),
        .res1_bank  (res_in[52]),
        .res1_sh    (res_in[51:49]),
        .res1_yid   (res_in[48:31]),
        .res1_ye    (res_in[30:13]),
        .overflow   (res_in[12]),
        .bcn        (bcn_in),
        .bcn_lag    (LAG[6:0]),
        .thr_flat   (par_in[167:72]),
        .cal_flat   (par_in[71:0]),
        .frame      (frame),
        .fvalid     (fvalid)
    );

    // Checks
    // Slot s shows the frame of crossing s-2 once FILL crossings have passed since
    // arun rose, and the idle frame before that; it holds for the whole slot.
    integer passed = 0;
    integer failed = 0;
    integer shown = 0;
    integer first_data = -1;
    integer run_from = 0;
    reg [39:0] held;
    reg        held_valid;
    integer k;

    task fail;
        input [8*64-1:0] what;
        begin
            failed = failed + 1;
            if (shown < 10) begin
                shown = shown + 1;
                $display("slot %0d: %0s: frame %h fvalid %b, crossing %0d expects %h",
                         slot, what, frame, fvalid, slot - 2, expected[slot-2][39:0]);
            end
        end
    endtask

    always @(posedge clk)
        if (!rst && slot >= 2 && slot - 2 < n_cross) begin
            k = slot - 2;
            if (xstart) begin
                held = frame;
                held_valid = fvalid;
                if (slot < run_from + FILL + 1) begin
                    if (fvalid || frame !== idle[0])
                        fail("frame before the data path has filled");
                    else
                        passed = passed + 1;
                end else if (!fvalid) begin
                    fail("idle frame while running");
                end else begin
                    if (first_data < 0)
                        first_data = slot;
                    if (!expected[k][40])
                        ;
                    else if (frame === expected[k][39:0])
                        passed = passed + 1;
                    else
                        fail("wrong frame");
                end
            end else if (frame !== held || fvalid !== held_valid) begin
                fail("frame changed inside its slot");
            end
        end else if (rst && slot >= 0) begin
            held = idle[0];
            held_valid = 1'b0;
            if (frame !== idle[0] || fvalid)
                fail("frame during reset");
        end

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("calib_frame_tb: no +dir= given");
            $fatal(1);
        end
        if (!$value$plusargs("n=%d", n_cross) || n_cross < RESET_AT + 100 || n_cross > MAXN) begin
            $display("calib_frame_tb: bad +n=");
            $fatal(1);
        end
        $readmemh({dir, "/results.hex"}, results, 0, n_cross - 1);
        $readmemh({dir, "/params.hex"}, params, 0, n_cross - 1);
        $readmemh({dir, "/expect.hex"}, expected, 0, n_cross - 1);
        $readmemh({dir, "/idle.hex"}, idle);

        repeat (7) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);
        while (!xlast) @(posedge clk);
        arun <= 1'b1;
        run_from = slot + 1;

        // reset in mid-traffic, then a fresh start
        wait (slot == RESET_AT);
        repeat (2) @(posedge clk);
        rst <= 1'b1;
        arun <= 1'b0;
        run_from = 2 * MAXN;
        repeat (13) @(posedge clk);
        rst <= 1'b0;
        repeat (9) @(posedge clk);
        while (!xlast) @(posedge clk);
        arun <= 1'b1;
        run_from = slot + 1;

        wait (slot == n_cross + 1);
        @(posedge clk);
        $display("calib_frame_tb: first data frame in slot %0d", first_data);
        $display("calib_frame_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed < n_cross / 2)
            $fatal(1, "calib_frame_tb: FAIL");
        $finish;
    end

endmodule
