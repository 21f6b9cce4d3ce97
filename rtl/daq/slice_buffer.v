// Slice buffer and copy engine of the readout, in the array domain.
// Every crossing's 360 input bits are written at its own xnum, and its output frame
// and ring error bit are written at the same address FRAME_DELAY crossings later, when
// the frame leaves the framing. For each request the engine waits until the slices
// are complete and the data FIFO has room for them, copies each slice as four entries
// of five frames, and then writes the event's status into the status FIFO.
module slice_buffer #(
    parameter FRAME_DELAY = 10
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         copy_rst,
    input  wire         arun,
    input  wire         xlast,
    input  wire [11:0]  xnum,
    input  wire [359:0] word,
    input  wire [35:0]  ok,
    input  wire [39:0]  frame,
    input  wire         fvalid,

    input  wire         req_empty,
    input  wire [14:0]  req_data,
    output wire         req_take,

    input  wire [9:0]   data_level,
    output reg          data_we,
    output reg  [99:0]  data_entry,

    input  wire         status_full,
    output reg          status_we,
    output reg  [3:0]   status_flags
);

    // Output words of an idle frame, pairs 3 to 0
    localparam [39:0] IDLE_FRAME = {10'h000, 10'h207, 10'h300, 10'h01E};

    // A request is served only while its first slice is younger than this. The copy
    // reads its last slice within 25 cycles of the check, long before the writes come
    // round the 512 entries again.
    localparam [11:0] MAX_AGE = 12'd496;

    localparam [10:0] DATA_DEPTH = 11'd512;

    // Status flags, as in the trailer's flag byte
    localparam [3:0] NO_SLICES = 4'b0001;
    localparam [3:0] STOPPED   = 4'b0010;

    // Recording. The engine never reads an entry in the cycle it is written (see
    // MAX_AGE and the ready check), so no bypass is built for that case.
    (* no_rw_check *) reg [359:0] words  [0:511];
    (* no_rw_check *) reg [40:0]  frames [0:511];

    reg [FRAME_DELAY-1:0] ring_error;
    reg [9:0]             recorded;

    localparam [8:0] DELAY_ADDR = FRAME_DELAY;

    wire [8:0] frame_addr = xnum[8:0] - DELAY_ADDR;

    always @(posedge clk)
        if (arun && xlast) begin
            words[xnum[8:0]]   <= word;
            frames[frame_addr] <= {ring_error[FRAME_DELAY-1],
                                   fvalid ? frame : IDLE_FRAME};
        end

    // recorded counts the crossings written since the timebase started, up to 512
    always @(posedge clk or posedge rst)
        if (rst) begin
            ring_error <= {FRAME_DELAY{1'b0}};
            recorded   <= 10'd0;
        end else if (!arun) begin
            ring_error <= {FRAME_DELAY{1'b0}};
            recorded   <= 10'd0;
        end else if (xlast) begin
            ring_error <= {ring_error[FRAME_DELAY-2:0], ~&ok};
            if (!recorded[9])
                recorded <= recorded + 10'd1;
        end

    // Copy engine
    localparam [2:0] S_IDLE   = 3'd0,
                     S_TAKE   = 3'd1,
                     S_CHECK  = 3'd2,
                     S_COPY   = 3'd3,
                     S_STATUS = 3'd4,
                     S_FILL   = 3'd5;

    reg [2:0]  state;
    reg [11:0] first;
    reg [2:0]  count;
    reg [2:0]  slice;
    reg [1:0]  part;
    reg        tag;

    reg [359:0] words_q;
    reg [40:0]  frames_q;

    // Request classification, registered. A flag can be one cycle old, which only
    // delays a copy: the age grows, and the FIFOs fill only through the engine. The data
    // FIFO's level is registered once more and compared with a limit set at S_TAKE. The
    // level is then two cycles old at the check, which still counts the last write of
    // the previous copy, because S_STATUS, S_IDLE and S_TAKE lie between the two.
    wire [11:0] age       = xnum - first;
    wire [11:0] ready_age = {9'd0, count} + FRAME_DELAY;

    reg        future;
    reg        too_old;
    reg        unrecorded;
    reg        room;
    reg        checked;
    reg [9:0]  level;
    reg [10:0] limit;

    always @(posedge clk) begin
        future     <= age[11] || age < ready_age;
        too_old    <= age > MAX_AGE;
        unrecorded <= age > {2'b00, recorded};
        level      <= data_level;
        room       <= {1'b0, level} <= limit && !status_full;
    end

    wire go         = state == S_CHECK && checked && arun && !future && room;
    wire last_slice = slice == count - 3'd1;

    // The block RAMs' outputs are registered in the fabric before the entry pick,
    // because their clock-to-output time and the wire to the pick's four RAMs do not
    // fit in one cycle. The next slice is therefore read two entries before the last
    // of the current one is written, and the copy waits a cycle for the first.
    wire       rd_en   = (go && !too_old && !unrecorded) ||
                         (state == S_COPY && part == 2'd2 && !last_slice);
    wire [2:0] rd_next = state == S_COPY ? slice + 3'd1 : 3'd0;
    wire [8:0] rd_addr = first[8:0] + {6'd0, rd_next};

    always @(posedge clk)
        if (rd_en) begin
            words_q  <= words[rd_addr];
            frames_q <= frames[rd_addr];
        end

    reg [359:0] words_r;
    reg [40:0]  frames_r;

    always @(posedge clk) begin
        words_r  <= words_q;
        frames_r <= frames_q;
    end

    assign req_take = state == S_IDLE && !req_empty && arun;

    wire [399:0] slice_bits = {frames_r[39:0], words_r};

    always @(posedge clk or posedge copy_rst)
        if (copy_rst) begin
            state        <= S_IDLE;
            first        <= 12'd0;
            count        <= 3'd0;
            limit        <= 11'd0;
            slice        <= 3'd0;
            part         <= 2'd0;
            tag          <= 1'b0;
            checked      <= 1'b0;
            data_we      <= 1'b0;
            data_entry   <= 100'd0;
            status_we    <= 1'b0;
            status_flags <= 4'd0;
        end else begin
            data_we   <= 1'b0;
            status_we <= 1'b0;
            checked   <= state == S_CHECK;

            case (state)
                S_IDLE:
                    if (req_take)
                        state <= S_TAKE;

                S_TAKE: begin
                    first <= req_data[11:0];
                    count <= req_data[14:12];
                    limit <= DATA_DEPTH - {6'd0, req_data[14:12], 2'd0};
                    state <= S_CHECK;
                end

                S_CHECK:
                    if (go) begin
                        if (too_old || unrecorded) begin
                            status_we    <= 1'b1;
                            status_flags <= too_old ? NO_SLICES : STOPPED;
                            state        <= S_IDLE;
                        end else begin
                            slice <= 3'd0;
                            part  <= 2'd0;
                            tag   <= 1'b0;
                            state <= S_FILL;
                        end
                    end

                S_FILL:
                    state <= S_COPY;

                S_COPY: begin
                    data_we    <= 1'b1;
                    data_entry <= slice_bits[100 * part +: 100];
                    tag        <= tag | frames_r[40];
                    part       <= part + 2'd1;
                    if (part == 2'd3) begin
                        if (last_slice)
                            state <= S_STATUS;
                        else
                            slice <= slice + 3'd1;
                    end
                end

                S_STATUS: begin
                    status_we    <= 1'b1;
                    status_flags <= {tag, 3'b000};
                    state        <= S_IDLE;
                end

                default:
                    state <= S_IDLE;
            endcase
        end

endmodule
