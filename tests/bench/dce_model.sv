package dce_model_pkg;

  localparam int OP_EVENT = 0;
  localparam int OP_SETUP = 1;
  localparam int OP_TEARDOWN = 2;
  localparam int OP_INVALID = 3;

  localparam int RECORDS = 1024;
  localparam int SETS = 256;
  localparam int QPS = 4096;
  localparam int COUNTERS = 12;

  localparam int EVENTS = 0;
  localparam int SETUPS = 1;
  localparam int TEARDOWNS = 2;
  localparam int INVALID_OPS = 3;
  localparam int REFUSED_DUPLICATE = 4;
  localparam int REFUSED_FLOW_LIMIT = 5;
  localparam int EVICTIONS = 6;
  localparam int STALE_EVENTS = 7;
  localparam int UNKNOWN_TEARDOWNS = 8;
  localparam int WALKER_VISITS = 9;
  localparam int WALKER_BLOCKED = 10;
  localparam int EGRESS_UPDATES = 11;

  typedef struct packed {
    logic [1:0] op;
    logic [11:0] qp;
    logic [63:0] key;
    logic ecn;
    logic cnp;
    logic rtt_valid;
    logic [15:0] rtt;
  } command_t;

  typedef struct packed {
    logic flow;
    logic [11:0] qp;
    logic [9:0] record;
    logic [4:0] generation;
    logic [15:0] rate;
    logic stale;
  } update_t;

  function automatic logic [63:0] key_mix(logic [63:0] key);
    logic [63:0] x1;
    logic [63:0] x2;
    x1 = key ^ (key >> 31);
    x2 = x1 ^ (x1 << 23);
    return x2 ^ (x2 >> 17);
  endfunction

  // inverse of the mix, to build keys for a chosen set and tag
  function automatic logic [63:0] key_unmix(logic [63:0] mixed);
    logic [63:0] x2;
    logic [63:0] x1;
    logic [63:0] key;
    x2 = mixed;
    repeat (4) x2 = mixed ^ (x2 >> 17);
    x1 = x2;
    repeat (4) x1 = x2 ^ (x1 << 23);
    key = x1;
    repeat (4) key = x1 ^ (key >> 31);
    return key;
  endfunction

  // inverses of one shift step, to build keys whose mix differs in one chosen bit
  function automatic logic [63:0] undo_right(logic [63:0] value, int shift);
    logic [63:0] result;
    result = value;
    repeat (64 / shift + 1) result = value ^ (result >> shift);
    return result;
  endfunction

  function automatic logic [63:0] undo_left(logic [63:0] value, int shift);
    logic [63:0] result;
    result = value;
    repeat (64 / shift + 1) result = value ^ (result << shift);
    return result;
  endfunction

  function automatic logic [63:0] key_from_first(logic [63:0] first);
    return undo_right(first, 31);
  endfunction

  function automatic logic [63:0] key_from_second(logic [63:0] second);
    return undo_right(undo_left(second, 23), 31);
  endfunction

  function automatic logic [63:0] key_for(int set, longint tag);
    logic [63:0] mixed;
    mixed = {tag[55:0], set[7:0]};
    return key_unmix(mixed);
  endfunction

  function automatic string update_text(update_t u);
    return $sformatf("%s qp %0d record %0d gen %0d rate %0d stale %0d",
                     u.flow ? "flow" : "record", u.qp, u.record, u.generation, u.rate, u.stale);
  endfunction

  function automatic string command_text(command_t c);
    case (c.op)
      OP_EVENT: return $sformatf("event qp %0d ecn %0d cnp %0d rtt %0d/%0d", c.qp, c.ecn, c.cnp, c.rtt_valid, c.rtt);
      OP_SETUP: return $sformatf("setup qp %0d key %h", c.qp, c.key);
      OP_TEARDOWN: return $sformatf("teardown qp %0d", c.qp);
      default: return $sformatf("op3 qp %0d", c.qp);
    endcase
  endfunction

  class dce_model;

    // parameters as written
    int rate_init = 16383;
    int rate_min = 41;
    int step_additive = 2;
    int step_hyper = 20;
    int fast_recovery = 5;
    int increase_period = 4;
    int decrease_window = 4;
    int timer_prescaler = 6187;

    // records
    bit rec_valid[RECORDS];
    int rec_generation[RECORDS];
    int rec_flows[RECORDS];
    int rec_rate[RECORDS];
    int rec_target[RECORDS];
    int rec_alpha[RECORDS];
    int rec_rtt[RECORDS];
    int rec_last[RECORDS];
    logic [55:0] rec_tag[RECORDS];
    bit due[RECORDS];

    // back-pointer entries
    bit entry_valid[QPS];
    int entry_set[QPS];
    int entry_way[QPS];
    int entry_generation[QPS];

    // use order, index 0 least recently used
    int order[SETS][4];

    int slot;
    int ticks;
    int now;
    int unsigned counter[COUNTERS];

    bit last_setup_found_empty;
    int last_setup_qp;
    bit last_stale_cleared;
    int last_stale_qp;
    int last_stale_way;
    bit stale_cleared;
    int stale_way;

    // observations for directed cases
    int cuts[RECORDS];
    int increases[RECORDS];
    int visits[RECORDS];
    int blocked[RECORDS];
    int last_reads;
    int outcome;

    function void reset();
      for (int r = 0; r < RECORDS; r++) begin
        rec_valid[r] = 0;
        rec_generation[r] = 0;
        rec_flows[r] = 0;
        rec_rate[r] = 0;
        rec_target[r] = 0;
        rec_alpha[r] = 0;
        rec_rtt[r] = 0;
        rec_last[r] = 0;
        rec_tag[r] = '0;
        due[r] = 0;
        cuts[r] = 0;
        increases[r] = 0;
        visits[r] = 0;
        blocked[r] = 0;
      end
      for (int q = 0; q < QPS; q++) clear_entry(q);
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < 4; w++) order[s][w] = w;
      for (int c = 0; c < COUNTERS; c++) counter[c] = 0;
      slot = 0;
      ticks = 0;
      now = 0;
      last_setup_found_empty = 0;
      last_setup_qp = 0;
      last_stale_cleared = 0;
      last_stale_qp = 0;
      last_stale_way = 0;
      last_reads = 0;
      outcome = 0;
    endfunction

    function new();
      reset();
    endfunction

    function void clear_entry(int qp);
      entry_valid[qp] = 0;
      entry_set[qp] = 0;
      entry_way[qp] = 0;
      entry_generation[qp] = 0;
    endfunction

    function int period();
      return (increase_period == 0) ? 1 : increase_period;
    endfunction

    function int min2(int a, int b);
      return (a < b) ? a : b;
    endfunction

    function int max2(int a, int b);
      return (a > b) ? a : b;
    endfunction

    function int floor_div(int a, int b);
      if (a >= 0) return a / b;
      return -((-a + b - 1) / b);
    endfunction

    function int age_of(int r);
      int age;
      if (rec_last[r] == 127) return 127;
      age = (now - rec_last[r]) % 127;
      if (age < 0) age += 127;
      if (age >= 64) return 127;
      return age;
    endfunction

    function int share_of(int r);
      return max2(1, (4 * rec_rate[r]) / max2(1, rec_flows[r]));
    endfunction

    function int stale_rate();
      return max2(1, 4 * rate_min);
    endfunction

    function bit live(int qp);
      int r;
      if (!entry_valid[qp]) return 0;
      r = entry_set[qp] * 4 + entry_way[qp];
      return rec_valid[r] && rec_generation[r] == entry_generation[qp];
    endfunction

    function int entry_record(int qp);
      return entry_set[qp] * 4 + entry_way[qp];
    endfunction

    function void mark_used(int set, int way);
      int position;
      position = 0;
      for (int i = 0; i < 4; i++)
        if (order[set][i] == way) position = i;
      for (int i = position; i < 3; i++) order[set][i] = order[set][i + 1];
      order[set][3] = way;
    endfunction

    function void increase(int r, int age);
      int t1;
      int t2;
      int target;
      t1 = min2(127, fast_recovery * period());
      t2 = min2(127, 2 * fast_recovery * period());
      target = rec_target[r];
      if (age < t1) target = rec_target[r];
      else if (age < t2) target = min2(16383, rec_target[r] + step_additive);
      else target = min2(16383, rec_target[r] + step_hyper);
      rec_target[r] = target;
      rec_rate[r] = (rec_rate[r] + target + 1) / 2;
      increases[r]++;
    endfunction

    // applies the increase when due and the age rule for the stamp
    function void raise_if_due(int r);
      int age;
      age = age_of(r);
      if (due[r]) begin
        increase(r, age);
        due[r] = 0;
      end
      if (age == 127) rec_last[r] = 127;
    endfunction

    function update_t flow_update(int qp, int r, int generation, int rate, bit stale);
      update_t u;
      u.flow = 1;
      u.qp = qp;
      u.record = r;
      u.generation = generation;
      u.rate = rate;
      u.stale = stale;
      return u;
    endfunction

    function void tick_before_slot();
      if (slot > 0 && slot % (timer_prescaler + 1) == 0) begin
        ticks++;
        now = ticks % 127;
        if (ticks % period() == 0)
          for (int r = 0; r < RECORDS; r++) due[r] = 1;
      end
    endfunction

    function void do_event(command_t c, output bit sent, output update_t u, output int reads);
      int qp;
      int r;
      int age;
      int mark;
      int sample;
      qp = c.qp;
      reads = 0;
      if (last_setup_found_empty && last_setup_qp == qp) reads = 4'hf;
      else if (last_stale_cleared && last_stale_qp == qp) reads = 1 << last_stale_way;
      else if (entry_valid[qp]) reads = 1 << entry_way[qp];
      sent = 1;
      outcome = 2;
      if (!live(qp)) begin
        counter[STALE_EVENTS]++;
        stale_cleared = entry_valid[qp];
        stale_way = entry_way[qp];
        u = flow_update(qp, entry_valid[qp] ? entry_record(qp) : 0, entry_generation[qp], stale_rate(), 1);
        clear_entry(qp);
        return;
      end
      outcome = 1;
      r = entry_record(qp);
      age = age_of(r);
      mark = (c.ecn || c.cnp) ? 1 : 0;
      rec_alpha[r] = min2(1023, rec_alpha[r] - rec_alpha[r] / 16 + 64 * mark);
      if (c.rtt_valid) begin
        sample = min2(511, c.rtt / 128);
        rec_rtt[r] = rec_rtt[r] + floor_div(sample - rec_rtt[r], 8);
      end
      if (c.cnp && age >= decrease_window) begin
        rec_target[r] = rec_rate[r];
        rec_rate[r] = max2(rate_min, rec_rate[r] - (rec_rate[r] * rec_alpha[r]) / 2048);
        rec_last[r] = now;
        due[r] = 0;
        cuts[r]++;
      end else begin
        raise_if_due(r);
      end
      mark_used(entry_set[qp], entry_way[qp]);
      u = flow_update(qp, r, rec_generation[r], share_of(r), 0);
    endfunction

    function void do_setup(command_t c, output bit sent, output update_t u, output int reads);
      int qp;
      logic [63:0] mixed;
      int set;
      logic [55:0] tag;
      int hit;
      int way;
      int r;
      qp = c.qp;
      reads = 4'hf;
      sent = 0;
      u = '0;
      if (entry_valid[qp]) begin
        counter[REFUSED_DUPLICATE]++;
        return;
      end
      mixed = key_mix(c.key);
      set = mixed[7:0];
      tag = mixed[63:8];
      hit = -1;
      for (int w = 0; w < 4; w++)
        if (hit < 0 && rec_valid[set * 4 + w] && rec_tag[set * 4 + w] == tag) hit = w;
      if (hit >= 0) begin
        r = set * 4 + hit;
        if (rec_flows[r] >= 4095) begin
          counter[REFUSED_FLOW_LIMIT]++;
          return;
        end
        raise_if_due(r);
        rec_flows[r]++;
        way = hit;
        outcome = 3;
      end else begin
        way = -1;
        for (int i = 0; i < 4; i++) begin
          int w;
          w = (set + i) % 4;
          if (way < 0 && (!rec_valid[set * 4 + w] || rec_flows[set * 4 + w] == 0)) way = w;
        end
        if (way < 0) way = order[set][0];
        r = set * 4 + way;
        if (rec_valid[r]) counter[EVICTIONS]++;
        outcome = 4;
        rec_valid[r] = 1;
        rec_generation[r] = (rec_generation[r] + 1) % 32;
        rec_tag[r] = tag;
        rec_flows[r] = 1;
        rec_rate[r] = rate_init;
        rec_target[r] = rate_init;
        rec_alpha[r] = 1023;
        rec_rtt[r] = 0;
        rec_last[r] = 127;
        due[r] = 0;
      end
      mark_used(set, way);
      entry_valid[qp] = 1;
      entry_set[qp] = set;
      entry_way[qp] = way;
      entry_generation[qp] = rec_generation[r];
      sent = 1;
      u = flow_update(qp, r, rec_generation[r], share_of(r), 0);
    endfunction

    function void do_teardown(command_t c, output bit sent, output update_t u, output int reads);
      int qp;
      int r;
      qp = c.qp;
      reads = 0;
      if (last_setup_found_empty && last_setup_qp == qp) reads = 4'hf;
      else if (last_stale_cleared && last_stale_qp == qp) reads = 1 << last_stale_way;
      else if (entry_valid[qp]) reads = 1 << entry_way[qp];
      sent = 1;
      outcome = 6;
      if (!live(qp)) begin
        counter[UNKNOWN_TEARDOWNS]++;
        u = flow_update(qp, entry_valid[qp] ? entry_record(qp) : 0, entry_generation[qp], 0, 0);
        clear_entry(qp);
        return;
      end
      outcome = 5;
      r = entry_record(qp);
      raise_if_due(r);
      if (rec_flows[r] > 0) rec_flows[r]--;
      mark_used(entry_set[qp], entry_way[qp]);
      u = flow_update(qp, r, rec_generation[r], 0, 0);
      clear_entry(qp);
    endfunction

    function void do_walker(int reads, output bit sent, output update_t u);
      int r;
      int age;
      r = slot % RECORDS;
      sent = 0;
      u = '0;
      if (reads[r % 4]) begin
        if (due[r]) begin
          counter[WALKER_BLOCKED]++;
          blocked[r]++;
        end
        return;
      end
      if (!due[r] || !rec_valid[r]) begin
        due[r] = 0;
        return;
      end
      raise_if_due(r);
      counter[WALKER_VISITS]++;
      visits[r]++;
      sent = 1;
      u.flow = 0;
      u.qp = 0;
      u.record = r;
      u.generation = rec_generation[r];
      u.rate = share_of(r);
      u.stale = 0;
    endfunction

    // counted when the command is accepted
    function void count_accepted(command_t c);
      case (c.op)
        OP_EVENT: counter[EVENTS]++;
        OP_SETUP: counter[SETUPS]++;
        OP_TEARDOWN: counter[TEARDOWNS]++;
        default: counter[INVALID_OPS]++;
      endcase
    endfunction

    // one slot: tick, command, walker visit
    function void execute_slot(bit has_command, command_t c,
                               output bit flow_sent, output update_t flow,
                               output bit record_sent, output update_t record);
      int reads;
      bit found_empty;
      tick_before_slot();
      flow_sent = 0;
      flow = '0;
      reads = 0;
      found_empty = 0;
      outcome = 0;
      stale_cleared = 0;
      stale_way = 0;
      if (has_command) begin
        case (c.op)
          OP_EVENT: do_event(c, flow_sent, flow, reads);
          OP_SETUP: begin
            found_empty = !entry_valid[c.qp];
            do_setup(c, flow_sent, flow, reads);
          end
          OP_TEARDOWN: do_teardown(c, flow_sent, flow, reads);
          default: ;
        endcase
      end
      last_reads = reads;
      do_walker(reads, record_sent, record);
      last_setup_found_empty = has_command && c.op == OP_SETUP && found_empty;
      last_setup_qp = c.qp;
      last_stale_cleared = has_command && stale_cleared;
      last_stale_qp = c.qp;
      last_stale_way = stale_way;
      slot++;
    endfunction

  endclass

endpackage
