// Pile-up level, bin and pedestals of each crossing. The level is the number of usable
// words of the crossing whose code is above PU_LEVEL, counted in the slot that presents
// the words, and the bin is the number of edges that the level reaches. Bin, bank and
// enable are registered at the end of that slot, and through the next slot, in which
// the demultiplexer gives the crossing's towers, they address twelve 16x4 LUT RAMs (one
// per layer and eta row) whose reads go straight to the subtraction chains.
module pileup_level (
    input  wire         clk,
    input  wire         rst,
    input  wire         xlast,

    // words of the current slot, before the paired-tower decode
    input  wire [359:0] word,
    input  wire [35:0]  ok,

    // configuration
    input  wire         enable,
    input  wire [5:0]   level,
    input  wire [41:0]  edges,
    input  wire         bank,

    // pedestal word 3 b + k of a bank: pedestals 4 k to 4 k + 3 of bin b
    input  wire         ped_we,
    input  wire         ped_bank,
    input  wire [2:0]   ped_bin,
    input  wire [1:0]   ped_group,
    input  wire [15:0]  ped_data,

    // the crossing of the next slot: pedestal x = 6 l + i at 4 x, 0 with the enable off
    output wire [47:0]  pedestal,
    output reg          crossing_bank,
    output reg  [5:0]   crossing_level,
    output reg  [2:0]   crossing_bin
);

    genvar n, e, x;

    // Level copies, one per six links, so that no single register drives all 18 compare
    // chains across the die. Each takes the level at a slot's end, the edge on which the
    // settings themselves change, so a new level counts from one crossing later than the
    // settings' boundary.
    wire [6*6-1:0] level_copy;

    generate
        for (n = 0; n < 6; n = n + 1) begin : level_reg
            copy_clear #(.W(6)) u_level (
                .clk (clk),
                .clr (rst),
                .d   (xlast ? level : level_copy[6*n +: 6]),
                .q   (level_copy[6*n +: 6])
            );
        end
    endgenerate

    // Cycle 1: level compares, parity, counts of four links and their sums over three
    // groups of twelve. The compare chains take ok, and the parity joins in the first
    // LUT of the count, so that it runs beside the chains and not in front of them.
    wire [35:0] above;
    wire [35:0] good;

    generate
        for (n = 0; n < 36; n = n + 2) begin : compare
            pileup_hits #(.N(2)) u_hits (
                .code  ({word[10*(n+1) +: 8], word[10*n +: 8]}),
                .ok    (ok[n +: 2]),
                .level (level_copy[6*(n/6) +: 6]),
                .hit   (above[n +: 2])
            );
        end

        for (n = 0; n < 36; n = n + 1) begin : parity_check
            assign good[n] = ~^word[10*n +: 10];
        end
    endgenerate

    wire [35:0] hit = above & good;
    wire [9*3-1:0] quad;

    generate
        for (n = 0; n < 9; n = n + 1) begin : quad_count
            wire [1:0] low  = {hit[4*n] & hit[4*n+1], hit[4*n] ^ hit[4*n+1]};
            wire [1:0] high = {hit[4*n+2] & hit[4*n+3], hit[4*n+2] ^ hit[4*n+3]};
            wire       half = low[0] & high[0];

            assign quad[3*n +: 3] = {low[1] & high[1] | (low[1] ^ high[1]) & half,
                                     low[1] ^ high[1] ^ half,
                                     low[0] ^ high[0]};
        end
    endgenerate

    // Each group of three quads is summed through a carry-save stage and one chain, and
    // in cycle 2, the slot's last, the three registered group sums the same way. The
    // carry-save stages are LUT4 cells, because synthesis otherwise merges them into the
    // chains' inputs three LUTs deep.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3*6-1:0] group;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [3*4-1:0] group_count;
    wire [5:0]     count;

    generate
        for (n = 0; n < 4; n = n + 1) begin : sum_stage
            // the quads fill three bits and the group sums four
            /* verilator lint_off UNUSEDSIGNAL */
            wire [5:0] a, b, c;
            wire [5:0] ones, twos;
            /* verilator lint_on UNUSEDSIGNAL */

            if (n < 3) begin : group_inputs
                assign a = {3'd0, quad[9*n +: 3]};
                assign b = {3'd0, quad[9*n+3 +: 3]};
                assign c = {3'd0, quad[9*n+6 +: 3]};
            end else begin : count_inputs
                assign a = {2'd0, group_count[0 +: 4]};
                assign b = {2'd0, group_count[4 +: 4]};
                assign c = {2'd0, group_count[8 +: 4]};
            end

            for (e = 0; e < 6; e = e + 1) begin : bit_stage
                if ((n < 3 && e < 3) || (n == 3 && e < 4)) begin : used
                    LUT4 #(.INIT(16'h9696)) u_ones (.A(a[e]), .B(b[e]), .C(c[e]), .D(a[e]), .Z(ones[e]));
                    LUT4 #(.INIT(16'hE8E8)) u_twos (.A(a[e]), .B(b[e]), .C(c[e]), .D(a[e]), .Z(twos[e]));
                end else begin : empty
                    assign ones[e] = 1'b0;
                    assign twos[e] = 1'b0;
                end
            end

            if (n < 3) begin : group_sum
                assign group[6*n +: 6] = ones + {twos[4:0], 1'b0};
            end else begin : count_sum
                assign count = ones + {twos[4:0], 1'b0};
            end
        end
    endgenerate

    always @(posedge clk)
        group_count <= {group[12 +: 4], group[6 +: 4], group[0 +: 4]};

    // Bin of every level, from a 64-entry table that a sweep rewrites from the edges one
    // entry a cycle, so that the edge compares stay off the slot's path. A change of the
    // edges is in the whole table 64 cycles after it arrives.
    reg  [5:0] sweep;
    wire [6:0] reached;

    always @(posedge clk or posedge rst)
        if (rst)
            sweep <= 6'd0;
        else
            sweep <= sweep + 6'd1;

    generate
        for (e = 0; e < 7; e = e + 1) begin : edge_compare
            seed_compare #(.W(6), .STRICT(0)) u_compare (
                .a      (sweep),
                .b      (edges[6*e +: 6]),
                .result (reached[e])
            );
        end
    endgenerate

    // Seven reached flags counted with four full adders
    wire ones_low  = reached[0] ^ reached[1] ^ reached[2];
    wire twos_low  = (reached[0] & reached[1]) | (reached[0] & reached[2]) | (reached[1] & reached[2]);
    wire ones_high = reached[3] ^ reached[4] ^ reached[5];
    wire twos_high = (reached[3] & reached[4]) | (reached[3] & reached[5]) | (reached[4] & reached[5]);
    wire twos_odd  = (ones_low & ones_high) | (ones_low & reached[6]) | (ones_high & reached[6]);

    reg [5:0] entry_level;
    reg [2:0] entry_bin;

    always @(posedge clk) begin
        entry_level <= sweep;
        entry_bin   <= {(twos_low & twos_high) | (twos_low & twos_odd) | (twos_high & twos_odd),
                        twos_low ^ twos_high ^ twos_odd,
                        ones_low ^ ones_high ^ reached[6]};
    end

    reg [2:0] bin_of [0:63];

    integer i;
    initial
        for (i = 0; i < 64; i = i + 1)
            bin_of[i] = 3'd0;

    always @(posedge clk)
        bin_of[entry_level] <= entry_bin;

    wire [2:0] bin = bin_of[count];

    // Crossing registers, loaded at the slot's end
    reg crossing_enable;

    always @(posedge clk or posedge rst)
        if (rst) begin
            crossing_enable <= 1'b0;
            crossing_bank   <= 1'b0;
            crossing_level  <= 6'd0;
            crossing_bin    <= 3'd0;
        end else if (xlast) begin
            crossing_enable <= enable;
            crossing_bank   <= bank;
            crossing_level  <= count;
            crossing_bin    <= bin;
        end

    // Pedestal RAMs, read through the next slot at the crossing's {bank, bin}. A table
    // write that lands in that slot can change the read while the slot is in progress.
    wire [47:0] read;
    wire [2:0]  group_we = {ped_we && ped_group == 2'd2, ped_we && ped_group == 2'd1,
                            ped_we && ped_group == 2'd0};

    generate
        for (x = 0; x < 12; x = x + 1) begin : table_ram
            reg [3:0] mem [0:15];

            initial
                for (i = 0; i < 16; i = i + 1)
                    mem[i] = 4'd0;

            always @(posedge clk)
                if (group_we[x/4])
                    mem[{ped_bank, ped_bin}] <= ped_data[4*(x%4) +: 4];

            assign read[4*x +: 4] = mem[{crossing_bank, crossing_bin}];
        end
    endgenerate

    assign pedestal = read & {48{crossing_enable}};

endmodule
