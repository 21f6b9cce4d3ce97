// The one position of the seed group {0, 1, 3, 4} that beats the other three under the
// local-maximum tie rule. The four are mutual neighbours, so only this one can be the
// group's local maximum.
module group_winner (
    input  wire [5:0] later_ge,
    output wire [3:0] winner
);

    // later_ge: the later position's sum >= the earlier's, for 0-1, 0-3, 0-4, 1-3, 1-4
    // and 3-4; wab is set when a beats b
    wire w01 = ~later_ge[0];
    wire w03 = ~later_ge[1];
    wire w04 = ~later_ge[2];
    wire w13 = ~later_ge[3];
    wire w14 = ~later_ge[4];
    wire w34 = ~later_ge[5];

    // positions 0, 1, 3 and 4
    assign winner[0] =  w01 &  w03 &  w04;
    assign winner[1] = ~w01 &  w13 &  w14;
    assign winner[2] = ~w03 & ~w13 &  w34;
    assign winner[3] = ~w04 & ~w14 & ~w34;

endmodule
