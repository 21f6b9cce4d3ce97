// Dual-clock FIFO with Gray-coded pointers.
// Each side keeps a binary and a Gray pointer and sees the other side's Gray pointer
// through two flops, so its level is never larger than the true one on the read side
// and never smaller on the write side. The two resets must be asserted together, and
// the owner keeps both sides idle until both have been released.
module readout_fifo #(
    parameter WIDTH      = 20,
    parameter DEPTH_LOG2 = 11,
    parameter LEVEL_REG  = 0
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst,
    input  wire                  wr_en,
    input  wire [WIDTH-1:0]      wr_data,
    output wire                  wr_full,
    output wire [DEPTH_LOG2:0]   wr_level,

    input  wire                  rd_clk,
    input  wire                  rd_rst,
    input  wire                  rd_en,
    output reg  [WIDTH-1:0]      rd_data,
    output wire                  rd_empty,
    output wire [DEPTH_LOG2:0]   rd_level
);

    localparam A = DEPTH_LOG2;

    function [A:0] to_gray(input [A:0] bin);
        to_gray = bin ^ (bin >> 1);
    endfunction

    function [A:0] from_gray(input [A:0] gray);
        integer i;
        begin
            from_gray[A] = gray[A];
            for (i = A - 1; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ gray[i];
        end
    endfunction

    reg [WIDTH-1:0] mem [0:(1 << A) - 1];

    reg [A:0] wr_bin;
    reg [A:0] wr_gray;
    reg [A:0] rd_bin;
    reg [A:0] rd_gray;

    (* ASYNC_REG = "TRUE" *) reg [A:0] rd_gray_meta;
    (* ASYNC_REG = "TRUE" *) reg [A:0] rd_gray_sync;
    (* ASYNC_REG = "TRUE" *) reg [A:0] wr_gray_meta;
    (* ASYNC_REG = "TRUE" *) reg [A:0] wr_gray_sync;

    // With LEVEL_REG set, the write side's Gray decode gets a cycle of its own before
    // the level's subtraction. The extra cycle only makes the level larger than the true
    // one for longer.
    reg  [A:0] rd_sync_bin;
    wire [A:0] rd_seen = LEVEL_REG ? rd_sync_bin : from_gray(rd_gray_sync);

    // Write side

    wire          wr_take = wr_en && !wr_full;
    wire [A:0]    wr_next = wr_bin + 1'b1;

    assign wr_level = wr_bin - rd_seen;
    assign wr_full  = wr_level[A];

    always @(posedge wr_clk or posedge wr_rst)
        if (wr_rst) begin
            wr_bin       <= {(A + 1){1'b0}};
            wr_gray      <= {(A + 1){1'b0}};
            rd_gray_meta <= {(A + 1){1'b0}};
            rd_gray_sync <= {(A + 1){1'b0}};
            rd_sync_bin  <= {(A + 1){1'b0}};
        end else begin
            rd_gray_meta <= rd_gray;
            rd_gray_sync <= rd_gray_meta;
            rd_sync_bin  <= from_gray(rd_gray_sync);
            if (wr_take) begin
                wr_bin  <= wr_next;
                wr_gray <= to_gray(wr_next);
            end
        end

    // Write data and address through hold LUTs. Their registers can sit next to the
    // block RAM, and a direct route then reaches it before its hold time with the clock
    // skew that the hold check assumes.
    wire [WIDTH-1:0] wr_data_held;
    wire [A-1:0]     wr_addr_held;

    hold_delay #(.W(WIDTH)) u_hold_data (.d(wr_data), .q(wr_data_held));
    hold_delay #(.W(A)) u_hold_addr (.d(wr_bin[A-1:0]), .q(wr_addr_held));

    always @(posedge wr_clk)
        if (wr_take)
            mem[wr_addr_held] <= wr_data_held;

    // Read side
    wire          rd_take = rd_en && !rd_empty;
    wire [A:0]    rd_next = rd_bin + 1'b1;

    assign rd_level = from_gray(wr_gray_sync) - rd_bin;
    assign rd_empty = rd_gray == wr_gray_sync;

    always @(posedge rd_clk or posedge rd_rst)
        if (rd_rst) begin
            rd_bin       <= {(A + 1){1'b0}};
            rd_gray      <= {(A + 1){1'b0}};
            wr_gray_meta <= {(A + 1){1'b0}};
            wr_gray_sync <= {(A + 1){1'b0}};
        end else begin
            wr_gray_meta <= wr_gray;
            wr_gray_sync <= wr_gray_meta;
            if (rd_take) begin
                rd_bin  <= rd_next;
                rd_gray <= to_gray(rd_next);
            end
        end

    always @(posedge rd_clk)
        if (rd_take)
            rd_data <= mem[rd_bin[A-1:0]];

endmodule
