// Asynchronous assert, synchronous release
//
// Kept as a hierarchy so that copies made to split a reset's fanout are not merged.
(* keep_hierarchy *)
module reset_sync (
    input  wire clk,
    input  wire arst,
    output wire rst
);

    (* ASYNC_REG = "TRUE" *) reg [1:0] stage;

    always @(posedge clk or posedge arst)
        if (arst) stage <= 2'b11;
        else      stage <= {stage[0], 1'b0};

    assign rst = stage[1];

endmodule
