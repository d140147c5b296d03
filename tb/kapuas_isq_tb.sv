// Kapuas-ISQ testbench

`timescale 1ns/1ps

module kapuas_isq_tb;

  localparam int ENTRIES = 48;
  localparam int MAX_OPS = 65536;
  localparam int SOUTH_LATENCY = 1;
  localparam int TAG_REUSE_CYCLES = 16;
  localparam int FLUSH_TAG_HOLD = 6;
  localparam int NONE = -1;

  localparam logic [2:0] OP_FLUSH = 3'd0;
  localparam logic [2:0] OP_RESTART = 3'd1;
  localparam logic [2:0] OP_WRITE = 3'd2;
  localparam logic [2:0] OP_READ = 3'd3;

  localparam logic [3:0] REG_THRESHOLD = 4'd0;
  localparam logic [3:0] REG_DECAY = 4'd1;
  localparam logic [3:0] REG_MASK_LOW = 4'd2;
  localparam logic [3:0] REG_MASK_HIGH = 4'd3;
  localparam logic [3:0] REG_FAULT = 4'd4;
  localparam logic [3:0] REG_INJECT = 4'd5;
  localparam logic [3:0] REG_COUNT = 4'd6;
  localparam logic [3:0] REG_EVENTS = 4'd7;

  // Op, instance and producer states
  localparam int OP_PENDING = 0;
  localparam int OP_FLIGHT = 1;
  localparam int OP_SURVIVED = 2;
  localparam int OP_CANCELLED = 3;
  localparam int OP_LIMBO = 4;

  localparam int INST_PRESENTED = 0;
  localparam int INST_TRANSFERRED = 1;
  localparam int INST_DROPPED = 2;
  localparam int INST_CLEARED = 3;
  localparam int INST_WITHDRAWN = 4;

  localparam int KIND_OWN = 0;
  localparam int KIND_LOAD = 1;
  localparam int KIND_REMOTE = 2;

  // Clocks and ports

  real         period_ns = 1.176;
  logic        clk = 1'b0;
  logic        fault_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_request = 1'b0;
  logic        rst_sampled = 1'b0;
  logic        fault_rst_n = 1'b0;
  logic        fault_rst_request = 1'b0;

  logic         dispatch_valid = 1'b0;
  logic         dispatch_packet = 1'b0;
  logic [1:0]   dispatch_lane_valid = '0;
  logic [1:0]   dispatch_port = '0;
  logic [15:0]  dispatch_src1_tag = '0;
  logic [1:0]   dispatch_src1_valid = '0;
  logic [1:0]   dispatch_src1_ready = '0;
  logic [15:0]  dispatch_src2_tag = '0;
  logic [1:0]   dispatch_src2_valid = '0;
  logic [1:0]   dispatch_src2_ready = '0;
  logic [15:0]  dispatch_dest_tag = '0;
  logic [1:0]   dispatch_dest_valid = '0;
  logic [179:0] dispatch_payload = '0;
  logic         wakeup_load_valid = 1'b0;
  logic [7:0]   wakeup_load_tag = '0;
  logic         wakeup_remote_valid = 1'b0;
  logic [7:0]   wakeup_remote_tag = '0;
  logic         scan_enable = 1'b0;
  logic [15:0]  scan_in = '0;

  logic         dispatch_ready;
  logic         dispatch_status_valid;
  logic [31:0]  dispatch_status_data;
  logic [1:0]   issue_valid;
  logic [179:0] issue_payload;
  logic [15:0]  issue_src1_tag;
  logic [1:0]   issue_src1_valid;
  logic [15:0]  issue_src2_tag;
  logic [1:0]   issue_src2_valid;
  logic [15:0]  issue_dest_tag;
  logic [1:0]   issue_dest_valid;
  logic [1:0]   broadcast_valid;
  logic [15:0]  broadcast_tag;
  logic         rob_kill;
  logic         rob_rollback;
  logic [6:0]   rob_index;
  logic         fault_report_flag;
  logic [3:0]   fault_report_cause;
  logic [15:0]  scan_out;

  logic         m_dispatch_ready;
  logic         m_dispatch_status_valid;
  logic [31:0]  m_dispatch_status_data;
  logic [1:0]   m_issue_valid;
  logic [179:0] m_issue_payload;
  logic [15:0]  m_issue_src1_tag;
  logic [1:0]   m_issue_src1_valid;
  logic [15:0]  m_issue_src2_tag;
  logic [1:0]   m_issue_src2_valid;
  logic [15:0]  m_issue_dest_tag;
  logic [1:0]   m_issue_dest_valid;
  logic [1:0]   m_broadcast_valid;
  logic [15:0]  m_broadcast_tag;
  logic         m_rob_kill;
  logic         m_rob_rollback;
  logic [6:0]   m_rob_index;

  kapuas_isq dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .fault_clk            (fault_clk),
    .fault_rst_n          (fault_rst_n),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .dispatch_valid       (dispatch_valid),
    .dispatch_ready       (dispatch_ready),
    .dispatch_packet      (dispatch_packet),
    .dispatch_lane_valid  (dispatch_lane_valid),
    .dispatch_port        (dispatch_port),
    .dispatch_src1_tag    (dispatch_src1_tag),
    .dispatch_src1_valid  (dispatch_src1_valid),
    .dispatch_src1_ready  (dispatch_src1_ready),
    .dispatch_src2_tag    (dispatch_src2_tag),
    .dispatch_src2_valid  (dispatch_src2_valid),
    .dispatch_src2_ready  (dispatch_src2_ready),
    .dispatch_dest_tag    (dispatch_dest_tag),
    .dispatch_dest_valid  (dispatch_dest_valid),
    .dispatch_payload     (dispatch_payload),
    .dispatch_status_valid(dispatch_status_valid),
    .dispatch_status_data (dispatch_status_data),
    .issue_valid          (issue_valid),
    .issue_payload        (issue_payload),
    .issue_src1_tag       (issue_src1_tag),
    .issue_src1_valid     (issue_src1_valid),
    .issue_src2_tag       (issue_src2_tag),
    .issue_src2_valid     (issue_src2_valid),
    .issue_dest_tag       (issue_dest_tag),
    .issue_dest_valid     (issue_dest_valid),
    .wakeup_load_valid    (wakeup_load_valid),
    .wakeup_load_tag      (wakeup_load_tag),
    .wakeup_remote_valid  (wakeup_remote_valid),
    .wakeup_remote_tag    (wakeup_remote_tag),
    .broadcast_valid      (broadcast_valid),
    .broadcast_tag        (broadcast_tag),
    .rob_kill             (rob_kill),
    .rob_rollback         (rob_rollback),
    .rob_index            (rob_index),
    .fault_report_flag    (fault_report_flag),
    .fault_report_cause   (fault_report_cause)
  );

  kapuas_isq_model model (
    .clk                  (clk),
    .rst_n                (rst_n),
    .dispatch_valid       (dispatch_valid),
    .dispatch_ready       (m_dispatch_ready),
    .dispatch_packet      (dispatch_packet),
    .dispatch_lane_valid  (dispatch_lane_valid),
    .dispatch_port        (dispatch_port),
    .dispatch_src1_tag    (dispatch_src1_tag),
    .dispatch_src1_valid  (dispatch_src1_valid),
    .dispatch_src1_ready  (dispatch_src1_ready),
    .dispatch_src2_tag    (dispatch_src2_tag),
    .dispatch_src2_valid  (dispatch_src2_valid),
    .dispatch_src2_ready  (dispatch_src2_ready),
    .dispatch_dest_tag    (dispatch_dest_tag),
    .dispatch_dest_valid  (dispatch_dest_valid),
    .dispatch_payload     (dispatch_payload),
    .dispatch_status_valid(m_dispatch_status_valid),
    .dispatch_status_data (m_dispatch_status_data),
    .issue_valid          (m_issue_valid),
    .issue_payload        (m_issue_payload),
    .issue_src1_tag       (m_issue_src1_tag),
    .issue_src1_valid     (m_issue_src1_valid),
    .issue_src2_tag       (m_issue_src2_tag),
    .issue_src2_valid     (m_issue_src2_valid),
    .issue_dest_tag       (m_issue_dest_tag),
    .issue_dest_valid     (m_issue_dest_valid),
    .wakeup_load_valid    (wakeup_load_valid),
    .wakeup_load_tag      (wakeup_load_tag),
    .wakeup_remote_valid  (wakeup_remote_valid),
    .wakeup_remote_tag    (wakeup_remote_tag),
    .broadcast_valid      (m_broadcast_valid),
    .broadcast_tag        (m_broadcast_tag),
    .rob_kill             (m_rob_kill),
    .rob_rollback         (m_rob_rollback),
    .rob_index            (m_rob_index)
  );

  // Generate the clocks; fault_clk edges never meet clk edges
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.234;
    forever #2.5 fault_clk = ~fault_clk;
  end

  always @(negedge fault_clk)
    fault_rst_n <= fault_rst_request;

  always @(posedge clk)
    rst_sampled <= rst_n;

  // Run state

  string   test_name;
  int      seed;
  int      cycle = 0;
  int      errors = 0;
  int      checking = 0;
  int      watchdog_cycles = 20000;
  int      last_progress = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // Stimulus profile, chances in percent

  int      beat_chance = 100;
  int      two_lane_chance = 100;
  int      empty_chance = 0;
  int      lane1_chance = 50;
  bit      balanced_ports = 1;
  int      source_chance = 60;
  int      recent_chance = 60;
  int      recent_depth = 8;
  int      remote_source_chance = 0;
  int      dest_chance = 85;
  int      load_chance = 0;
  int      load_latency_max = 3;
  int      remote_latency_max = 6;
  int      new_remote_chance = 0;
  int      early_flag_chance = 50;
  int      echo_chance = 0;
  bit      generate_ops = 0;
  int      hold_producer = NONE;
  int      load_only_port = NONE;
  int      plain_port = NONE;
  bit      same_beat_sources = 1;
  int      beat_number = 0;
  bit      restart_in_rollback_cycle = 0;
  int      restart_delay = 3;
  int      flush_tag_hold = FLUSH_TAG_HOLD;
  int      reuse_hold = FLUSH_TAG_HOLD;

  // Directed pair that waits for one tag to come back to the free list
  int      claim_tag = NONE;
  int      claim_source = NONE;
  int      claim_producer = NONE;
  int      claim_consumer = NONE;
  int      claim_cycle = NONE;

  // Micro-op records

  int          op_count = 0;
  bit          op_port [MAX_OPS];
  bit          op_src_valid [MAX_OPS][2];
  logic [7:0]  op_src_tag [MAX_OPS][2];
  int          op_src_producer [MAX_OPS][2];
  bit          op_dest_valid [MAX_OPS];
  logic [7:0]  op_dest_tag [MAX_OPS];
  bit          op_load [MAX_OPS];
  int          op_result [MAX_OPS];
  logic [89:0] op_bits [MAX_OPS];
  int          op_state [MAX_OPS];
  int          op_instance [MAX_OPS];
  int          op_survive_cycle [MAX_OPS];
  int          op_limbo_until [MAX_OPS];

  int          instance_count = 0;
  int          inst_op [MAX_OPS];
  int          inst_state [MAX_OPS];
  int          inst_transfer_cycle [MAX_OPS];
  int          inst_clear_cycle [MAX_OPS];
  bit          inst_flag [MAX_OPS][2];
  int          inst_issue_cycle [MAX_OPS];
  int          inst_issue_cancel [MAX_OPS];
  bit          inst_issue_corrupt [MAX_OPS];

  // Producers: one per allocation of a tag
  int          producer_count = 0;
  int          producer_tag [MAX_OPS];
  int          producer_kind [MAX_OPS];
  int          producer_op [MAX_OPS];
  int          producer_appear [MAX_OPS];
  int          producer_last_event [MAX_OPS];
  int          producer_refs [MAX_OPS];
  bit          producer_dead [MAX_OPS];
  bit          producer_never [MAX_OPS];
  int          producer_retire [MAX_OPS];
  int          producer_beat [MAX_OPS];
  int          tag_producer [256];
  int          tag_last_appear [256];
  int          tag_hold_until [256];
  int          recent_producers [$];
  int          pool_producers [$];
  int          remote_pending [$];

  // Ops in flight, in the order the block accepted them
  int          live_instances [$];
  int          pending_ops [$];

  // Issues of the last cycles, per cycle and port
  int          issue_ring [16][2];
  int          issue_ring_cycle [16];

  function automatic int issued_at(int at, int port);
    if (at < 0 || issue_ring_cycle[at % 16] != at)
      return NONE;
    return issue_ring[at % 16][port];
  endfunction

  // South producers
  typedef struct {
    int tag;
    int due;
    int producer;
  } south_item_t;
  south_item_t load_queue [$];
  south_item_t remote_queue [$];

  // Held beat at the pins
  bit          held = 0;
  bit          held_packet = 0;
  logic [2:0]  held_opcode;
  logic [3:0]  held_address;
  logic [31:0] held_data;
  int          held_lanes = 0;
  int          held_instance [2];
  typedef struct {
    logic [2:0]  opcode;
    logic [3:0]  address;
    logic [31:0] data;
  } packet_t;
  packet_t     packet_queue [$];
  bit          replace_refused = 1;

  // Rollback and flush state of rename
  int          rollback_cycle = NONE;
  bit          awaiting_restart = 0;
  int          reset_start = NONE;
  bit          rst_previous = 1'b0;

  // Statistics
  int          issues_total = 0;
  int          survivors_total = 0;
  int          kills_seen = 0;
  int          rollbacks_seen = 0;
  int          broadcasts_seen = 0;
  int          flushes_sent = 0;
  int          injections = 0;
  int          corrupt_issues = 0;
  int          stored_pending_since = NONE;
  int          last_cancel_cycle = -1000;
  int          last_load_cycle = -1000;
  int          load_kill_races = 0;
  int          last_flush_cycle = NONE;
  int          last_restart_cycle = NONE;
  int          last_injection = -1000;
  bit          report_gaps = 0;
  int          trace_from = -1;
  int          trace_to = -1;

  function automatic bit tracing();
    return cycle >= trace_from && cycle <= trace_to;
  endfunction

  // Random draws
  function automatic int chance(int percent);
    return ($urandom_range(99) < percent) ? 1 : 0;
  endfunction

  function automatic int pick(int low, int high);
    return (high <= low) ? low : int'($urandom_range(high - low)) + low;
  endfunction

  // Tag allocation

  function automatic int allocate_producer(int kind, int op, int wanted = NONE);
    int free_tags [$];
    int tag;
    int p;
    for (int t = 0; t < 256; t++)
      if (tag_producer[t] == NONE && (wanted == NONE || t == wanted))
        free_tags.push_back(t);
    if (free_tags.size() == 0)
      return NONE;
    tag = free_tags[pick(0, free_tags.size() - 1)];

    // Check the free list against the interface's reuse rules
    if (cycle <= tag_last_appear[tag] + TAG_REUSE_CYCLES)
      fail($sformatf("rename gave tag %0d out %0d cycles after it was on a bus", tag, cycle - tag_last_appear[tag]));
    if (cycle < tag_hold_until[tag])
      fail($sformatf("rename gave tag %0d out before cycle %0d, the end of its hold after a flush",
                     tag, tag_hold_until[tag]));
    p = producer_count++;
    producer_tag[p] = tag;
    producer_kind[p] = kind;
    producer_op[p] = op;
    producer_appear[p] = NONE;
    producer_last_event[p] = cycle;
    producer_refs[p] = 0;
    producer_dead[p] = 1'b0;
    producer_never[p] = 1'b0;
    producer_retire[p] = 0;
    producer_beat[p] = beat_number;
    tag_producer[tag] = p;
    return p;
  endfunction

  // A tag that never appeared returns as soon as its producer is cancelled. A
  // flush cancels the micro-ops in flight only flush_tag_hold cycles later.
  function automatic void release_tags();
    for (int t = 0; t < 256; t++) begin
      int p = tag_producer[t];
      if (p == NONE || producer_refs[p] != 0)
        continue;
      if (producer_appear[p] != NONE) begin
        if (cycle > producer_last_event[p] + TAG_REUSE_CYCLES && cycle >= producer_retire[p])
          tag_producer[t] = NONE;
      end else if (producer_dead[p]) begin
        tag_producer[t] = NONE;
      end
    end
  endfunction

  function automatic void appear(int tag, string bus);
    int p = tag_producer[tag];
    if (p == NONE) begin
      fail($sformatf("tag %0d on %s has no producer", tag, bus));
      return;
    end
    if (producer_dead[p] && producer_appear[p] == NONE)
      fail($sformatf("tag %0d on %s belongs to a cancelled micro-op", tag, bus));
    if (producer_appear[p] == NONE) begin
      producer_appear[p] = cycle;
      producer_retire[p] = cycle + 48;
      pool_producers.push_back(p);
    end
    producer_last_event[p] = cycle;
    tag_last_appear[tag] = cycle;
  endfunction

  function automatic void kill_producer(int p);
    if (p == NONE)
      return;
    if (!producer_dead[p]) begin
      producer_dead[p] = 1'b1;
      producer_last_event[p] = cycle;
    end
  endfunction

  // A producer may be named as a source
  function automatic bit usable(int p);
    if (p == NONE || producer_dead[p] || producer_never[p] && hold_producer != p)
      return 0;
    if (producer_kind[p] != KIND_REMOTE && op_state[producer_op[p]] == OP_LIMBO)
      return 0;
    if (tag_producer[producer_tag[p]] != p)
      return 0;
    return 1;
  endfunction

  function automatic int choose_source();
    int candidates [$];
    if (hold_producer != NONE && usable(hold_producer))
      return hold_producer;
    if (remote_source_chance > 0 && chance(remote_source_chance)) begin
      foreach (remote_pending[i])
        if (usable(remote_pending[i]))
          candidates.push_back(remote_pending[i]);
      if (candidates.size() > 0)
        return candidates[pick(0, candidates.size() - 1)];
    end
    if (chance(recent_chance)) begin
      int depth = 0;
      for (int i = recent_producers.size() - 1; i >= 0 && depth < recent_depth; i--, depth++)
        if (usable(recent_producers[i]) && (producer_appear[recent_producers[i]] == NONE ||
                                            cycle < producer_retire[recent_producers[i]]) &&
            (same_beat_sources || producer_beat[recent_producers[i]] != beat_number))
          candidates.push_back(recent_producers[i]);
      if (candidates.size() > 0)
        return candidates[pick(0, candidates.size() - 1)];
    end
    foreach (pool_producers[i])
      if (usable(pool_producers[i]) && cycle < producer_retire[pool_producers[i]])
        candidates.push_back(pool_producers[i]);
    if (candidates.size() > 0)
      return candidates[pick(0, candidates.size() - 1)];
    return NONE;
  endfunction

  // Make one micro-op
  function automatic int make_op(int port, int source1, int source2, bit dest, bit load, int dest_tag = NONE);
    int op = op_count++;
    if (op_count >= MAX_OPS)
      $fatal(1, "BENCH FAIL: op table full");
    op_port[op] = port[0];
    op_src_producer[op][0] = source1;
    op_src_producer[op][1] = source2;
    for (int s = 0; s < 2; s++) begin
      int p = op_src_producer[op][s];
      op_src_valid[op][s] = (p != NONE);
      op_src_tag[op][s] = (p != NONE) ? producer_tag[p][7:0] : 8'($urandom);
      if (p != NONE)
        producer_refs[p]++;
    end
    op_load[op] = 1'b0;
    op_dest_valid[op] = 1'b0;
    op_dest_tag[op] = 8'($urandom);
    op_result[op] = NONE;
    if (dest || load) begin
      int p = allocate_producer(load ? KIND_LOAD : KIND_OWN, op, dest_tag);
      if (p != NONE) begin
        op_result[op] = p;
        op_load[op] = load;
        op_dest_valid[op] = !load;
        if (!load)
          op_dest_tag[op] = producer_tag[p][7:0];
        recent_producers.push_back(p);
        if (recent_producers.size() > 32)
          void'(recent_producers.pop_front());
      end
    end
    op_bits[op] = {$urandom, $urandom, $urandom};
    op_state[op] = OP_PENDING;
    op_instance[op] = NONE;
    op_survive_cycle[op] = NONE;
    op_limbo_until[op] = NONE;
    return op;
  endfunction

  function automatic int generate_op(int port);
    int s1 = NONE;
    int s2 = NONE;
    bit load;
    int op;
    if (chance(source_chance)) s1 = choose_source();
    if (chance(source_chance / 2)) s2 = choose_source();
    if (s1 == s2) s2 = NONE;
    load = chance(load_chance) && (load_only_port == NONE || load_only_port == port) && plain_port != port;
    op = make_op(port, s1, s2, chance(dest_chance) || plain_port == port, load);
    if (plain_port == port && op_result[op] == NONE) begin
      cancel_op(op);
      return NONE;
    end
    return op;
  endfunction

  function automatic int make_remote(int latency, bit never);
    int p = allocate_producer(KIND_REMOTE, NONE);
    south_item_t item;
    if (p == NONE)
      return NONE;
    producer_never[p] = never;
    remote_pending.push_back(p);
    if (!never) begin
      item.tag = producer_tag[p];
      item.due = cycle + latency;
      item.producer = p;
      remote_queue.push_back(item);
    end
    return p;
  endfunction

  function automatic void release_refs(int op);
    for (int s = 0; s < 2; s++)
      if (op_src_producer[op][s] != NONE) begin
        producer_refs[op_src_producer[op][s]]--;
        op_src_producer[op][s] = NONE;
      end
  endfunction

  function automatic void cancel_op(int op);
    if (op_state[op] == OP_SURVIVED || op_state[op] == OP_CANCELLED)
      return;
    op_state[op] = OP_CANCELLED;
    release_refs(op);
    kill_producer(op_result[op]);
  endfunction

  // Rename's ready flag for one source of a beat presented now
  function automatic bit rename_flag(int p, bit previous);
    if (p == NONE || producer_appear[p] == NONE)
      return previous;
    if (producer_appear[p] <= cycle - 2)
      return 1'b1;
    return previous | chance(early_flag_chance);
  endfunction

  function automatic logic [89:0] op_payload(int op, int inst);
    logic [89:0] value = op_bits[op];
    value[6:0] = inst[6:0];
    value[31:8] = inst[23:0];
    value[39:32] = (op_result[op] != NONE) ? producer_tag[op_result[op]][7:0] : 8'd0;
    value[40] = op_load[op];
    return value;
  endfunction

  // Present one lane of a micro-op beat
  task automatic present_lane(int lane, int inst, bit refresh);
    int op = inst_op[inst];
    dispatch_port[lane] = op_port[op];
    dispatch_src1_tag[8*lane +: 8] = op_src_tag[op][0];
    dispatch_src2_tag[8*lane +: 8] = op_src_tag[op][1];
    dispatch_src1_valid[lane] = op_src_valid[op][0];
    dispatch_src2_valid[lane] = op_src_valid[op][1];
    inst_flag[inst][0] = rename_flag(op_src_producer[op][0], refresh ? inst_flag[inst][0] : 1'b0);
    inst_flag[inst][1] = rename_flag(op_src_producer[op][1], refresh ? inst_flag[inst][1] : 1'b0);
    dispatch_src1_ready[lane] = op_src_valid[op][0] ? inst_flag[inst][0] : dispatch_src1_ready[lane];
    dispatch_src2_ready[lane] = op_src_valid[op][1] ? inst_flag[inst][1] : dispatch_src2_ready[lane];
    dispatch_dest_tag[8*lane +: 8] = op_dest_tag[op];
    dispatch_dest_valid[lane] = op_dest_valid[op];
    dispatch_payload[90*lane +: 90] = op_payload(op, inst);
  endtask

  function automatic int new_instance(int op);
    int inst = instance_count++;
    if (instance_count >= MAX_OPS)
      $fatal(1, "BENCH FAIL: instance table full");
    inst_op[inst] = op;
    inst_state[inst] = INST_PRESENTED;
    inst_transfer_cycle[inst] = NONE;
    inst_clear_cycle[inst] = NONE;
    inst_issue_cycle[inst] = NONE;
    inst_issue_cancel[inst] = NONE;
    inst_issue_corrupt[inst] = 1'b0;
    inst_flag[inst][0] = 1'b0;
    inst_flag[inst][1] = 1'b0;
    op_instance[op] = inst;
    return inst;
  endfunction

  // Take the next op to present, from the pending list or the generator
  function automatic int next_op(int lane, bit swap);
    if (pending_ops.size() > 0)
      return pending_ops.pop_front();
    if (!generate_ops)
      return NONE;
    return generate_op(balanced_ports ? (lane ^ swap) : pick(0, 1));
  endfunction

  task automatic present_junk();
    dispatch_lane_valid = 2'($urandom);
    dispatch_port = 2'($urandom);
    dispatch_src1_tag = 16'($urandom);
    dispatch_src2_tag = 16'($urandom);
    dispatch_src1_valid = 2'($urandom);
    dispatch_src2_valid = 2'($urandom);
    dispatch_src1_ready = 2'($urandom);
    dispatch_src2_ready = 2'($urandom);
    dispatch_dest_tag = 16'($urandom);
    dispatch_dest_valid = 2'($urandom);
    dispatch_payload = {6{$urandom}};
  endtask

  task automatic present_packet(packet_t packet);
    present_junk();
    held = 1;
    held_packet = 1;
    held_opcode = packet.opcode;
    held_address = packet.address;
    held_data = packet.data;
    dispatch_valid = 1'b1;
    dispatch_packet = 1'b1;
    dispatch_payload[2:0] = packet.opcode;
    dispatch_payload[7:4] = packet.address;
    dispatch_payload[63:32] = packet.data;
  endtask

  // Give a refused beat's ops back to the pending list
  task automatic withdraw_held();
    for (int l = 1; l >= 0; l--)
      if (held_lanes[l]) begin
        inst_state[held_instance[l]] = INST_WITHDRAWN;
        pending_ops.push_front(inst_op[held_instance[l]]);
      end
    held = 0;
    held_lanes = 0;
  endtask

  task automatic present_beat();
    bit swap = 1'($urandom_range(1));
    int ops [2];
    int lanes;
    bit empty;
    present_junk();
    beat_number++;
    empty = chance(empty_chance);
    if (empty)
      lanes = 0;
    else if (chance(two_lane_chance))
      lanes = 3;
    else
      lanes = chance(lane1_chance) ? 2 : 1;
    for (int l = 0; l < 2; l++) begin
      ops[l] = NONE;
      if (lanes[l]) begin
        ops[l] = next_op(l, swap);
        if (ops[l] == NONE)
          lanes[l] = 1'b0;
      end
    end
    if (lanes == 0 && !empty) begin
      dispatch_valid = 1'b0;
      held = 0;
      return;
    end
    held = 1;
    held_packet = 0;
    held_lanes = lanes;
    dispatch_valid = 1'b1;
    dispatch_packet = 1'b0;
    dispatch_lane_valid = lanes[1:0];
    for (int l = 0; l < 2; l++)
      if (lanes[l]) begin
        held_instance[l] = new_instance(ops[l]);
        present_lane(l, held_instance[l], 1'b0);
      end
  endtask

  // Issue bookkeeping

  // Sources of an op surely ready at a grant cycle, for the oldest-first check
  function automatic bit surely_ready(int inst, int grant_cycle);
    int op = inst_op[inst];
    for (int s = 0; s < 2; s++) begin
      int p;
      if (!op_src_valid[op][s] || inst_flag[inst][s])
        continue;
      p = op_src_producer[op][s];
      if (p == NONE)
        return 0;
      if (producer_kind[p] != KIND_OWN) begin
        if (producer_appear[p] == NONE || producer_appear[p] + SOUTH_LATENCY > grant_cycle)
          return 0;
      end else begin
        int pi = op_instance[producer_op[p]];
        bit ok = 0;
        int op_p = producer_op[p];
        if (op_state[op_p] == OP_SURVIVED && op_survive_cycle[op_p] - 3 <= grant_cycle - 1)
          ok = 1;
        if (!ok && pi != NONE && inst_issue_cycle[pi] != NONE && !inst_issue_corrupt[pi] &&
            inst_issue_cycle[pi] - 3 <= grant_cycle - 1 &&
            (inst_issue_cancel[pi] == NONE || inst_issue_cancel[pi] >= grant_cycle))
          ok = 1;
        if (!ok)
          return 0;
      end
    end
    return 1;
  endfunction

  task automatic check_oldest(int inst, int port);
    int grant_cycle = cycle - 3;
    foreach (live_instances[i]) begin
      int other = live_instances[i];
      int op;
      if (other == inst)
        break;
      op = inst_op[other];
      if (op_port[op] != port[0] || inst_state[other] != INST_TRANSFERRED)
        continue;
      if (inst_transfer_cycle[other] > grant_cycle - 3)
        continue;
      if (inst_clear_cycle[other] != NONE && inst_clear_cycle[other] < grant_cycle)
        continue;
      if (op_state[op] == OP_SURVIVED)
        continue;
      if (inst_issue_cycle[other] != NONE &&
          (inst_issue_cancel[other] == NONE || inst_issue_cancel[other] > grant_cycle - 1))
        continue;
      if (surely_ready(other, grant_cycle) && tracing())
        for (int s = 0; s < 2; s++)
          $display("TRACE older %0d src %0d valid %b flag %b producer %0d kind %0d appear %0d op %0d state %0d",
                   other, s, op_src_valid[op][s], inst_flag[other][s], op_src_producer[op][s],
                   op_src_producer[op][s] == NONE ? -1 : producer_kind[op_src_producer[op][s]],
                   op_src_producer[op][s] == NONE ? -1 : producer_appear[op_src_producer[op][s]],
                   op_src_producer[op][s] == NONE ? -1 : producer_op[op_src_producer[op][s]],
                   op_src_producer[op][s] == NONE ? -1 : op_state[producer_op[op_src_producer[op][s]]]);
      if (surely_ready(other, grant_cycle))
        fail($sformatf("port %0d granted instance %0d in cycle %0d while older instance %0d was ready",
                       port, inst, grant_cycle, other));
    end
  endtask

  // Producer events relative to the consumer's transfer, per bus, offset + 10
  localparam int WINDOW_GRANT = 0;
  localparam int WINDOW_BROADCAST = 2;
  localparam int WINDOW_SOUTH = 3;
  int window_count [5][16];

  function automatic void count_window(input int bus, input int offset);
    if (offset >= -10 && offset <= 5)
      window_count[bus][offset + 10]++;
  endfunction

  // Producer order for a surviving issue
  task automatic check_producers(int op, int issued);
    int sent = inst_transfer_cycle[op_instance[op]];
    for (int s = 0; s < 2; s++) begin
      int p = op_src_producer[op][s];
      if (!op_src_valid[op][s] || p == NONE)
        continue;
      if (producer_kind[p] == KIND_OWN) begin
        int source_op = producer_op[p];
        if (op_state[source_op] != OP_SURVIVED || op_survive_cycle[source_op] >= issued) begin
          fail($sformatf("op %0d issued in cycle %0d before its producer op %0d survived", op, issued, source_op));
        end else begin
          count_window(WINDOW_GRANT + op_port[source_op], op_survive_cycle[source_op] - 3 - sent);
          count_window(WINDOW_BROADCAST, op_survive_cycle[source_op] + 2 - sent);
        end
      end else begin
        if (producer_appear[p] == NONE || producer_appear[p] + SOUTH_LATENCY + 3 > issued)
          fail($sformatf("op %0d issued in cycle %0d before tag %0d came back", op, issued, producer_tag[p]));
        else
          count_window(WINDOW_SOUTH + (producer_kind[p] == KIND_LOAD ? 0 : 1), producer_appear[p] - sent);
      end
    end
  endtask

  // Every cycle of the dispatch window must have seen a producer on every bus
  task automatic check_window();
    string line;
    for (int offset = -8; offset <= 1; offset++) begin
      line = $sformatf("BENCH window offset %0d: grant %0d %0d broadcast %0d load %0d remote %0d", offset,
                       window_count[WINDOW_GRANT + 0][offset + 10], window_count[WINDOW_GRANT + 1][offset + 10], window_count[WINDOW_BROADCAST][offset + 10],
                       window_count[WINDOW_SOUTH + 0][offset + 10], window_count[WINDOW_SOUTH + 1][offset + 10]);
      $display("%s", line);
      if (offset >= -7 && (window_count[WINDOW_GRANT + 0][offset + 10] == 0 || window_count[WINDOW_GRANT + 1][offset + 10] == 0))
        fail($sformatf("no own grant in cycle %0d of the dispatch window", offset));
      if (offset >= -2 && offset <= 0 && window_count[WINDOW_BROADCAST][offset + 10] == 0)
        fail($sformatf("no broadcast in cycle %0d of the dispatch window", offset));
      if (offset >= -2 && (window_count[WINDOW_SOUTH + 0][offset + 10] == 0 || window_count[WINDOW_SOUTH + 1][offset + 10] == 0))
        fail($sformatf("no south tag in cycle %0d of the dispatch window", offset));
    end
  endtask

  // Outputs of the current cycle, against the model and the bench's own records
  task automatic check_outputs();
    if (!checking)
      return;
    if (dispatch_ready !== m_dispatch_ready)
      fail($sformatf("dispatch_ready %b, model %b", dispatch_ready, m_dispatch_ready));
    if (dispatch_status_valid !== m_dispatch_status_valid || dispatch_status_data !== m_dispatch_status_data)
      fail($sformatf("status %b %h, model %b %h", dispatch_status_valid, dispatch_status_data,
                     m_dispatch_status_valid, m_dispatch_status_data));
    if (issue_valid !== m_issue_valid)
      fail($sformatf("issue_valid %b, model %b", issue_valid, m_issue_valid));
    for (int p = 0; p < 2; p++)
      if (m_issue_valid[p] && issue_valid[p] === 1'b1) begin
        if (issue_payload[90*p +: 90] !== m_issue_payload[90*p +: 90])
          fail($sformatf("issue_payload[%0d] %h, model %h", p, issue_payload[90*p +: 90], m_issue_payload[90*p +: 90]));
        if ({issue_src1_tag[8*p +: 8], issue_src1_valid[p], issue_src2_tag[8*p +: 8], issue_src2_valid[p],
             issue_dest_tag[8*p +: 8], issue_dest_valid[p]} !==
            {m_issue_src1_tag[8*p +: 8], m_issue_src1_valid[p], m_issue_src2_tag[8*p +: 8], m_issue_src2_valid[p],
             m_issue_dest_tag[8*p +: 8], m_issue_dest_valid[p]})
          fail($sformatf("issue tags of port %0d differ from the model", p));
      end
    if (broadcast_valid !== m_broadcast_valid)
      fail($sformatf("broadcast_valid %b, model %b", broadcast_valid, m_broadcast_valid));
    for (int p = 0; p < 2; p++)
      if (m_broadcast_valid[p] && broadcast_tag[8*p +: 8] !== m_broadcast_tag[8*p +: 8])
        fail($sformatf("broadcast_tag[%0d] %0d, model %0d", p, broadcast_tag[8*p +: 8], m_broadcast_tag[8*p +: 8]));
    if (rob_kill !== m_rob_kill || rob_rollback !== m_rob_rollback)
      fail($sformatf("rob_kill %b rob_rollback %b, model %b %b", rob_kill, rob_rollback, m_rob_kill, m_rob_rollback));
    if ((m_rob_kill || m_rob_rollback) && rob_index !== m_rob_index)
      fail($sformatf("rob_index %0d, model %0d", rob_index, m_rob_index));
  endtask

  // Follow the block's outputs
  task automatic observe();
    logic cancel;
    if (!checking)
      return;

    // Ready must fall in the cycle after rst_n
    rst_previous = rst_sampled;
    if (rst_previous == 1'b0 && dispatch_ready !== 1'b0)
      fail("dispatch_ready is 1 in the cycle after rst_n was 0");

    // Kills and rollbacks cancel the issues of the last three cycles
    cancel = (rob_kill === 1'b1) || (rob_rollback === 1'b1);
    if (cancel) begin
      bit named = 0;
      if (rob_kill) kills_seen++;
      if (rob_rollback) rollbacks_seen++;
      if (cycle - last_load_cycle <= 2)
        load_kill_races++;
      last_cancel_cycle = cycle;
      for (int p = 0; p < 2; p++)
        if (issued_at(cycle - 2, p) != NONE && 7'(issued_at(cycle - 2, p)) == rob_index)
          named = 1;

      // Where the primary issued nothing on a port, the checker's index may be given
      for (int p = 0; p < 2; p++)
        if (issued_at(cycle - 2, p) == NONE)
          foreach (live_instances[i])
            if (7'(live_instances[i]) == rob_index && op_port[inst_op[live_instances[i]]] == p[0] &&
                inst_state[live_instances[i]] == INST_TRANSFERRED)
              named = 1;
      if (!named)
        fail($sformatf("rob_index %0d names no micro-op issued two cycles earlier", rob_index));
      for (int c = cycle - 2; c < cycle; c++)
        for (int p = 0; p < 2; p++)
          if (issued_at(c, p) != NONE && inst_issue_cancel[issued_at(c, p)] == NONE)
            inst_issue_cancel[issued_at(c, p)] = cycle;
    end

    // Issues of this cycle
    issue_ring_cycle[cycle % 16] = cycle;
    issue_ring[cycle % 16][0] = NONE;
    issue_ring[cycle % 16][1] = NONE;
    for (int p = 0; p < 2; p++) begin
      logic [89:0] payload;
      int inst, op;
      if (issue_valid[p] !== 1'b1)
        continue;
      issues_total++;
      last_progress = cycle;
      payload = issue_payload[90*p +: 90];
      inst = int'(payload[31:8]);
      if (inst >= instance_count) begin
        fail($sformatf("port %0d issued an unknown micro-op %0d", p, inst));
        continue;
      end
      op = inst_op[inst];
      if (inst_state[inst] != INST_TRANSFERRED)
        fail($sformatf("port %0d issued instance %0d that was never kept (state %0d)", p, inst, inst_state[inst]));
      if (op_port[op] != p[0])
        fail($sformatf("instance %0d issued on port %0d, bound to %0d", inst, p, op_port[op]));
      if (payload !== op_payload(op, inst))
        fail($sformatf("instance %0d issued with a wrong payload", inst));
      if ({issue_src1_tag[8*p +: 8], issue_src1_valid[p], issue_src2_tag[8*p +: 8], issue_src2_valid[p],
           issue_dest_valid[p]} !== {op_src_tag[op][0], op_src_valid[op][0], op_src_tag[op][1],
                                     op_src_valid[op][1], op_dest_valid[op]})
        fail($sformatf("instance %0d issued with wrong source tags", inst));
      inst_issue_corrupt[inst] = issue_dest_tag[8*p +: 8] !== op_dest_tag[op];
      if (inst_issue_corrupt[inst])
        corrupt_issues++;
      if ((issue_dest_tag[8*p +: 8] ^ op_dest_tag[op]) > 8'd1)
        fail($sformatf("instance %0d issued destination tag %0d for %0d, not bit 0 alone inverted",
                       inst, issue_dest_tag[8*p +: 8], op_dest_tag[op]));
      if (inst_clear_cycle[inst] != NONE && cycle - 3 >= inst_clear_cycle[inst])
        fail($sformatf("instance %0d issued in cycle %0d after a flush or rollback cleared it in cycle %0d",
                       inst, cycle, inst_clear_cycle[inst]));
      if (inst_issue_corrupt[inst] && cycle - last_injection > 200)
        fail($sformatf("instance %0d issued with a wrong destination tag and no injection", inst));
      if (inst_issue_cycle[inst] != NONE && inst_issue_cancel[inst] == NONE)
        fail($sformatf("instance %0d issued again in cycle %0d without a kill", inst, cycle));
      inst_issue_cycle[inst] = cycle;
      inst_issue_cancel[inst] = cancel ? cycle : NONE;
      issue_ring[cycle % 16][p] = inst;
      check_oldest(inst, p);
    end

    if (tracing())
      $display("TRACE %0d ready %b issue %b %0d %0d dest %0d %0d kill %b rollback %b index %0d broadcast %b %0d %0d",
               cycle, dispatch_ready, issue_valid, issue_payload[31:8], issue_payload[121:98],
               issue_dest_tag[7:0], issue_dest_tag[15:8], rob_kill, rob_rollback, rob_index,
               broadcast_valid, broadcast_tag[7:0], broadcast_tag[15:8]);
    if (report_gaps && issue_valid !== 2'b11)
      $display("BENCH workload: cycle %0d issued only %b", cycle, issue_valid);

    // Broadcasts show checked issues of two cycles ago
    for (int p = 0; p < 2; p++) begin
      int inst;
      if (broadcast_valid[p] !== 1'b1)
        continue;
      broadcasts_seen++;
      inst = issued_at(cycle - 2, p);
      if (inst == NONE || inst_issue_cancel[inst] != NONE || !op_dest_valid[inst_op[inst]] ||
          broadcast_tag[8*p +: 8] !== op_dest_tag[inst_op[inst]])
        fail($sformatf("broadcast of tag %0d on port %0d matches no surviving issue", broadcast_tag[8*p +: 8], p));
      appear(broadcast_tag[8*p +: 8], "broadcast_");
    end

    // Issues of two cycles ago have survived unless cancelled
    begin
      for (int p = 0; p < 2; p++) begin
        int inst = issued_at(cycle - 2, p);
        int op;
        if (inst == NONE || inst_issue_cancel[inst] != NONE)
          continue;
        // The reset wiped the check of this issue
        if (reset_start != NONE && cycle - 2 >= reset_start)
          continue;
        op = inst_op[inst];
        if (inst_issue_corrupt[inst])
          fail($sformatf("instance %0d with a wrong destination tag was not killed", inst));
        if (op_state[op] == OP_SURVIVED)
          fail($sformatf("op %0d survived a second time", op));
        check_producers(op, cycle - 2);
        if (op_dest_valid[op] && reset_start == NONE && broadcast_valid[p] !== 1'b1)
          fail($sformatf("surviving instance %0d was not broadcast", inst));
        op_state[op] = OP_SURVIVED;
        op_survive_cycle[op] = cycle - 2;
        survivors_total++;
        release_refs(op);
        if (op_load[op] && op_result[op] != NONE) begin
          south_item_t item;
          item.tag = producer_tag[op_result[op]];
          item.due = cycle + 1 + pick(0, load_latency_max);
          item.producer = op_result[op];
          load_queue.push_back(item);
        end
      end
    end

    // Drop records of ops that are settled
    for (int i = live_instances.size() - 1; i >= 0; i--) begin
      int inst = live_instances[i];
      int op = inst_op[inst];
      if (op_state[op] == OP_SURVIVED && inst_issue_cycle[inst] < cycle - 8)
        live_instances.delete(i);
      else if (inst_clear_cycle[inst] != NONE && inst_clear_cycle[inst] < cycle - 8)
        live_instances.delete(i);
    end

    // Settle ops left open by a flush or a reset
    for (int op = 0; op < op_count; op++)
      if (op_state[op] == OP_LIMBO && cycle >= op_limbo_until[op])
        cancel_op(op);
  endtask

  // Clear everything in flight, for a flush, a rollback or a reset
  task automatic clear_flight(int clear_cycle, bit resend);
    foreach (live_instances[i]) begin
      int inst = live_instances[i];
      int op = inst_op[inst];
      if (inst_clear_cycle[inst] != NONE || op_state[op] == OP_SURVIVED ||
          op_state[op] == OP_CANCELLED || inst_state[inst] != INST_TRANSFERRED)
        continue;
      inst_clear_cycle[inst] = clear_cycle;
      if (resend) begin
        op_state[op] = OP_PENDING;
      end else begin
        op_state[op] = OP_LIMBO;
        op_limbo_until[op] = clear_cycle - 1 + flush_tag_hold;
        if (op_result[op] != NONE)
          tag_hold_until[producer_tag[op_result[op]]] = clear_cycle - 1 + FLUSH_TAG_HOLD;
      end
    end
  endtask

  task automatic cancel_unsent();
    pending_ops.delete();
    for (int op = 0; op < op_count; op++)
      if (op_state[op] == OP_PENDING)
        cancel_op(op);
    if (held && !held_packet) begin
      for (int l = 0; l < 2; l++)
        if (held_lanes[l]) begin
          inst_state[held_instance[l]] = INST_WITHDRAWN;
          cancel_op(inst_op[held_instance[l]]);
        end
      held = 0;
      dispatch_valid = 1'b0;
    end
    foreach (remote_pending[i])
      if (producer_never[remote_pending[i]])
        kill_producer(remote_pending[i]);
  endtask

  // Beat transferred in this cycle
  task automatic transfer_beat();
    if (tracing()) begin
      if (held_packet)
        $display("TRACE %0d packet op %0d address %0d data %h", cycle, held_opcode, held_address, held_data);
      else
        for (int l = 0; l < 2; l++)
          if (held_lanes[l])
            $display("TRACE %0d lane %0d instance %0d op %0d port %0d src %0d/%b/%b %0d/%b/%b dest %0d/%b%s",
                     cycle, l, held_instance[l], inst_op[held_instance[l]], op_port[inst_op[held_instance[l]]],
                     op_src_tag[inst_op[held_instance[l]]][0], op_src_valid[inst_op[held_instance[l]]][0],
                     inst_flag[held_instance[l]][0], op_src_tag[inst_op[held_instance[l]]][1],
                     op_src_valid[inst_op[held_instance[l]]][1], inst_flag[held_instance[l]][1],
                     op_dest_tag[inst_op[held_instance[l]]], op_dest_valid[inst_op[held_instance[l]]],
                     op_load[inst_op[held_instance[l]]] ? " load" : "");
    end
    if (held_packet) begin
      if (held_opcode == OP_FLUSH) begin
        flushes_sent++;
        last_flush_cycle = cycle;
        clear_flight(cycle + 1, 0);
        held = 0;
        cancel_unsent();
      end else if (held_opcode == OP_RESTART && awaiting_restart && cycle > rollback_cycle) begin
        int resend [$];
        awaiting_restart = 0;
        last_restart_cycle = cycle;
        for (int op = 0; op < op_count; op++)
          if (op_state[op] == OP_PENDING)
            resend.push_back(op);
        pending_ops = resend;
      end else if (held_opcode == OP_WRITE && held_address == REG_INJECT) begin
        injections++;
        last_injection = cycle;
        if (held_data[2])
          stored_pending_since = cycle;
      end
      held = 0;
      return;
    end
    for (int l = 0; l < 2; l++)
      if (held_lanes[l]) begin
        int inst = held_instance[l];
        int op = inst_op[inst];
        inst_transfer_cycle[inst] = cycle;
        if (awaiting_restart || rob_rollback === 1'b1) begin
          inst_state[inst] = INST_DROPPED;
          op_state[op] = OP_PENDING;
        end else begin
          inst_state[inst] = INST_TRANSFERRED;
          op_state[op] = OP_FLIGHT;
          live_instances.push_back(inst);
        end
      end
    held = 0;
  endtask

  // South buses of this cycle
  task automatic drive_south();
    int best;
    wakeup_load_valid = 1'b0;
    wakeup_remote_valid = 1'b0;
    wakeup_load_tag = 8'($urandom);
    wakeup_remote_tag = 8'($urandom);
    best = NONE;
    foreach (load_queue[i])
      if (load_queue[i].due <= cycle && (best == NONE || load_queue[i].due < load_queue[best].due))
        best = i;
    if (best != NONE) begin
      wakeup_load_valid = 1'b1;
      wakeup_load_tag = load_queue[best].tag[7:0];
      if (cycle - last_cancel_cycle <= 2)
        load_kill_races++;
      last_load_cycle = cycle;
      appear(load_queue[best].tag, "wakeup_load");
      load_queue.delete(best);
    end
    best = NONE;
    foreach (remote_queue[i])
      if (remote_queue[i].due <= cycle && (best == NONE || remote_queue[i].due < remote_queue[best].due))
        best = i;
    if (best != NONE) begin
      wakeup_remote_valid = 1'b1;
      wakeup_remote_tag = remote_queue[best].tag[7:0];
      appear(remote_queue[best].tag, "wakeup_remote");
      if (remote_queue[best].producer != NONE)
        foreach (remote_pending[i])
          if (remote_pending[i] == remote_queue[best].producer) begin
            remote_pending.delete(i);
            break;
          end
      remote_queue.delete(best);
    end
  endtask

  // Inputs of the current cycle
  task automatic drive();
    bit transfer;

    rst_n = rst_request;

    // Rollback seen at the outputs of this cycle
    if (rob_rollback === 1'b1 && checking && reset_start == NONE) begin
      rollback_cycle = cycle;
      awaiting_restart = 1;
      stored_pending_since = NONE;
      clear_flight(cycle, 1);
    end

    // Rename forgets what was in flight when the block resets
    if (rst_n == 1'b0 && reset_start == NONE && checking) begin
      reset_start = cycle;
      clear_flight(cycle + 1, 0);
      cancel_unsent();
      awaiting_restart = 0;
      stored_pending_since = NONE;
    end
    if (rst_n == 1'b1 && reset_start != NONE && cycle > reset_start + 4)
      reset_start = NONE;

    drive_south();
    if (tracing() && (wakeup_load_valid || wakeup_remote_valid))
      $display("TRACE %0d rst_n %b load %b %0d remote %b %0d", cycle, rst_n,
               wakeup_load_valid, wakeup_load_tag, wakeup_remote_valid, wakeup_remote_tag);

    // Echo broadcasts on the remote bus
    if (echo_chance > 0)
      for (int p = 0; p < 2; p++)
        if (broadcast_valid[p] === 1'b1 && chance(echo_chance)) begin
          south_item_t item;
          item.tag = broadcast_tag[8*p +: 8];
          item.due = cycle + 1 + pick(0, 2);
          item.producer = NONE;
          remote_queue.push_back(item);
        end

    // New remote producers
    if (new_remote_chance > 0 && chance(new_remote_chance))
      void'(make_remote(pick(0, remote_latency_max), 0));

    // Give a claimed tag to the directed pair as soon as the free list returns it
    if (claim_tag != NONE && !held && tag_producer[claim_tag] == NONE) begin
      claim_producer = make_op(0, claim_source, NONE, 1, 0, claim_tag);
      claim_consumer = make_op(1, op_result[claim_producer], NONE, 1, 0);
      pending_ops.push_front(claim_consumer);
      pending_ops.push_front(claim_producer);
      claim_cycle = cycle;
      claim_tag = NONE;
    end

    // Choose the beat
    if (held && !held_packet && dispatch_valid) begin
      if (awaiting_restart && cycle >= rollback_cycle + restart_delay) begin
        withdraw_held();
      end else if (packet_queue.size() > 0 && replace_refused) begin
        withdraw_held();
      end else begin
        for (int l = 0; l < 2; l++)
          if (held_lanes[l])
            present_lane(l, held_instance[l], 1'b1);
      end
    end
    if (!held) begin
      packet_t restart;
      restart.opcode = OP_RESTART;
      restart.address = 4'($urandom);
      restart.data = $urandom;
      if (awaiting_restart && restart_in_rollback_cycle && cycle == rollback_cycle)
        present_packet(restart);
      else if (awaiting_restart && cycle >= rollback_cycle + restart_delay)
        present_packet(restart);
      else if (packet_queue.size() > 0)
        present_packet(packet_queue.pop_front());
      else if (chance(beat_chance))
        present_beat();
      else begin
        present_junk();
        dispatch_valid = chance(20);
        dispatch_packet = 1'b0;
        dispatch_lane_valid = 2'b00;
        held = 0;
      end
    end
    if (!held && dispatch_valid && !dispatch_packet) begin
      held = 1;
      held_packet = 0;
      held_lanes = 0;
    end

    // Decide the transfer
    transfer = dispatch_valid && dispatch_ready === 1'b1 && rst_n;
    if (transfer)
      transfer_beat();
  endtask

  // Work of one cycle, done once for the whole bench
  event cycle_done;

  always @(negedge clk) begin
    cycle++;
    check_outputs();
    observe();
    release_tags();
    drive();
    if (cycle - last_progress > 400 && live_instances.size() > 0 && checking) begin
      fail("no issue for 400 cycles with micro-ops in the queue");
      last_progress = cycle;
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish();
    end
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic run(int cycles);
    repeat (cycles) tick();
  endtask

  // Test steps

  task automatic send_packet(logic [2:0] opcode, logic [3:0] address, logic [31:0] data);
    packet_t packet;
    packet.opcode = opcode;
    packet.address = address;
    packet.data = data;
    packet_queue.push_back(packet);
  endtask

  task automatic write_register(logic [3:0] address, logic [31:0] data);
    send_packet(OP_WRITE, address, data);
  endtask

  task automatic read_register(logic [3:0] address);
    send_packet(OP_READ, address, $urandom & 32'hffff_ff00);
  endtask

  task automatic inject(int copy, int port, bit stored);
    write_register(REG_INJECT, {29'($urandom), stored, port[0], copy[0]});
  endtask

  task automatic wait_packets();
    int limit = 200;
    for (; limit > 0 && (packet_queue.size() > 0 || (held && held_packet)); limit--)
      tick();
  endtask

  function automatic int open_ops();
    int total = 0;
    for (int i = 0; i < live_instances.size(); i++) begin
      int op = inst_op[live_instances[i]];
      if (op_state[op] == OP_FLIGHT || op_state[op] == OP_LIMBO)
        total++;
    end
    return total + pending_ops.size() + load_queue.size();
  endfunction

  // Stop generating and wait until every op has settled
  task automatic drain(int limit = 600);
    generate_ops = 0;
    for (; limit > 0 && (open_ops() > 0 || held || awaiting_restart || remote_queue.size() > 0 ||
                           model.open_checks != 0 || packet_queue.size() > 0); limit--)
      tick();
    if (open_ops() > 0 || awaiting_restart)
      fail($sformatf("%0d micro-ops still open after the drain", open_ops()));
    run(12);
  endtask

  task automatic check_all_survived();
    for (int op = 0; op < op_count; op++)
      if (op_state[op] == OP_FLIGHT || op_state[op] == OP_PENDING)
        fail($sformatf("op %0d never issued without a kill (state %0d)", op, op_state[op]));
  endtask

  task automatic reset_profile();
    beat_chance = 100;
    two_lane_chance = 100;
    empty_chance = 0;
    lane1_chance = 50;
    balanced_ports = 1;
    source_chance = 60;
    recent_chance = 60;
    recent_depth = 8;
    remote_source_chance = 0;
    dest_chance = 85;
    load_chance = 0;
    load_latency_max = 3;
    remote_latency_max = 6;
    new_remote_chance = 0;
    early_flag_chance = 50;
    echo_chance = 0;
    generate_ops = 0;
    hold_producer = NONE;
    load_only_port = NONE;
    plain_port = NONE;
    same_beat_sources = 1;
    restart_in_rollback_cycle = 0;
    restart_delay = 3;
    replace_refused = 1;
  endtask

  // Apply rst_n for some cycles
  task automatic core_reset(int cycles);
    rst_request = 1'b0;
    run(cycles);
    rst_request = 1'b1;
  endtask

  // Seed the pool of ready values through the remote bus
  task automatic seed_pool(int values);
    for (int i = 0; i < values; i++)
      void'(make_remote(i, 0));
    run(values + 4);
  endtask

  task automatic start();
    for (int t = 0; t < 256; t++) begin
      tag_producer[t] = NONE;
      tag_last_appear[t] = -1000;
      tag_hold_until[t] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      issue_ring_cycle[i] = NONE;
      window_count[WINDOW_GRANT + 0][i] = 0;
      window_count[WINDOW_GRANT + 1][i] = 0;
      window_count[WINDOW_BROADCAST][i] = 0;
      window_count[WINDOW_SOUTH + 0][i] = 0;
      window_count[WINDOW_SOUTH + 1][i] = 0;
    end
    rst_request = 1'b0;
    fault_rst_request = 1'b0;
    repeat (4) tick();
    checking = 1;
    rst_request = 1'b1;
    fault_rst_request = 1'b1;
    run(4);
    seed_pool(24);
  endtask

  task automatic finish();
    $display("STATS cycles %0d issues %0d survivors %0d kills %0d rollbacks %0d broadcasts %0d flushes %0d injections %0d",
             cycle, issues_total, survivors_total, kills_seen, rollbacks_seen, broadcasts_seen, flushes_sent, injections);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // Fault report window

  logic fault_history [8];
  logic fault_reset_history [8];
  bit   fault_checking = 0;
  bit   report_cause_zero = 1;
  int   fault_edges = 0;

  always @(posedge fault_clk) begin
    for (int i = 7; i > 0; i--) begin
      fault_history[i] <= fault_history[i-1];
      fault_reset_history[i] <= fault_reset_history[i-1];
    end
    fault_history[0] <= model.fault_flag;
    fault_reset_history[0] <= fault_rst_n;
    fault_edges <= fault_edges + 1;
  end

  always @(negedge fault_clk) begin
    if (checking && fault_edges > 8)
      fault_checking = 1;
    if (fault_checking) begin
      bit allowed;
      if (fault_reset_history[1] === 1'b0) begin
        if (fault_report_flag !== 1'b0 || fault_report_cause !== 4'd0)
          fail("fault_report_ is not cleared by fault_rst_n");
        report_cause_zero = 1;
      end else begin
        allowed = (fault_report_flag === fault_history[2]) || (fault_report_flag === fault_history[3]);
        if (fault_report_flag === 1'b0 &&
            (fault_reset_history[2] === 1'b0 || fault_reset_history[3] === 1'b0 || fault_reset_history[4] === 1'b0))
          allowed = 1;
        if (!allowed)
          fail($sformatf("fault_report_flag %b outside the window of the core's flag", fault_report_flag));
        if (fault_report_flag === 1'b1) begin
          report_cause_zero = 0;
          if (fault_report_cause !== model.fault_cause)
            fail($sformatf("fault_report_cause %h, core cause %h", fault_report_cause, model.fault_cause));
        end else if (report_cause_zero && fault_report_cause !== 4'd0)
          fail("fault_report_cause is not 0 after fault_rst_n");
      end
    end
  end

  `include "kapuas_isq_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("trace_from=%d", trace_from))
      trace_to = trace_from + 60;
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("flush_tag_hold=%d", reuse_hold));
    void'($urandom(seed));
    $display("BENCH start test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    start();
    case (test_name)
      "workload":        test_workload();
      "chains":          test_chains();
      "inject_consumer": test_inject_consumer();
      "full_flush":      test_full_flush();
      "stored":          test_stored();
      "mask":            test_mask();
      "resets":          test_resets();
      "flush_offsets":   test_flush_offsets();
      "fault":           test_fault();
      "south_kill":      test_south_kill();
      "random":          test_random();
      "age":             test_age();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule
