// Output serializer of one pair: each crossing's 12-bit frame (start, d0 to d9, stop)
// leaves as three 4-bit words on an ODDRX2F, D0 first, word c held during link cycle
// c. The gearbox takes a word at the end of its cycle, so the start bit leaves with
// link cycle 2 (16.7 ns into the crossing with the simulation model). While the link
// domain is not running the serializer keeps its own cycle count and sends whatever
// the ring holds, which is then the idle frame. On quiet it ends the frame under way,
// sends zeros from the next frame boundary on and answers with silent.
module out_tx (
    input  wire       clk,
    input  wire       eclk,
    input  wire       rst,
    input  wire       gear_rst,
    input  wire       quiet,
    input  wire       lrun,
    input  wire [1:0] lcyc,
    input  wire [9:0] word,
    output reg        silent,
    output wire       pin
);

    // Link cycle
    // The own count follows the link timebase during reset, so that a later change of
    // lrun never moves the frame boundary and cuts a frame.
    reg  [1:0] own_cyc;
    wire [1:0] cyc = lrun ? lcyc : own_cyc;

    always @(posedge clk)
        if (rst)
            own_cyc <= (lcyc == 2'd2) ? 2'd0 : lcyc + 2'd1;
        else
            own_cyc <= (cyc == 2'd2) ? 2'd0 : cyc + 2'd1;

    // Words, bit 0 first on the wire
    wire [11:0] bits = quiet ? 12'd0 : {1'b0, word, 1'b1};

    reg [3:0] nibble;
    reg [7:0] rest;

    always @(posedge clk or posedge rst)
        if (rst) begin
            nibble <= 4'd0;
            rest   <= 8'd0;
            silent <= 1'b0;
        end else if (cyc == 2'd2) begin
            nibble <= bits[3:0];
            rest   <= bits[11:4];
            silent <= quiet;
        end else if (cyc == 2'd0) begin
            nibble <= rest[3:0];
        end else begin
            nibble <= rest[7:4];
        end

    ODDRX2F u_oddr (
        .SCLK (clk),
        .ECLK (eclk),
        .RST  (gear_rst),
        .D0   (nibble[0]),
        .D1   (nibble[1]),
        .D2   (nibble[2]),
        .D3   (nibble[3]),
        .Q    (pin)
    );

endmodule
