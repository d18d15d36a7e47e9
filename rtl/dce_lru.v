module dce_lru (
    input clock,
    input reset,
    input test_enable,
    input read_token,
    input [7:0] read_set,
    input update,
    input [7:0] update_set,
    input [1:0] update_way,
    output [1:0] lru_way
);

    // Bit order of a row: pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3). A bit is 1 when the lower
    // way of its pair was used more recently, so the reset value of 0 makes way 3 the most and
    // way 0 the least recently used.
    wire [1535:0] rows;
    reg [5:0] row_q;

    wire [5:0] update_mask = (update_way == 2'd0) ? 6'b000111 : (update_way == 2'd1) ? 6'b011001 : (update_way == 2'd2) ? 6'b101010 : 6'b110100;
    wire [5:0] update_value = (update_way == 2'd0) ? 6'b000111 : (update_way == 2'd1) ? 6'b011000 : (update_way == 2'd2) ? 6'b100000 : 6'b000000;

    genvar group;

    generate
        for (group = 0; group < 64; group = group + 1) begin : row_group
            wire here = update & (update_set[7:2] == group);
            wire group_clock;
            reg [23:0] bits;

            dce_clock_gate u_gate (
                .clock(clock),
                .enable(here | reset),
                .test_enable(test_enable),
                .gated_clock(group_clock)
            );

            wire [23:0] mask = {18'd0, update_mask} << (6 * update_set[1:0]);
            wire [23:0] value = {18'd0, update_value} << (6 * update_set[1:0]);

            always @(posedge group_clock) begin
                if (reset)
                    bits <= 24'd0;
                else
                    bits <= (bits & ~mask) | value;
            end

            assign rows[24 * group + 23 : 24 * group] = bits;
        end
    endgenerate

    // row read for the match
    wire read_clock;

    dce_clock_gate u_read_gate (
        .clock(clock),
        .enable(read_token | reset),
        .test_enable(test_enable),
        .gated_clock(read_clock)
    );

    always @(posedge read_clock) begin
        row_q <= rows[6 * read_set +: 6];
    end

    wire older_0 = ~row_q[0] & ~row_q[1] & ~row_q[2];
    wire older_1 = row_q[0] & ~row_q[3] & ~row_q[4];
    wire older_2 = row_q[1] & row_q[3] & ~row_q[5];

    assign lru_way = older_0 ? 2'd0 : (older_1 ? 2'd1 : (older_2 ? 2'd2 : 2'd3));

endmodule
