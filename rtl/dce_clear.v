module dce_clear (
    input clock,
    input reset,
    input test_enable,
    output clear_active,
    output [7:0] clear_address,
    output clear_done
);

    reg [7:0] address;
    reg busy;
    reg done;

    wire clear_clock;

    dce_clock_gate u_gate (
        .clock(clock),
        .enable(busy | reset),
        .test_enable(test_enable),
        .gated_clock(clear_clock)
    );

    always @(posedge clear_clock) begin
        if (reset) begin
            address <= 8'd0;
            busy <= 1'b1;
            done <= 1'b0;
        end else begin
            address <= address + 8'd1;
            busy <= (address != 8'd255);
            done <= (address == 8'd255);
        end
    end

    // no write while the reset is still held
    assign clear_active = busy & ~reset;
    assign clear_address = address;
    assign clear_done = done;

endmodule
