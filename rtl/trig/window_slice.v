// One row of a seed's window, both layers, picked from the four group windows in the
// last cycle and converted to six-bit inputs. The windows of the groups {0, 1, 3, 4},
// {2, 5} and {6, 7} arrive cut at their winners, and the window of position 8 is read
// from the held codes. The seed's group and the group shifts are registered in the
// slice, so the last cycle holds only the two picks and the conversion. The cutter
// builds eight of these, each with its own copy of the pick and shift registers so that
// a select bit drives a few dozen cells, and the hierarchy is kept so that synthesis
// leaves the copies apart.
(* keep_hierarchy *)
module window_slice (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 xlast,

    // ranking cycle: the seed's position, one-hot, and the shift of each group window,
    // groups {0, 1, 3, 4}, {2, 5}, {6, 7} and 8 at 3 g
    input  wire [8:0]           seed,
    input  wire [4*3-1:0]       group_sh,

    // last cycle: group window g, layer l, column c at 8 (8 g + 4 l + c), and the held
    // codes of position 8's window with their kept flags, layer l, column c at 4 l + c
    input  wire [3*2*4*8-1:0]   group,
    input  wire [2*4*8-1:0]     last,
    input  wire [2*4-1:0]       last_kept,

    // layer l, window column c at 6 (4 l + c)
    output reg  [2*4*6-1:0]     x
);

    genvar l, c, b;

    // x = (m << 2s) >> sh, taken as the low six bits of {m, 6'b0} >> (sh + 6 - 2s) so
    // that one right shifter covers both directions. The high six bits are zero for
    // every window, because sh comes from the window's own largest energy.
    function [5:0] normalize;
        input [7:0] tower;
        input [2:0] shift;
        reg   [3:0] amount;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [11:0] aligned;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            amount = {1'b0, shift} + 4'd6 - {1'b0, tower[7:6], 1'b0};
            aligned = {tower[5:0], 6'd0} >> amount;
            normalize = aligned[5:0];
        end
    endfunction

    // The seed's group and the group shifts, in local registers. A seed in no group (an
    // empty window) picks nothing and gives zero codes.
    reg           pick0, pick1, pick8, upper;
    reg [4*3-1:0] shifts;

    always @(posedge clk) begin
        pick0  <= seed[0] | seed[1] | seed[3] | seed[4];
        pick1  <= seed[2] | seed[5];
        pick8  <= seed[8];
        upper  <= seed[6] | seed[7] | seed[8];
        shifts <= group_sh;
    end

    wire [2:0] sh = ({3{pick0}} & shifts[0 +: 3]) | ({3{pick1}} & shifts[3 +: 3]) |
                    ({3{upper & ~pick8}} & shifts[6 +: 3]) | ({3{pick8}} & shifts[9 +: 3]);

    // Stage 5: pick and convert. Each code bit is one PFUMX, whose two LUTs take the
    // groups {0, 1, 3, 4} and {2, 5} on one side and {6, 7} and 8 on the other, so that
    // the four-way pick costs two LUTs a bit and not three.

    generate
        for (l = 0; l < 2; l = l + 1) begin : layer
            for (c = 0; c < 4; c = c + 1) begin : column
                wire [7:0] code;

                for (b = 0; b < 8; b = b + 1) begin : code_bit
                    wire lower_half = (pick0 & group[8*(4*l+c) + b]) | (pick1 & group[8*(8+4*l+c) + b]);
                    wire upper_half = pick8 ? last[8*(4*l+c) + b] & last_kept[4*l+c]
                                            : group[8*(16+4*l+c) + b];

                    PFUMX u_pick (
                        .ALUT (upper_half),
                        .BLUT (lower_half),
                        .C0   (upper),
                        .Z    (code[b])
                    );
                end

                always @(posedge clk or posedge rst)
                    if (rst)
                        x[6*(4*l+c) +: 6] <= 6'd0;
                    else if (xlast)
                        x[6*(4*l+c) +: 6] <= normalize(code, sh);
            end
        end
    endgenerate

endmodule
