// Edge-clock STOP, set by a stop request and released on an edge of the crossing phase
module stop_release (
    input  wire clk,
    input  wire request,
    input  wire release_fall,
    output wire stop
);

    reg [1:0] rise;
    reg       fall;

    always @(posedge clk or posedge request)
        if (request) rise <= 2'b11;
        else         rise <= {rise[0], 1'b0};

    always @(negedge clk or posedge request)
        if (request) fall <= 1'b1;
        else         fall <= rise[1];

    assign stop = rise[1] || release_fall && fall;

endmodule
