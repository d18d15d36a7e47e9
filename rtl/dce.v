module dce #(
    parameter INGRESS_DEPTH = 20
) (
    input clk_core,
    input clk_cfg,
    input rst_core_n,
    input rst_cfg_n,
    input ing_valid,
    output ing_ready,
    input [1:0] ing_op,
    input [11:0] ing_qp,
    input [63:0] ing_key,
    input ing_ecn,
    input ing_cnp,
    input ing_rtt_valid,
    input [15:0] ing_rtt,
    output egr_valid,
    output egr_flow,
    output [11:0] egr_qp,
    output [9:0] egr_record,
    output [4:0] egr_generation,
    output [15:0] egr_rate,
    output egr_stale,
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
    input scan_en,
    input scan_mode,
    input [7:0] scan_in,
    output [7:0] scan_out
);

    // chains are stitched in the layout
    assign scan_out = 8'd0;

    // resets
    wire cfg_reset;
    wire cfg_reset_pin;
    wire core_reset_early;
    wire core_reset;

    dce_reset u_reset (
        .clk_core(clk_core),
        .clk_cfg(clk_cfg),
        .rst_core_n(rst_core_n),
        .rst_cfg_n(rst_cfg_n),
        .cfg_reset(cfg_reset),
        .cfg_reset_pin(cfg_reset_pin),
        .core_reset_early(core_reset_early),
        .core_reset(core_reset)
    );

    // registers
    wire clear_done;
    wire [383:0] counter_values;
    wire enable;
    wire [13:0] rate_init;
    wire [13:0] rate_min;
    wire [13:0] step_additive;
    wire [13:0] step_hyper;
    wire [3:0] fast_recovery;
    wire [6:0] increase_period;
    wire [6:0] decrease_window;
    wire [15:0] timer_prescaler;

    dce_regs u_regs (
        .clock(clk_cfg),
        .reset(cfg_reset),
        .reset_pin(cfg_reset_pin),
        .test_enable(scan_en),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .engine_reset(core_reset_early),
        .status_ready(clear_done),
        .counter_values(counter_values),
        .enable(enable),
        .rate_init(rate_init),
        .rate_min(rate_min),
        .step_additive(step_additive),
        .step_hyper(step_hyper),
        .fast_recovery(fast_recovery),
        .increase_period(increase_period),
        .decrease_window(decrease_window),
        .timer_prescaler(timer_prescaler)
    );

    // SRAM clear
    wire clear_active;
    wire [7:0] clear_address;

    dce_clear u_clear (
        .clock(clk_core),
        .reset(core_reset),
        .test_enable(scan_en),
        .clear_active(clear_active),
        .clear_address(clear_address),
        .clear_done(clear_done)
    );

    // ingress queue
    wire head_valid;
    wire head_new;
    wire [1:0] head_op;
    wire [11:0] head_qp;
    wire [63:0] head_key;
    wire head_ecn;
    wire head_cnp;
    wire head_rtt_valid;
    wire [8:0] head_rtt_sample;
    wire pop;

    dce_ingress_queue #(
        .INGRESS_DEPTH(INGRESS_DEPTH)
    ) u_queue (
        .clock(clk_core),
        .reset(core_reset),
        .test_enable(scan_en),
        // the pin capture of the engine reset closes ready one cycle before the engine itself is reset
        .accept_enable(clear_done & enable & ~core_reset_early & ~core_reset),
        .in_valid(ing_valid),
        .in_ready(ing_ready),
        .in_op(ing_op),
        .in_qp(ing_qp),
        .in_key(ing_key),
        .in_ecn(ing_ecn),
        .in_cnp(ing_cnp),
        .in_rtt_valid(ing_rtt_valid),
        // the smoothed RTT counts in 128 ns, so only the sample's upper nine bits are queued
        .in_rtt_sample(ing_rtt[15:7]),
        .head_valid(head_valid),
        .head_new(head_new),
        .head_op(head_op),
        .head_qp(head_qp),
        .head_key(head_key),
        .head_ecn(head_ecn),
        .head_cnp(head_cnp),
        .head_rtt_valid(head_rtt_valid),
        .head_rtt_sample(head_rtt_sample),
        .pop(pop)
    );

    // issue
    wire slot_start;
    wire slot_advance;
    wire [10:0] slot_token;
    wire issue_valid;
    wire [1:0] issue_op;
    wire [11:0] issue_qp;
    wire [63:0] issue_key;
    wire issue_ecn;
    wire issue_cnp;
    wire issue_rtt_valid;
    wire [8:0] issue_rtt_sample;
    wire issue_delayed;

    dce_issue u_issue (
        .clock(clk_core),
        .reset(core_reset),
        .test_enable(scan_en),
        .clear_done(clear_done),
        .head_valid(head_valid),
        .head_new(head_new),
        .head_op(head_op),
        .head_qp(head_qp),
        .head_key(head_key),
        .head_ecn(head_ecn),
        .head_cnp(head_cnp),
        .head_rtt_valid(head_rtt_valid),
        .head_rtt_sample(head_rtt_sample),
        .pop(pop),
        .slot_start(slot_start),
        .slot_advance(slot_advance),
        .slot_token(slot_token),
        .issue_valid(issue_valid),
        .issue_op(issue_op),
        .issue_qp(issue_qp),
        .issue_key(issue_key),
        .issue_ecn(issue_ecn),
        .issue_cnp(issue_cnp),
        .issue_rtt_valid(issue_rtt_valid),
        .issue_rtt_sample(issue_rtt_sample),
        .issue_delayed(issue_delayed)
    );

    // key mix
    wire [7:0] hash_set;
    wire [55:0] hash_tag;

    dce_hash u_hash (
        .key(issue_key),
        .set(hash_set),
        .tag(hash_tag)
    );

    // back-pointers
    wire [15:0] picked_entry;
    wire match_entry_write;
    wire [11:0] match_qp;
    wire [15:0] match_entry;

    dce_bptr u_bptr (
        .clock(clk_core),
        .reset(core_reset),
        .test_enable(scan_en),
        .scan_mode(scan_mode),
        .clear_active(clear_active),
        .clear_address(clear_address),
        .pick_token(slot_token[0]),
        .base_token(slot_token[2]),
        .write_token(slot_token[3]),
        .write_cycle(slot_token[4]),
        .read_enable(pop & (head_op != 2'd3)),
        .read_word(head_qp[11:2]),
        .issue_qp(issue_qp),
        .match_entry_write(match_entry_write),
        .match_qp(match_qp),
        .match_entry(match_entry),
        .picked_entry(picked_entry)
    );

    // walker timers and due bits
    wire [7:0] candidate_set;
    wire [1:0] candidate_way;
    wire [6:0] now;
    wire [7:0] read_set;
    wire [7:0] read_candidate_set;
    wire [1:0] read_candidate_way;
    wire due_clear_command;
    wire [9:0] due_clear_command_record;
    wire due_clear_walker;
    wire [9:0] due_clear_walker_record;
    wire [3:0] due_set;
    wire due_candidate;

    dce_walker u_walker (
        .clock(clk_core),
        .reset(core_reset),
        .test_enable(scan_en),
        .timer_prescaler(timer_prescaler),
        .increase_period(increase_period),
        .slot_start(slot_start),
        .slot_advance(slot_advance),
        .read_token(slot_token[1]),
        .read_set(read_set),
        .read_candidate_set(read_candidate_set),
        .read_candidate_way(read_candidate_way),
        .clear_command(due_clear_command),
        .clear_command_record(due_clear_command_record),
        .clear_walker(due_clear_walker),
        .clear_walker_record(due_clear_walker_record),
        .candidate_set(candidate_set),
        .candidate_way(candidate_way),
        .now(now),
        .due_set(due_set),
        .due_candidate(due_candidate)
    );

    // use order
    wire use_update;
    wire [7:0] use_set;
    wire [1:0] use_way;
    wire [1:0] lru_way;

    dce_lru u_lru (
        .clock(clk_core),
        .reset(core_reset),
        .test_enable(scan_en),
        .read_token(slot_token[1]),
        .read_set(read_set),
        .update(use_update),
        .update_set(use_set),
        .update_way(use_way),
        .lru_way(lru_way)
    );

    // table and match
    wire command_result_write;
    wire [127:0] command_result;
    wire [7:0] command_result_set;
    wire [1:0] command_result_way;
    wire [13:0] command_divisor_triple;
    wire walker_result_write;
    wire [127:0] walker_result;
    wire [7:0] walker_result_set;
    wire [1:0] walker_result_way;
    wire [13:0] walker_divisor_triple;
    wire match_delayed;
    wire match_write;
    wire match_cut_allowed;
    wire match_due;
    wire match_forward_command;
    wire match_forward_walker;
    wire [127:0] match_record;
    wire [7:0] match_set;
    wire [1:0] match_way;
    wire [6:0] match_now;
    wire match_update;
    wire match_update_stale;
    wire match_update_zero;
    wire [9:0] match_update_record;
    wire [4:0] match_update_generation;
    wire match_walker_visit;
    wire match_walker_forward_command;
    wire [127:0] match_walker_record;
    wire [7:0] match_walker_set;
    wire [1:0] match_walker_way;
    wire [6:0] count_increment;

    dce_table u_table (
        .clock(clk_core),
        .reset(core_reset),
        .test_enable(scan_en),
        .scan_mode(scan_mode),
        .clear_active(clear_active),
        .clear_address(clear_address),
        .rate_init(rate_init),
        .slot_token(slot_token[3:0]),
        .issue_valid(issue_valid),
        .issue_op(issue_op),
        .issue_qp(issue_qp),
        .issue_ecn(issue_ecn),
        .issue_cnp(issue_cnp),
        .issue_rtt_valid(issue_rtt_valid),
        .issue_rtt_sample(issue_rtt_sample),
        .issue_delayed(issue_delayed),
        .hash_set(hash_set),
        .hash_tag(hash_tag),
        .picked_entry(picked_entry),
        .candidate_set(candidate_set),
        .candidate_way(candidate_way),
        .now(now),
        .lru_way(lru_way),
        .due_set(due_set),
        .due_candidate(due_candidate),
        .command_result_write(command_result_write),
        .command_result(command_result),
        .command_result_set(command_result_set),
        .command_result_way(command_result_way),
        .walker_result_write(walker_result_write),
        .walker_result(walker_result),
        .walker_result_set(walker_result_set),
        .walker_result_way(walker_result_way),
        .read_set(read_set),
        .read_candidate_set(read_candidate_set),
        .read_candidate_way(read_candidate_way),
        .use_update(use_update),
        .use_set(use_set),
        .use_way(use_way),
        .due_clear_command(due_clear_command),
        .due_clear_command_record(due_clear_command_record),
        .due_clear_walker(due_clear_walker),
        .due_clear_walker_record(due_clear_walker_record),
        .match_qp(match_qp),
        .match_delayed(match_delayed),
        .match_write(match_write),
        .match_cut_allowed(match_cut_allowed),
        .match_due(match_due),
        .match_forward_command(match_forward_command),
        .match_forward_walker(match_forward_walker),
        .match_record(match_record),
        .match_set(match_set),
        .match_way(match_way),
        .match_now(match_now),
        .match_entry_write(match_entry_write),
        .match_entry(match_entry),
        .match_update(match_update),
        .match_update_stale(match_update_stale),
        .match_update_zero(match_update_zero),
        .match_update_record(match_update_record),
        .match_update_generation(match_update_generation),
        .match_walker_visit(match_walker_visit),
        .match_walker_forward_command(match_walker_forward_command),
        .match_walker_record(match_walker_record),
        .match_walker_set(match_walker_set),
        .match_walker_way(match_walker_way),
        .count_increment(count_increment)
    );

    // rate
    dce_rate u_rate (
        .clock(clk_core),
        .reset(core_reset),
        .test_enable(scan_en),
        .rate_min(rate_min),
        .step_additive(step_additive),
        .step_hyper(step_hyper),
        .fast_recovery(fast_recovery),
        .increase_period(increase_period),
        .decrease_window(decrease_window),
        .match_token(slot_token[3]),
        .rate_token(slot_token[4]),
        .result_token(slot_token[5]),
        .command_write(match_write),
        .command_cut_allowed(match_cut_allowed),
        .command_due(match_due),
        .command_forward_command(match_forward_command),
        .command_forward_walker(match_forward_walker),
        .command_record(match_record),
        .command_set(match_set),
        .command_way(match_way),
        .command_now(match_now),
        .walker_visit(match_walker_visit),
        .walker_forward_command(match_walker_forward_command),
        .walker_record(match_walker_record),
        .walker_set(match_walker_set),
        .walker_way(match_walker_way),
        .walker_now(match_now),
        .command_result_write(command_result_write),
        .command_result(command_result),
        .command_result_set(command_result_set),
        .command_result_way(command_result_way),
        .command_divisor_triple(command_divisor_triple),
        .walker_result_write(walker_result_write),
        .walker_result(walker_result),
        .walker_result_set(walker_result_set),
        .walker_result_way(walker_result_way),
        .walker_divisor_triple(walker_divisor_triple)
    );

    // share
    wire [15:0] quotient;

    dce_share u_share (
        .clock(clk_core),
        .reset(core_reset),
        .test_enable(scan_en),
        .command_start(command_result_write),
        .command_rate(command_result[53:40]),
        .command_flow(command_result[65:54]),
        .command_triple(command_divisor_triple),
        .walker_result_write(walker_result_write),
        .walker_rate(walker_result[53:40]),
        .walker_flow(walker_result[65:54]),
        .walker_triple(walker_divisor_triple),
        .quotient(quotient)
    );

    // egress
    dce_egress u_egress (
        .clock(clk_core),
        .reset(core_reset),
        .test_enable(scan_en),
        .rate_min(rate_min),
        .follow_token({slot_token[8], slot_token[6], slot_token[4]}),
        .command_token(slot_token[9]),
        .walker_token(slot_token[10]),
        .match_update(match_update),
        .match_update_stale(match_update_stale),
        .match_update_zero(match_update_zero),
        .match_update_record(match_update_record),
        .match_update_generation(match_update_generation),
        .match_qp(match_qp),
        .match_delayed(match_delayed),
        .match_walker_visit(match_walker_visit),
        .match_walker_set(match_walker_set),
        .match_walker_way(match_walker_way),
        .match_walker_generation(match_walker_record[70:66]),
        .quotient(quotient),
        .egr_valid(egr_valid),
        .egr_flow(egr_flow),
        .egr_qp(egr_qp),
        .egr_record(egr_record),
        .egr_generation(egr_generation),
        .egr_rate(egr_rate),
        .egr_stale(egr_stale)
    );

    // counters
    reg accepted;
    reg [1:0] accepted_op;

    always @(posedge clk_core) begin
        if (core_reset)
            accepted <= 1'b0;
        else
            accepted <= ing_valid & ing_ready;
    end

    always @(posedge clk_core) begin
        accepted_op <= ing_op;
    end

    wire [3:0] accepted_count = {4{accepted}} & (4'b0001 << accepted_op);

    dce_counters u_counters (
        .clock(clk_core),
        .reset(core_reset),
        .test_enable(scan_en),
        .increment({egr_valid, count_increment, accepted_count}),
        .values(counter_values)
    );

endmodule
