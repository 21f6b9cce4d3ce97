// One row of a seed's window, both layers, picked from six candidates in the last cycle
// and converted to six-bit inputs. The candidates are the window of the group
// {0, 1, 3, 4}, cut ahead at the group's winner, and the fixed windows of positions
// 2, 5, 6, 7 and 8, read from the slice's own copy of the held codes. The seed's shift
// arrives with the pick, so in the last cycle the pick only selects the codes. The
// cutter builds eight of these, each with its own copy of the pick and shift registers
// so that a select bit drives a few dozen cells, and the hierarchy is kept so that
// synthesis leaves the copies apart.
(* keep_hierarchy *)
module window_slice (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 xlast,

    // ranking cycle: the seed's position, one-hot, and its shift
    input  wire [8:0]           seed,
    input  wire [2:0]           sh_now,

    // last cycle: the group window's row, layer l, column c at 8 (4 l + c)
    input  wire [2*4*8-1:0]     group,

    // held codes, with a kept flag per tower: rows r and r+1, columns 2 to 5, at tower
    // 8 l + 4 k + c, and row r+2, all columns, at tower 6 l + c
    input  wire [2*2*4*8-1:0]   upper,
    input  wire [2*2*4-1:0]     upper_kept,
    input  wire [2*6*8-1:0]     lower,
    input  wire [2*6-1:0]       lower_kept,

    // layer l, window column c at 6 (4 l + c)
    output reg  [2*4*6-1:0]     x
);

    genvar l, c;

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

    // The seed's candidate (group, 2, 5, 6, 7, 8) and shift, in local registers
    wire [5:0] pick_now = {seed[8], seed[7], seed[6], seed[5], seed[2],
                           seed[0] | seed[1] | seed[3] | seed[4]};

    reg [5:0] pick;
    reg [2:0] sh;

    always @(posedge clk) begin
        pick <= pick_now;
        sh   <= sh_now;
    end

    // Own copy of the held rows, one cycle behind, with the towers that were not kept
    // cleared. The codes load at the end of a slot and are read in the last cycle of the
    // next, at least two cycles later, and the copy lets the slice sit beside its lane.
    reg [2*2*4*8-1:0] upper_q;
    reg [2*6*8-1:0]   lower_q;
    integer t;

    always @(posedge clk) begin
        for (t = 0; t < 2*2*4; t = t + 1)
            upper_q[8*t +: 8] <= upper_kept[t] ? upper[8*t +: 8] : 8'd0;
        for (t = 0; t < 2*6; t = t + 1)
            lower_q[8*t +: 8] <= lower_kept[t] ? lower[8*t +: 8] : 8'd0;
    end

    // Stage 5: pick and convert

    generate
        for (l = 0; l < 2; l = l + 1) begin : layer
            for (c = 0; c < 4; c = c + 1) begin : column
                wire [7:0] code = ({8{pick[0]}} & group[8*(4*l+c) +: 8]) |
                                  ({8{pick[1]}} & upper_q[8*(8*l+c) +: 8]) |
                                  ({8{pick[2]}} & upper_q[8*(8*l+4+c) +: 8]) |
                                  ({8{pick[3]}} & lower_q[8*(6*l+c) +: 8]) |
                                  ({8{pick[4]}} & lower_q[8*(6*l+c+1) +: 8]) |
                                  ({8{pick[5]}} & lower_q[8*(6*l+c+2) +: 8]);

                always @(posedge clk or posedge rst)
                    if (rst)
                        x[6*(4*l+c) +: 6] <= 6'd0;
                    else if (xlast)
                        x[6*(4*l+c) +: 6] <= normalize(code, sh);
            end
        end
    endgenerate

endmodule
