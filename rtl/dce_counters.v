module dce_counters (
    input clock,
    input reset,
    input test_enable,
    input [11:0] increment,
    output [383:0] values
);

    genvar index;

    generate
        for (index = 0; index < 12; index = index + 1) begin : counter
            wire counter_clock;
            reg [31:0] count;

            dce_clock_gate u_gate (
                .clock(clock),
                .enable(increment[index] | reset),
                .test_enable(test_enable),
                .gated_clock(counter_clock)
            );

            always @(posedge counter_clock) begin
                if (reset)
                    count <= 32'd0;
                else
                    count <= count + 32'd1;
            end

            assign values[32 * index + 31 : 32 * index] = count;
        end
    endgenerate

endmodule
