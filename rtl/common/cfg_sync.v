// Configuration vector from the oscillator domain into a fast domain.
// cfg_o is the only oscillator-domain copy of the settings. Its owner changes it only
// in a cycle in which busy_o is low, and raises send_o in that cycle. A copy is then
// launched by toggling a request, the fast side takes cfg_o into cfg_f at the next
// load_f and answers with the request's level, and busy_o stays high until the answer
// is back, so cfg_o never moves while the fast side may be taking it. A copy also
// follows every reset. Either domain's reset clears both ends of the handshake. The
// fast side loads cfg_f in groups of 64 bits, each with its own copy of the load
// strobe and of the reset, because a wide vector spreads over the die.
module cfg_sync #(
    parameter W = 8
) (
    input  wire         clk_o,
    input  wire         rst_o,
    input  wire [W-1:0] cfg_o,
    input  wire         send_o,
    output wire         busy_o,
    input  wire         clk_f,
    input  wire         rst_f,
    input  wire         load_f,
    output wire [W-1:0] cfg_f,
    output reg          cfg_valid_f
);

    // Handshake resets
    wire hs_rst_o;
    wire hs_rst_f;

    reset_sync u_rst_o (.clk(clk_o), .arst(rst_o | rst_f), .rst(hs_rst_o));
    reset_sync u_rst_f (.clk(clk_f), .arst(rst_o | rst_f), .rst(hs_rst_f));

    // Oscillator side
    reg req_t;
    reg req_seen;
    reg sent;

    (* ASYNC_REG = "TRUE" *) reg [1:0] ack_sync;

    wire idle = ack_sync[1] == req_t;

    always @(posedge clk_o or posedge hs_rst_o)
        if (hs_rst_o) begin
            ack_sync <= 2'b00;
            req_t    <= 1'b0;
            sent     <= 1'b0;
        end else begin
            ack_sync <= {ack_sync[0], req_seen};
            if (idle && (send_o || !sent)) begin
                req_t <= ~req_t;
                sent  <= 1'b1;
            end
        end

    assign busy_o = !idle;

    // Fast side
    (* ASYNC_REG = "TRUE" *) reg [1:0] req_sync;

    wire take = load_f && req_sync[1] != req_seen;

    always @(posedge clk_f or posedge hs_rst_f)
        if (hs_rst_f) begin
            req_sync    <= 2'b00;
            req_seen    <= 1'b0;
            cfg_valid_f <= 1'b0;
        end else begin
            req_sync <= {req_sync[0], req_t};
            if (take) begin
                req_seen    <= req_sync[1];
                cfg_valid_f <= 1'b1;
            end
        end

    // Group loads. Each pending copy is computed from the next state of req_sync and
    // req_seen, so it equals req_sync[1] != req_seen in every cycle out of reset.
    localparam GROUP  = 64;
    localparam GROUPS = (W + GROUP - 1) / GROUP;

    wire pending_next = !hs_rst_f && req_sync[0] != (take ? req_sync[1] : req_seen);

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            localparam LOW   = g * GROUP;
            localparam WIDTH = (W - LOW < GROUP) ? W - LOW : GROUP;

            wire             pending, group_rst;
            reg  [WIDTH-1:0] value;

            copy_reg u_pending (.clk(clk_f), .d(pending_next), .q(pending));
            reset_sync u_rst (.clk(clk_f), .arst(rst_o | rst_f), .rst(group_rst));

            always @(posedge clk_f or posedge group_rst)
                if (group_rst)
                    value <= {WIDTH{1'b0}};
                else if (load_f && pending)
                    value <= cfg_o[LOW +: WIDTH];

            assign cfg_f[LOW +: WIDTH] = value;
        end
    endgenerate

endmodule
