// Where the bunch-clock edge falls in a fast domain's crossing frame.
// The bunch domain's crossing bit is sampled on both edges of every cycle of a frame of
// CYCLES cycles, from the cycle where first is high to the one where last is high, and
// the first SAMPLES samples that still show the frame's own crossing bit are counted.
// The count leaves in Gray code, so the oscillator domain can take it bit by bit.
module phase_probe #(
    parameter CYCLES  = 3,
    parameter SAMPLES = 6
) (
    input  wire       clk,
    input  wire       bunch_bit,
    input  wire       own_bit,
    input  wire       first,
    input  wire       last,
    output reg  [2:0] position
);

    localparam WIDTH = 2 * CYCLES;

    // Samples
    // bunch_bit is asynchronous. The rising sample has a whole cycle and the falling
    // sample half a cycle to settle before the pair is taken, and the count comes one
    // cycle after that.
    reg rise_sample, fall_sample;

    always @(posedge clk)
        rise_sample <= bunch_bit;

    always @(negedge clk)
        fall_sample <= bunch_bit;

    // Frame
    // At a rising edge the two samples belong to the cycle that this edge ends, and so do
    // first, last and own_bit.
    reg [1:0]       pair;
    reg             pair_first, pair_last, pair_own;
    reg [WIDTH-3:0] frame;
    reg             own;

    initial begin
        rise_sample = 1'b0;
        fall_sample = 1'b0;
        pair        = 2'd0;
        pair_first  = 1'b0;
        pair_last   = 1'b0;
        pair_own    = 1'b0;
        frame       = {(WIDTH-2){1'b0}};
        own         = 1'b0;
        position    = 3'd0;
    end

    wire [WIDTH-1:0] frame_next = {frame, pair};
    wire             own_next   = pair_first ? pair_own : own;

    // Count, oldest sample first
    reg [2:0] count;
    integer   i;

    always @* begin
        count = 3'd0;
        for (i = 0; i < SAMPLES; i = i + 1)
            if (frame_next[WIDTH-1-i] == own_next)
                count = count + 3'd1;
    end

    always @(posedge clk) begin
        pair       <= {rise_sample, fall_sample};
        pair_first <= first;
        pair_last  <= last;
        pair_own   <= own_bit;

        frame <= frame_next[WIDTH-3:0];
        own   <= own_next;

        if (pair_last)
            position <= count ^ (count >> 1);
    end

endmodule
