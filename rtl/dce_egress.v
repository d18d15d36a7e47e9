module dce_egress (
    input clock,
    input reset,
    input test_enable,
    input [13:0] rate_min,
    input [2:0] follow_token,
    input command_token,
    input walker_token,
    input match_update,
    input match_update_stale,
    input match_update_zero,
    input [9:0] match_update_record,
    input [4:0] match_update_generation,
    input [11:0] match_qp,
    input match_delayed,
    input match_walker_visit,
    input [7:0] match_walker_set,
    input [1:0] match_walker_way,
    input [4:0] match_walker_generation,
    input [15:0] quotient,
    output egr_valid,
    output egr_flow,
    output [11:0] egr_qp,
    output [9:0] egr_record,
    output [4:0] egr_generation,
    output [15:0] egr_rate,
    output egr_stale
);

    localparam COMMAND_WIDTH = 31;
    localparam WALKER_WIDTH = 16;

    // update fields follow the command in registers that each hold a slot
    wire [COMMAND_WIDTH-1:0] command_in = {match_update, match_update_stale, match_update_zero, match_update_record, match_update_generation, match_qp, match_delayed};
    wire [WALKER_WIDTH-1:0] walker_in = {match_walker_visit, match_walker_set, match_walker_way, match_walker_generation};

    reg [COMMAND_WIDTH-1:0] command_first;
    reg [COMMAND_WIDTH-1:0] command_second;
    reg [COMMAND_WIDTH-1:0] command_last;
    reg [WALKER_WIDTH-1:0] walker_first;
    reg [WALKER_WIDTH-1:0] walker_second;
    reg [WALKER_WIDTH-1:0] walker_last;

    wire first_clock;
    wire second_clock;
    wire last_clock;

    dce_clock_gate u_first_gate (
        .clock(clock),
        .enable(follow_token[0] | reset),
        .test_enable(test_enable),
        .gated_clock(first_clock)
    );

    dce_clock_gate u_second_gate (
        .clock(clock),
        .enable(follow_token[1] | reset),
        .test_enable(test_enable),
        .gated_clock(second_clock)
    );

    dce_clock_gate u_last_gate (
        .clock(clock),
        .enable(follow_token[2] | reset),
        .test_enable(test_enable),
        .gated_clock(last_clock)
    );

    always @(posedge first_clock) begin
        if (reset) begin
            command_first <= {COMMAND_WIDTH{1'b0}};
            walker_first <= {WALKER_WIDTH{1'b0}};
        end else begin
            command_first <= command_in;
            walker_first <= walker_in;
        end
    end

    always @(posedge second_clock) begin
        if (reset) begin
            command_second <= {COMMAND_WIDTH{1'b0}};
            walker_second <= {WALKER_WIDTH{1'b0}};
        end else begin
            command_second <= command_first;
            walker_second <= walker_first;
        end
    end

    always @(posedge last_clock) begin
        if (reset) begin
            command_last <= {COMMAND_WIDTH{1'b0}};
            walker_last <= {WALKER_WIDTH{1'b0}};
        end else begin
            command_last <= command_second;
            walker_last <= walker_second;
        end
    end

    wire command_update = command_last[30];
    wire command_stale = command_last[29];
    wire command_zero = command_last[28];
    wire [14:0] command_fields = command_last[27:13];
    wire [11:0] command_qp = command_last[12:1];
    wire command_delayed = command_last[0];

    // rates
    wire [15:0] share = {quotient[15:1], quotient[0] | ~(|quotient[15:1])};
    wire [15:0] stale_rate = (rate_min == 14'd0) ? 16'd1 : {rate_min, 2'b00};
    wire [15:0] command_rate = command_zero ? 16'd0 : (command_stale ? stale_rate : share);
    wire [45:0] command_word = {1'b1, 1'b1, command_stale, command_qp, command_fields, command_rate};

    // command timing
    wire command_now = command_token & command_update & ~command_delayed;
    wire command_later = command_token & command_update & command_delayed;

    reg delay_valid;
    reg [45:0] delay_word;

    always @(posedge clock) begin
        if (reset)
            delay_valid <= 1'b0;
        else
            delay_valid <= command_later;
    end

    wire delay_clock;

    dce_clock_gate u_delay_gate (
        .clock(clock),
        .enable(command_later | reset),
        .test_enable(test_enable),
        .gated_clock(delay_clock)
    );

    always @(posedge delay_clock) begin
        delay_word <= command_word;
    end

    // record updates wait for a cycle without a command update
    wire walker_push = walker_token & walker_last[15];
    wire [45:0] walker_word = {1'b1, 1'b0, 1'b0, 12'd0, walker_last[14:0], share};
    wire command_load = command_now | delay_valid;

    reg [1:0] buffer_valid;
    reg buffer_head;
    reg [45:0] buffer_first;
    reg [45:0] buffer_second;

    wire buffer_pop = ~command_load & buffer_valid[buffer_head];
    wire buffer_tail = buffer_head ^ buffer_valid[buffer_head];
    wire [45:0] buffer_word = buffer_head ? buffer_second : buffer_first;

    always @(posedge clock) begin
        if (reset) begin
            buffer_valid <= 2'b00;
            buffer_head <= 1'b0;
        end else begin
            if (buffer_pop)
                buffer_head <= ~buffer_head;
            buffer_valid[0] <= (buffer_valid[0] & ~(buffer_pop & ~buffer_head)) | (walker_push & ~buffer_tail);
            buffer_valid[1] <= (buffer_valid[1] & ~(buffer_pop & buffer_head)) | (walker_push & buffer_tail);
        end
    end

    wire buffer_first_clock;
    wire buffer_second_clock;

    dce_clock_gate u_buffer_first_gate (
        .clock(clock),
        .enable((walker_push & ~buffer_tail) | reset),
        .test_enable(test_enable),
        .gated_clock(buffer_first_clock)
    );

    dce_clock_gate u_buffer_second_gate (
        .clock(clock),
        .enable((walker_push & buffer_tail) | reset),
        .test_enable(test_enable),
        .gated_clock(buffer_second_clock)
    );

    always @(posedge buffer_first_clock) begin
        buffer_first <= walker_word;
    end

    always @(posedge buffer_second_clock) begin
        buffer_second <= walker_word;
    end

    // update register
    wire [45:0] next_word = command_now ? command_word : (delay_valid ? delay_word : (buffer_pop ? buffer_word : 46'd0));
    reg [45:0] update_word;

    wire update_clock;

    dce_clock_gate u_update_gate (
        .clock(clock),
        .enable(command_load | buffer_pop | update_word[45] | reset),
        .test_enable(test_enable),
        .gated_clock(update_clock)
    );

    always @(posedge update_clock) begin
        if (reset)
            update_word <= 46'd0;
        else
            update_word <= next_word;
    end

    assign egr_valid = update_word[45];
    assign egr_flow = update_word[44];
    assign egr_stale = update_word[43];
    assign egr_qp = update_word[42:31];
    assign egr_record = update_word[30:21];
    assign egr_generation = update_word[20:16];
    assign egr_rate = update_word[15:0];

endmodule
