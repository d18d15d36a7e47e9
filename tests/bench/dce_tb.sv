module dce_tb;

  import dce_model_pkg::*;

  // ports of the engine
  logic clk_core = 0;
  logic clk_cfg = 0;
  logic rst_core_n = 0;
  logic rst_cfg_n = 0;

  logic ing_valid = 0;
  wire ing_ready;
  logic [1:0] ing_op = 0;
  logic [11:0] ing_qp = 0;
  logic [63:0] ing_key = 0;
  logic ing_ecn = 0;
  logic ing_cnp = 0;
  logic ing_rtt_valid = 0;
  logic [15:0] ing_rtt = 0;

  wire egr_valid;
  wire egr_flow;
  wire [11:0] egr_qp;
  wire [9:0] egr_record;
  wire [4:0] egr_generation;
  wire [15:0] egr_rate;
  wire egr_stale;

  logic s_axi_awvalid = 0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = 0;
  logic s_axi_wvalid = 0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0] s_axi_wstrb = 0;
  wire s_axi_bvalid;
  logic s_axi_bready = 0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = 0;
  wire s_axi_rvalid;
  logic s_axi_rready = 0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  dce dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_op(ing_op),
    .ing_qp(ing_qp),
    .ing_key(ing_key),
    .ing_ecn(ing_ecn),
    .ing_cnp(ing_cnp),
    .ing_rtt_valid(ing_rtt_valid),
    .ing_rtt(ing_rtt),
    .egr_valid(egr_valid),
    .egr_flow(egr_flow),
    .egr_qp(egr_qp),
    .egr_record(egr_record),
    .egr_generation(egr_generation),
    .egr_rate(egr_rate),
    .egr_stale(egr_stale),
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks: clk_cfg rises on every second rising edge of clk_core
  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    int period_ps;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk_cfg = ~clk_cfg;
      clk_core = 1;
      #(high_ns);
      clk_core = 0;
    end
  end

  // register map
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] RATE_INIT = 12'h008;
  localparam logic [11:0] RATE_MIN = 12'h00C;
  localparam logic [11:0] STEP_ADDITIVE = 12'h010;
  localparam logic [11:0] STEP_HYPER = 12'h014;
  localparam logic [11:0] FAST_RECOVERY = 12'h018;
  localparam logic [11:0] INCREASE_PERIOD = 12'h01C;
  localparam logic [11:0] DECREASE_WINDOW = 12'h020;
  localparam logic [11:0] TIMER_PRESCALER = 12'h024;
  localparam logic [11:0] COUNTER_BASE = 12'h100;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;

  localparam int DEPTH = 20;
  localparam int HISTORY = 128;
  localparam int COUNTER_WINDOW = 24;

  localparam int STATE_START = 0;
  localparam int STATE_RESET = 1;
  localparam int STATE_CLEAR = 2;
  localparam int STATE_RUN = 3;

  localparam int STIM_COMMAND = 0;
  localparam int STIM_IDLE = 1;
  localparam int STIM_SLOT = 2;

  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_EVENT_LIVE = 1;
  localparam int OUTCOME_EVENT_STALE = 2;
  localparam int OUTCOME_SETUP_HIT = 3;
  localparam int OUTCOME_SETUP_MISS = 4;
  localparam int OUTCOME_TEARDOWN_LIVE = 5;
  localparam int OUTCOME_TEARDOWN_UNKNOWN = 6;

  typedef struct packed {
    command_t c;
    int edge_accepted;
    int expect_slot;
  } pending_t;

  typedef struct packed {
    update_t u;
    int edge_due;
    int edge_accepted;
    logic uncontended;
    logic optional;
    int outcome;
    int phase;
  } flow_expect_t;

  typedef struct packed {
    update_t u;
    int first;
    int last;
    logic optional;
  } record_expect_t;

  typedef struct packed {
    logic [1:0] kind;
    int argument;
    int phase;
    int expect_slot;
    command_t c;
  } stim_t;

  dce_model model;

  string test_name;
  int seed;
  int errors;
  int cyc;
  int state;
  int slot_zero;
  int reset_edge;
  int first_reset_edge;
  int release_edge;
  int clear_cycles;
  int watchdog_cycles;

  pending_t pending[$];
  flow_expect_t flows[$];
  record_expect_t records[$];
  stim_t stim[$];

  // ingress driver
  bit offering;
  int offered_expect_slot;
  int idle_left;

  // figures
  int latency_min;
  int latency_max;
  int latency_count;
  bit [15:0] latency_seen[2];
  bit measure_throughput;
  int throughput_start;
  int throughput_last;
  real throughput_start_ns;
  real throughput_last_ns;
  int throughput_accepts;
  bit throughput_broken;

  // observed updates
  int egress_count_from;
  int flow_updates_seen;
  int record_updates_seen;
  int accepts_seen;
  int accepts_at_slot_zero;

  // counter history for reads on the register clock
  int unsigned history[HISTORY][COUNTERS + 1];

  // registers as written
  logic [31:0] register_value[10];
  logic [31:0] register_mask[10];
  logic [31:0] register_default[10];
  int enable_edge;
  int cfg_sampled;
  bit write_pending;
  bit write_ready_next;
  bit read_ready_next;
  int write_response;
  bit read_pending;
  int read_edge;
  int read_index;
  logic [31:0] read_data;
  int read_response;
  bit read_checked;
  logic [31:0] read_first_data;
  bit cfg_reset_driven;

  // transfers taken against responses given or dropped by a register reset
  int writes_taken;
  int writes_answered;
  int writes_dropped;
  int reads_taken;
  int reads_answered;
  int reads_dropped;

  // what the monitor saw at the last clk_cfg edge
  event cfg_done;
  bit edge_write_taken;
  bit edge_write_done;
  bit edge_read_taken;
  bit edge_read_done;
  bit edge_bvalid;
  logic [31:0] edge_read_data;

  longint unsigned random_state;
  longint unsigned noise_state;

  function void fail(string message);
    errors++;
    $display("FAIL [cycle %0d, %0t] %s", cyc, $realtime, message);
  endfunction

  function void expect_true(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  function int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  // a stream of its own, so that bus noise leaves the commands of each run as they were
  function int unsigned noise_random();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 7;
    noise_state ^= noise_state << 17;
    return noise_state[47:16];
  endfunction

  function int pick(int range);
    return next_random() % range;
  endfunction

  function longint unsigned random64();
    return {next_random(), next_random()};
  endfunction

  // commands
  function command_t make_event(int qp, bit ecn, bit cnp, bit rtt_valid, int rtt);
    command_t c;
    c.op = OP_EVENT;
    c.qp = qp;
    c.key = random64();
    c.ecn = ecn;
    c.cnp = cnp;
    c.rtt_valid = rtt_valid;
    c.rtt = rtt_valid ? rtt : next_random();
    return c;
  endfunction

  function command_t make_setup(int qp, logic [63:0] key);
    command_t c;
    c.op = OP_SETUP;
    c.qp = qp;
    c.key = key;
    c.ecn = next_random();
    c.cnp = next_random();
    c.rtt_valid = next_random();
    c.rtt = next_random();
    return c;
  endfunction

  function command_t make_teardown(int qp);
    command_t c;
    c = make_setup(qp, random64());
    c.op = OP_TEARDOWN;
    return c;
  endfunction

  function command_t make_invalid(int qp);
    command_t c;
    c = make_setup(qp, random64());
    c.op = OP_INVALID;
    return c;
  endfunction

  function void send(command_t c);
    stim_t s;
    s.kind = STIM_COMMAND;
    s.argument = 0;
    s.phase = 0;
    s.expect_slot = -1;
    s.c = c;
    stim.push_back(s);
  endfunction

  function void send_event(int qp, bit ecn = 0, bit cnp = 0, bit rtt_valid = 0, int rtt = 0);
    send(make_event(qp, ecn, cnp, rtt_valid, rtt));
  endfunction

  function void send_setup(int qp, logic [63:0] key);
    send(make_setup(qp, key));
  endfunction

  function void send_teardown(int qp);
    send(make_teardown(qp));
  endfunction

  function void idle(int cycles);
    stim_t s;
    s = '0;
    s.kind = STIM_IDLE;
    s.argument = cycles;
    stim.push_back(s);
  endfunction

  // the next command is accepted so that it issues in this slot, in phase 0 or 1
  function void at_slot(int slot, int phase);
    stim_t s;
    s = '0;
    s.kind = STIM_SLOT;
    s.argument = slot;
    s.phase = phase;
    stim.push_back(s);
  endfunction

  function void send_at(int slot, int phase, command_t c);
    stim_t s;
    at_slot(slot, phase);
    s.kind = STIM_COMMAND;
    s.argument = 0;
    s.phase = 0;
    s.expect_slot = slot;
    s.c = c;
    stim.push_back(s);
  endfunction

  function int current_slot();
    return (cyc - slot_zero) / 2;
  endfunction

  // the next slot, at least margin ahead, whose walker candidate is this record
  function int walker_slot(int record, int margin);
    int first;
    first = current_slot() + margin;
    return first + (((record - first) % RECORDS) + RECORDS) % RECORDS;
  endfunction

  longint key_serial = 64'h100;

  function logic [63:0] fresh_key(int set);
    key_serial++;
    return key_for(set, key_serial);
  endfunction

  function int set_of(logic [63:0] key);
    logic [63:0] mixed;
    mixed = key_mix(key);
    return mixed[7:0];
  endfunction

  function int record_of_qp(int qp);
    return model.entry_set[qp] * 4 + model.entry_way[qp];
  endfunction

  // registers
  function void registers_to_defaults();
    for (int i = 0; i < 10; i++) register_value[i] = register_default[i];
    apply_registers();
  endfunction

  function void apply_registers();
    model.rate_init = register_value[2];
    model.rate_min = register_value[3];
    model.step_additive = register_value[4];
    model.step_hyper = register_value[5];
    model.fast_recovery = register_value[6];
    model.increase_period = register_value[7];
    model.decrease_window = register_value[8];
    model.timer_prescaler = register_value[9];
  endfunction

  function bit writable(int index);
    return index == 0 || (index >= 2 && index <= 9);
  endfunction

  function bit readable(int index);
    return index <= 9 || (index >= 64 && index < 64 + COUNTERS);
  endfunction

  // reset of the engine sampled low at this edge
  function void engine_reset();
    if (state == STATE_START) first_reset_edge = cyc;
    reset_edge = cyc;
    state = STATE_RESET;
    pending.delete();
    for (int i = flows.size() - 1; i >= 0; i--) begin
      if (flows[i].edge_due > cyc + 2) flows.delete(i);
      else if (flows[i].edge_due > cyc) flows[i].optional = 1;
    end
    for (int i = records.size() - 1; i >= 0; i--) begin
      if (records[i].first > cyc + 2) records.delete(i);
      else if (records[i].last > cyc) begin
        records[i].optional = 1;
        if (records[i].last > cyc + 2) records[i].last = cyc + 2;
      end
    end
    model.reset();
    egress_count_from = cyc + 2;
    measure_throughput = 0;
  endfunction

  function void sample_resets();
    if (rst_core_n === 1'b0) begin
      if (state != STATE_RESET) engine_reset();
    end else if (rst_core_n === 1'b1 && state == STATE_RESET) begin
      state = STATE_CLEAR;
      release_edge = cyc;
    end
  endfunction

  function void check_ready();
    bit expected;
    if (state == STATE_RESET && cyc >= reset_edge + 2) begin
      if (ing_ready !== 1'b0) fail($sformatf("ing_ready %b during engine reset", ing_ready));
    end else if (state == STATE_CLEAR) begin
      if (ing_ready === 1'b1) begin
        clear_cycles = cyc - release_edge;
        $display("NOTE ing_ready rose %0d cycles after rst_core_n was sampled high", clear_cycles);
        if (clear_cycles < 256 || clear_cycles > 256 + 24)
          fail($sformatf("ing_ready rose %0d cycles after reset release, expected 256 to 280", clear_cycles));
        state = STATE_RUN;
        slot_zero = cyc;
      end else if (ing_ready !== 1'b0) begin
        fail($sformatf("ing_ready %b during SRAM clear", ing_ready));
      end else if (cyc - release_edge > 256 + 24 && register_value[0][0] && cyc - enable_edge > 8) begin
        fail("ing_ready did not rise after the SRAM clear");
        release_edge = cyc;
      end
    end else if (state == STATE_RUN) begin
      expected = register_value[0][0] && pending.size() < DEPTH;
      if (cyc - enable_edge >= 8 && ing_ready !== expected)
        fail($sformatf("ing_ready %b, expected %b with %0d commands queued", ing_ready, expected, pending.size()));
    end
  endfunction

  function void issue_slot();
    int slot;
    bit has_command;
    pending_t head;
    bit flow_sent;
    update_t flow;
    bit record_sent;
    update_t record;
    flow_expect_t f;
    record_expect_t r;
    int flow_edge;
    if ((cyc - slot_zero) % 2 != 0) return;
    slot = (cyc - slot_zero) / 2;
    has_command = pending.size() > 0 && pending[0].edge_accepted <= cyc - 1;
    head = '0;
    if (has_command) head = pending.pop_front();
    if (slot != model.slot) fail($sformatf("bench: model at slot %0d, engine at %0d", model.slot, slot));
    model.execute_slot(has_command, head.c, flow_sent, flow, record_sent, record);
    if (has_command && head.expect_slot >= 0 && head.expect_slot != slot)
      fail($sformatf("bench: %s issued in slot %0d, planned for slot %0d", command_text(head.c), slot, head.expect_slot));
    flow_edge = (has_command && cyc == head.edge_accepted + 1) ? cyc + 12 : cyc + 11;
    if (flow_sent) begin
      f.u = flow;
      f.edge_due = flow_edge;
      f.edge_accepted = head.edge_accepted;
      f.uncontended = cyc - head.edge_accepted <= 2;
      f.optional = 0;
      f.outcome = model.outcome;
      f.phase = cyc - head.edge_accepted - 1;
      flows.push_back(f);
    end
    if (record_sent) begin
      r.u = record;
      r.first = has_command ? flow_edge + 1 : cyc + 12;
      r.last = has_command ? flow_edge + 5 : cyc + 17;
      r.optional = 0;
      records.push_back(r);
    end
  endfunction

  function void accept();
    pending_t p;
    if (!(ing_valid === 1'b1 && ing_ready === 1'b1)) return;
    if (state != STATE_RUN) return;
    p.c.op = ing_op;
    p.c.qp = ing_qp;
    p.c.key = ing_key;
    p.c.ecn = ing_ecn;
    p.c.cnp = ing_cnp;
    p.c.rtt_valid = ing_rtt_valid;
    p.c.rtt = ing_rtt;
    p.edge_accepted = cyc;
    p.expect_slot = offered_expect_slot;
    pending.push_back(p);
    model.count_accepted(p.c);
    accepts_seen++;
    if (cyc == slot_zero) accepts_at_slot_zero++;
    if (measure_throughput) begin
      if (throughput_start < 0) begin
        if (pending.size() >= DEPTH) begin
          throughput_start = cyc;
          throughput_start_ns = $realtime;
        end
      end else begin
        throughput_accepts++;
        throughput_last = cyc;
        throughput_last_ns = $realtime;
      end
    end
  endfunction

  function bit same_update(update_t expected);
    if (egr_flow !== expected.flow) return 0;
    if (egr_qp !== expected.qp) return 0;
    if (egr_record !== expected.record) return 0;
    if (egr_generation !== expected.generation) return 0;
    if (egr_rate !== expected.rate) return 0;
    if (egr_stale !== expected.stale) return 0;
    return 1;
  endfunction

  function string seen_text();
    return $sformatf("%s qp %0d record %0d gen %0d rate %0d stale %0d",
                     egr_flow === 1'b1 ? "flow" : egr_flow === 1'b0 ? "record" : "flow?",
                     egr_qp, egr_record, egr_generation, egr_rate, egr_stale);
  endfunction

  function void note_latency(flow_expect_t f);
    int latency;
    if (!f.uncontended) return;
    latency = cyc - f.edge_accepted;
    if (latency_count == 0 || latency < latency_min) latency_min = latency;
    if (latency_count == 0 || latency > latency_max) latency_max = latency;
    latency_count++;
    latency_seen[f.phase][f.outcome] = 1;
  endfunction

  function void check_egress();
    int found;
    if (state == STATE_START) return;
    if (egr_valid === 1'b1 && cyc > egress_count_from) model.counter[EGRESS_UPDATES]++;
    // outputs are judged once the first reset has acted
    if (cyc <= first_reset_edge + 2) return;
    if (egr_valid !== 1'b0 && egr_valid !== 1'b1) fail($sformatf("egr_valid is %b", egr_valid));
    if (egr_valid === 1'b1 && egr_flow !== 1'b0) begin
      flow_updates_seen++;
      found = -1;
      for (int i = 0; i < flows.size() && found < 0; i++)
        if (flows[i].edge_due == cyc) found = i;
      if (found >= 0) begin
        if (!same_update(flows[found].u))
          fail($sformatf("flow update: expected %s, seen %s", update_text(flows[found].u), seen_text()));
        note_latency(flows[found]);
        flows.delete(found);
      end else begin
        for (int i = 0; i < flows.size() && found < 0; i++)
          if (flows[i].edge_due >= cyc - 4 && flows[i].edge_due <= cyc + 4 && same_update(flows[i].u)) found = i;
        if (found >= 0) begin
          fail($sformatf("flow update %s seen at cycle %0d, expected at %0d (%0d cycles after acceptance)",
                         update_text(flows[found].u), cyc, flows[found].edge_due, cyc - flows[found].edge_accepted));
          note_latency(flows[found]);
          flows.delete(found);
        end else begin
          fail($sformatf("unexpected flow update %s", seen_text()));
        end
      end
    end else if (egr_valid === 1'b1) begin
      record_updates_seen++;
      while (records.size() > 0 && records[0].optional && !same_update(records[0].u)) void'(records.pop_front());
      if (records.size() == 0) begin
        fail($sformatf("unexpected record update %s", seen_text()));
      end else begin
        if (!same_update(records[0].u))
          fail($sformatf("record update: expected %s, seen %s", update_text(records[0].u), seen_text()));
        else if (cyc < records[0].first || cyc > records[0].last)
          fail($sformatf("record update %s at cycle %0d, outside %0d to %0d",
                         seen_text(), cyc, records[0].first, records[0].last));
        void'(records.pop_front());
      end
    end
    for (int i = flows.size() - 1; i >= 0; i--) begin
      if (flows[i].edge_due < cyc - 4) begin
        if (!flows[i].optional)
          fail($sformatf("missing flow update %s due at cycle %0d", update_text(flows[i].u), flows[i].edge_due));
        flows.delete(i);
      end else if (flows[i].optional && flows[i].edge_due < cyc) begin
        flows.delete(i);
      end
    end
    while (records.size() > 0 && records[0].last < cyc) begin
      if (!records[0].optional)
        fail($sformatf("missing record update %s due by cycle %0d", update_text(records[0].u), records[0].last));
      void'(records.pop_front());
    end
  endfunction

  function void store_history();
    for (int i = 0; i < COUNTERS; i++) history[cyc % HISTORY][i] = model.counter[i];
    history[cyc % HISTORY][COUNTERS] = state == STATE_RUN;
  endfunction

  // a value read at edge h may be any the model held from h - COUNTER_WINDOW to h + 2
  function bit in_history(int index, int edge_taken, logic [31:0] value);
    for (int t = edge_taken - COUNTER_WINDOW; t <= edge_taken + 2; t++)
      if (t > 0 && history[t % HISTORY][index] == value) return 1;
    return 0;
  endfunction

  function string history_text(int index, int edge_taken);
    return $sformatf("model %0d to %0d", history[(edge_taken - COUNTER_WINDOW) % HISTORY][index],
                     history[(edge_taken + 2) % HISTORY][index]);
  endfunction

  function void check_read_data();
    logic [31:0] data;
    data = s_axi_rdata;
    if (s_axi_rresp !== read_response[1:0])
      fail($sformatf("rresp %b for address %h, expected %0d", s_axi_rresp, read_index * 4, read_response));
    if (read_index >= 64 && read_index < 64 + COUNTERS && state != STATE_RUN && read_edge >= reset_edge + 4) begin
      if (data !== 0) fail($sformatf("counter at %h read %0d during engine reset or clear", read_index * 4, data));
    end else if (read_index >= 64 && read_index < 64 + COUNTERS) begin
      if (!in_history(read_index - 64, read_edge, data))
        fail($sformatf("counter at %h read %0d, %s", read_index * 4, data, history_text(read_index - 64, read_edge)));
    end else if (read_index == 1) begin
      if (data[31:1] !== 0 || !in_history(COUNTERS, read_edge, data))
        fail($sformatf("STATUS read %h, %s", data, history_text(COUNTERS, read_edge)));
    end else if (data !== read_data) begin
      fail($sformatf("register at %h read %h, expected %h", read_index * 4, data, read_data));
    end
  endfunction

  function void check_axi();
    bit take_write;
    bit take_read;
    bit write_before;
    bit read_before;
    bit write_ready;
    bit read_ready;
    int index;
    logic [31:0] bytes;
    write_ready = write_ready_next;
    read_ready = read_ready_next;
    edge_write_taken = 0;
    edge_read_taken = 0;
    edge_write_done = 0;
    edge_read_done = 0;
    edge_bvalid = 0;
    write_before = write_pending;
    read_before = read_pending;
    if (cfg_sampled == 0) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail("AXI ready high during register reset");
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("AXI response during register reset");
      // The master sees any handshake here as a transfer and waits for its response. The interface
      // takes none during the reset and drops none taken here, so each one stays owed.
      take_write = s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1;
      take_read = s_axi_arready === 1'b1 && s_axi_arvalid === 1'b1;
      edge_write_taken = take_write;
      edge_read_taken = take_read;
      writes_taken += take_write;
      reads_taken += take_read;
      write_pending = 0;
      read_pending = 0;
      write_before = 0;
      read_before = 0;
    end else if (cfg_sampled == 1) begin
      if (s_axi_bvalid !== write_before) fail($sformatf("bvalid %b, expected %b", s_axi_bvalid, write_before));
      if (write_before && s_axi_bvalid === 1'b1 && s_axi_bresp !== write_response[1:0])
        fail($sformatf("bresp %b, expected %0d", s_axi_bresp, write_response));
      if (write_before && s_axi_bready === 1'b1) write_pending = 0;
      if (s_axi_rvalid !== read_before) fail($sformatf("rvalid %b, expected %b", s_axi_rvalid, read_before));
      if (read_before && s_axi_rvalid === 1'b1) begin
        if (!read_checked) begin
          check_read_data();
          read_checked = 1;
          read_first_data = s_axi_rdata;
        end else if (s_axi_rdata !== read_first_data) begin
          fail("rdata changed while rvalid was held");
        end
      end
      if (read_before && s_axi_rready === 1'b1) read_pending = 0;
      if (s_axi_awready !== write_ready || s_axi_wready !== write_ready)
        fail($sformatf("awready %b wready %b, expected %b", s_axi_awready, s_axi_wready, write_ready));
      if (s_axi_arready !== read_ready)
        fail($sformatf("arready %b, expected %b", s_axi_arready, read_ready));
      // transfers follow the actual handshake so that one late ready fails once
      take_write = s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1;
      take_read = s_axi_arready === 1'b1 && s_axi_arvalid === 1'b1;
      edge_write_taken = take_write;
      edge_read_taken = take_read;
      edge_write_done = write_before && s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;
      edge_read_done = read_before && s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;
      writes_taken += take_write;
      reads_taken += take_read;
      writes_answered += edge_write_done;
      reads_answered += edge_read_done;
      edge_bvalid = s_axi_bvalid === 1'b1;
      edge_read_data = s_axi_rdata;
      // a read in the same cycle as a write sees the old value
      if (take_read) begin
        index = s_axi_araddr[11:2];
        read_pending = 1;
        read_checked = 0;
        read_edge = cyc;
        read_index = index;
        read_response = readable(index) ? OKAY : SLVERR;
        read_data = index <= 9 ? register_value[index] : 0;
      end
      if (take_write) begin
        index = s_axi_awaddr[11:2];
        write_pending = 1;
        write_response = writable(index) ? OKAY : SLVERR;
        if (writable(index)) begin
          for (int b = 0; b < 4; b++) bytes[8 * b +: 8] = s_axi_wstrb[b] ? 8'hff : 8'h00;
          register_value[index] = ((register_value[index] & ~bytes) | (s_axi_wdata & bytes)) & register_mask[index];
          apply_registers();
          if (index == 0) enable_edge = cyc;
        end
      end
    end
    if (rst_cfg_n === 1'b0) begin
      if (cfg_sampled != 0) begin
        registers_to_defaults();
        enable_edge = cyc;
        writes_dropped += write_pending;
        reads_dropped += read_pending;
      end
      cfg_sampled = 0;
      write_pending = 0;
      read_pending = 0;
      write_ready_next = 0;
      read_ready_next = 0;
    end else if (rst_cfg_n === 1'b1) begin
      // valids count from the first cycle after the edge that ends the register reset
      write_ready_next = cfg_sampled == 1 && s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_awready !== 1'b1 && !write_before;
      read_ready_next = cfg_sampled == 1 && s_axi_arvalid === 1'b1 && s_axi_arready !== 1'b1 && !read_before;
      cfg_sampled = 1;
    end
  endfunction

  // AXI payload buses carry noise while their valid is low, mostly register addresses. It is
  // driven a quarter period after the clk_cfg edge, because the master's tasks drive the same
  // buses at the edge and the simulator does not order the two processes' assignments.
  always @(posedge clk_cfg) begin
    int choice;
    #(high_ns / 2);
    choice = noise_random() % 4;
    if (s_axi_awvalid !== 1'b1) begin
      if (choice < 2) s_axi_awaddr <= noise_random() % 12'h040;
      else if (choice == 2) s_axi_awaddr <= 12'h100 + noise_random() % 12'h040;
      else s_axi_awaddr <= noise_random();
    end
    if (s_axi_wvalid !== 1'b1) begin
      s_axi_wdata <= noise_random();
      s_axi_wstrb <= noise_random();
    end
    if (s_axi_arvalid !== 1'b1) s_axi_araddr <= noise_random();
  end

  function void drive_ingress(bit accepted);
    bit done;
    int target;
    if (offering && accepted) offering = 0;
    if (offering) return;
    done = 0;
    while (!done) begin
      if (stim.size() == 0) begin
        done = 1;
      end else if (stim[0].kind == STIM_COMMAND) begin
        ing_valid <= 1;
        ing_op <= stim[0].c.op;
        ing_qp <= stim[0].c.qp;
        ing_key <= stim[0].c.key;
        ing_ecn <= stim[0].c.ecn;
        ing_cnp <= stim[0].c.cnp;
        ing_rtt_valid <= stim[0].c.rtt_valid;
        ing_rtt <= stim[0].c.rtt;
        offered_expect_slot = stim[0].expect_slot;
        offering = 1;
        void'(stim.pop_front());
        return;
      end else if (stim[0].kind == STIM_IDLE) begin
        if (idle_left < 0) idle_left = stim[0].argument;
        if (idle_left > 0) begin
          idle_left--;
          done = 1;
        end else begin
          idle_left = -1;
          void'(stim.pop_front());
        end
      end else begin
        target = slot_zero + 2 * stim[0].argument - 2 + stim[0].phase;
        if (state == STATE_RUN && cyc + 1 >= target) begin
          if (cyc + 1 > target) fail($sformatf("bench: slot %0d planned too late", stim[0].argument));
          void'(stim.pop_front());
        end else begin
          done = 1;
        end
      end
    end
    ing_valid <= 0;
    ing_op <= next_random();
    ing_qp <= next_random();
    ing_key <= random64();
    ing_ecn <= next_random();
    ing_cnp <= next_random();
    ing_rtt_valid <= next_random();
    ing_rtt <= next_random();
  endfunction

  always @(posedge clk_core) begin
    bit accepted;
    cyc++;
    accepted = ing_valid === 1'b1 && ing_ready === 1'b1;
    if (cyc % 2 == 1) sample_resets();
    check_ready();
    if (state == STATE_RUN) issue_slot();
    accept();
    if (measure_throughput && throughput_start >= 0 && pending.size() == 0) throughput_broken = 1;
    check_egress();
    store_history();
    if (cyc % 2 == 1) check_axi();
    drive_ingress(accepted);
    if (cyc % 2 == 1) -> cfg_done;
    if (cyc > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_now();
    end
  end

  function void finish_now();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  endfunction

  // AXI master; each task starts right after a clk_cfg edge and reads handshakes from the monitor
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf);
    int waited;
    int hold;
    s_axi_awvalid <= 1;
    s_axi_awaddr <= address;
    s_axi_wvalid <= 1;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    waited = 0;
    do begin
      @(cfg_done);
      waited++;
    end while (!edge_write_taken && waited < 32);
    if (waited >= 32) fail($sformatf("write to %h never taken", address));
    s_axi_awvalid <= 0;
    s_axi_wvalid <= 0;
    s_axi_awaddr <= next_random();
    s_axi_wdata <= next_random();
    s_axi_wstrb <= next_random();
    hold = pick(3);
    s_axi_bready <= hold == 0;
    waited = 0;
    forever begin
      @(cfg_done);
      if (edge_write_done) break;
      waited++;
      if (waited >= hold) s_axi_bready <= 1;
      if (waited > 32) begin
        fail($sformatf("no write response for %h", address));
        break;
      end
    end
    s_axi_bready <= 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    int hold;
    s_axi_arvalid <= 1;
    s_axi_araddr <= address;
    waited = 0;
    do begin
      @(cfg_done);
      waited++;
    end while (!edge_read_taken && waited < 32);
    if (waited >= 32) fail($sformatf("read of %h never taken", address));
    s_axi_arvalid <= 0;
    s_axi_araddr <= next_random();
    hold = pick(3);
    s_axi_rready <= hold == 0;
    waited = 0;
    data = 'x;
    forever begin
      @(cfg_done);
      if (edge_read_done) begin
        data = edge_read_data;
        break;
      end
      waited++;
      if (waited >= hold) s_axi_rready <= 1;
      if (waited > 32) begin
        fail($sformatf("no read response for %h", address));
        break;
      end
    end
    s_axi_rready <= 0;
  endtask

  task automatic read_check(input logic [11:0] address);
    logic [31:0] data;
    axi_read(address, data);
  endtask

  task automatic read_all_registers();
    for (int i = 0; i < 10; i++) read_check(i * 4);
  endtask

  task automatic read_all_counters();
    for (int i = 0; i < COUNTERS; i++) read_check(COUNTER_BASE + i * 4);
  endtask

  task automatic cfg_edge();
    @(cfg_done);
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // waits until every offered command has sent its update
  task automatic drain();
    int waited;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while ((stim.size() > 0 || offering || pending.size() > 0 || flows.size() > 0) && waited < 200000);
    if (waited >= 200000) fail("drain did not finish");
    cycles(24);
  endtask

  task automatic wait_running();
    int waited;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while (state != STATE_RUN && waited < 2000);
    if (state != STATE_RUN) fail("engine did not come out of reset");
    cycles(2);
  endtask

  task automatic wait_stim(int level);
    while (stim.size() > level) @(negedge clk_core);
  endtask

  // parameter sets
  int parameter_value[10];

  function void default_parameters();
    for (int i = 0; i < 10; i++) parameter_value[i] = register_default[i];
  endfunction

  task automatic write_parameters();
    for (int i = 2; i < 10; i++)
      if (register_value[i] != parameter_value[i]) axi_write(i * 4, parameter_value[i]);
  endtask

  // both resets from time 0; the first access is offered as rst_cfg_n rises
  task automatic power_up();
    repeat (6) cfg_edge();
    cfg_edge();
    rst_cfg_n <= 1;
    axi_write(RATE_MIN, parameter_value[3]);
    read_check(STATUS);
    read_check(COUNTER_BASE);
    write_parameters();
    read_all_registers();
    cfg_edge();
    rst_core_n <= 1;
    wait_running();
  endtask

  // a reset of the engine alone while it is quiet, with new parameters
  task automatic restart_engine();
    cfg_edge();
    rst_core_n <= 0;
    repeat (4) cfg_edge();
    write_parameters();
    read_check(STATUS);
    cfg_edge();
    rst_core_n <= 1;
    wait_running();
  endtask

  function void check_responses();
    if (writes_taken != writes_answered + writes_dropped)
      fail($sformatf("%0d writes taken, %0d answered, %0d dropped by a register reset",
                     writes_taken, writes_answered, writes_dropped));
    if (reads_taken != reads_answered + reads_dropped)
      fail($sformatf("%0d reads taken, %0d answered, %0d dropped by a register reset",
                     reads_taken, reads_answered, reads_dropped));
  endfunction

  task automatic finish_run();
    drain();
    cfg_edge();
    read_all_registers();
    read_all_counters();
    cycles(8);
    check_responses();
    if (records.size() > 0 && records[0].last < cyc) fail("record updates left over");
    if (latency_count > 0) begin
      if (latency_min != latency_max)
        fail($sformatf("latency differs between uncontended commands: %0d to %0d cycles", latency_min, latency_max));
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    $display("NOTE %0d commands accepted, %0d flow and %0d record updates, %0d walker visits, %0d blocked",
             accepts_seen, flow_updates_seen, record_updates_seen, model.counter[WALKER_VISITS], model.counter[WALKER_BLOCKED]);
    finish_now();
  endtask

  // random traffic between neighbours
  int qp_pool[16] = '{20, 21, 22, 23, 24, 25, 1044, 1045, 2068, 3092, 3093, 100, 101, 102, 103, 4095};
  logic [63:0] key_pool[10];

  function void make_key_pool();
    for (int i = 0; i < 6; i++) key_pool[i] = fresh_key(33);
    for (int i = 6; i < 8; i++) key_pool[i] = fresh_key(34);
    for (int i = 8; i < 10; i++) key_pool[i] = fresh_key(37);
  endfunction

  function void random_command(bit gaps);
    int choice;
    int qp;
    choice = pick(100);
    qp = qp_pool[pick(16)];
    if (choice < 45) send(make_event(qp, pick(10) < 3, pick(10) < 2, pick(2), next_random() >> (16 + pick(8))));
    else if (choice < 75) send_setup(qp, key_pool[pick(10)]);
    else if (choice < 95) send_teardown(qp);
    else send(make_invalid(qp));
    if (gaps) begin
      choice = pick(100);
      if (choice >= 95) idle(3 + pick(20));
      else if (choice >= 85) idle(2);
      else if (choice >= 70) idle(1);
    end
  endfunction

  task automatic random_traffic(int count, bit gaps);
    for (int i = 0; i < count; i++) begin
      wait_stim(32);
      random_command(gaps);
    end
  endtask

  task automatic expect_slot_zero_accept(int previous);
    cycles(4);
    expect_true(accepts_at_slot_zero > previous, "bench: no command accepted at the first edge with ing_ready high");
  endtask

  task automatic test_latency();
    int slot;
    logic [63:0] key;
    int base;
    watchdog_cycles = 20000;
    power_up();
    slot = current_slot() + 8;
    for (int phase = 0; phase < 2; phase++) begin
      base = 100 * phase;
      key = fresh_key(10 + phase);
      send_at(slot, phase, make_setup(base + 1, key));
      send_at(slot + 6, phase, make_setup(base + 2, key));
      send_at(slot + 12, phase, make_event(base + 1, 0, 1, 1, 3000));
      send_at(slot + 18, phase, make_event(base + 2, 1, 0, 0, 0));
      send_at(slot + 24, phase, make_event(base + 3, 0, 0, 1, 100));
      send_at(slot + 30, phase, make_setup(base + 1, key));
      send_at(slot + 36, phase, make_invalid(base + 1));
      send_at(slot + 42, phase, make_teardown(base + 2));
      send_at(slot + 48, phase, make_teardown(base + 2));
      for (int i = 0; i < 6; i++) send_at(slot + 54 + 6 * i, phase, make_setup(base + 4 + i, fresh_key(40 + phase)));
      send_at(slot + 90, phase, make_event(base + 4, 0, 0, 0, 0));
      send_at(slot + 96, phase, make_teardown(base + 5));
      send_at(slot + 102, phase, make_teardown(base + 6));
      slot += 110;
    end
    drain();
    for (int phase = 0; phase < 2; phase++)
      for (int outcome = OUTCOME_EVENT_LIVE; outcome <= OUTCOME_TEARDOWN_UNKNOWN; outcome++)
        expect_true(latency_seen[phase][outcome], $sformatf("bench: no uncontended outcome %0d in phase %0d", outcome, phase));
    finish_run();
  endtask

  task automatic test_workload();
    int active[$];
    bit is_active[4096];
    int keys_of[4096];
    logic [63:0] keys[300];
    int choice;
    int index;
    int qp;
    real meps;
    watchdog_cycles = 70000;
    parameter_value[9] = 255;
    parameter_value[7] = 4;
    power_up();
    for (int i = 0; i < 300; i++) keys[i] = random64();
    for (int q = 0; q < 4096; q++) begin
      is_active[q] = 0;
      keys_of[q] = pick(300);
    end
    measure_throughput = 1;
    for (int q = 0; q < 2000; q++) begin
      wait_stim(32);
      send_setup(q, keys[keys_of[q]]);
      active.push_back(q);
      is_active[q] = 1;
    end
    for (int i = 0; i < 11000; i++) begin
      wait_stim(32);
      choice = pick(100);
      if (choice < 84) begin
        qp = active[pick(active.size())];
        send(make_event(qp, pick(100) < 10, pick(100) < 3, pick(2), 500 + pick(20000)));
      end else if (choice < 91) begin
        do qp = pick(3000); while (is_active[qp]);
        send_setup(qp, keys[keys_of[qp]]);
        active.push_back(qp);
        is_active[qp] = 1;
      end else if (choice < 98) begin
        index = pick(active.size());
        qp = active[index];
        active[index] = active[active.size() - 1];
        void'(active.pop_back());
        is_active[qp] = 0;
        send_teardown(qp);
      end else if (choice < 99) begin
        do qp = pick(4096); while (is_active[qp]);
        send_event(qp, 0, 1, 1, 1000);
      end else begin
        send(make_invalid(pick(4096)));
      end
    end
    wait_stim(4);
    measure_throughput = 0;
    if (throughput_start < 0 || throughput_accepts == 0) begin
      fail("throughput window never opened");
    end else begin
      meps = throughput_accepts * 1000.0 / (throughput_last_ns - throughput_start_ns);
      $display("FIGURE throughput_meps %0.2f", meps);
      $display("NOTE %0d accepts in %0d cycles with the queue never empty", throughput_accepts,
               throughput_last - throughput_start);
      if (throughput_broken) fail("queue emptied inside the throughput window");
      if (throughput_accepts * 2 != throughput_last - throughput_start)
        fail($sformatf("%0d accepts in %0d cycles, expected one every two cycles", throughput_accepts,
                       throughput_last - throughput_start));
    end
    finish_run();
  endtask

  task automatic test_core_reset();
    int previous;
    watchdog_cycles = 30000;
    parameter_value[9] = 31;
    parameter_value[7] = 2;
    parameter_value[6] = 2;
    parameter_value[8] = 2;
    power_up();
    make_key_pool();
    random_traffic(400, 0);

    // engine reset in mid-traffic, registers and AXI keep working
    cfg_edge();
    rst_core_n <= 0;
    repeat (16) cfg_edge();
    read_all_counters();
    read_check(STATUS);
    axi_write(DECREASE_WINDOW, 3);
    read_check(DECREASE_WINDOW);
    read_check(RATE_MIN);
    previous = accepts_at_slot_zero;
    cfg_edge();
    rst_core_n <= 1;
    wait_running();
    expect_slot_zero_accept(previous);
    random_traffic(300, 0);

    // a second reset that lands inside the SRAM clear
    cfg_edge();
    rst_core_n <= 0;
    repeat (4) cfg_edge();
    rst_core_n <= 1;
    repeat (60) cfg_edge();
    expect_true(state == STATE_CLEAR, "bench: engine not clearing");
    rst_core_n <= 0;
    repeat (4) cfg_edge();
    read_all_counters();
    previous = accepts_at_slot_zero;
    rst_core_n <= 1;
    wait_running();
    expect_slot_zero_accept(previous);
    random_traffic(300, 1);
    drain();
    mid_period_reset();
    finish_run();
  endtask

  // An engine reset lands two ticks into a five-tick period while events raise their records at
  // each period tick. The period ticks after the reset must count from the reset's slot 0.
  task automatic mid_period_reset();
    int increases;
    int first_set;
    bit reset_done;
    parameter_value[2] = 1000;
    parameter_value[7] = 5;
    parameter_value[9] = 3;
    restart_engine();
    reset_done = 0;
    for (int round = 0; round < 2; round++) begin
      // records just ahead of the walker's candidate, so that it visits them in this round
      first_set = (current_slot() + 40) / 4;
      for (int q = 0; q < 8; q++) send_setup(3000 + q, fresh_key((first_set + 3 * q) % SETS));
      for (int i = 0; i < 320; i++) begin
        wait_stim(32);
        send_event(3000 + i % 8, pick(8) == 0, 0, pick(2), pick(30000));
        if (round == 0 && !reset_done && model.ticks >= 7 && model.ticks % 5 == 2) begin
          increases = 0;
          for (int q = 0; q < 8; q++) increases += model.increases[record_of_qp(3000 + q)];
          expect_true(increases >= 8, "bench: no increase before the mid-period reset");
          cfg_edge();
          rst_core_n <= 0;
          repeat (4) cfg_edge();
          rst_core_n <= 1;
          wait_running();
          reset_done = 1;
        end
      end
      drain();
    end
    expect_true(reset_done, "bench: mid-period reset not reached");
    increases = 0;
    for (int q = 0; q < 8; q++) increases += model.increases[record_of_qp(3000 + q)];
    expect_true(increases >= 8 * 10 && model.counter[WALKER_VISITS] > 0, "bench: too few increases or visits after the mid-period reset");
  endtask

  task automatic test_cfg_reset();
    int wait_count;
    watchdog_cycles = 20000;
    power_up();
    parameter_value[2] = 9000;
    parameter_value[3] = 100;
    parameter_value[4] = 7;
    parameter_value[5] = 99;
    parameter_value[6] = 3;
    parameter_value[7] = 9;
    parameter_value[8] = 2;
    cfg_edge();
    write_parameters();
    for (int q = 0; q < 40; q++) send_setup(q, fresh_key(q));
    for (int q = 0; q < 10; q++) send_event(q, 0, 1, 1, 4000);
    for (int q = 100; q < 105; q++) send_event(q, 1, 0, 0, 0);
    for (int q = 40; q < 44; q++) send_setup(q, fresh_key(200 + q));
    drain();

    // events that use no parameter while the registers reset
    for (int i = 0; i < 500; i++) send(make_event(pick(40), pick(2), 0, pick(2), pick(65536)));
    wait_stim(300);
    cfg_edge();
    read_all_counters();
    s_axi_awvalid <= 1;
    s_axi_awaddr <= STEP_HYPER;
    s_axi_wvalid <= 1;
    s_axi_wdata <= 55;
    s_axi_wstrb <= 4'hf;
    s_axi_bready <= 0;
    wait_count = 0;
    do begin
      cfg_edge();
      wait_count++;
    end while (!edge_write_taken && wait_count < 8);
    s_axi_awvalid <= 0;
    s_axi_wvalid <= 0;
    cfg_edge();
    expect_true(edge_bvalid, "bench: write response not waiting before the register reset");
    rst_cfg_n <= 0;
    repeat (6) cfg_edge();
    s_axi_bready <= 1;
    repeat (2) cfg_edge();
    s_axi_bready <= 0;
    rst_cfg_n <= 1;
    fork
      axi_write(RATE_MIN, 60);
      read_check(RATE_INIT);
    join
    read_all_registers();
    read_all_counters();
    wait_stim(0);
    drain();

    // a write, then a read, offered in the cycle before the edge that first samples the reset
    cfg_edge();
    fork
      axi_write(STEP_ADDITIVE, 3);
      begin
        rst_cfg_n <= 0;
        repeat (3) cfg_edge();
        rst_cfg_n <= 1;
      end
    join
    read_check(STEP_ADDITIVE);
    axi_write(RATE_MIN, 60);
    cfg_edge();
    fork
      read_check(RATE_MIN);
      begin
        rst_cfg_n <= 0;
        repeat (3) cfg_edge();
        rst_cfg_n <= 1;
      end
    join
    check_responses();
    read_all_registers();

    // the defaults are in use
    for (int q = 40; q < 48; q++) send_setup(q, fresh_key(220 + q));
    for (int q = 0; q < 10; q++) send_event(q, 0, 1, 0, 0);
    for (int q = 100; q < 105; q++) send_event(q, 0, 0, 0, 0);
    for (int i = 0; i < 200; i++) send(make_event(pick(48), pick(2), pick(8) == 0, pick(2), pick(65536)));
    finish_run();
  endtask

  task automatic axi_write_split(input logic [11:0] address, input logic [31:0] data, input bit address_first, input int delay);
    if (address_first) begin
      s_axi_awvalid <= 1;
      s_axi_awaddr <= address;
    end else begin
      s_axi_wvalid <= 1;
      s_axi_wdata <= data;
      s_axi_wstrb <= 4'hf;
    end
    repeat (delay) cfg_edge();
    axi_write(address, data);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [11:0] unused[7] = '{12'h028, 12'h02c, 12'h0fc, 12'h130, 12'h134, 12'h200, 12'hffc};
    watchdog_cycles = 20000;
    power_up();
    cfg_edge();
    read_all_registers();
    read_all_counters();

    // pokes while the engine is held in reset
    rst_core_n <= 0;
    repeat (4) cfg_edge();
    for (int i = 0; i < 10; i++) begin
      if (i == 1) continue;
      axi_write(i * 4, 32'hffffffff);
      read_check(i * 4);
      axi_write(i * 4, 32'h0);
      read_check(i * 4);
      axi_write(i * 4, next_random());
      read_check(i * 4);
    end
    axi_write(RATE_INIT, 32'h12345678, 4'b0001);
    read_check(RATE_INIT);
    axi_write(RATE_INIT, 32'h9abcdef0, 4'b0010);
    read_check(RATE_INIT);
    axi_write(RATE_INIT, 32'hffffffff, 4'b1100);
    read_check(RATE_INIT);
    axi_write(RATE_INIT, 32'h0, 4'b0000);
    read_check(RATE_INIT);
    axi_write(RATE_MIN | 12'h3, 77);
    read_check(RATE_MIN | 12'h1);
    read_check(RATE_MIN | 12'h2);
    for (int i = 0; i < 7; i++) begin
      axi_write(unused[i], next_random());
      read_check(unused[i]);
    end
    axi_write(STATUS, 32'hffffffff);
    read_check(STATUS);
    for (int i = 0; i < COUNTERS; i += 5) begin
      axi_write(COUNTER_BASE + i * 4, 32'h5a5a5a5a);
      read_check(COUNTER_BASE + i * 4);
    end
    fork
      axi_write(STEP_HYPER, 1234);
      read_check(STEP_HYPER);
    join
    read_check(STEP_HYPER);
    axi_write_split(STEP_ADDITIVE, 9, 1, 3);
    axi_write_split(STEP_ADDITIVE, 11, 0, 3);
    read_check(STEP_ADDITIVE);
    for (int i = 0; i < 6; i++) read_check(RATE_INIT + 4 * pick(8));
    for (int i = 2; i < 10; i++) axi_write(i * 4, register_default[i]);
    axi_write(CONTROL, 1);
    read_all_registers();
    cfg_edge();
    rst_core_n <= 1;
    wait_running();

    // ENABLE low stops acceptance only
    make_key_pool();
    random_traffic(100, 0);
    cfg_edge();
    axi_write(CONTROL, 0);
    cycles(300);
    read_check(STATUS);
    axi_write(CONTROL, 32'hffff, 4'b0000);
    read_check(CONTROL);
    cycles(100);
    axi_write(CONTROL, 1);
    random_traffic(200, 1);
    finish_run();
  endtask

  task automatic test_hazards();
    logic [63:0] key;
    logic [63:0] other;
    int record;
    watchdog_cycles = 30000;
    parameter_value[9] = 63;
    parameter_value[7] = 4;
    power_up();

    // setup burst to one new key
    key = fresh_key(60);
    for (int q = 400; q < 404; q++) send_setup(q, key);
    send_setup(404, fresh_key(60));
    for (int q = 400; q < 405; q++) send_event(q, q % 2, 0, 1, 700 * q);
    drain();
    record = record_of_qp(400);
    for (int q = 401; q < 404; q++) expect_true(record_of_qp(q) == record, "bench: burst setups split over ways");
    expect_true(model.rec_flows[record] == 4 && record_of_qp(404) != record, "bench: burst setup case not reached");

    // teardown of a way's last flow, then a setup in that set one and two slots later
    for (int q = 410; q < 414; q++) send_setup(q, fresh_key(61));
    drain();
    record = record_of_qp(411);
    send_teardown(411);
    send_setup(414, fresh_key(61));
    for (int q = 410; q < 415; q++) send_event(q);
    drain();
    expect_true(record_of_qp(414) == record, "bench: setup after the last teardown did not reuse its way");
    record = record_of_qp(412);
    send_teardown(412);
    send_event(410);
    send_setup(415, fresh_key(61));
    send_event(415, 1);
    drain();
    expect_true(record_of_qp(415) == record, "bench: setup two slots after the last teardown did not reuse its way");

    // events and a teardown one and two slots behind the eviction of their record
    for (int q = 420; q < 424; q++) send_setup(q, fresh_key(62));
    drain();
    send_setup(424, fresh_key(62));
    send_event(420, 0, 1);
    send_setup(425, fresh_key(62));
    send_event(424);
    send_event(421, 1, 0);
    send_setup(427, fresh_key(62));
    send_teardown(422);
    send_setup(428, fresh_key(62));
    send_event(428, 1, 1);
    send_event(423);
    drain();
    expect_true(model.counter[STALE_EVENTS] >= 2 && model.counter[UNKNOWN_TEARDOWNS] >= 1, "bench: eviction races not reached");

    // back-pointer word neighbours one and two slots behind a setup
    send_setup(30, fresh_key(90));
    key = fresh_key(80);
    drain();
    for (int gap = 1; gap <= 2; gap++) begin
      for (int follower = 0; follower < 6; follower++) begin
        send_setup(20, key);
        if (gap == 2) send_event(30);
        case (follower)
          0: send_event(20, 1, 1, 1, 900);
          1: send_teardown(20);
          2: send_setup(21, fresh_key(81));
          3: send_setup(20, fresh_key(82));
          4: send_event(21);
          default: send_teardown(21);
        endcase
        send_event(20);
        send_event(21);
        send_teardown(20);
        send_teardown(21);
        drain();
      end
    end
    for (int q = 24; q < 28; q++) send_setup(q, q < 26 ? key : fresh_key(83));
    for (int q = 24; q < 28; q++) send_event(q);
    for (int q = 24; q < 28; q++) send_teardown(q);
    for (int q = 24; q < 28; q++) send_event(q);
    drain();

    // stale entries: a repeated stale event, a stale teardown, a setup right behind each
    for (int q = 600; q < 604; q++) send_setup(q, fresh_key(71));
    drain();
    send_setup(604, fresh_key(71));
    send_event(600);
    send_event(600);
    send_setup(605, fresh_key(71));
    send_teardown(601);
    send_setup(601, fresh_key(73));
    send_setup(606, fresh_key(71));
    send_event(602, 0, 1);
    send_setup(602, fresh_key(74));
    send_event(601);
    send_event(602);
    drain();

    // the stated 32-reuse alias of the generation
    for (int q = 610; q < 614; q++) send_setup(q, fresh_key(72));
    drain();
    record = record_of_qp(610);
    send_setup(614, fresh_key(72));
    for (int i = 0; i < 31; i++) begin
      send_teardown(614);
      send_setup(614, fresh_key(72));
    end
    drain();
    expect_true(record_of_qp(614) == record && model.live(610), "bench: generation alias not reached");
    send_event(610, 1, 1, 1, 2000);
    send_teardown(610);
    send_event(614);
    drain();

    // duplicate setups and the refused setup followed by a teardown
    key = fresh_key(91);
    send_setup(700, key);
    send_setup(700, key);
    send_teardown(700);
    send_teardown(700);
    send_setup(701, key);
    send_event(701);
    drain();
    expect_true(model.rec_flows[record_of_qp(701)] == 1, "bench: duplicate setup case not reached");
    key = fresh_key(95);
    other = fresh_key(96);
    send_setup(710, key);
    send_setup(711, key);
    drain();
    send_setup(710, other);
    send_teardown(710);
    send_setup(710, key);
    send_event(711);
    send_setup(712, other);
    send_teardown(712);
    send_setup(712, fresh_key(96));
    send_event(712);
    drain();
    expect_true(model.rec_flows[record_of_qp(711)] == 2, "bench: refused setup then teardown case not reached");

    restart_engine();
    use_order_sweep();
    mix_bit_pairs();
    finish_run();
  endtask

  // Every set is filled, its ways are touched in a random order, and four evicting setups per set
  // then show that order. The least recently used way is 1 or 2, so a row stuck at all zeros or
  // all ones (way 0 or way 3) cannot pass. The evictions run in reverse set order, so each set
  // waits through the updates of most other sets.
  task automatic use_order_sweep();
    int order[4];
    int evictions;
    int swap;
    int other;
    for (int set = 0; set < SETS; set++) begin
      order = '{0, 1, 2, 3};
      swap = 1 + pick(2);
      order[swap] = 0;
      order[0] = swap;
      for (int i = 3; i > 1; i--) begin
        other = 1 + pick(i);
        swap = order[i];
        order[i] = order[other];
        order[other] = swap;
      end
      wait_stim(32);
      for (int i = 0; i < 4; i++) send_setup(4 * set + i, fresh_key(set));
      for (int i = 0; i < 4; i++) send_event(4 * set + (order[i] - set % 4 + 4) % 4, pick(2), 0, pick(2), pick(20000));
    end
    drain();
    for (int r = 0; r < RECORDS; r++)
      expect_true(model.rec_valid[r] && model.rec_flows[r] == 1, $sformatf("bench: record %0d not filled", r));
    evictions = model.counter[EVICTIONS];
    for (int set = SETS - 1; set >= 0; set--) begin
      wait_stim(32);
      for (int i = 0; i < 4; i++) send_setup(1024 + 4 * set + i, fresh_key(set));
    end
    drain();
    expect_true(model.counter[EVICTIONS] - evictions == RECORDS, "bench: use order sweep did not evict every record");
  endtask

  function logic [63:0] step_word(logic [63:0] key, int step);
    logic [63:0] first;
    first = key ^ (key >> 31);
    if (step == 0) return key;
    if (step == 1) return first;
    return first ^ (first << 23);
  endfunction

  // Two keys whose words differ in one bit at one step of the mix (the key, the first or the
  // second step) must take two records. A mix bit stuck at either value merges them into one.
  task automatic mix_bit_pairs();
    logic [63:0] word;
    logic [63:0] keys[2];
    int qp;
    qp = 2048;
    for (int step = 0; step < 3; step++) begin
      for (int b = 0; b < 64; b++) begin
        word = random64();
        for (int value = 0; value < 2; value++) begin
          word[b] = value;
          case (step)
            0: keys[value] = word;
            1: keys[value] = key_from_first(word);
            default: keys[value] = key_from_second(word);
          endcase
        end
        for (int value = 0; value < 2; value++) begin
          word[b] = value;
          expect_true(step_word(keys[value], step) == word, "bench: mix step inverse is wrong");
        end
        expect_true(key_mix(keys[0]) != key_mix(keys[1]), "bench: mix bit pair collides");
        wait_stim(32);
        send_setup(qp + 2 * b, keys[0]);
        send_setup(qp + 2 * b + 1, keys[1]);
      end
      drain();
      for (int b = 0; b < 64; b++)
        expect_true(record_of_qp(qp + 2 * b) != record_of_qp(qp + 2 * b + 1),
                    $sformatf("bench: keys one bit apart at step %0d bit %0d share a record", step, b));
      qp += 128;
    end
  endtask

  task automatic test_limits();
    logic [63:0] key;
    int record;
    watchdog_cycles = 40000;
    parameter_value[2] = 24;
    parameter_value[9] = 63;
    parameter_value[7] = 1;
    power_up();

    // many flows at a low rate, then the last teardown
    key = fresh_key(120);
    for (int q = 0; q < 100; q++) begin
      wait_stim(32);
      send_setup(q, key);
      if (q % 10 == 9) send_event(q);
    end
    drain();
    record = record_of_qp(0);
    expect_true(model.rec_flows[record] == 100 && model.share_of(record) == 1, "bench: low share case not reached");
    for (int q = 0; q < 100; q++) begin
      wait_stim(32);
      send_teardown(q);
    end
    send_event(5);
    drain();
    cycles(2200);
    expect_true(model.rec_flows[record] == 0 && model.visits[record] > 0, "bench: walker never visited the empty record");
    send_setup(100, key);
    send_event(100);
    send_teardown(100);
    drain();

    // the flow limit
    key = fresh_key(130);
    for (int q = 0; q < 4095; q++) begin
      wait_stim(32);
      send_setup(q, key);
    end
    send_setup(4095, key);
    send_teardown(7);
    send_setup(4095, key);
    send_event(4095);
    drain();
    record = record_of_qp(0);
    expect_true(model.counter[REFUSED_FLOW_LIMIT] == 1 && model.rec_flows[record] == 4095, "bench: flow limit not reached");
    finish_run();
  endtask

  task automatic test_walker();
    int busy_record;
    int busy_way;
    int base;
    int rate_after_cut;
    int visits_before[20];
    int record;
    watchdog_cycles = 30000;
    parameter_value[9] = 7;
    parameter_value[7] = 2;
    parameter_value[6] = 2;
    parameter_value[4] = 5;
    parameter_value[5] = 50;
    power_up();
    send_setup(100, fresh_key(10));
    for (int i = 0; i < 20; i++) send_setup(200 + i, fresh_key(20 + i));
    drain();
    send_event(100, 0, 1);
    for (int i = 0; i < 20; i++) send_event(200 + i, 0, 1);
    drain();
    busy_record = record_of_qp(100);
    busy_way = busy_record % 4;
    rate_after_cut = model.rec_rate[busy_record];

    // one destination in every fifth slot
    base = current_slot() + 6;
    for (int i = 0; i < 80; i++) begin
      wait_stim(16);
      send_at(base + 5 * i, i % 2, make_event(100, pick(4) == 0, 0, pick(2), pick(30000)));
    end
    drain();
    expect_true(model.rec_rate[busy_record] > rate_after_cut && model.increases[busy_record] >= 10,
                "bench: busy destination was not raised");

    // one destination in every slot, twenty quiet ones elsewhere
    for (int i = 0; i < 20; i++) visits_before[i] = model.visits[record_of_qp(200 + i)];
    for (int i = 0; i < 3100; i++) begin
      wait_stim(32);
      send(make_event(100, pick(4) == 0, 0, pick(2), pick(30000)));
    end
    drain();
    for (int i = 0; i < 20; i++) begin
      record = record_of_qp(200 + i);
      if (record % 4 != busy_way)
        expect_true(model.visits[record] - visits_before[i] >= 2, $sformatf("bench: quiet record %0d not raised", record));
      else
        $display("NOTE quiet record %0d shares way %0d with the busy destination: %0d visits, %0d blocked",
                 record, busy_way, model.visits[record] - visits_before[i], model.blocked[record]);
    end
    finish_run();
  endtask

  task automatic test_recovery();
    int slot;
    int record;
    int alpha_before;
    int cuts_before;
    watchdog_cycles = 40000;
    parameter_value[9] = 15;
    parameter_value[7] = 1;
    power_up();

    // walker and an evicting setup in both orders
    for (int q = 310; q < 314; q++) send_setup(q, fresh_key(52));
    drain();
    record = record_of_qp(310);
    expect_true(record == 208, "bench: record 208 not in place");
    send_teardown(310);
    drain();
    slot = walker_slot(record, 24);
    send_at(slot - 1, 0, make_setup(314, fresh_key(52)));
    drain();
    expect_true(model.visits[record] > 0 && record_of_qp(314) == record, "bench: walker did not visit the new tenant");
    send_event(314, 1, 0);
    send_event(310);
    drain();

    record = record_of_qp(311);
    slot = walker_slot(record, 24);
    send_at(slot + 1, 1, make_setup(315, fresh_key(52)));
    drain();
    expect_true(record_of_qp(315) == record && model.counter[EVICTIONS] >= 2, "bench: evicting setup after the visit not reached");
    record = record_of_qp(312);
    slot = walker_slot(record, 24);
    send_at(slot, 0, make_event(313, 0, 0, 1, 5000));
    send_at(slot + 2, 0, make_setup(316, fresh_key(52)));
    drain();
    record = record_of_qp(313);
    send_teardown(313);
    drain();
    slot = walker_slot(record, 24);
    send_at(slot - 2, 1, make_setup(317, fresh_key(52)));
    drain();

    // a new tenant after the eviction of live flows is visited, the old QP is stale
    record = record_of_qp(315);
    cycles(2 * 1100);
    expect_true(model.visits[record] > 0, "bench: new tenant not visited");
    for (int q = 310; q < 318; q++) send_event(q, 0, 0, 1, 1000);
    drain();

    // repeated CNPs from alpha 0.5, one per decrease window
    parameter_value[9] = 7;
    parameter_value[8] = 2;
    parameter_value[3] = 1;
    restart_engine();
    send_setup(800, fresh_key(140));
    for (int i = 0; i < 11; i++) send_event(800);
    drain();
    record = record_of_qp(800);
    alpha_before = model.rec_alpha[record];
    expect_true(alpha_before >= 480 && alpha_before <= 540, "bench: alpha not near one half");
    slot = current_slot() + 8;
    for (int i = 0; i < 32; i++) begin
      send_at(slot + 16 * i, i % 2, make_event(800, 0, 1, 1, 2000 + 100 * i));
      send_at(slot + 16 * i + 8, (i + 1) % 2, make_event(800, 1, 0, 0, 0));
    end
    drain();
    expect_true(model.cuts[record] == 32 && model.rec_alpha[record] > alpha_before, "bench: CNPs did not all cut");

    // a cut, then a CNP more than 127 ticks later
    parameter_value[9] = 16;
    parameter_value[8] = 100;
    parameter_value[3] = 41;
    restart_engine();
    send_setup(900, fresh_key(150));
    send_event(900, 0, 1);
    drain();
    record = record_of_qp(900);
    cuts_before = model.cuts[record];
    cycles(2 * 17 * 130);
    send_event(900, 0, 1);
    drain();
    expect_true(cuts_before == 1 && model.cuts[record] == 2, "bench: CNP after 127 ticks did not cut");
    finish_run();
  endtask

  task automatic test_random();
    logic [31:0] data;
    int choices[3] = '{3, 7, 15};
    watchdog_cycles = 30000;
    parameter_value[2] = 50 + pick(16334);
    parameter_value[3] = 1 + pick(300);
    parameter_value[4] = 1 + pick(40);
    parameter_value[5] = 1 + pick(400);
    parameter_value[6] = pick(4);
    parameter_value[7] = pick(4);
    parameter_value[8] = pick(6);
    parameter_value[9] = choices[pick(3)];
    power_up();
    make_key_pool();
    for (int round = 0; round < 5; round++) begin
      random_traffic(500, 1);
      cfg_edge();
      read_check(COUNTER_BASE + 4 * pick(COUNTERS));
      read_check(4 * pick(10));
    end
    finish_run();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "registers": test_registers();
      "hazards": test_hazards();
      "limits": test_limits();
      "walker": test_walker();
      "recovery": test_recovery();
      "random": test_random();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_now();
      end
    endcase
  endtask

  initial begin
    errors = 0;
    cyc = 0;
    state = STATE_START;
    slot_zero = 0;
    reset_edge = 0;
    first_reset_edge = 0;
    release_edge = 0;
    offering = 0;
    idle_left = -1;
    offered_expect_slot = -1;
    latency_count = 0;
    latency_min = 0;
    latency_max = 0;
    latency_seen[0] = 0;
    latency_seen[1] = 0;
    measure_throughput = 0;
    throughput_start = -1;
    throughput_accepts = 0;
    throughput_broken = 0;
    egress_count_from = 0;
    flow_updates_seen = 0;
    record_updates_seen = 0;
    accepts_seen = 0;
    accepts_at_slot_zero = 0;
    cfg_sampled = -1;
    write_pending = 0;
    read_pending = 0;
    write_ready_next = 0;
    read_ready_next = 0;
    enable_edge = 0;
    cfg_reset_driven = 0;
    writes_taken = 0;
    writes_answered = 0;
    writes_dropped = 0;
    reads_taken = 0;
    reads_answered = 0;
    reads_dropped = 0;
    watchdog_cycles = 60000;
    model = new();
    register_default = '{32'd1, 32'd0, 32'd16383, 32'd41, 32'd2, 32'd20, 32'd5, 32'd4, 32'd4, 32'd6187};
    register_mask = '{32'h1, 32'h1, 32'h3fff, 32'h3fff, 32'h3fff, 32'h3fff, 32'hf, 32'h7f, 32'h7f, 32'hffff};
    registers_to_defaults();
    default_parameters();
    for (int t = 0; t < HISTORY; t++)
      for (int i = 0; i <= COUNTERS; i++) history[t][i] = 0;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) << 20) ^ longint'(seed);
    repeat (4) void'(next_random());
    noise_state = 64'h2545f4914f6cdd1d ^ (longint'(seed) << 24);
    repeat (4) void'(noise_random());
    run_test();
  end

endmodule
