// Watchers bound into the link receivers, their controllers and the rings, for the rate scenario

// Receiver: one report per ring write that is invalid, falls in a crossing in which the
// receiver sees probe_armed, or follows a change of the tap or the mode. crossing counts
// the receiver's control cycles (act) from power-up.
module rx_watch (
    input wire        clk,
    input wire        act,
    input wire        probe_watch,
    input wire        we,
    input wire [14:0] wdata,
    input wire [2:0]  mode,
    input wire [6:0]  tap
);
    import "DPI-C" context function int watch_rx_attach();
    import "DPI-C" function void watch_rx_write(input int handle, input int crossing, input int armed,
                                                input int valid, input int tag, input int mode, input int tap);

    int       handle = 0;
    int       crossing = 0;
    reg       armed = 1'b0;
    reg [2:0] last_mode = 3'd0;
    reg [6:0] last_tap = 7'd0;

    initial handle = watch_rx_attach();

    always @(posedge clk) begin
        if (act) begin
            crossing <= crossing + 1;
            armed    <= probe_watch;
        end
        if (we) begin
            if (!wdata[14] || armed || mode != last_mode || tap != last_tap)
                watch_rx_write(handle, crossing, {31'd0, armed}, {31'd0, wdata[14]}, {28'd0, wdata[13:10]},
                               {29'd0, mode}, {25'd0, tap});
            last_mode <= mode;
            last_tap  <= tap;
        end
    end
endmodule

// Controller: the served receiver in every control cycle spent in a measurement
module sweep_watch #(
    parameter integer N = 18
) (
    input wire         clk,
    input wire         act,
    input wire         probing,
    input wire [N-1:0] selected
);
    import "DPI-C" context function int watch_sweep_attach();
    import "DPI-C" function void watch_sweep_probe(input int handle, input int crossing, input int served);

    int handle = 0;
    int crossing = 0;
    int served;

    initial handle = watch_sweep_attach();

    always @(posedge clk)
        if (act) begin
            crossing <= crossing + 1;
            if (probing) begin
                served = -1;
                for (int i = 0; i < N; i++)
                    if (selected[i])
                        served = (served == -1) ? i : -2;
                watch_sweep_probe(handle, crossing, served);
            end
        end
endmodule

// Rings: what every ring presents to the array in each slot, with the bunch crossing
// that the slot's data carry
module ring_watch (
    input wire         clk,
    input wire         xlast,
    input wire         arun,
    input wire [11:0]  bcn,
    input wire [6:0]   lag,
    input wire [35:0]  ok,
    input wire [35:0]  tag_error,
    input wire [359:0] word
);
    import "DPI-C" function void watch_ring_slot(input int bcn, input int lag, input bit [35:0] ok,
                                                 input bit [35:0] tag_error, input bit [359:0] word);

    always @(posedge clk)
        if (xlast && arun)
            watch_ring_slot({20'd0, bcn}, {25'd0, lag}, ok, tag_error, word);
endmodule

bind link_rx rx_watch u_rx_watch (
    .clk         (clk),
    .act         (act),
    .probe_watch (probe_watch),
    .we          (we),
    .wdata       (wdata),
    .mode        (mode),
    .tap         (tap_now)
);

bind link_sweep sweep_watch #(.N(N)) u_sweep_watch (
    .clk      (clk),
    .act      (act),
    .probing  (probing_now),
    .selected (selected)
);

bind tau_top ring_watch u_ring_watch (
    .clk       (clk_a),
    .xlast     (xlast_readout),
    .arun      (arun),
    .bcn       (bcn_a),
    .lag       (data_lag),
    .ok        (ring_ok),
    .tag_error (ring_tag_error),
    .word      (ring_word)
);
