// Parameter field of a lane: both banks and both steps in one 16-entry LUT RAM
module lane_wram #(
    parameter W = 12
) (
    input  wire         clk,
    input  wire         wr_en,
    input  wire [1:0]   wr_addr,
    input  wire [W-1:0] wr_data,
    input  wire [1:0]   rd_addr,
    output wire [W-1:0] rd_data
);

    // Addresses are {bank, step}, given twice so that no address input of the LUT RAM
    // is tied to a constant, which nextpnr would route from one ground net across the
    // die. Entries 0, 5, 10 and 15 are used. The full depth also keeps yosys from
    // trading the RAM for flip-flops.
    reg [W-1:0] mem [0:15];

    integer i;
    initial
        for (i = 0; i < 16; i = i + 1)
            mem[i] = {W{1'b0}};

    always @(posedge clk)
        if (wr_en)
            mem[{wr_addr, wr_addr}] <= wr_data;

    assign rd_data = mem[{rd_addr, rd_addr}];

endmodule
