module dce_regs (
    input clock,
    input reset,
    input reset_pin,
    input test_enable,
    input s_axi_awvalid,
    output s_axi_awready,
    input [11:0] s_axi_awaddr,
    input s_axi_wvalid,
    output s_axi_wready,
    input [31:0] s_axi_wdata,
    input [3:0] s_axi_wstrb,
    output s_axi_bvalid,
    input s_axi_bready,
    output [1:0] s_axi_bresp,
    input s_axi_arvalid,
    output s_axi_arready,
    input [11:0] s_axi_araddr,
    output s_axi_rvalid,
    input s_axi_rready,
    output [31:0] s_axi_rdata,
    output [1:0] s_axi_rresp,
    input engine_reset,
    input status_ready,
    input [383:0] counter_values,
    output enable,
    output [13:0] rate_init,
    output [13:0] rate_min,
    output [13:0] step_additive,
    output [13:0] step_hyper,
    output [3:0] fast_recovery,
    output [6:0] increase_period,
    output [6:0] decrease_window,
    output [15:0] timer_prescaler
);

    reg write_ready;
    reg write_pending;
    reg write_error;
    reg read_ready;
    reg read_pending;
    reg read_error;
    reg [31:0] read_data;

    // handshakes
    // ready is registered one cycle after the valids are seen, since the 1.0 ns
    // budgets on both sides leave no time for a path from pin to pin
    // The ready flops also clear on the reset pin as sampled at this edge, because the registered
    // reset reaches them one edge late and a ready raised at the first edge of a reset would take
    // a transfer in reset.
    always @(posedge clock) begin
        if (reset | reset_pin)
            write_ready <= 1'b0;
        else
            write_ready <= s_axi_awvalid & s_axi_wvalid & ~write_pending & ~write_ready;
    end

    always @(posedge clock) begin
        if (reset | reset_pin)
            read_ready <= 1'b0;
        else
            read_ready <= s_axi_arvalid & ~read_pending & ~read_ready;
    end

    wire write_accept = write_ready & s_axi_awvalid & s_axi_wvalid;
    wire read_accept = read_ready & s_axi_arvalid;

    // write decode
    wire [3:0] write_word = s_axi_awaddr[5:2];
    wire write_registers = (s_axi_awaddr[11:6] == 6'h00);
    wire write_control = write_accept & write_registers & (write_word == 4'd0);
    wire write_rate_init = write_accept & write_registers & (write_word == 4'd2);
    wire write_rate_min = write_accept & write_registers & (write_word == 4'd3);
    wire write_step_additive = write_accept & write_registers & (write_word == 4'd4);
    wire write_step_hyper = write_accept & write_registers & (write_word == 4'd5);
    wire write_fast_recovery = write_accept & write_registers & (write_word == 4'd6);
    wire write_increase_period = write_accept & write_registers & (write_word == 4'd7);
    wire write_decrease_window = write_accept & write_registers & (write_word == 4'd8);
    wire write_timer_prescaler = write_accept & write_registers & (write_word == 4'd9);
    wire write_refused = ~write_registers | (write_word == 4'd1) | (write_word > 4'd9);
    wire [15:0] byte_mask = {{8{s_axi_wstrb[1]}}, {8{s_axi_wstrb[0]}}};

    // write response
    always @(posedge clock) begin
        if (reset)
            write_pending <= 1'b0;
        else if (write_accept)
            write_pending <= 1'b1;
        else if (s_axi_bready)
            write_pending <= 1'b0;
    end

    wire write_response_clock;

    dce_clock_gate u_write_response_gate (
        .clock(clock),
        .enable(write_accept | reset),
        .test_enable(test_enable),
        .gated_clock(write_response_clock)
    );

    always @(posedge write_response_clock) begin
        if (reset)
            write_error <= 1'b0;
        else
            write_error <= write_refused;
    end

    // parameter registers
    reg control_value;
    reg [13:0] rate_init_value;
    reg [13:0] rate_min_value;
    reg [13:0] step_additive_value;
    reg [13:0] step_hyper_value;
    reg [3:0] fast_recovery_value;
    reg [6:0] increase_period_value;
    reg [6:0] decrease_window_value;
    reg [15:0] timer_prescaler_value;

    wire control_clock;
    wire rate_init_clock;
    wire rate_min_clock;
    wire step_additive_clock;
    wire step_hyper_clock;
    wire fast_recovery_clock;
    wire increase_period_clock;
    wire decrease_window_clock;
    wire timer_prescaler_clock;

    dce_clock_gate u_control_gate (
        .clock(clock),
        .enable(write_control | reset),
        .test_enable(test_enable),
        .gated_clock(control_clock)
    );

    always @(posedge control_clock) begin
        if (reset)
            control_value <= 1'b1;
        else
            control_value <= (s_axi_wdata[0] & byte_mask[0]) | (control_value & ~byte_mask[0]);
    end

    dce_clock_gate u_rate_init_gate (
        .clock(clock),
        .enable(write_rate_init | reset),
        .test_enable(test_enable),
        .gated_clock(rate_init_clock)
    );

    always @(posedge rate_init_clock) begin
        if (reset)
            rate_init_value <= 14'd16383;
        else
            rate_init_value <= (s_axi_wdata[13:0] & byte_mask[13:0]) | (rate_init_value & ~byte_mask[13:0]);
    end

    dce_clock_gate u_rate_min_gate (
        .clock(clock),
        .enable(write_rate_min | reset),
        .test_enable(test_enable),
        .gated_clock(rate_min_clock)
    );

    always @(posedge rate_min_clock) begin
        if (reset)
            rate_min_value <= 14'd41;
        else
            rate_min_value <= (s_axi_wdata[13:0] & byte_mask[13:0]) | (rate_min_value & ~byte_mask[13:0]);
    end

    dce_clock_gate u_step_additive_gate (
        .clock(clock),
        .enable(write_step_additive | reset),
        .test_enable(test_enable),
        .gated_clock(step_additive_clock)
    );

    always @(posedge step_additive_clock) begin
        if (reset)
            step_additive_value <= 14'd2;
        else
            step_additive_value <= (s_axi_wdata[13:0] & byte_mask[13:0]) | (step_additive_value & ~byte_mask[13:0]);
    end

    dce_clock_gate u_step_hyper_gate (
        .clock(clock),
        .enable(write_step_hyper | reset),
        .test_enable(test_enable),
        .gated_clock(step_hyper_clock)
    );

    always @(posedge step_hyper_clock) begin
        if (reset)
            step_hyper_value <= 14'd20;
        else
            step_hyper_value <= (s_axi_wdata[13:0] & byte_mask[13:0]) | (step_hyper_value & ~byte_mask[13:0]);
    end

    dce_clock_gate u_fast_recovery_gate (
        .clock(clock),
        .enable(write_fast_recovery | reset),
        .test_enable(test_enable),
        .gated_clock(fast_recovery_clock)
    );

    always @(posedge fast_recovery_clock) begin
        if (reset)
            fast_recovery_value <= 4'd5;
        else
            fast_recovery_value <= (s_axi_wdata[3:0] & byte_mask[3:0]) | (fast_recovery_value & ~byte_mask[3:0]);
    end

    dce_clock_gate u_increase_period_gate (
        .clock(clock),
        .enable(write_increase_period | reset),
        .test_enable(test_enable),
        .gated_clock(increase_period_clock)
    );

    always @(posedge increase_period_clock) begin
        if (reset)
            increase_period_value <= 7'd4;
        else
            increase_period_value <= (s_axi_wdata[6:0] & byte_mask[6:0]) | (increase_period_value & ~byte_mask[6:0]);
    end

    dce_clock_gate u_decrease_window_gate (
        .clock(clock),
        .enable(write_decrease_window | reset),
        .test_enable(test_enable),
        .gated_clock(decrease_window_clock)
    );

    always @(posedge decrease_window_clock) begin
        if (reset)
            decrease_window_value <= 7'd4;
        else
            decrease_window_value <= (s_axi_wdata[6:0] & byte_mask[6:0]) | (decrease_window_value & ~byte_mask[6:0]);
    end

    dce_clock_gate u_timer_prescaler_gate (
        .clock(clock),
        .enable(write_timer_prescaler | reset),
        .test_enable(test_enable),
        .gated_clock(timer_prescaler_clock)
    );

    always @(posedge timer_prescaler_clock) begin
        if (reset)
            timer_prescaler_value <= 16'd6187;
        else
            timer_prescaler_value <= (s_axi_wdata[15:0] & byte_mask[15:0]) | (timer_prescaler_value & ~byte_mask[15:0]);
    end

    // read multiplexer
    wire [3:0] read_word = s_axi_araddr[5:2];
    wire read_registers = (s_axi_araddr[11:6] == 6'h00);
    wire read_counters = (s_axi_araddr[11:6] == 6'h04);
    wire read_refused = ~(read_registers & (read_word < 4'd10)) & ~(read_counters & (read_word < 4'd12));
    reg [31:0] register_word;
    reg [31:0] counter_word;

    always @(*) begin
        case (read_word)
            4'd0: register_word = {31'd0, control_value};
            4'd1: register_word = {31'd0, status_ready};
            4'd2: register_word = {18'd0, rate_init_value};
            4'd3: register_word = {18'd0, rate_min_value};
            4'd4: register_word = {18'd0, step_additive_value};
            4'd5: register_word = {18'd0, step_hyper_value};
            4'd6: register_word = {28'd0, fast_recovery_value};
            4'd7: register_word = {25'd0, increase_period_value};
            4'd8: register_word = {25'd0, decrease_window_value};
            4'd9: register_word = {16'd0, timer_prescaler_value};
            default: register_word = 32'd0;
        endcase
    end

    always @(*) begin
        case (read_word)
            4'd0: counter_word = counter_values[31:0];
            4'd1: counter_word = counter_values[63:32];
            4'd2: counter_word = counter_values[95:64];
            4'd3: counter_word = counter_values[127:96];
            4'd4: counter_word = counter_values[159:128];
            4'd5: counter_word = counter_values[191:160];
            4'd6: counter_word = counter_values[223:192];
            4'd7: counter_word = counter_values[255:224];
            4'd8: counter_word = counter_values[287:256];
            4'd9: counter_word = counter_values[319:288];
            4'd10: counter_word = counter_values[351:320];
            4'd11: counter_word = counter_values[383:352];
            default: counter_word = 32'd0;
        endcase
    end

    // read response
    always @(posedge clock) begin
        if (reset)
            read_pending <= 1'b0;
        else if (read_accept)
            read_pending <= 1'b1;
        else if (s_axi_rready)
            read_pending <= 1'b0;
    end

    wire read_response_clock;

    dce_clock_gate u_read_response_gate (
        .clock(clock),
        .enable(read_accept | reset),
        .test_enable(test_enable),
        .gated_clock(read_response_clock)
    );

    always @(posedge read_response_clock) begin
        if (reset)
            read_error <= 1'b0;
        else
            read_error <= read_refused;
    end

    always @(posedge read_response_clock) begin
        read_data <= ({32{read_registers}} & register_word) | ({32{read_counters & ~engine_reset}} & counter_word);
    end

    // outputs
    assign s_axi_awready = write_ready;
    assign s_axi_wready = write_ready;
    assign s_axi_bvalid = write_pending & ~reset;
    assign s_axi_bresp = {write_error, 1'b0};
    assign s_axi_arready = read_ready;
    assign s_axi_rvalid = read_pending & ~reset;
    assign s_axi_rdata = read_data;
    assign s_axi_rresp = {read_error, 1'b0};

    assign enable = control_value;
    assign rate_init = rate_init_value;
    assign rate_min = rate_min_value;
    assign step_additive = step_additive_value;
    assign step_hyper = step_hyper_value;
    assign fast_recovery = fast_recovery_value;
    assign increase_period = increase_period_value;
    assign decrease_window = decrease_window_value;
    assign timer_prescaler = timer_prescaler_value;

endmodule
