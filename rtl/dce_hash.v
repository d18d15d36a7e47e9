module dce_hash (
    input [63:0] key,
    output [7:0] set,
    output [55:0] tag
);

    wire [63:0] first = key ^ (key >> 31);
    wire [63:0] second = first ^ (first << 23);
    wire [63:0] third = second ^ (second >> 17);

    assign set = third[7:0];
    assign tag = third[63:8];

endmodule
