// Demultiplexer of the 36 paired-tower links: 72 tower codes per crossing.
// Each link holds the previous crossing's word and one bit of context (the word before
// it was a non-zero tower-A word). The word of the current slot decides tower B of the
// held crossing, so the codes in slot k belong to the crossing of the word of slot k-1.
// They are decoded from the held registers and the current words, which both change
// only at the end of a slot, so the codes hold for the whole slot. Tower A of link n is
// tower 2n and tower B is 2n+1. The held word and the current word each lose the
// held crossing's pedestal on their way to the tower select, while the decode itself
// works on the raw codes.
module demux (
    input  wire         clk_a,
    input  wire         rst_a,
    input  wire         arun,
    input  wire         xlast,

    input  wire [359:0] word,
    input  wire [35:0]  ok,

    // pedestals of the held crossing, x = 6 l + i at 4 x
    input  wire [47:0]  pedestal,

    output wire [575:0] code,
    output wire [71:0]  below,
    output wire [15:0]  parity_errors
);

    // A word with a parity error, or one without ok, is a zero word and never an A word
    wire [35:0] parity_bad;
    wire [35:0] usable;

    genvar n;
    generate
        for (n = 0; n < 36; n = n + 1) begin : g_check
            assign parity_bad[n] = ok[n] & ^word[10*n +: 10];
            assign usable[n]     = ok[n] & ~parity_bad[n];
        end
    endgenerate

    // Held word and context bit per link
    reg [287:0] held_code;
    reg [35:0]  held_flag;
    reg [35:0]  held_used;
    reg [35:0]  follows_a;

    generate
        for (n = 0; n < 36; n = n + 1) begin : g_link
            wire [7:0] new_code = word[10*n +: 8];
            wire       new_flag = word[10*n + 8];

            // decode of the held crossing
            wire a_word  = held_used[n] & ~follows_a[n] & ~held_flag[n] &
                           (held_code[8*n +: 8] != 8'd0);
            wire b_alone = held_used[n] & (follows_a[n] ? ~held_flag[n] : held_flag[n]);

            // Only the new word's parity and flag sit on the path from the ring to the
            // codes. Every other term comes from registers of this unit. No run flag
            // gates the codes: held_used is clear from reset or arun low up to the first
            // slot end with arun high, which keeps every code zero until then.
            wire       take_new  = a_word;
            wire       take_held = ~a_word & b_alone;
            wire       new_b     = usable[n] & new_flag;

            // Both towers of a link share one layer and eta row, so one pedestal
            wire [11:0] value;
            wire [1:0]  value_below;

            pileup_subtract #(.N(2)) u_pileup (
                .code     ({new_code, held_code[8*n +: 8]}),
                .pedestal (pedestal[4*(n/3) +: 4]),
                .value    (value),
                .below    (value_below)
            );

            wire [7:0] held_value = {held_code[8*n+6 +: 2], value[0 +: 6]};
            wire [7:0] new_value  = {new_code[7:6], value[6 +: 6]};

            wire [7:0] tower_a = {8{take_new}} & held_value;
            wire [7:0] tower_b = ({8{take_new & new_b}} & new_value) |
                                 ({8{take_held}} & held_value);

            assign code[16*n +: 16] = {tower_b, tower_a};

            // A below flag beside a zero code is harmless, since a zero is never kept
            assign below[2*n]   = value_below[0];
            assign below[2*n+1] = take_new & new_b ? value_below[1] : value_below[0];

            always @(posedge clk_a or posedge rst_a)
                if (rst_a) begin
                    held_code[8*n +: 8]   <= 8'd0;
                    held_flag[n]          <= 1'b0;
                    held_used[n]          <= 1'b0;
                    follows_a[n]          <= 1'b0;
                end else if (!arun) begin
                    held_used[n]          <= 1'b0;
                    follows_a[n]          <= 1'b0;
                end else if (xlast) begin
                    held_code[8*n +: 8]   <= new_code;
                    held_flag[n]          <= new_flag;
                    held_used[n]          <= usable[n];
                    follows_a[n]          <= a_word;
                end
        end
    endgenerate

    // Parity error count
    link_count #(.N(36)) u_parity (
        .clk   (clk_a),
        .rst   (rst_a),
        .xlast (xlast),
        .flags (parity_bad & {36{arun}}),
        .count (parity_errors)
    );

endmodule
