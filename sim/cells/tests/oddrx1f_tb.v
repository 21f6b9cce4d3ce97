// Self-test of the ODDRX1F model: D0 in the high half, D1 in the low half, no added cycle
`timescale 1ps / 1ps

module oddrx1f_tb;
    localparam integer HALF = 12500;

    reg        sclk = 1'b0;
    reg        rst = 1'b1;
    reg  [1:0] d = 2'd0;
    reg  [1:0] taken = 2'd0;
    reg        held = 1'b1;
    wire       q;
    wire       strobe;
    integer    cycles = 0;
    integer    errors = 0;

    ODDRX1F dut (.SCLK(sclk), .RST(rst), .D0(d[0]), .D1(d[1]), .Q(q));
    ODDRX1F clock_out (.SCLK(sclk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(strobe));

    always #HALF sclk = ~sclk;

    // New data just after every rising edge, as from a register on the same clock
    always @(posedge sclk) begin
        taken <= d;
        held <= rst;
        #100 d = $random;
        cycles = cycles + 1;
    end

    // Pin checked a quarter period into each half
    always @(sclk) begin
        #(HALF / 2);
        if (cycles > 2 && cycles < 400) begin
            if (rst || held ? q !== 1'b0 : q !== (sclk ? taken[0] : taken[1])) begin
                errors = errors + 1;
                if (errors < 5)
                    $display("FAIL cycle %0d, SCLK %b: Q %b, D1 D0 taken %b, RST %b", cycles, sclk, q,
                             taken, rst);
            end
            if (strobe !== ~sclk) begin
                errors = errors + 1;
                if (errors < 5)
                    $display("FAIL cycle %0d: strobe %b with SCLK %b", cycles, strobe, sclk);
            end
        end
    end

    // Reset released early, then held for a while in mid-traffic
    initial begin
        #(5 * HALF + 3000) rst = 1'b0;
        #(200 * HALF) rst = 1'b1;
        #(20 * HALF) rst = 1'b0;
        wait (cycles == 400);
        if (errors == 0)
            $display("PASS oddrx1f");
        else
            $display("FAIL oddrx1f: %0d errors", errors);
        $finish;
    end
endmodule
