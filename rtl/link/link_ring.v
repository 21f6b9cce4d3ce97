// Alignment ring of one link: eight slots of {valid, tag 4, word 10}, written by the
// receiver in the link domain and read in the array domain at a fixed crossing offset.
// The read is a distributed-RAM read registered at the end of the slot before the one
// that presents it, and the tag decides whether the word is used.
//
// Write and read times
// The receiver tags the frame of crossing n with n - 1 - o for link offset o and writes it
// at the link edge that ends cycle 2 of crossing n + w, where w is 1, or 2 for a frame
// that only ends in window n + 2 (start bit 13 bits or more into window n). Tag T is
// written at
//     tw = (T + o + w + 2) x 25 ns + d
// in the link PLL's time, where d (under one edge-clock period) is how far the link
// clock lags c40_l. The word that slot X of the array presents is registered at the
// array edge that ends slot X-1, at X x 25 ns or X x 25 ns + 5 ns in the array PLL's
// time, which is up to 12.5 ns away from the link PLL's time in either direction. With
// X = T + R for read offset R, and tr for the RAM's write-to-output time plus the
// register's setup:
//   latest write first:              (R - o - w - 2) x 25 ns - 12.5 ns > d + tr,
//                                    so R >= o + w + 3, which leaves 12.5 ns - d - tr,
//                                    about 5 ns
//   next write to the slot (tag T + 8, o = 0, w = 1) after the latest read:
//                                    (11 - R) x 25 ns + d > 17.5 ns,      so R <= 10
// With link offsets up to 2 the safe read offsets are 6 to 10 while every link with
// offset 2 has w = 1, and 7 to 10 otherwise, which in the 3-bit field leaves 6 and 7, or
// 7. Between the write and the next write to the same slot all 15 bits stay still for at
// least 4 crossings, so the asynchronous read never sees a torn slot. A change of w comes
// only with a new start bit, at an alignment or at the end of a wrap, whose frames are
// all written invalid, so a tag that is then written twice or skipped holds no valid word.
module link_ring (
    // link domain
    input  wire        clk_l,
    input  wire        we,
    input  wire [2:0]  waddr,
    input  wire [14:0] wdata,

    // array domain
    input  wire        clk_a,
    input  wire        rst_a,
    input  wire        arun,
    input  wire        xlast,
    input  wire [3:0]  xnum_low,
    input  wire [2:0]  read_offset,
    output reg  [9:0]  word,
    output reg         ok,
    output reg         tag_error
);

    // The eight slots take a 16-entry LUT RAM whose top address bit repeats the lowest,
    // so that no address input is tied to a constant, which nextpnr would route from one
    // ground net across the die.
    reg [14:0] slots [0:15];

    integer i;
    initial
        for (i = 0; i < 16; i = i + 1)
            slots[i] = 15'd0;

    always @(posedge clk_l)
        if (we)
            slots[{waddr[0], waddr}] <= wdata;

    // Read tag, registered in every ring
    // The tag is the slot of the next crossing less the read offset. The sum is formed
    // once for all rings, and each ring holds its own copy next to its RAM, so the only
    // path across the die is into that copy. The copy lags xnum by a cycle, which never
    // matters at a load: array_timebase steps xnum at the edge that ends an xlast cycle
    // (or loads it at the start, which makes the next cycle phase 3), and a slot is two
    // or three cycles long, so the cycle before an xlast cycle always belongs to the
    // same slot and already holds the new xnum. read_offset is loaded at the same slot
    // edges. tb_ring_tag checks the copy against the sum in every xlast cycle.
    wire [3:0] read_tag;

    copy_reg #(.W(4)) u_tag (
        .clk (clk_a),
        .d   (xnum_low + 4'd1 - {1'b0, read_offset}),
        .q   (read_tag)
    );

    wire [14:0] slot = slots[{read_tag[0], read_tag[2:0]}];

    always @(posedge clk_a or posedge rst_a)
        if (rst_a) begin
            word      <= 10'd0;
            ok        <= 1'b0;
            tag_error <= 1'b0;
        end else if (!arun) begin
            word      <= 10'd0;
            ok        <= 1'b0;
            tag_error <= 1'b0;
        end else if (xlast) begin
            ok        <= slot[14] && slot[13:10] == read_tag;
            tag_error <= slot[14] && slot[13:10] != read_tag;
            word      <= (slot[14] && slot[13:10] == read_tag) ? slot[9:0] : 10'd0;
        end

endmodule
