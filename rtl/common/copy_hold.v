// Register copy with a load enable, kept apart from its siblings like copy_reg
(* keep_hierarchy *)
module copy_hold #(
    parameter W = 1
) (
    input  wire         clk,
    input  wire         load,
    input  wire [W-1:0] d,
    output reg  [W-1:0] q
);

    always @(posedge clk)
        if (load)
            q <= d;

endmodule
