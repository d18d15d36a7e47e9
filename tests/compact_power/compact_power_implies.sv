module compact_power_implies (
    input [3:0] slot_token,
    input issue_valid,
    input [1:0] candidate_way,
    input clear_active,
    input [3:0] write_enable,
    input [3:0] chip_enable,
    input [3:0] gate_enable
);

    // release 1.5's table-way gate enable, on the walker's candidate; gate_enable is what each way's
    // SRAM wrapper takes, the way's enable with the spare way's term
    wire [3:0] released_enable;

    genvar way;

    generate
        for (way = 0; way < 4; way = way + 1) begin : ways
            assign released_enable[way] = (slot_token[0] & (issue_valid | (candidate_way == way))) |
                write_enable[way] | clear_active;

            always @*
                assert (!gate_enable[way] || released_enable[way]);

            // and no wider than the way's own chip enable
            always @*
                assert (!gate_enable[way] || chip_enable[way]);
        end
    endgenerate

endmodule

bind dce_table compact_power_implies u_implies (
    .slot_token(slot_token),
    .issue_valid(issue_valid),
    .candidate_way(candidate_way),
    .clear_active(clear_active),
    .write_enable({ways[3].write_enable, ways[2].write_enable, ways[1].write_enable, ways[0].write_enable}),
    .chip_enable({ways[3].chip_enable, ways[2].chip_enable, ways[1].chip_enable, ways[0].chip_enable}),
    .gate_enable({ways[3].way3.u_way3.clock_enable, ways[2].way2.u_way2.clock_enable,
                  ways[1].way1.u_way1.clock_enable, ways[0].way0.u_way0.clock_enable})
);
