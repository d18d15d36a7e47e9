module dce_rate (
    input clock,
    input reset,
    input test_enable,
    input [13:0] rate_min,
    input [13:0] step_additive,
    input [13:0] step_hyper,
    input [3:0] fast_recovery,
    input [6:0] increase_period,
    input [6:0] decrease_window,
    input match_token,
    input rate_token,
    input result_token,
    input command_write,
    input command_cut_allowed,
    input command_due,
    input command_forward_command,
    input command_forward_walker,
    input [127:0] command_record,
    input [7:0] command_set,
    input [1:0] command_way,
    input [6:0] command_now,
    input walker_visit,
    input walker_forward_command,
    input [127:0] walker_record,
    input [7:0] walker_set,
    input [1:0] walker_way,
    input [6:0] walker_now,
    output command_result_write,
    output [127:0] command_result,
    output [7:0] command_result_set,
    output [1:0] command_result_way,
    output [13:0] command_divisor_triple,
    output walker_result_write,
    output [127:0] walker_result,
    output [7:0] walker_result_set,
    output [1:0] walker_result_way,
    output [13:0] walker_divisor_triple
);

    localparam [13:0] RATE_LIMIT = 14'd16383;
    localparam [6:0] NO_DECREASE = 7'd127;

    function [6:0] age_of;
        input [6:0] last_decrease;
        input [6:0] now;
        reg [7:0] forward_distance;
        reg [6:0] wrapped_distance;
        reg [6:0] distance;
        begin
            forward_distance = {1'b0, now} - {1'b0, last_decrease};
            wrapped_distance = now + ~last_decrease;
            distance = forward_distance[7] ? wrapped_distance : forward_distance[6:0];
            if (last_decrease == NO_DECREASE)
                age_of = NO_DECREASE;
            else if (distance[6])
                age_of = NO_DECREASE;
            else
                age_of = distance;
        end
    endfunction

    function [13:0] saturated_sum;
        input [13:0] target;
        input [13:0] step;
        reg [14:0] sum;
        begin
            sum = {1'b0, target} + {1'b0, step};
            saturated_sum = sum[14] ? RATE_LIMIT : sum[13:0];
        end
    endfunction

    function [13:0] divisor_triple;
        input [11:0] flow_count;
        reg [11:0] divisor;
        begin
            divisor = (flow_count == 12'd0) ? 12'd1 : flow_count;
            divisor_triple = {2'b00, divisor} + {1'b0, divisor, 1'b0};
        end
    endfunction

    // increase thresholds
    // The parameters are taken into clk_core flip-flops before the product, because the path
    // from the clk_cfg registers has a single clk_core cycle.
    reg [6:0] period_q;
    reg [3:0] fast_recovery_q;
    reg [6:0] threshold_additive;
    reg [6:0] threshold_hyper;

    wire [10:0] recovery_span = fast_recovery_q * period_q;
    wire [11:0] double_span = {recovery_span, 1'b0};

    always @(posedge clock) begin
        period_q <= (increase_period == 7'd0) ? 7'd1 : increase_period;
        fast_recovery_q <= fast_recovery;
        threshold_additive <= (recovery_span > 11'd127) ? 7'd127 : recovery_span[6:0];
        threshold_hyper <= (double_span > 12'd127) ? 7'd127 : double_span[6:0];
    end

    // results of the slot ahead
    reg [127:0] command_result_q;
    reg [127:0] walker_result_q;

    // command stage one
    wire [13:0] command_rate_in = command_forward_command ? command_result_q[53:40] : command_forward_walker ? walker_result_q[53:40] : command_record[53:40];
    wire [13:0] command_target_in = command_forward_command ? command_result_q[39:26] : command_forward_walker ? walker_result_q[39:26] : command_record[39:26];
    wire [6:0] command_last_in = command_forward_command ? command_result_q[6:0] : command_forward_walker ? walker_result_q[6:0] : command_record[6:0];
    wire [9:0] command_alpha = command_record[25:16];
    wire [6:0] command_age = age_of(command_last_in, command_now);
    wire command_cut = command_cut_allowed & (command_age >= decrease_window);
    wire [13:0] command_target_additive = saturated_sum(command_target_in, step_additive);
    wire [13:0] command_target_hyper = saturated_sum(command_target_in, step_hyper);
    wire [13:0] command_target_step = (command_age < threshold_additive) ? command_target_in : (command_age < threshold_hyper) ? command_target_additive : command_target_hyper;
    wire [18:0] command_product_low = command_rate_in * command_alpha[4:0];
    wire [18:0] command_product_high = command_rate_in * command_alpha[9:5];

    reg command_cut_q;
    reg command_increase_q;
    reg command_age_expired_q;
    reg [13:0] command_rate_q;
    reg [13:0] command_target_q;
    reg [13:0] command_target_step_q;
    reg [6:0] command_last_q;
    reg [6:0] command_now_q;
    reg [18:0] command_product_low_q;
    reg [18:0] command_product_high_q;
    reg [13:0] command_triple_q;

    wire command_stage_clock;

    dce_clock_gate u_command_stage_gate (
        .clock(clock),
        .enable((match_token & command_write) | reset),
        .test_enable(test_enable),
        .gated_clock(command_stage_clock)
    );

    always @(posedge command_stage_clock) begin
        command_cut_q <= command_cut;
        command_increase_q <= command_due & ~command_cut;
        command_age_expired_q <= (command_age == NO_DECREASE);
        command_rate_q <= command_rate_in;
        command_target_q <= command_target_in;
        command_target_step_q <= command_target_step;
        command_last_q <= command_last_in;
        command_now_q <= command_now;
        command_product_low_q <= command_product_low;
        command_product_high_q <= command_product_high;
        command_triple_q <= divisor_triple(command_record[65:54]);
    end

    // command stage two
    wire [24:0] cut_sum = {command_rate_q, 11'd0} + 25'd2047 - {6'd0, command_product_low_q} - {1'b0, command_product_high_q, 5'd0};
    wire [13:0] cut_rate_limited = (cut_sum < {rate_min, 11'd0}) ? rate_min : cut_sum[24:11];
    wire [13:0] command_increase_rate = {1'b0, command_rate_q[13:1]} + {1'b0, command_target_step_q[13:1]} + {13'd0, command_rate_q[0] | command_target_step_q[0]};
    wire [13:0] command_rate_out = command_cut_q ? cut_rate_limited : command_increase_q ? command_increase_rate : command_rate_q;
    wire [13:0] command_target_out = command_cut_q ? command_rate_q : command_increase_q ? command_target_step_q : command_target_q;
    wire [6:0] command_last_out = command_cut_q ? command_now_q : command_age_expired_q ? NO_DECREASE : command_last_q;

    // walker stage one
    wire [13:0] walker_rate_in = walker_forward_command ? command_result_q[53:40] : walker_record[53:40];
    wire [13:0] walker_target_in = walker_forward_command ? command_result_q[39:26] : walker_record[39:26];
    wire [6:0] walker_last_in = walker_forward_command ? command_result_q[6:0] : walker_record[6:0];
    wire [6:0] walker_age = age_of(walker_last_in, walker_now);
    wire [13:0] walker_target_additive = saturated_sum(walker_target_in, step_additive);
    wire [13:0] walker_target_hyper = saturated_sum(walker_target_in, step_hyper);
    wire [13:0] walker_target_step = (walker_age < threshold_additive) ? walker_target_in : (walker_age < threshold_hyper) ? walker_target_additive : walker_target_hyper;

    reg walker_age_expired_q;
    reg [13:0] walker_rate_q;
    reg [13:0] walker_target_step_q;
    reg [6:0] walker_last_q;
    reg [13:0] walker_triple_q;

    wire walker_stage_clock;

    dce_clock_gate u_walker_stage_gate (
        .clock(clock),
        .enable((match_token & walker_visit) | reset),
        .test_enable(test_enable),
        .gated_clock(walker_stage_clock)
    );

    always @(posedge walker_stage_clock) begin
        walker_age_expired_q <= (walker_age == NO_DECREASE);
        walker_rate_q <= walker_rate_in;
        walker_target_step_q <= walker_target_step;
        walker_last_q <= walker_last_in;
        walker_triple_q <= divisor_triple(walker_record[65:54]);
    end

    // walker stage two
    wire [13:0] walker_increase_rate = {1'b0, walker_rate_q[13:1]} + {1'b0, walker_target_step_q[13:1]} + {13'd0, walker_rate_q[0] | walker_target_step_q[0]};
    wire [6:0] walker_last_out = walker_age_expired_q ? NO_DECREASE : walker_last_q;

    // command and walker flags, one slot each
    reg command_write_stage;
    reg walker_visit_stage;
    reg command_write_result;
    reg walker_visit_result;

    always @(posedge clock) begin
        if (reset) begin
            command_write_stage <= 1'b0;
            walker_visit_stage <= 1'b0;
            command_write_result <= 1'b0;
            walker_visit_result <= 1'b0;
        end else begin
            if (match_token) begin
                command_write_stage <= command_write;
                walker_visit_stage <= walker_visit;
            end
            if (rate_token) begin
                command_write_result <= command_write_stage;
                walker_visit_result <= walker_visit_stage;
            end
        end
    end

    // result registers
    // The fields that the rate stages leave alone come straight from the match register, which
    // still holds this slot at the edge that loads the result.
    reg [7:0] command_set_q;
    reg [1:0] command_way_q;
    reg [13:0] command_triple_result;
    reg [7:0] walker_set_q;
    reg [1:0] walker_way_q;
    reg [13:0] walker_triple_result;

    wire command_result_clock;
    wire walker_result_clock;

    dce_clock_gate u_command_result_gate (
        .clock(clock),
        .enable((rate_token & command_write_stage) | reset),
        .test_enable(test_enable),
        .gated_clock(command_result_clock)
    );

    dce_clock_gate u_walker_result_gate (
        .clock(clock),
        .enable((rate_token & walker_visit_stage) | reset),
        .test_enable(test_enable),
        .gated_clock(walker_result_clock)
    );

    always @(posedge command_result_clock) begin
        command_result_q <= {command_record[127:54], command_rate_out, command_target_out, command_record[25:7], command_last_out};
        command_set_q <= command_set;
        command_way_q <= command_way;
        command_triple_result <= command_triple_q;
    end

    always @(posedge walker_result_clock) begin
        walker_result_q <= {walker_record[127:54], walker_increase_rate, walker_target_step_q, walker_record[25:7], walker_last_out};
        walker_set_q <= walker_set;
        walker_way_q <= walker_way;
        walker_triple_result <= walker_triple_q;
    end

    assign command_result_write = result_token & command_write_result;
    assign command_result = command_result_q;
    assign command_result_set = command_set_q;
    assign command_result_way = command_way_q;
    assign command_divisor_triple = command_triple_result;
    assign walker_result_write = result_token & walker_visit_result;
    assign walker_result = walker_result_q;
    assign walker_result_set = walker_set_q;
    assign walker_result_way = walker_way_q;
    assign walker_divisor_triple = walker_triple_result;

endmodule
