module dce_table (
    input clock,
    input reset,
    input test_enable,
    input scan_mode,
    input clear_active,
    input [7:0] clear_address,
    input [13:0] rate_init,
    input [3:0] slot_token,
    input issue_valid,
    input [1:0] issue_op,
    input [11:0] issue_qp,
    input issue_ecn,
    input issue_cnp,
    input issue_rtt_valid,
    input [8:0] issue_rtt_sample,
    input issue_delayed,
    input [7:0] hash_set,
    input [55:0] hash_tag,
    input [15:0] picked_entry,
    input [7:0] candidate_set,
    input [1:0] candidate_way,
    input [6:0] now,
    input [1:0] lru_way,
    input [3:0] due_set,
    input due_candidate,
    input command_result_write,
    input [127:0] command_result,
    input [7:0] command_result_set,
    input [1:0] command_result_way,
    input walker_result_write,
    input [127:0] walker_result,
    input [7:0] walker_result_set,
    input [1:0] walker_result_way,
    output [7:0] read_set,
    output [7:0] read_candidate_set,
    output [1:0] read_candidate_way,
    output use_update,
    output [7:0] use_set,
    output [1:0] use_way,
    output due_clear_command,
    output [9:0] due_clear_command_record,
    output due_clear_walker,
    output [9:0] due_clear_walker_record,
    output [11:0] match_qp,
    output match_delayed,
    output match_write,
    output match_cut_allowed,
    output match_due,
    output match_forward_command,
    output match_forward_walker,
    output [127:0] match_record,
    output [7:0] match_set,
    output [1:0] match_way,
    output [6:0] match_now,
    output match_entry_write,
    output [15:0] match_entry,
    output match_update,
    output match_update_stale,
    output match_update_zero,
    output [9:0] match_update_record,
    output [4:0] match_update_generation,
    output match_walker_visit,
    output match_walker_forward_command,
    output [127:0] match_walker_record,
    output [7:0] match_walker_set,
    output [1:0] match_walker_way,
    output [6:0] count_increment
);

    localparam [1:0] OP_EVENT = 2'd0;
    localparam [1:0] OP_SETUP = 2'd1;
    localparam [1:0] OP_TEARDOWN = 2'd2;
    localparam [11:0] FLOW_LIMIT = 12'd4095;

    // read control, first cycle of the slot
    reg command_valid_q;
    reg [1:0] command_op_q;
    reg [11:0] command_qp_q;
    reg [7:0] command_hash_set_q;

    // the command stays in the issue register for both cycles of its slot, but the picked entry is
    // read data only in the first, so the ways are read in that cycle alone
    wire issue_first = issue_valid & slot_token[0];
    wire issue_setup = issue_first & (issue_op == OP_SETUP);
    wire issue_lookup = issue_first & ((issue_op == OP_EVENT) | (issue_op == OP_TEARDOWN));
    wire previous_same_qp = command_valid_q & (command_op_q != 2'd3) & (command_qp_q == issue_qp);
    wire previous_setup = previous_same_qp & (command_op_q == OP_SETUP);
    wire previous_teardown = previous_same_qp & (command_op_q == OP_TEARDOWN);
    wire picked_valid = picked_entry[15];
    wire [1:0] picked_way = picked_entry[14:13];
    wire [7:0] picked_set = picked_entry[12:5];

    wire read_all = issue_setup | (issue_lookup & previous_setup & ~picked_valid);
    wire read_one = issue_lookup & ~read_all & picked_valid & ~previous_teardown;
    wire [7:0] command_read_set = issue_setup ? hash_set : (read_all ? command_hash_set_q : picked_set);

    wire [3:0] command_read;
    wire [3:0] walker_read;

    genvar way;

    generate
        for (way = 0; way < 4; way = way + 1) begin : read_select
            assign command_read[way] = read_all | (read_one & (picked_way == way));
            assign walker_read[way] = slot_token[0] & ~command_read[way] & (candidate_way == way);
        end
    endgenerate

    // slot registers at I+1
    reg [55:0] command_hash_tag_q;
    reg [15:0] command_picked_q;
    reg command_previous_same_q;
    reg [3:0] command_read_q;
    reg [3:0] walker_read_q;
    reg [7:0] command_read_set_q;
    reg [7:0] candidate_set_q;
    reg [1:0] candidate_way_q;
    reg command_delayed_q;
    reg command_ecn_q;
    reg command_cnp_q;
    reg command_rtt_valid_q;
    reg [8:0] command_rtt_q;
    reg [6:0] now_q;

    wire issue_stage_clock;

    dce_clock_gate u_issue_stage_gate (
        .clock(clock),
        .enable(slot_token[0] | reset),
        .test_enable(test_enable),
        .gated_clock(issue_stage_clock)
    );

    always @(posedge issue_stage_clock) begin
        if (reset)
            command_valid_q <= 1'b0;
        else
            command_valid_q <= issue_valid;
    end

    always @(posedge issue_stage_clock) begin
        command_op_q <= issue_op;
        command_qp_q <= issue_qp;
        command_hash_set_q <= hash_set;
        command_hash_tag_q <= hash_tag;
        command_picked_q <= picked_entry;
        command_previous_same_q <= previous_same_qp;
        command_read_q <= command_read;
        walker_read_q <= walker_read;
        command_read_set_q <= command_read_set;
        candidate_set_q <= candidate_set;
        candidate_way_q <= candidate_way;
        command_delayed_q <= issue_delayed;
        command_ecn_q <= issue_ecn;
        command_cnp_q <= issue_cnp;
        command_rtt_valid_q <= issue_rtt_valid;
        command_rtt_q <= issue_rtt_sample;
        now_q <= now;
    end

    assign read_set = command_read_set_q;
    assign read_candidate_set = candidate_set_q;
    assign read_candidate_way = candidate_way_q;

    // match register
    reg match_write_q;
    reg [7:0] match_set_q;
    reg [1:0] match_way_q;
    reg [127:0] match_record_q;
    reg [15:0] match_entry_q;
    reg match_walker_visit_q;
    reg [7:0] match_walker_set_q;
    reg [1:0] match_walker_way_q;

    // the ways
    wire [127:0] read_data [0:3];
    wire [127:0] capture [0:3];
    wire [3:0] forward_command;
    wire [3:0] forward_walker;

    generate
        for (way = 0; way < 4; way = way + 1) begin : ways
            wire command_write = command_result_write & (command_result_way == way);
            wire walker_write = walker_result_write & (walker_result_way == way);
            wire read_enable = command_read[way] | walker_read[way];
            wire write_enable = command_write | walker_write;
            wire [7:0] read_address = command_read[way] ? command_read_set : candidate_set;
            wire [7:0] write_address = command_write ? command_result_set : walker_result_set;
            wire [127:0] write_data = command_write ? command_result : walker_result;

            // writes and the clear never share a cycle with a read
            wire chip_enable = read_enable | write_enable | clear_active;
            wire [7:0] address = clear_active ? clear_address : (write_enable ? write_address : read_address);
            wire [127:0] data = clear_active ? 128'd0 : write_data;

            if (way == 0) begin : way0
                dce_sram_256x128 u_way0 (
                    .clock(clock),
                    .scan_mode(scan_mode),
                    .chip_enable(chip_enable),
                    .write_enable(write_enable | clear_active),
                    .address(address),
                    .write_data(data),
                    .read_data(read_data[way])
                );
            end else if (way == 1) begin : way1
                dce_sram_256x128 u_way1 (
                    .clock(clock),
                    .scan_mode(scan_mode),
                    .chip_enable(chip_enable),
                    .write_enable(write_enable | clear_active),
                    .address(address),
                    .write_data(data),
                    .read_data(read_data[way])
                );
            end else if (way == 2) begin : way2
                dce_sram_256x128 u_way2 (
                    .clock(clock),
                    .scan_mode(scan_mode),
                    .chip_enable(chip_enable),
                    .write_enable(write_enable | clear_active),
                    .address(address),
                    .write_data(data),
                    .read_data(read_data[way])
                );
            end else begin : way3
                dce_sram_256x128 u_way3 (
                    .clock(clock),
                    .scan_mode(scan_mode),
                    .chip_enable(chip_enable),
                    .write_enable(write_enable | clear_active),
                    .address(address),
                    .write_data(data),
                    .read_data(read_data[way])
                );
            end

            // capture with forwarding from the slots ahead
            wire [7:0] captured_set = command_read_q[way] ? command_read_set_q : candidate_set_q;
            wire from_match = match_write_q & (match_set_q == captured_set) & (match_way_q == way);
            wire from_command = command_result_write & (command_result_set == captured_set) & (command_result_way == way);
            wire from_walker = walker_result_write & (walker_result_set == captured_set) & (walker_result_way == way);
            wire [127:0] older = from_command ? command_result : (from_walker ? walker_result : read_data[way]);
            wire [127:0] forwarded = from_match ? {match_record_q[127:54], older[53:26], match_record_q[25:7], older[6:0]} : older;

            reg [127:0] capture_q;
            reg forward_command_q;
            reg forward_walker_q;

            wire capture_clock;

            dce_clock_gate u_capture_gate (
                .clock(clock),
                .enable((slot_token[1] & (command_read_q[way] | walker_read_q[way])) | reset),
                .test_enable(test_enable),
                .gated_clock(capture_clock)
            );

            always @(posedge capture_clock) begin
                capture_q <= forwarded;
                forward_command_q <= from_match;
                forward_walker_q <= match_walker_visit_q & (match_walker_set_q == captured_set) & (match_walker_way_q == way);
            end

            assign capture[way] = capture_q;
            assign forward_command[way] = forward_command_q;
            assign forward_walker[way] = forward_walker_q;
        end
    endgenerate

    // match, command
    wire command_event = command_valid_q & (command_op_q == OP_EVENT);
    wire command_setup = command_valid_q & (command_op_q == OP_SETUP);
    wire command_teardown = command_valid_q & (command_op_q == OP_TEARDOWN);

    wire [15:0] entry = command_previous_same_q ? match_entry_q : command_picked_q;
    wire entry_valid = entry[15];
    wire [1:0] entry_way = entry[14:13];
    wire [7:0] entry_set = entry[12:5];
    wire [4:0] entry_generation = entry[4:0];
    wire live = entry_valid & capture[entry_way][71] & (capture[entry_way][70:66] == entry_generation);

    wire [3:0] hit;
    wire [3:0] free;

    generate
        for (way = 0; way < 4; way = way + 1) begin : compare
            assign hit[way] = capture[way][71] & (capture[way][127:72] == command_hash_tag_q);
            assign free[way] = ~capture[way][71] | (capture[way][65:54] == 12'd0);
        end
    endgenerate

    wire any_hit = |hit;
    wire [1:0] hit_way = {hit[3] | hit[2], hit[3] | hit[1]};

    // free way search from way (set mod 4), then the least recently used
    wire [1:0] search_start = command_hash_set_q[1:0];
    wire [7:0] free_twice = {free, free};
    wire [2:0] free_rotated = free_twice[{1'b0, search_start} +: 3];
    wire [1:0] free_offset = free_rotated[0] ? 2'd0 : (free_rotated[1] ? 2'd1 : (free_rotated[2] ? 2'd2 : 2'd3));
    wire any_free = |free;
    wire [1:0] victim_way = any_free ? (search_start + free_offset) : lru_way;

    wire setup_open = command_setup & ~entry_valid;
    wire hit_full = (capture[hit_way][65:54] == FLOW_LIMIT);
    wire victim_valid = capture[victim_way][71];
    wire [4:0] victim_generation = capture[victim_way][70:66];
    wire setup_duplicate = command_setup & entry_valid;
    wire setup_limit = setup_open & any_hit & hit_full;
    wire setup_hit = setup_open & any_hit & ~hit_full;
    wire setup_new = setup_open & ~any_hit;
    wire event_live = command_event & live;
    wire event_stale = command_event & ~live;
    wire teardown_live = command_teardown & live;
    wire teardown_unknown = command_teardown & ~live;

    wire [1:0] way_chosen = command_setup ? (any_hit ? hit_way : victim_way) : entry_way;
    wire [7:0] set_chosen = command_setup ? command_hash_set_q : entry_set;
    wire [55:0] record_tag = capture[way_chosen][127:72];
    wire [4:0] record_generation = capture[way_chosen][70:66];
    wire [58:0] record_state = capture[way_chosen][65:7];
    wire [6:0] record_last = capture[way_chosen][6:0];
    wire record_write = setup_hit | setup_new | event_live | teardown_live;
    wire [4:0] generation_new = setup_new ? victim_generation + 5'd1 : record_generation;

    // flow count
    wire [11:0] flow = record_state[58:47];
    wire [11:0] flow_up = flow + 12'd1;
    wire [11:0] flow_down = (flow == 12'd0) ? 12'd0 : flow - 12'd1;
    wire [11:0] flow_new = setup_new ? 12'd1 : (setup_hit ? flow_up : (teardown_live ? flow_down : flow));

    // alpha and smoothed RTT of an event
    wire mark = command_ecn_q | command_cnp_q;
    wire [9:0] alpha = record_state[18:9];
    wire [9:0] alpha_decayed = alpha - {4'd0, alpha[9:4]};
    wire [9:0] alpha_event = ((alpha == 10'd1023) & mark) ? 10'd1023 : alpha_decayed + {3'd0, mark, 6'd0};

    // floor((sample - smoothed) / 8) from the upper six bits, less one when the lower three borrow
    wire [8:0] smoothed = record_state[8:0];
    wire rtt_borrow = command_rtt_q[2:0] < smoothed[2:0];
    wire [8:0] rtt_step = {3'd0, command_rtt_q[8:3]} - {3'd0, smoothed[8:3]} - {8'd0, rtt_borrow};
    wire [8:0] smoothed_event = command_rtt_valid_q ? smoothed + rtt_step : smoothed;

    wire [9:0] alpha_new = setup_new ? 10'd1023 : (event_live ? alpha_event : alpha);
    wire [8:0] smoothed_new = setup_new ? 9'd0 : (event_live ? smoothed_event : smoothed);
    wire [55:0] tag_new = setup_new ? command_hash_tag_q : record_tag;
    wire [13:0] rate_new = setup_new ? rate_init : record_state[46:33];
    wire [13:0] target_new = setup_new ? rate_init : record_state[32:19];
    wire [6:0] last_new = setup_new ? 7'd127 : record_last;
    wire [127:0] record_new = {tag_new, 1'b1, generation_new, flow_new, rate_new, target_new, alpha_new, smoothed_new, last_new};

    // back-pointer entry after the command
    wire entry_write = setup_hit | setup_new | (event_stale & entry_valid) | (command_teardown & entry_valid);
    wire [15:0] entry_allocated = {1'b1, way_chosen, command_hash_set_q, generation_new};
    wire [15:0] entry_new = (setup_hit | setup_new) ? entry_allocated : 16'd0;
    wire [15:0] entry_result = entry_write ? entry_new : entry;

    // update sent at egress
    wire update = command_event | setup_hit | setup_new | command_teardown;
    wire update_from_entry = event_stale | teardown_unknown;
    wire [9:0] update_record = update_from_entry ? (entry_valid ? {entry_set, entry_way} : 10'd0) : {set_chosen, way_chosen};
    wire [4:0] update_generation = update_from_entry ? (entry_valid ? entry_generation : 5'd0) : generation_new;

    // match, walker
    wire walker_free = walker_read_q[candidate_way_q];
    wire [127:0] walker_record = capture[candidate_way_q];
    wire walker_visit = walker_free & due_candidate & walker_record[71];
    // a command of the same slot to the candidate clears its due bit before the walker looks
    wire candidate_touched = record_write & (set_chosen == candidate_set_q) & (way_chosen == candidate_way_q);
    wire walker_blocked = ~walker_free & due_candidate & ~candidate_touched;

    // use order and due bits, written at I+3
    assign use_update = slot_token[2] & record_write;
    assign use_set = set_chosen;
    assign use_way = way_chosen;
    assign due_clear_command = slot_token[2] & record_write;
    assign due_clear_command_record = {set_chosen, way_chosen};
    assign due_clear_walker = slot_token[2] & walker_free;
    assign due_clear_walker_record = {candidate_set_q, candidate_way_q};

    // match register, loaded at I+3
    reg match_cut_allowed_q;
    reg match_due_q;
    reg match_forward_command_q;
    reg match_forward_walker_q;
    reg [11:0] match_qp_q;
    reg match_delayed_q;
    reg [6:0] match_now_q;
    reg match_entry_write_q;
    reg match_update_q;
    reg match_update_stale_q;
    reg match_update_zero_q;
    reg [9:0] match_update_record_q;
    reg [4:0] match_update_generation_q;
    reg match_walker_forward_command_q;
    reg [127:0] match_walker_record_q;
    reg [6:0] count_q;

    wire match_clock;

    dce_clock_gate u_match_gate (
        .clock(clock),
        .enable(slot_token[2] | reset),
        .test_enable(test_enable),
        .gated_clock(match_clock)
    );

    always @(posedge match_clock) begin
        if (reset) begin
            match_write_q <= 1'b0;
            match_entry_write_q <= 1'b0;
            match_update_q <= 1'b0;
            match_walker_visit_q <= 1'b0;
            count_q <= 7'd0;
        end else begin
            match_write_q <= record_write;
            match_entry_write_q <= entry_write;
            match_update_q <= update;
            match_walker_visit_q <= walker_visit;
            count_q <= {walker_blocked, walker_visit, teardown_unknown, event_stale, setup_new & victim_valid, setup_limit, setup_duplicate};
        end
    end

    always @(posedge match_clock) begin
        match_qp_q <= command_qp_q;
        match_delayed_q <= command_delayed_q;
        match_set_q <= set_chosen;
        match_way_q <= way_chosen;
        match_record_q <= record_new;
        match_cut_allowed_q <= event_live & command_cnp_q;
        match_due_q <= due_set[way_chosen] & (setup_hit | event_live | teardown_live);
        match_forward_command_q <= ~setup_new & forward_command[way_chosen];
        match_forward_walker_q <= ~setup_new & forward_walker[way_chosen];
        match_now_q <= now_q;
        match_entry_q <= entry_result;
        match_update_stale_q <= event_stale;
        match_update_zero_q <= command_teardown;
        match_update_record_q <= update_record;
        match_update_generation_q <= update_generation;
        match_walker_forward_command_q <= forward_command[candidate_way_q];
        match_walker_record_q <= walker_record;
        match_walker_set_q <= candidate_set_q;
        match_walker_way_q <= candidate_way_q;
    end

    assign match_qp = match_qp_q;
    assign match_delayed = match_delayed_q;
    assign match_write = match_write_q;
    assign match_cut_allowed = match_cut_allowed_q;
    assign match_due = match_due_q;
    assign match_forward_command = match_forward_command_q;
    assign match_forward_walker = match_forward_walker_q;
    assign match_record = match_record_q;
    assign match_set = match_set_q;
    assign match_way = match_way_q;
    assign match_now = match_now_q;
    assign match_entry_write = match_entry_write_q;
    assign match_entry = match_entry_q;
    assign match_update = match_update_q;
    assign match_update_stale = match_update_stale_q;
    assign match_update_zero = match_update_zero_q;
    assign match_update_record = match_update_record_q;
    assign match_update_generation = match_update_generation_q;
    assign match_walker_visit = match_walker_visit_q;
    assign match_walker_forward_command = match_walker_forward_command_q;
    assign match_walker_record = match_walker_record_q;
    assign match_walker_set = match_walker_set_q;
    assign match_walker_way = match_walker_way_q;
    assign count_increment = count_q & {7{slot_token[3]}};

endmodule
