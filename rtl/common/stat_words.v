// Status of a fast domain, sent to the oscillator domain one 16-bit word at a time.
// The fast side takes word after word of stat_f in a loop and sends each with its
// index through a toggle handshake, holding both until the answer. The oscillator side
// writes the word into a small memory that the register file reads. Either domain's
// reset clears both ends, and the words then read as zero until the first loop after
// the reset has brought every one of them again.
module stat_words #(
    parameter WORDS = 37,
    parameter AW    = 6
) (
    input  wire                clk_f,
    input  wire                rst_f,
    input  wire [16*WORDS-1:0] stat_f,
    input  wire                clk_o,
    input  wire                rst_o,
    input  wire [AW-1:0]       rd_addr,
    output wire [15:0]         rd_data
);

    // Handshake resets
    wire hs_rst_o;
    wire hs_rst_f;

    reset_sync u_rst_o (.clk(clk_o), .arst(rst_o | rst_f), .rst(hs_rst_o));
    reset_sync u_rst_f (.clk(clk_f), .arst(rst_o | rst_f), .rst(hs_rst_f));

    // Fast side
    localparam [AW-1:0] LAST = WORDS - 1;

    reg [AW-1:0] index;
    reg [AW-1:0] sent_index;
    reg [15:0]   word;
    reg          req_t;
    reg          ack_t;

    (* ASYNC_REG = "TRUE" *) reg [1:0] ack_sync;

    wire next = ack_sync[1] == req_t;

    always @(posedge clk_f or posedge hs_rst_f)
        if (hs_rst_f) begin
            ack_sync <= 2'b00;
            req_t    <= 1'b0;
            index    <= {AW{1'b0}};
        end else begin
            ack_sync <= {ack_sync[0], ack_t};
            if (next) begin
                req_t <= ~req_t;
                index <= index == LAST ? {AW{1'b0}} : index + 1'b1;
            end
        end

    // Word select in two steps. The eight-way step is registered every cycle, because
    // index stands still for several cycles between two words, and its result is one
    // cycle old when the word is taken, all sixteen bits alike.
    localparam GROUPS = (WORDS + 7) / 8;

    wire [128*GROUPS-1:0] padded = {{(128 * GROUPS - 16 * WORDS){1'b0}}, stat_f};
    reg  [16*GROUPS-1:0]  near;

    integer g;

    always @(posedge clk_f) begin
        for (g = 0; g < GROUPS; g = g + 1)
            near[16 * g +: 16] <= padded[128 * g + 16 * index[2:0] +: 16];
        if (next) begin
            word       <= near[16 * index[AW-1:3] +: 16];
            sent_index <= index;
        end
    end

    // Oscillator side
    reg        filled;
    reg [15:0] memory [0:WORDS-1];

    (* ASYNC_REG = "TRUE" *) reg [1:0] req_sync;

    wire take = req_sync[1] != ack_t;

    always @(posedge clk_o or posedge hs_rst_o)
        if (hs_rst_o) begin
            req_sync <= 2'b00;
            ack_t    <= 1'b0;
            filled   <= 1'b0;
        end else begin
            req_sync <= {req_sync[0], req_t};
            if (take) begin
                ack_t <= req_sync[1];
                if (sent_index == LAST)
                    filled <= 1'b1;
            end
        end

    always @(posedge clk_o)
        if (take)
            memory[sent_index] <= word;

    assign rd_data = filled ? memory[rd_addr] : 16'd0;

endmodule
