// Playback and spy memories between the link rings and the demultiplexer.
// Playback replaces the aligned words with host data, entry 0 at the start crossing
// and one entry per crossing after it, once (mode 1) or looping (mode 2). The next
// crossing's entry is read during the current slot into a register that changes at the
// slot boundary with the ring outputs, so the selection adds no latency. Spy records
// the aligned words and, FRAME_DELAY crossings later, the output frame of the same
// crossing, both at entry (crossing - start crossing) mod 1024.
//
// The memories sit in groups of six, and each group has its own registers for the
// host address, strobe, data and read word and for the spy writes, so no single
// register drives memories all over the die. Each group takes host_addr at every edge
// at which host_open is high and keeps it otherwise. A read answers two cycles after
// the edge that took its address. A write lands one cycle after its strobe, at the
// address taken last, so host_open must be low in the strobe cycle. The VME slave
// keeps host_open high only while it is idle, and the pins hold the address for two
// cycles before it starts an access, so its answer still comes two cycles after the
// start. A spy entry is written one cycle after the end of its slot, from registered
// copies of the word, the entry and the strobe.
//
// The modes and the start crossing are expected to change only at slot boundaries.
// Because of the read ahead, playback decides on the start crossing S during slot
// S - 2, so its settings must be in the array domain by then (spy needs them in slot
// S - 1). Setting a mode to 0 stops playback or recording at the next crossing
// boundary.
module playspy #(
    parameter FRAME_DELAY = 10
) (
    // array domain
    input  wire         clk_a,
    input  wire         rst_a,
    input  wire         arun,
    input  wire         xlast,
    input  wire [11:0]  xnum,
    input  wire [359:0] link_word,
    input  wire [35:0]  link_ok,
    input  wire [39:0]  frame,
    input  wire         fvalid,
    output wire [359:0] out_word,
    output wire [35:0]  out_ok,
    output wire [359:0] level_word,
    output wire [35:0]  level_ok,
    input  wire [1:0]   play_mode,
    input  wire [1:0]   spy_mode,
    input  wire [11:0]  start_crossing,
    output reg          spy_done,

    // oscillator domain, address {unit 6, entry 10}
    input  wire         clk_o,
    input  wire [15:0]  host_addr,
    input  wire         host_open,
    input  wire         play_we,
    input  wire [15:0]  play_wdata,
    output wire [15:0]  play_rdata,
    output wire [15:0]  spy_rdata
);

    // Output words of an idle frame, pairs 3 to 0
    localparam [39:0] IDLE_FRAME = {10'h000, 10'h207, 10'h300, 10'h01E};

    wire [11:0] next_crossing       = xnum + 12'd1;
    wire [11:0] crossing_after_next = xnum + 12'd2;

    // Start matches
    // They are registered in every cycle and read only in the last cycle of a slot.
    // xnum and start_crossing change only at slot ends and a slot has two cycles or
    // more, so the match of the cycle before is the slot's own. This keeps the
    // incrementers off the paths into the sequencers and the memory write enables.
    reg play_match;
    reg spy_match;

    always @(posedge clk_a) begin
        play_match <= crossing_after_next == start_crossing;
        spy_match  <= next_crossing == start_crossing;
    end

`ifndef SYNTHESIS
    always @(posedge clk_a)
        if (arun && xlast && (play_match != (crossing_after_next == start_crossing) ||
                               spy_match != (next_crossing == start_crossing)))
            $error("playspy: start match of another crossing in a slot's last cycle");
`endif

    // Playback sequencing, one slot ahead of the output
    reg [1:0]   play_mode_seen;
    reg         play_armed;
    reg         play_next_on;
    reg [9:0]   play_next_entry;
    reg         play_on;
    reg [359:0] play_word;

    wire [359:0] play_read;

    wire play_changed   = play_mode != play_mode_seen;
    wire play_armed_now = play_changed ? play_mode != 2'd0 : play_armed;
    wire play_starting  = play_armed_now && play_match;

    always @(posedge clk_a or posedge rst_a)
        if (rst_a) begin
            play_mode_seen  <= 2'd0;
            play_armed      <= 1'b0;
            play_next_on    <= 1'b0;
            play_next_entry <= 10'd0;
            play_on         <= 1'b0;
        end else if (!arun) begin
            play_mode_seen  <= 2'd0;
            play_armed      <= 1'b0;
            play_next_on    <= 1'b0;
            play_on         <= 1'b0;
        end else if (xlast) begin
            play_mode_seen <= play_mode;
            play_on        <= play_next_on && play_mode != 2'd0;
            if (play_mode == 2'd0 || (play_changed && !play_starting)) begin
                play_armed   <= play_armed_now;
                play_next_on <= 1'b0;
            end else if (play_starting) begin
                play_armed      <= 1'b0;
                play_next_on    <= 1'b1;
                play_next_entry <= 10'd0;
            end else if (play_next_on) begin
                play_next_entry <= play_next_entry + 10'd1;
                if (play_next_entry == 10'd1023 && !play_mode[1])
                    play_next_on <= 1'b0;
            end
        end

    always @(posedge clk_a)
        if (xlast)
            play_word <= play_read;

    // Output select, two copies of play_on per pair of links, one for the demultiplexer's
    // words and one for the pile-up level's. The level's compare chains take the words in
    // the first cycle of their slot and sit apart from the demultiplexer's chains, so each
    // consumer gets its own select LUTs beside its chains. The copies take the flop's reset
    // and next value, so they equal it in every cycle.
    wire play_on_next = !arun ? 1'b0 : xlast ? play_next_on && play_mode != 2'd0 : play_on;

    genvar s;
    generate
        for (s = 0; s < 18; s = s + 1) begin : g_select
            wire select, level_select;

            copy_clear u_play_on  (.clk(clk_a), .clr(rst_a), .d(play_on_next), .q(select));
            copy_clear u_level_on (.clk(clk_a), .clr(rst_a), .d(play_on_next), .q(level_select));

            assign out_word[20*s +: 20]   = select ? play_word[20*s +: 20] : link_word[20*s +: 20];
            assign out_ok[2*s +: 2]       = select ? 2'b11 : link_ok[2*s +: 2];
            assign level_word[20*s +: 20] = level_select ? play_word[20*s +: 20] : link_word[20*s +: 20];
            assign level_ok[2*s +: 2]     = level_select ? 2'b11 : link_ok[2*s +: 2];
        end
    endgenerate

    // Spy sequencing, for the current slot
    reg [1:0]  spy_mode_seen;
    reg        spy_armed;
    reg        spy_on;
    reg [9:0]  spy_entry;
    reg        spy_started;

    // Frame delay line of {on, entry}
    reg [FRAME_DELAY-1:0]    frame_on;
    reg [10*FRAME_DELAY-1:0] frame_entry;

    wire spy_changed   = spy_mode != spy_mode_seen;
    wire spy_armed_now = spy_changed ? spy_mode != 2'd0 : spy_armed;
    wire spy_starting  = spy_armed_now && spy_match;

    always @(posedge clk_a or posedge rst_a)
        if (rst_a) begin
            spy_mode_seen <= 2'd0;
            spy_armed     <= 1'b0;
            spy_on        <= 1'b0;
            spy_entry     <= 10'd0;
            spy_started   <= 1'b0;
            frame_on      <= {FRAME_DELAY{1'b0}};
            spy_done      <= 1'b0;
        end else if (!arun) begin
            spy_mode_seen <= 2'd0;
            spy_armed     <= 1'b0;
            spy_on        <= 1'b0;
            spy_started   <= 1'b0;
            frame_on      <= {FRAME_DELAY{1'b0}};
            spy_done      <= 1'b0;
        end else begin
            spy_done <= spy_started && !spy_on && frame_on == {FRAME_DELAY{1'b0}};
            if (xlast) begin
                spy_mode_seen <= spy_mode;
                frame_on      <= {frame_on[FRAME_DELAY-2:0], spy_on};
                if (spy_mode == 2'd0 || (spy_changed && !spy_starting)) begin
                    spy_armed <= spy_armed_now;
                    spy_on    <= 1'b0;
                    if (spy_changed && spy_mode != 2'd0)
                        spy_started <= 1'b0;
                end else if (spy_starting) begin
                    spy_armed   <= 1'b0;
                    spy_on      <= 1'b1;
                    spy_entry   <= 10'd0;
                    spy_started <= 1'b1;
                end else if (spy_on) begin
                    spy_entry <= spy_entry + 10'd1;
                    if (spy_entry == 10'd1023 && !spy_mode[1])
                        spy_on <= 1'b0;
                end
            end
        end

    always @(posedge clk_a)
        if (xlast)
            frame_entry <= {frame_entry[10*FRAME_DELAY-11:0], spy_entry};

    wire       spy_word_we  = arun && xlast && spy_on;
    wire       spy_frame_we = arun && xlast && frame_on[FRAME_DELAY-1];
    wire [9:0] spy_frame_at = frame_entry[10*FRAME_DELAY-1 -: 10];

    wire [39:0] frame_seen = fvalid ? frame : IDLE_FRAME;

    // Memories, one block RAM per link and per output pair, in groups of GROUP
    localparam GROUP       = 6;
    localparam PLAY_GROUPS = 36 / GROUP;
    localparam SPY_GROUPS  = 36 / GROUP + 1;

    wire [10*PLAY_GROUPS-1:0] play_group_word;
    wire [10*SPY_GROUPS-1:0]  spy_group_word;

    genvar g, k;
    generate
        for (g = 0; g < PLAY_GROUPS; g = g + 1) begin : g_play
            wire                we;
            wire [9:0]          wdata;
            wire [15:0]         addr;
            wire [10*GROUP-1:0] host_q;
            reg  [5:0]          read_unit;
            reg  [9:0]          host_word;

            copy_reg #(.W(11)) u_host (.clk(clk_o), .d({play_we, play_wdata[9:0]}), .q({we, wdata}));
            copy_hold #(.W(16)) u_addr (.clk(clk_o), .load(host_open), .d(host_addr), .q(addr));

            for (k = 0; k < GROUP; k = k + 1) begin : g_unit
                localparam [5:0] U = GROUP * g + k;

                reg [9:0] mem [0:1023];
                reg [9:0] array_q;
                reg [9:0] host_read;

                always @(posedge clk_a)
                    array_q <= mem[play_next_entry];

                always @(posedge clk_o) begin
                    if (we && addr[15:10] == U)
                        mem[addr[9:0]] <= wdata;
                    host_read <= mem[addr[9:0]];
                end

                assign play_read[10*U +: 10] = array_q;
                assign host_q[10*k +: 10]    = host_read;
            end

            always @(posedge clk_o) begin
                read_unit <= addr[15:10];
                host_word <= group_word(read_unit, GROUP * g, host_q);
            end

            assign play_group_word[10*g +: 10] = host_word;
        end

        for (g = 0; g < SPY_GROUPS - 1; g = g + 1) begin : g_spy
            wire                we;
            wire [9:0]          entry;
            wire [10*GROUP-1:0] word;
            wire [15:0]         addr;
            wire [10*GROUP-1:0] host_q;
            reg  [5:0]          read_unit;
            reg  [9:0]          host_word;

            copy_reg #(.W(11 + 10*GROUP)) u_write (
                .clk (clk_a),
                .d   ({spy_word_we, spy_entry, link_word[10*GROUP*g +: 10*GROUP]}),
                .q   ({we, entry, word})
            );

            copy_hold #(.W(16)) u_addr (.clk(clk_o), .load(host_open), .d(host_addr), .q(addr));

            for (k = 0; k < GROUP; k = k + 1) begin : g_unit
                reg [9:0] mem [0:1023];
                reg [9:0] host_read;

                always @(posedge clk_a)
                    if (we)
                        mem[entry] <= word[10*k +: 10];

                always @(posedge clk_o)
                    host_read <= mem[addr[9:0]];

                assign host_q[10*k +: 10] = host_read;
            end

            always @(posedge clk_o) begin
                read_unit <= addr[15:10];
                host_word <= group_word(read_unit, GROUP * g, host_q);
            end

            assign spy_group_word[10*g +: 10] = host_word;
        end

        begin : g_spy_frame
            wire        we;
            wire [9:0]  entry;
            wire [39:0] word;
            wire [15:0] addr;
            wire [59:0] host_q;
            reg  [5:0]  read_unit;
            reg  [9:0]  host_word;

            copy_reg #(.W(51)) u_write (
                .clk (clk_a),
                .d   ({spy_frame_we, spy_frame_at, frame_seen}),
                .q   ({we, entry, word})
            );

            copy_hold #(.W(16)) u_addr (.clk(clk_o), .load(host_open), .d(host_addr), .q(addr));

            for (k = 0; k < 4; k = k + 1) begin : g_unit
                reg [9:0] mem [0:1023];
                reg [9:0] host_read;

                always @(posedge clk_a)
                    if (we)
                        mem[entry] <= word[10*k +: 10];

                always @(posedge clk_o)
                    host_read <= mem[addr[9:0]];

                assign host_q[10*k +: 10] = host_read;
            end

            assign host_q[59:40] = 20'd0;

            always @(posedge clk_o) begin
                read_unit <= addr[15:10];
                host_word <= group_word(read_unit, 36, host_q);
            end

            assign spy_group_word[10*(SPY_GROUPS-1) +: 10] = host_word;
        end
    endgenerate

    // Host read data, two cycles after the address is taken
    // A group's word is zero unless the unit is one of its own, so the groups are ORed.
    function [9:0] group_word(input [5:0] unit, input integer first, input [10*GROUP-1:0] words);
        integer i;
        begin
            group_word = 10'd0;
            for (i = 0; i < GROUP; i = i + 1)
                if ({26'd0, unit} == first + i)
                    group_word = words[10*i +: 10];
        end
    endfunction

    reg [9:0] play_any;
    reg [9:0] spy_any;
    integer   n;

    always @* begin
        play_any = 10'd0;
        spy_any  = 10'd0;
        for (n = 0; n < PLAY_GROUPS; n = n + 1)
            play_any = play_any | play_group_word[10*n +: 10];
        for (n = 0; n < SPY_GROUPS; n = n + 1)
            spy_any = spy_any | spy_group_word[10*n +: 10];
    end

    assign play_rdata = {6'd0, play_any};
    assign spy_rdata  = {6'd0, spy_any};

    wire unused_host = &{1'b0, play_wdata[15:10]};

endmodule
