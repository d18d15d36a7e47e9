module dce_walker (
    input clock,
    input reset,
    input test_enable,
    input [15:0] timer_prescaler,
    input [6:0] increase_period,
    input slot_start,
    input slot_advance,
    input read_token,
    input [7:0] read_set,
    input [7:0] read_candidate_set,
    input [1:0] read_candidate_way,
    input clear_command,
    input [9:0] clear_command_record,
    input clear_walker,
    input [9:0] clear_walker_record,
    output [7:0] candidate_set,
    output [1:0] candidate_way,
    output [6:0] now,
    output [3:0] due_set,
    output due_candidate
);

    // slot, tick and period counters
    reg [9:0] candidate;
    reg [15:0] slots_since_tick;
    reg [6:0] ticks;
    reg [6:0] ticks_since_period;
    reg period_pending;

    wire tick = slots_since_tick >= timer_prescaler;
    wire [6:0] period = (increase_period == 7'd0) ? 7'd1 : increase_period;
    wire [6:0] ticks_since_period_next = ticks_since_period + 7'd1;
    wire period_tick = tick & (ticks_since_period_next >= period);

    wire timer_clock;

    dce_clock_gate u_timer_gate (
        .clock(clock),
        .enable(slot_start | reset),
        .test_enable(test_enable),
        .gated_clock(timer_clock)
    );

    always @(posedge timer_clock) begin
        if (reset) begin
            candidate <= 10'd0;
            slots_since_tick <= 16'd0;
            ticks <= 7'd0;
            ticks_since_period <= 7'd0;
            period_pending <= 1'b0;
        end else begin
            period_pending <= slot_advance & period_tick;
            if (slot_advance) begin
                candidate <= candidate + 10'd1;
                slots_since_tick <= tick ? 16'd0 : slots_since_tick + 16'd1;
                if (tick) begin
                    ticks <= (ticks == 7'd126) ? 7'd0 : ticks + 7'd1;
                    ticks_since_period <= period_tick ? 7'd0 : ticks_since_period_next;
                end
            end
        end
    end

    assign candidate_set = candidate[9:2];
    assign candidate_way = candidate[1:0];
    assign now = ticks;

    // due bits, in groups of 32 records
    wire set_all = read_token & period_pending;
    wire [1023:0] due;

    genvar group;

    generate
        for (group = 0; group < 32; group = group + 1) begin : due_group
            wire command_here = clear_command & (clear_command_record[9:5] == group);
            wire walker_here = clear_walker & (clear_walker_record[9:5] == group);
            // the record index is undefined in a slot without a clear, so it only decodes under its enable
            wire [31:0] command_mask = command_here ? (32'd1 << clear_command_record[4:0]) : 32'd0;
            wire [31:0] walker_mask = walker_here ? (32'd1 << clear_walker_record[4:0]) : 32'd0;
            wire group_clock;
            reg [31:0] bits;

            dce_clock_gate u_gate (
                .clock(clock),
                .enable(set_all | command_here | walker_here | reset),
                .test_enable(test_enable),
                .gated_clock(group_clock)
            );

            always @(posedge group_clock) begin
                if (reset)
                    bits <= 32'd0;
                else if (set_all)
                    bits <= 32'hffffffff;
                else
                    bits <= bits & ~command_mask & ~walker_mask;
            end

            assign due[32 * group + 31 : 32 * group] = bits;
        end
    endgenerate

    // reads for the match, with the period tick of this edge forwarded
    reg [3:0] due_set_q;
    reg due_candidate_q;

    wire read_clock;

    dce_clock_gate u_read_gate (
        .clock(clock),
        .enable(read_token | reset),
        .test_enable(test_enable),
        .gated_clock(read_clock)
    );

    always @(posedge read_clock) begin
        due_set_q <= due[{read_set, 2'b00} +: 4] | {4{set_all}};
        due_candidate_q <= due[{read_candidate_set, read_candidate_way}] | set_all;
    end

    assign due_set = due_set_q;
    assign due_candidate = due_candidate_q;

endmodule
