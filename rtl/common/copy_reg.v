// Register whose copies are not merged, to split the fanout of a control signal
//
// yosys merges flip-flops with the same input even when they are marked keep; a kept
// hierarchy boundary is what stops it.
(* keep_hierarchy *)
module copy_reg #(
    parameter W = 1
) (
    input  wire         clk,
    input  wire [W-1:0] d,
    output reg  [W-1:0] q
);

    always @(posedge clk)
        q <= d;

endmodule
