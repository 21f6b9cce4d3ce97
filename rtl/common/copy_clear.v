// Register copy with an asynchronous clear, kept apart from its siblings like copy_reg
(* keep_hierarchy *)
module copy_clear #(
    parameter W = 1
) (
    input  wire         clk,
    input  wire         clr,
    input  wire [W-1:0] d,
    output reg  [W-1:0] q
);

    always @(posedge clk or posedge clr)
        if (clr)
            q <= {W{1'b0}};
        else
            q <= d;

endmodule
