module dce_issue (
    input clock,
    input reset,
    input test_enable,
    input clear_done,
    input head_valid,
    input head_new,
    input [1:0] head_op,
    input [11:0] head_qp,
    input [63:0] head_key,
    input head_ecn,
    input head_cnp,
    input head_rtt_valid,
    input [8:0] head_rtt_sample,
    output pop,
    output slot_start,
    output slot_advance,
    output [10:0] slot_token,
    output issue_valid,
    output [1:0] issue_op,
    output [11:0] issue_qp,
    output [63:0] issue_key,
    output issue_ecn,
    output issue_cnp,
    output issue_rtt_valid,
    output [8:0] issue_rtt_sample,
    output issue_delayed
);

    // slot phase
    // Slot 0 begins two edges after the clear ends, at the edge that first samples ing_ready high
    // when ENABLE is 1, and ENABLE does not move it.
    reg clear_seen;
    reg started;
    reg second_cycle;
    reg [10:0] token;

    assign slot_start = started ? second_cycle : clear_seen;
    assign slot_advance = slot_start & started;

    always @(posedge clock) begin
        if (reset) begin
            clear_seen <= 1'b0;
            started <= 1'b0;
            second_cycle <= 1'b0;
            token <= 11'd0;
        end else begin
            clear_seen <= clear_done;
            started <= started | slot_start;
            second_cycle <= started & ~slot_start;
            token <= {token[9:0], slot_start};
        end
    end

    assign slot_token = token;

    // issue register
    assign pop = slot_start & head_valid;

    reg valid_q;
    reg [1:0] op_q;
    reg [11:0] qp_q;
    reg [63:0] key_q;
    reg ecn_q;
    reg cnp_q;
    reg rtt_valid_q;
    reg [8:0] rtt_sample_q;
    reg delayed_q;

    wire issue_clock;

    dce_clock_gate u_issue_gate (
        .clock(clock),
        .enable(slot_start | reset),
        .test_enable(test_enable),
        .gated_clock(issue_clock)
    );

    always @(posedge issue_clock) begin
        if (reset)
            valid_q <= 1'b0;
        else
            valid_q <= head_valid;
    end

    always @(posedge issue_clock) begin
        op_q <= head_op;
        qp_q <= head_qp;
        key_q <= head_key;
        ecn_q <= head_ecn;
        cnp_q <= head_cnp;
        rtt_valid_q <= head_rtt_valid;
        rtt_sample_q <= head_rtt_sample;
        delayed_q <= head_new;
    end

    assign issue_valid = valid_q;
    assign issue_op = op_q;
    assign issue_qp = qp_q;
    assign issue_key = key_q;
    assign issue_ecn = ecn_q;
    assign issue_cnp = cnp_q;
    assign issue_rtt_valid = rtt_valid_q;
    assign issue_rtt_sample = rtt_sample_q;
    assign issue_delayed = delayed_q;

endmodule
