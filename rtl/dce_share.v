module dce_share (
    input clock,
    input reset,
    input test_enable,
    input command_start,
    input [13:0] command_rate,
    input [11:0] command_flow,
    input [13:0] command_triple,
    input walker_result_write,
    input [13:0] walker_rate,
    input [11:0] walker_flow,
    input [13:0] walker_triple,
    output [15:0] quotient
);

    // one radix-4 digit: three trial subtractions against the divisor's multiples
    function [13:0] digit;
        input [11:0] remainder;
        input [1:0] dividend_bits;
        input [11:0] divisor;
        input [13:0] triple;
        reg [13:0] partial;
        begin
            partial = {remainder, dividend_bits};
            if (partial >= triple)
                digit = {2'd3, partial[11:0] - triple[11:0]};
            else if (partial >= {1'b0, divisor, 1'b0})
                digit = {2'd2, partial[11:0] - {divisor[10:0], 1'b0}};
            else if (partial >= {2'b00, divisor})
                digit = {2'd1, partial[11:0] - divisor};
            else
                digit = {2'd0, partial[11:0]};
        end
    endfunction

    function [1:0] last_digit;
        input [11:0] remainder;
        input [11:0] divisor;
        input [13:0] triple;
        reg [13:0] partial;
        begin
            partial = {remainder, 2'b00};
            if (partial >= triple)
                last_digit = 2'd3;
            else if (partial >= {1'b0, divisor, 1'b0})
                last_digit = 2'd2;
            else if (partial >= {2'b00, divisor})
                last_digit = 2'd1;
            else
                last_digit = 2'd0;
        end
    endfunction

    // the walker's operation follows the command's by one cycle
    reg walker_start;

    always @(posedge clock) begin
        if (reset)
            walker_start <= 1'b0;
        else
            walker_start <= walker_result_write;
    end

    wire start = command_start | walker_start;
    wire [13:0] rate = walker_start ? walker_rate : command_rate;
    wire [11:0] flow = walker_start ? walker_flow : command_flow;
    wire [11:0] divisor_in = (flow == 12'd0) ? 12'd1 : flow;
    wire [13:0] triple_in = walker_start ? walker_triple : command_triple;

    // stage one: dividend bits 15 to 12
    wire [13:0] first_high = digit(12'd0, rate[13:12], divisor_in, triple_in);
    wire [13:0] first_low = digit(first_high[11:0], rate[11:10], divisor_in, triple_in);

    reg [2:0] valid_q;
    reg [11:0] first_remainder;
    reg [3:0] first_quotient;
    reg [9:0] first_dividend;
    reg [11:0] first_divisor;
    reg [13:0] first_triple;

    wire first_clock;

    dce_clock_gate u_first_gate (
        .clock(clock),
        .enable(start | reset),
        .test_enable(test_enable),
        .gated_clock(first_clock)
    );

    always @(posedge first_clock) begin
        first_remainder <= first_low[11:0];
        first_quotient <= {first_high[13:12], first_low[13:12]};
        first_dividend <= rate[9:0];
        first_divisor <= divisor_in;
        first_triple <= triple_in;
    end

    // stage two: bits 11 to 8
    wire [13:0] second_high = digit(first_remainder, first_dividend[9:8], first_divisor, first_triple);
    wire [13:0] second_low = digit(second_high[11:0], first_dividend[7:6], first_divisor, first_triple);

    reg [11:0] second_remainder;
    reg [7:0] second_quotient;
    reg [5:0] second_dividend;
    reg [11:0] second_divisor;
    reg [13:0] second_triple;

    wire second_clock;

    dce_clock_gate u_second_gate (
        .clock(clock),
        .enable(valid_q[0] | reset),
        .test_enable(test_enable),
        .gated_clock(second_clock)
    );

    always @(posedge second_clock) begin
        second_remainder <= second_low[11:0];
        second_quotient <= {first_quotient, second_high[13:12], second_low[13:12]};
        second_dividend <= first_dividend[5:0];
        second_divisor <= first_divisor;
        second_triple <= first_triple;
    end

    // stage three: bits 7 to 4
    wire [13:0] third_high = digit(second_remainder, second_dividend[5:4], second_divisor, second_triple);
    wire [13:0] third_low = digit(third_high[11:0], second_dividend[3:2], second_divisor, second_triple);

    reg [11:0] third_remainder;
    reg [11:0] third_quotient;
    reg [1:0] third_dividend;
    reg [11:0] third_divisor;
    reg [13:0] third_triple;

    wire third_clock;

    dce_clock_gate u_third_gate (
        .clock(clock),
        .enable(valid_q[1] | reset),
        .test_enable(test_enable),
        .gated_clock(third_clock)
    );

    always @(posedge third_clock) begin
        third_remainder <= third_low[11:0];
        third_quotient <= {second_quotient, third_high[13:12], third_low[13:12]};
        third_dividend <= second_dividend[1:0];
        third_divisor <= second_divisor;
        third_triple <= second_triple;
    end

    // stage four: bits 3 to 0, the last two of which are the zeros of four times the rate
    wire [13:0] fourth_high = digit(third_remainder, third_dividend, third_divisor, third_triple);
    wire [1:0] fourth_low = last_digit(fourth_high[11:0], third_divisor, third_triple);

    reg [15:0] quotient_q;

    wire fourth_clock;

    dce_clock_gate u_fourth_gate (
        .clock(clock),
        .enable(valid_q[2] | reset),
        .test_enable(test_enable),
        .gated_clock(fourth_clock)
    );

    always @(posedge fourth_clock) begin
        quotient_q <= {third_quotient, fourth_high[13:12], fourth_low};
    end

    always @(posedge clock) begin
        if (reset)
            valid_q <= 3'd0;
        else
            valid_q <= {valid_q[1:0], start};
    end

    assign quotient = quotient_q;

endmodule
