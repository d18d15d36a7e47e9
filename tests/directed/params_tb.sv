module params_tb;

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
  logic s_axi_bready = 1;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = 0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1;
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

  // register words and the sample points of the interface, in clk_core cycles after the issue
  localparam int REG_CONTROL = 0;
  localparam int REG_RATE_INIT = 2;
  localparam int REG_RATE_MIN = 3;
  localparam int REG_STEP_ADDITIVE = 4;
  localparam int REG_STEP_HYPER = 5;
  localparam int REG_FAST_RECOVERY = 6;
  localparam int REG_INCREASE_PERIOD = 7;
  localparam int REG_DECREASE_WINDOW = 8;
  localparam int REG_TIMER_PRESCALER = 9;
  localparam logic [11:0] COUNTER_BASE = 12'h100;

  localparam int READ_RATE_INIT = 2;
  localparam int READ_THRESHOLDS = 1;
  localparam int READ_STEPS = 3;
  localparam int READ_WINDOW = 3;
  localparam int READ_RATE_FLOOR = 4;
  localparam int READ_STALE_RATE = 9;

  localparam int LATENCY = 13;

  localparam int OP_EVENT = 0;
  localparam int OP_SETUP = 1;
  localparam int OP_TEARDOWN = 2;
  localparam int OP_INVALID = 3;

  localparam int MAX_SLOTS = 4608;
  localparam int MAX_WRITES = 64;

  string test_name;
  int errors;
  int checks;
  int cyc;
  int watchdog_cycles;
  int slot_zero;
  int cfg_parity;
  int last_slot;
  bit planned;
  bit finished;

  // commands by slot
  bit slot_used[MAX_SLOTS];
  int slot_phase[MAX_SLOTS];
  int slot_op[MAX_SLOTS];
  int slot_qp[MAX_SLOTS];
  logic [63:0] slot_key[MAX_SLOTS];
  bit slot_ecn[MAX_SLOTS];
  bit slot_cnp[MAX_SLOTS];
  bit slot_update[MAX_SLOTS];
  bit slot_stale[MAX_SLOTS];
  int slot_rate[MAX_SLOTS];
  int slot_record[MAX_SLOTS];
  int slot_generation[MAX_SLOTS];
  string slot_label[MAX_SLOTS];

  // planned register writes, in order of landing
  int write_count;
  int write_word[MAX_WRITES];
  int write_value[MAX_WRITES];
  int write_edge[MAX_WRITES];
  int start_value[10];
  int forced_word;
  int forced_value;

  // record update of the walker, refused setup run only
  int visit_first;
  int visit_last;
  int visit_record;
  int visit_generation;
  int visit_rate;
  int record_updates;
  int flow_updates;

  longint unsigned random_state = 64'h9e3779b97f4a7c15;

  function void fail(string message);
    errors++;
    $display("FAIL [edge %0d] %s", cyc + 1, message);
  endfunction

  function int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  // key mix and record index of the interface
  function int set_of(logic [63:0] key);
    logic [63:0] x1;
    logic [63:0] x2;
    logic [63:0] x3;
    x1 = key ^ (key >> 31);
    x2 = x1 ^ (x1 << 23);
    x3 = x2 ^ (x2 >> 17);
    return x3[7:0];
  endfunction

  function logic [63:0] key_for_set(int set, int tag);
    logic [63:0] key;
    key = {16'h5ca1, tag[15:0], 32'd0};
    while (set_of(key) != set) key = key + 64'd1;
    return key;
  endfunction

  function int issue_edge(int slot);
    return slot_zero + 2 * slot;
  endfunction

  function bit cfg_edge(int edge_number);
    return (edge_number % 2) == cfg_parity;
  endfunction

  // parameter in force at an edge: the last write that landed at it or before
  function int value_at(int word, int edge_number);
    int value;
    if (word == forced_word) return forced_value;
    value = start_value[word];
    for (int i = 0; i < write_count; i++)
      if (write_word[i] == word && write_edge[i] <= edge_number) value = write_value[i];
    return value;
  endfunction

  function void plan_write(int word, int value, int edge_number);
    if (!cfg_edge(edge_number)) fail($sformatf("bench: write of word %0d planned at edge %0d, not a clk_cfg edge", word, edge_number));
    if (write_count > 0 && edge_number < write_edge[write_count - 1] + 6)
      fail($sformatf("bench: write at edge %0d too close to the one before", edge_number));
    write_word[write_count] = word;
    write_value[write_count] = value;
    write_edge[write_count] = edge_number;
    write_count++;
  endfunction

  function void plan_command(int slot, int op, int qp, logic [63:0] key, bit ecn, bit cnp, string label);
    if (slot_used[slot]) fail($sformatf("bench: slot %0d planned twice", slot));
    slot_used[slot] = 1;
    slot_phase[slot] = 1 + next_random() % 2;
    slot_op[slot] = op;
    slot_qp[slot] = qp;
    slot_key[slot] = key;
    slot_ecn[slot] = ecn;
    slot_cnp[slot] = cnp;
    slot_update[slot] = op != OP_INVALID;
    slot_stale[slot] = 0;
    slot_rate[slot] = -1;
    slot_record[slot] = -1;
    slot_generation[slot] = -1;
    slot_label[slot] = label;
    if (slot > last_slot) last_slot = slot;
  endfunction

  // record state of the interface's rate rules
  typedef struct {
    int flows;
    int rate;
    int target;
    int alpha;
    int last;
    bit due;
  } record_t;

  function int now_at(int slot);
    return (slot / (value_at(REG_TIMER_PRESCALER, 0) + 1)) % 127;
  endfunction

  function int age_of(int last, int now);
    int age;
    if (last == 127) return 127;
    age = (now - last + 127) % 127;
    return age >= 64 ? 127 : age;
  endfunction

  function int share_of(record_t r);
    int share;
    share = 4 * r.rate / (r.flows == 0 ? 1 : r.flows);
    return share < 1 ? 1 : share;
  endfunction

  // every tick is a period tick while INCREASE_PERIOD is 1
  function void ticks_between(inout record_t r, input int from_slot, input int to_slot);
    if (now_at(to_slot) != now_at(from_slot)) r.due = 1;
  endfunction

  function void increase(inout record_t r, input int age, input int issue);
    int period;
    int span;
    int low;
    int high;
    int target;
    period = value_at(REG_INCREASE_PERIOD, issue + READ_THRESHOLDS);
    if (period == 0) period = 1;
    span = value_at(REG_FAST_RECOVERY, issue + READ_THRESHOLDS) * period;
    low = span > 127 ? 127 : span;
    high = 2 * span > 127 ? 127 : 2 * span;
    if (age < low) target = r.target;
    else if (age < high) target = r.target + value_at(REG_STEP_ADDITIVE, issue + READ_STEPS);
    else target = r.target + value_at(REG_STEP_HYPER, issue + READ_STEPS);
    if (target > 16383) target = 16383;
    r.target = target;
    r.rate = (r.rate + target + 1) / 2;
  endfunction

  function void new_record(inout record_t r, input int slot);
    r.flows = 1;
    r.rate = value_at(REG_RATE_INIT, issue_edge(slot) + READ_RATE_INIT);
    r.target = r.rate;
    r.alpha = 1023;
    r.last = 127;
    r.due = 0;
  endfunction

  function void live_event(inout record_t r, input int slot, input bit ecn, input bit cnp);
    int issue;
    int mark;
    int age;
    int floor_rate;
    issue = issue_edge(slot);
    mark = ecn | cnp;
    r.alpha = r.alpha - r.alpha / 16 + 64 * mark;
    if (r.alpha > 1023) r.alpha = 1023;
    age = age_of(r.last, now_at(slot));
    if (cnp && age >= value_at(REG_DECREASE_WINDOW, issue + READ_WINDOW)) begin
      r.target = r.rate;
      floor_rate = value_at(REG_RATE_MIN, issue + READ_RATE_FLOOR);
      r.rate = r.rate - r.rate * r.alpha / 2048;
      if (r.rate < floor_rate) r.rate = floor_rate;
      r.last = now_at(slot);
      r.due = 0;
    end else begin
      if (r.due) increase(r, age, issue);
      r.due = 0;
      if (age == 127) r.last = 127;
    end
  endfunction

  function void setup_hit(inout record_t r, input int slot);
    int age;
    age = age_of(r.last, now_at(slot));
    if (r.due) increase(r, age, issue_edge(slot));
    r.due = 0;
    if (age == 127) r.last = 127;
    r.flows = r.flows + 1;
  endfunction

  function void expect_flow(int slot, int rate, int record, int generation);
    slot_rate[slot] = rate;
    slot_record[slot] = record;
    slot_generation[slot] = generation;
  endfunction

  // sets that trials take, and the walker's candidate window to keep clear of
  bit set_taken[256];

  function int trial_set(int first_slot, int last_slot_of_trial);
    int set;
    int record;
    for (set = 16; set < 256; set++) begin
      record = 4 * set + set % 4;
      if (!set_taken[set] && ((record - first_slot % 1024 + 1024) % 1024) > last_slot_of_trial - first_slot + 2) begin
        set_taken[set] = 1;
        return set;
      end
    end
    fail("bench: no set left for a trial");
    return 0;
  endfunction

  // A trial writes one parameter so that it lands near the target command's read point and puts
  // it back afterwards. Landings one cycle off the read point are used where they fall on
  // clk_cfg edges, otherwise two cycles off.
  int trial_count;
  int trial_slot[64];
  int trial_offset[64];
  int trial_read[64];
  int trial_old[64];
  int trial_new[64];
  string trial_name[64];

  function void landing_offsets(int issue, int read, output int offsets[3], output int count);
    count = 0;
    if (cfg_edge(issue + read)) begin
      offsets[0] = read - 2;
      offsets[1] = read;
      offsets[2] = read + 2;
      count = 3;
    end else begin
      offsets[0] = read - 1;
      offsets[1] = read + 1;
      count = 2;
    end
  endfunction

  function void plan_trial_write(int target_slot, int offset, int read, int word, int old_value, int new_value);
    int issue;
    int restore;
    issue = issue_edge(target_slot);
    plan_write(word, new_value, issue + offset);
    restore = issue + offset + 6;
    if (restore < issue + read + 2) restore = issue + read + 2;
    if (!cfg_edge(restore)) restore++;
    plan_write(word, old_value, restore);
  endfunction

  // the target's outcome with the trial's register forced to one value
  function int forced_outcome(int kind, int word, int value, record_t start, int slots[4]);
    record_t r;
    int saved_word;
    int saved_value;
    int outcome;
    saved_word = forced_word;
    saved_value = forced_value;
    forced_word = word;
    forced_value = value;
    r = start;
    outcome = trial_outcome(kind, r, slots);
    forced_word = saved_word;
    forced_value = saved_value;
    return outcome;
  endfunction

  localparam int KIND_INIT = 0;
  localparam int KIND_STALE = 1;
  localparam int KIND_FLOOR = 2;
  localparam int KIND_HYPER = 3;
  localparam int KIND_ADDITIVE = 4;
  localparam int KIND_WINDOW = 5;
  localparam int KIND_RECOVERY = 6;
  localparam int KIND_PERIOD = 7;

  // Runs a trial's commands through the rate rules from the state before the target and returns
  // the target's flow update rate. slots[0] is the target, slots[1..3] are the commands before it.
  function int trial_outcome(int kind, inout record_t r, input int slots[4]);
    int stale;
    case (kind)
      KIND_INIT: begin
        new_record(r, slots[0]);
      end
      KIND_STALE: begin
        stale = 4 * value_at(REG_RATE_MIN, issue_edge(slots[0]) + READ_STALE_RATE);
        return stale < 1 ? 1 : stale;
      end
      KIND_WINDOW: begin
        ticks_between(r, slots[1], slots[0]);
        live_event(r, slots[0], 0, 1);
      end
      KIND_FLOOR: begin
        ticks_between(r, slots[1], slots[0]);
        live_event(r, slots[0], 0, 1);
      end
      default: begin
        ticks_between(r, slots[1], slots[0]);
        live_event(r, slots[0], 0, 0);
      end
    endcase
    return share_of(r);
  endfunction

  function void plan_trial(int kind, int base, int offset);
    record_t r;
    int slots[4];
    int set;
    int qp;
    int record;
    int word;
    int old_value;
    int new_value;
    int read;
    int span;
    int target;
    int expected;
    int old_outcome;
    int new_outcome;
    logic [63:0] key;
    string name;

    case (kind)
      KIND_INIT: begin word = REG_RATE_INIT; read = READ_RATE_INIT; new_value = 3000; span = 16; target = base + 4; name = "RATE_INIT"; end
      KIND_STALE: begin word = REG_RATE_MIN; read = READ_STALE_RATE; new_value = 100; span = 16; target = base + 4; name = "RATE_MIN stale rate"; end
      KIND_FLOOR: begin word = REG_RATE_MIN; read = READ_RATE_FLOOR; new_value = 600; span = 16; target = base + 6; name = "RATE_MIN cut floor"; end
      KIND_HYPER: begin word = REG_STEP_HYPER; read = READ_STEPS; new_value = 400; span = 32; target = base + 20; name = "STEP_HYPER"; end
      KIND_ADDITIVE: begin word = REG_STEP_ADDITIVE; read = READ_STEPS; new_value = 300; span = 32; target = base + 20; name = "STEP_ADDITIVE"; end
      KIND_WINDOW: begin word = REG_DECREASE_WINDOW; read = READ_WINDOW; new_value = 2; span = 48; target = base + 38; name = "DECREASE_WINDOW"; end
      KIND_RECOVERY: begin word = REG_FAST_RECOVERY; read = READ_THRESHOLDS; new_value = 8; span = 64; target = base + 52; name = "FAST_RECOVERY"; end
      default: begin word = REG_INCREASE_PERIOD; read = READ_THRESHOLDS; new_value = 8; span = 64; target = base + 52; name = "INCREASE_PERIOD"; end
    endcase
    old_value = value_at(word, issue_edge(target) - 40);
    qp = 1000 + trial_count;
    set = trial_set(base, base + span);
    record = 4 * set + set % 4;
    key = key_for_set(set, trial_count);
    slots[0] = target;

    // commands ahead of the target
    if (kind == KIND_STALE) begin
      qp = 3500 + trial_count;
    end else if (kind != KIND_INIT) begin
      plan_command(base + 1, OP_SETUP, qp, key, 0, 0, $sformatf("%s setup", name));
      new_record(r, base + 1);
      expect_flow(base + 1, share_of(r), record, 1);
      slots[1] = base + 1;
      if (kind >= KIND_ADDITIVE) begin
        plan_command(base + 3, OP_EVENT, qp, key, 0, 1, $sformatf("%s first cut", name));
        ticks_between(r, base + 1, base + 3);
        live_event(r, base + 3, 0, 1);
        expect_flow(base + 3, share_of(r), record, 1);
        slots[1] = base + 3;
      end
      if (kind == KIND_WINDOW) begin
        plan_command(base + 34, OP_EVENT, qp, key, 0, 0, $sformatf("%s increase", name));
        ticks_between(r, base + 3, base + 34);
        live_event(r, base + 34, 0, 0);
        expect_flow(base + 34, share_of(r), record, 1);
        slots[1] = base + 34;
      end
    end

    // the target
    if (kind == KIND_INIT) plan_command(target, OP_SETUP, qp, key, 0, 0, name);
    else if (kind == KIND_STALE) plan_command(target, OP_EVENT, qp, key, 0, 0, name);
    else plan_command(target, OP_EVENT, qp, key, 0, kind == KIND_FLOOR || kind == KIND_WINDOW, name);
    if (kind == KIND_STALE) slot_stale[target] = 1;

    plan_trial_write(target, offset, read, word, old_value, new_value);
    old_outcome = forced_outcome(kind, word, old_value, r, slots);
    new_outcome = forced_outcome(kind, word, new_value, r, slots);
    expected = trial_outcome(kind, r, slots);
    if (old_outcome == new_outcome) fail($sformatf("bench: trial %s does not tell %0d from %0d", name, old_value, new_value));
    if (expected != (offset <= read ? new_outcome : old_outcome)) fail($sformatf("bench: trial %s expects %0d", name, expected));
    if (kind == KIND_STALE) expect_flow(target, expected, 0, 0);
    else expect_flow(target, expected, record, 1);

    trial_slot[trial_count] = target;
    trial_offset[trial_count] = offset;
    trial_read[trial_count] = read;
    trial_old[trial_count] = old_outcome;
    trial_new[trial_count] = new_outcome;
    trial_name[trial_count] = name;
    trial_count++;
  endfunction

  // background traffic: sixteen flows on four keys, stale events and op 3 in every free slot
  logic [63:0] background_key[4];

  function void plan_background(int first_slot, int end_slot);
    int choice;
    int qp;
    for (int i = 0; i < 4; i++) background_key[i] = key_for_set(4 + i, 200 + i);
    for (int slot = first_slot; slot <= end_slot; slot++) begin
      if (slot_used[slot]) continue;
      if (slot < first_slot + 16) begin
        plan_command(slot, OP_SETUP, 200 + slot - first_slot, background_key[(slot - first_slot) % 4], 0, 0, "background setup");
        continue;
      end
      choice = next_random() % 20;
      if (choice < 12) begin
        qp = 200 + next_random() % 16;
        plan_command(slot, OP_EVENT, qp, background_key[qp % 4], next_random() % 2, next_random() % 4 == 0, "background event");
      end else if (choice < 17) begin
        qp = 3000 + next_random() % 64;
        plan_command(slot, OP_EVENT, qp, 64'd0, 0, 0, "background stale event");
        slot_stale[slot] = 1;
        expect_flow(slot, 4 * value_at(REG_RATE_MIN, issue_edge(slot) + READ_STALE_RATE), 0, 0);
        if (slot_rate[slot] < 1) slot_rate[slot] = 1;
      end else if (choice < 19) begin
        plan_command(slot, OP_INVALID, 0, 64'd0, 0, 0, "background op 3");
      end
    end
  endfunction

  function void plan_params();
    int base;
    int offsets[3];
    int count;
    int target_offset[8];
    int spans[8];
    target_offset = '{4, 4, 6, 20, 20, 38, 52, 52};
    spans = '{16, 16, 16, 32, 32, 48, 64, 64};
    base = 32;
    for (int kind = 0; kind < 8; kind++) begin
      int read;
      case (kind)
        KIND_INIT: read = READ_RATE_INIT;
        KIND_STALE: read = READ_STALE_RATE;
        KIND_FLOOR: read = READ_RATE_FLOOR;
        KIND_HYPER, KIND_ADDITIVE: read = READ_STEPS;
        KIND_WINDOW: read = READ_WINDOW;
        default: read = READ_THRESHOLDS;
      endcase
      landing_offsets(issue_edge(base + target_offset[kind]), read, offsets, count);
      for (int i = 0; i < count; i++) begin
        plan_trial(kind, base, offsets[i]);
        base = base + spans[kind];
      end
    end
    plan_background(1, base + 8);
  endfunction

  // Refused setup on a due record: 4,095 setups fill one record, the period tick makes it due,
  // and a setup of a new QP is refused at the flow limit. The walker must still visit it.
  // In a walk with a pointer for each way (WALKER_WAYS), a slot whose setup reads all four ways
  // reads no record and the walk goes on in the next slot; otherwise the candidate of slot n is
  // record n mod 1024.
  localparam int LIMIT_SET = 31;
  localparam int LIMIT_TICK = 4200;
  localparam int LIMIT_REFUSED = 4202;
  localparam int LIMIT_EVENT = 4240;

  // the walker's candidate in a slot, with the setups planned before it
  function int walk_candidate(int slot);
`ifdef WALKER_WAYS
    int reads;
    reads = 0;
    for (int s = 0; s < slot; s++)
      if (!(slot_used[s] && slot_op[s] == OP_SETUP)) reads++;
    return reads % 1024;
`else
    return slot % 1024;
`endif
  endfunction

  int expected_counter[12];

  function void plan_refused();
    record_t r;
    logic [63:0] key;
    int record;
    int visit_slot;
    int issue;
    key = key_for_set(LIMIT_SET, 77);
    record = 4 * LIMIT_SET + LIMIT_SET % 4;
    for (int qp = 0; qp < 4095; qp++) begin
      plan_command(qp + 1, OP_SETUP, qp, key, 0, 0, "setup to the limit");
      if (qp == 0) new_record(r, 1);
      else setup_hit(r, qp + 1);
      expect_flow(qp + 1, share_of(r), record, 1);
    end

    plan_command(LIMIT_REFUSED, OP_SETUP, 4095, key, 0, 0, "setup refused at the flow limit");
    slot_update[LIMIT_REFUSED] = 0;
    ticks_between(r, 4095, LIMIT_REFUSED);

    // the walker reaches the record in the first slot from the tick on whose candidate it is
    visit_slot = LIMIT_TICK;
    while (walk_candidate(visit_slot) != record || (slot_used[visit_slot] && slot_op[visit_slot] == OP_SETUP))
      visit_slot++;
    if (visit_slot <= LIMIT_REFUSED || visit_slot >= LIMIT_EVENT) fail("bench: walker visit out of place");
    issue = issue_edge(visit_slot);
    increase(r, age_of(r.last, now_at(visit_slot)), issue);
    r.due = 0;
    visit_first = issue + 12;
    visit_last = issue + 17;
    visit_record = record;
    visit_generation = 1;
    visit_rate = share_of(r);

    // the event's way must leave the candidate of its slot free, or WALKER_BLOCKED counts it too
    if (walk_candidate(LIMIT_EVENT) % 4 == record % 4) fail("bench: event slot blocks the walker");
    plan_command(LIMIT_EVENT, OP_EVENT, 0, key, 0, 0, "event after the visit");
    live_event(r, LIMIT_EVENT, 0, 0);
    expect_flow(LIMIT_EVENT, share_of(r), record, 1);

    expected_counter = '{1, 4096, 0, 0, 0, 1, 0, 0, 0, 1, 1, 4095 + 1 + 1};
  endfunction

  function void plan();
    if (test_name == "params") plan_params();
    else plan_refused();
    planned = 1;
  endfunction

  // edge counter
  always @(posedge clk_core) cyc++;

  // Everything is sampled and driven at the falling edge, for the rising edge that follows.

  always @(negedge clk_core) begin
    int upcoming;
    int slot;
    int accept_slot;
    bit offer;
    upcoming = cyc + 1;

    if (rst_core_n === 1'b1 && slot_zero < 0 && ing_ready === 1'b1) begin
      slot_zero = upcoming;
      cfg_parity = clk_cfg == 1'b0 ? upcoming % 2 : (upcoming + 1) % 2;
      plan();
    end

    if (planned) begin
      // egress
      for (int phase = 1; phase <= 2; phase++) begin
        int accepted;
        accepted = upcoming - LATENCY;
        if ((accepted + phase - slot_zero) % 2 != 0) continue;
        slot = (accepted + phase - slot_zero) / 2;
        if (slot < 1 || slot >= MAX_SLOTS || !slot_used[slot] || slot_phase[slot] != phase || !slot_update[slot]) continue;
        checks++;
        if (!(egr_valid === 1'b1 && egr_flow === 1'b1)) begin
          fail($sformatf("slot %0d (%s): no flow update at edge %0d", slot, slot_label[slot], upcoming));
          continue;
        end
        flow_updates++;
        if (egr_qp !== slot_qp[slot][11:0] || egr_stale !== slot_stale[slot])
          fail($sformatf("slot %0d (%s): update for QP %0d stale %0d, expected QP %0d stale %0d", slot, slot_label[slot],
                         egr_qp, egr_stale, slot_qp[slot], slot_stale[slot]));
        if (slot_rate[slot] >= 0 && egr_rate !== slot_rate[slot][15:0])
          fail($sformatf("slot %0d (%s): rate %0d, expected %0d", slot, slot_label[slot], egr_rate, slot_rate[slot]));
        if (slot_record[slot] >= 0 && (egr_record !== slot_record[slot][9:0] || egr_generation !== slot_generation[slot][4:0]))
          fail($sformatf("slot %0d (%s): record %0d generation %0d, expected %0d and %0d", slot, slot_label[slot],
                         egr_record, egr_generation, slot_record[slot], slot_generation[slot]));
      end
      if (egr_valid === 1'b1 && egr_flow === 1'b1) begin
        bit known;
        known = 0;
        for (int phase = 1; phase <= 2; phase++) begin
          int accepted;
          accepted = upcoming - LATENCY;
          if ((accepted + phase - slot_zero) % 2 != 0) continue;
          slot = (accepted + phase - slot_zero) / 2;
          if (slot >= 1 && slot < MAX_SLOTS && slot_used[slot] && slot_phase[slot] == phase && slot_update[slot]) known = 1;
        end
        if (!known) fail($sformatf("flow update for QP %0d at edge %0d that no command expects", egr_qp, upcoming));
      end
      if (egr_valid === 1'b1 && egr_flow === 1'b0) begin
        record_updates++;
        if (egr_qp !== 12'd0 || egr_stale !== 1'b0) fail("record update with a QP or the stale flag");
        if (test_name == "refused") begin
          checks++;
          if (upcoming < visit_first || upcoming > visit_last)
            fail($sformatf("record update at edge %0d, expected from %0d to %0d", upcoming, visit_first, visit_last));
          if (egr_record !== visit_record[9:0] || egr_generation !== visit_generation[4:0] || egr_rate !== visit_rate[15:0])
            fail($sformatf("record update of record %0d generation %0d rate %0d, expected %0d, %0d and %0d",
                           egr_record, egr_generation, egr_rate, visit_record, visit_generation, visit_rate));
          else
            $display("walker visit of record %0d at edge %0d, rate %0d", egr_record, upcoming, egr_rate);
        end
      end

      // ingress, accepted at the edge one or two cycles before the slot's issue
      offer = 0;
      for (int phase = 1; phase <= 2; phase++) begin
        if ((upcoming + phase - slot_zero) % 2 != 0) continue;
        accept_slot = (upcoming + phase - slot_zero) / 2;
        if (accept_slot >= 1 && accept_slot < MAX_SLOTS && slot_used[accept_slot] && slot_phase[accept_slot] == phase) begin
          offer = 1;
          if (ing_ready !== 1'b1) fail($sformatf("slot %0d: ing_ready low at the planned accept", accept_slot));
          ing_op <= slot_op[accept_slot][1:0];
          ing_qp <= slot_qp[accept_slot][11:0];
          ing_key <= slot_key[accept_slot];
          ing_ecn <= slot_ecn[accept_slot];
          ing_cnp <= slot_cnp[accept_slot];
          ing_rtt_valid <= 0;
          ing_rtt <= next_random();
        end
      end
      ing_valid <= offer;
      if (!offer) begin
        ing_op <= next_random();
        ing_qp <= next_random();
        ing_key <= {next_random(), next_random()};
        ing_ecn <= next_random();
        ing_cnp <= next_random();
        ing_rtt_valid <= next_random();
        ing_rtt <= next_random();
      end

      // planned writes: valids first sampled two cycles before the landing edge
      begin
        bit writing;
        writing = 0;
        for (int i = 0; i < write_count; i++) begin
          if (upcoming == write_edge[i] && s_axi_awready !== 1'b1)
            fail($sformatf("write of word %0d not taken at edge %0d", write_word[i], upcoming));
          if (upcoming == write_edge[i] - 2 && s_axi_awready === 1'b1)
            fail($sformatf("write of word %0d taken early", write_word[i]));
        end
        for (int i = 0; i < write_count; i++) begin
          if (upcoming >= write_edge[i] - 2 && upcoming <= write_edge[i]) begin
            writing = 1;
            s_axi_awaddr <= write_word[i] * 4;
            s_axi_wdata <= write_value[i];
            s_axi_wstrb <= 4'hf;
          end
        end
        if (!writing) begin
          s_axi_awaddr <= next_random();
          s_axi_wdata <= next_random();
        end
        s_axi_awvalid <= writing;
        s_axi_wvalid <= writing;
      end

      if (slot_zero >= 0 && upcoming > issue_edge(last_slot) + 40) finished = 1;
    end

    if (cyc > watchdog_cycles) begin
      fail($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));
      finish_now();
    end
  end

  function void finish_now();
    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  endfunction

  // register access outside the planned writes, following the handshakes
  task automatic axi_write(input int word, input int value);
    int waited;
    @(negedge clk_core);
    s_axi_awaddr <= word * 4;
    s_axi_wdata <= value;
    s_axi_wstrb <= 4'hf;
    s_axi_awvalid <= 1;
    s_axi_wvalid <= 1;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while (!(clk_cfg == 1'b0 && s_axi_awready === 1'b1) && waited < 64);
    @(negedge clk_core);
    s_axi_awvalid <= 0;
    s_axi_wvalid <= 0;
    if (waited >= 64) fail($sformatf("write of word %0d never taken", word));
    repeat (6) @(negedge clk_core);
    start_value[word] = value;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(negedge clk_core);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while (!(clk_cfg == 1'b0 && s_axi_arready === 1'b1) && waited < 64);
    @(negedge clk_core);
    s_axi_arvalid <= 0;
    waited = 0;
    while (!(s_axi_rvalid === 1'b1) && waited < 64) begin
      @(negedge clk_core);
      waited++;
    end
    data = s_axi_rdata;
    if (waited >= 64) fail($sformatf("read of %h never answered", address));
    repeat (4) @(negedge clk_core);
  endtask

  string counter_name[12] = '{"EVENTS", "SETUPS", "TEARDOWNS", "INVALID_OPS", "REFUSED_DUPLICATE",
                              "REFUSED_FLOW_LIMIT", "EVICTIONS", "STALE_EVENTS", "UNKNOWN_TEARDOWNS",
                              "WALKER_VISITS", "WALKER_BLOCKED", "EGRESS_UPDATES"};

  initial begin
    logic [31:0] data;
    test_name = "params";
    void'($value$plusargs("test=%s", test_name));
    if (test_name != "params" && test_name != "refused") begin
      $display("unknown test %s", test_name);
      errors++;
      finish_now();
    end
    watchdog_cycles = test_name == "params" ? 6000 : 12000;
    slot_zero = -1;
    forced_word = -1;
    start_value = '{1, 0, 16383, 41, 2, 20, 5, 4, 4, 6187};

    // both resets, then the parameters written while the engine is still in reset
    repeat (8) @(negedge clk_core);
    rst_cfg_n = 1;
    repeat (6) @(negedge clk_core);
    if (test_name == "params") begin
      axi_write(REG_RATE_INIT, 1000);
      axi_write(REG_TIMER_PRESCALER, 15);
      axi_write(REG_INCREASE_PERIOD, 1);
      axi_write(REG_FAST_RECOVERY, 1);
    end else begin
      axi_write(REG_RATE_INIT, 8000);
      axi_write(REG_STEP_HYPER, 8000);
      axi_write(REG_TIMER_PRESCALER, LIMIT_TICK - 1);
      axi_write(REG_INCREASE_PERIOD, 1);
    end
    @(negedge clk_core);
    while (clk_cfg != 1'b0) @(negedge clk_core);
    rst_core_n = 1;

    wait (finished);

    if (test_name == "params") begin
      for (int i = 0; i < trial_count; i++)
        $display("%s: landing at issue %s%0d, read at issue + %0d, rate %0d (old value gives %0d, new %0d)",
                 trial_name[i], trial_offset[i] < 0 ? "- " : "+ ", trial_offset[i] < 0 ? -trial_offset[i] : trial_offset[i],
                 trial_read[i], slot_rate[trial_slot[i]], trial_old[i], trial_new[i]);
    end else begin
      checks++;
      if (record_updates != 1) fail($sformatf("%0d record updates, expected 1", record_updates));
      for (int i = 0; i < 12; i++) begin
        axi_read(COUNTER_BASE + i * 4, data);
        checks++;
        if (data !== expected_counter[i]) fail($sformatf("%s reads %0d, expected %0d", counter_name[i], data, expected_counter[i]));
        else $display("%s %0d", counter_name[i], data);
      end
    end
    finish_now();
  end

endmodule
