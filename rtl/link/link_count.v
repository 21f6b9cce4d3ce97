// Saturating 16-bit count of the flags raised in each crossing slot
module link_count #(
    parameter integer N = 36
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         xlast,
    input  wire [N-1:0] flags,
    output reg  [15:0]  count
);

    localparam integer GROUP  = 6;
    localparam integer GROUPS = (N + GROUP - 1) / GROUP;

    // The flags are taken at the end of the slot, counted in groups of six a cycle
    // later, the groups summed in the next cycle and added to the total in the one
    // after that. The 36 flags come from rings all over the die and the counter sits
    // in a crowded corner, so neither the count nor the group sum shares a cycle with
    // the saturating add. A slot is at least two cycles long, so every stage is read
    // before the next slot's flags reach it.
    reg [N-1:0] taken;
    reg         pending;
    reg         summing;
    reg         adding;

    reg [3*GROUPS-1:0] part;
    reg [3*GROUPS-1:0] part_next;
    integer g, i;

    always @(*)
        for (g = 0; g < GROUPS; g = g + 1) begin
            part_next[3*g +: 3] = 3'd0;
            for (i = g * GROUP; i < (g + 1) * GROUP && i < N; i = i + 1)
                part_next[3*g +: 3] = part_next[3*g +: 3] + {2'd0, taken[i]};
        end

    reg [15:0] raised;
    integer j;

    always @(*) begin
        raised = 16'd0;
        for (j = 0; j < GROUPS; j = j + 1)
            raised = raised + {13'd0, part[3*j +: 3]};
    end

    reg  [15:0] raised_q;
    wire [16:0] sum = {1'b0, count} + {1'b0, raised_q};

    always @(posedge clk or posedge rst)
        if (rst) begin
            taken   <= {N{1'b0}};
            pending  <= 1'b0;
            summing  <= 1'b0;
            adding   <= 1'b0;
            part     <= {3*GROUPS{1'b0}};
            raised_q <= 16'd0;
            count    <= 16'd0;
        end else begin
            pending <= xlast;
            summing <= pending;
            adding  <= summing;
            if (xlast)
                taken <= flags;
            if (pending)
                part <= part_next;
            if (summing)
                raised_q <= raised;
            if (adding)
                count <= sum[16] ? 16'hFFFF : sum[15:0];
        end

endmodule
