// Upset of a bound port bit

`timescale 1ns/1ps

module port_upset_tb;

  localparam int ENTRIES = 48;
  localparam int BANK_ENTRIES = ENTRIES / 2;
  localparam real PERIOD_NS = 1.176;
  localparam real FAULT_PERIOD_NS = 5.0;
  localparam int RESET_CYCLES = 4;
  localparam int READY_WAIT_LIMIT = 50;
  localparam int LEAVE_LIMIT = 40;
  localparam int FAULT_WINDOW = 40;
  localparam int DRAIN_LIMIT = 200;
  localparam int QUIET_CYCLES = 20;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int REPORT_LIMIT = 20;

  // Cycles of the interface description
  localparam int SOUTH_LATENCY = 1;
  localparam int ISSUE_DELAY = 3;
  localparam int DECISION_DELAY = 5;
  localparam int CHECKER_LAG = 2;

  localparam logic [2:0] OP_RESTART = 3'd1;

  // The entry whose port bit is upset, the micro-ops around it and their
  // source tags. The holders keep entries 0 to 4 and 24 to 28 occupied, so
  // that both micro-ops of interest land in entry 5 of bank 0.
  localparam int UPSET_ENTRY = 5;
  localparam int HOLDERS = 10;
  localparam int OPS = HOLDERS + 4;
  localparam int OP_OLD = HOLDERS;
  localparam int OP_OLD_PARTNER = HOLDERS + 1;
  localparam int OP_NEW = HOLDERS + 2;
  localparam int OP_NEW_PARTNER = HOLDERS + 3;
  localparam int HOLD_TAG = 200;
  localparam int LOAD_TAG = 201;

  logic         clk = 1'b0;
  logic         fault_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fault_rst_n = 1'b0;

  logic         dispatch_valid = 1'b0;
  logic         dispatch_packet = 1'b0;
  logic [1:0]   dispatch_lane_valid = '0;
  logic [1:0]   dispatch_port = '0;
  logic [15:0]  dispatch_src1_tag = '0;
  logic [1:0]   dispatch_src1_valid = '0;
  logic [1:0]   dispatch_src1_ready = '0;
  logic [15:0]  dispatch_dest_tag = '0;
  logic [1:0]   dispatch_dest_valid = '0;
  logic [179:0] dispatch_payload = '0;
  logic         wakeup_load_valid = 1'b0;
  logic [7:0]   wakeup_load_tag = '0;

  logic         dispatch_ready;
  logic [1:0]   issue_valid;
  logic [179:0] issue_payload;
  logic         rob_kill;
  logic         rob_rollback;
  logic [6:0]   rob_index;

  kapuas_isq #(
    .ENTRIES (ENTRIES)
  ) dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .fault_clk             (fault_clk),
    .fault_rst_n           (fault_rst_n),
    .scan_enable           (1'b0),
    .scan_in               (16'd0),
    .scan_out              (),
    .dispatch_valid        (dispatch_valid),
    .dispatch_ready        (dispatch_ready),
    .dispatch_packet       (dispatch_packet),
    .dispatch_lane_valid   (dispatch_lane_valid),
    .dispatch_port         (dispatch_port),
    .dispatch_src1_tag     (dispatch_src1_tag),
    .dispatch_src1_valid   (dispatch_src1_valid),
    .dispatch_src1_ready   (dispatch_src1_ready),
    .dispatch_src2_tag     (16'd0),
    .dispatch_src2_valid   (2'b00),
    .dispatch_src2_ready   (2'b00),
    .dispatch_dest_tag     (dispatch_dest_tag),
    .dispatch_dest_valid   (dispatch_dest_valid),
    .dispatch_payload      (dispatch_payload),
    .dispatch_status_valid (),
    .dispatch_status_data  (),
    .issue_valid           (issue_valid),
    .issue_payload         (issue_payload),
    .issue_src1_tag        (),
    .issue_src1_valid      (),
    .issue_src2_tag        (),
    .issue_src2_valid      (),
    .issue_dest_tag        (),
    .issue_dest_valid      (),
    .wakeup_load_valid     (wakeup_load_valid),
    .wakeup_load_tag       (wakeup_load_tag),
    .wakeup_remote_valid   (1'b0),
    .wakeup_remote_tag     (8'd0),
    .broadcast_valid       (),
    .broadcast_tag         (),
    .rob_kill              (rob_kill),
    .rob_rollback          (rob_rollback),
    .rob_index             (rob_index),
    .fault_report_flag     (),
    .fault_report_cause    ()
  );

  // Generate the clocks, with fault_clk edges away from clk edges
  initial forever #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #0.3;
    forever #(FAULT_PERIOD_NS / 2) fault_clk = ~fault_clk;
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Micro-ops in age order
  string op_name [OPS];
  int    op_rob [OPS];
  int    op_port [OPS];
  int    op_source [OPS];
  bit    survived [OPS];
  int    survived_at [OPS];

  // Cycles in which the two south tags appeared
  int hold_tag_seen = -1;
  int load_tag_seen = -1;

  // Issues that a kill can still cancel
  int          pending_cycles [$];
  int          pending_ports [$];
  logic [89:0] pending_payloads [$];

  // Events after the upset
  bit          fault_phase = 1'b0;
  int          primary_grant_cycles [$];
  int          primary_grant_ports [$];
  int          checker_grant_cycles [$];
  int          checker_grant_ports [$];
  int          fault_issue_cycles [$];
  int          fault_issue_ports [$];
  logic [89:0] fault_issue_payloads [$];
  int          kill_cycles [$];
  int          kill_indices [$];
  int          rollback_cycles [$];
  int          rollback_indices [$];

  int failures = 0;
  int restart_cycle = -1;

  // Report a failure, up to the limit
  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // Fill each payload from its ROB index
  function automatic logic [89:0] payload_of(int op);
    logic [89:0] payload;
    logic [7:0]  pattern;
    pattern = 8'(op_rob[op] * 37 + 11);
    for (int bit_index = 0; bit_index < 90; bit_index++) begin
      payload[bit_index] = pattern[bit_index % 8];
    end
    payload[6:0] = 7'(op_rob[op]);
    return payload;
  endfunction

  function automatic int op_of_rob(int rob);
    for (int op = 0; op < OPS; op++) begin
      if (op_rob[op] == rob) begin
        return op;
      end
    end
    return -1;
  endfunction

  function automatic string describe(logic [89:0] payload);
    int op;
    op = op_of_rob(int'(payload[6:0]));
    if (op < 0) begin
      return $sformatf("ROB %0d (unknown)", payload[6:0]);
    end
    if (payload !== payload_of(op)) begin
      return $sformatf("ROB %0d with a payload that is not %s's", payload[6:0], op_name[op]);
    end
    return $sformatf("ROB %0d (%s)", payload[6:0], op_name[op]);
  endfunction

  // Record an issue that no kill can reach any more
  function automatic void settle(int issue_cycle, int port, logic [89:0] payload);
    int op;
    op = op_of_rob(int'(payload[6:0]));
    if (op < 0) begin
      fail($sformatf("issue of unknown ROB %0d in cycle %0d survived", payload[6:0], issue_cycle));
    end else if (payload !== payload_of(op)) begin
      fail($sformatf("%s survived in cycle %0d with payload %h, not its own %h",
                     op_name[op], issue_cycle, payload, payload_of(op)));
    end else if (port != op_port[op]) begin
      fail($sformatf("%s survived on port %0d in cycle %0d, but is bound to port %0d",
                     op_name[op], port, issue_cycle, op_port[op]));
    end else if (survived[op]) begin
      fail($sformatf("%s survived a second issue in cycle %0d (first in cycle %0d)",
                     op_name[op], issue_cycle, survived_at[op]));
    end else begin
      survived[op] = 1'b1;
      survived_at[op] = issue_cycle;
    end
  endfunction

  // Read the outputs and the upset entry's grants of this cycle
  task automatic watch_outputs();
    if ($isunknown({issue_valid, rob_kill, rob_rollback})) begin
      fail($sformatf("unknown control output: issue_valid %b rob_kill %b rob_rollback %b",
                     issue_valid, rob_kill, rob_rollback));
      return;
    end

    if (fault_phase) begin
      for (int port = 0; port < 2; port++) begin
        if (dut.u_primary.grant[ENTRIES*port + UPSET_ENTRY] === 1'b1) begin
          primary_grant_cycles.push_back(cycle);
          primary_grant_ports.push_back(port);
          $display("port_upset: cycle %0d, the primary grants entry %0d on port %0d", cycle, UPSET_ENTRY, port);
        end
        if (dut.u_checker.grant[ENTRIES*port + UPSET_ENTRY] === 1'b1) begin
          checker_grant_cycles.push_back(cycle);
          checker_grant_ports.push_back(port);
          $display("port_upset: cycle %0d, the checker grants entry %0d on port %0d", cycle, UPSET_ENTRY, port);
        end
      end
    end

    for (int port = 0; port < 2; port++) begin
      if (issue_valid[port]) begin
        logic [89:0] payload;
        payload = issue_payload[90*port +: 90];
        pending_cycles.push_back(cycle);
        pending_ports.push_back(port);
        pending_payloads.push_back(payload);
        if (fault_phase) begin
          fault_issue_cycles.push_back(cycle);
          fault_issue_ports.push_back(port);
          fault_issue_payloads.push_back(payload);
        end
        $display("port_upset: cycle %0d, issue on port %0d of %s", cycle, port, describe(payload));
      end
    end

    // A kill or rollback in cycle K cancels the issues of K-2 to K
    if (rob_kill || rob_rollback) begin
      if ($isunknown(rob_index)) begin
        fail("rob_index is unknown with a kill or rollback");
      end
      $display("port_upset: cycle %0d, %s with rob_index %0d", cycle, rob_kill ? "rob_kill" : "rob_rollback", rob_index);
      while (pending_cycles.size() > 0 && pending_cycles[$] >= cycle - 2) begin
        void'(pending_cycles.pop_back());
        void'(pending_ports.pop_back());
        void'(pending_payloads.pop_back());
      end
      if (rob_kill) begin
        kill_cycles.push_back(cycle);
        kill_indices.push_back(int'(rob_index));
      end
      if (rob_rollback) begin
        rollback_cycles.push_back(cycle);
        rollback_indices.push_back(int'(rob_index));
      end
      if (restart_cycle >= 0) begin
        fail($sformatf("%s after the RESTART", rob_kill ? "rob_kill" : "rob_rollback"));
      end
    end

    while (pending_cycles.size() > 0 && pending_cycles[0] <= cycle - 2) begin
      settle(pending_cycles.pop_front(), pending_ports.pop_front(), pending_payloads.pop_front());
    end
  endtask

  task automatic step();
    @(negedge clk);
    watch_outputs();
  endtask

  task automatic step_to(int target);
    while (cycle < target) begin
      step();
    end
  endtask

  // Present one lane of a beat. Rename's flag covers every tag seen two
  // cycles before the transfer, and may rise while the beat waits.
  function automatic void load_lane(int lane, int op);
    int seen;
    if (op < 0) begin
      dispatch_lane_valid[lane] = 1'b0;
      return;
    end
    seen = (op_source[op] == HOLD_TAG) ? hold_tag_seen : (op_source[op] == LOAD_TAG) ? load_tag_seen : -1;
    dispatch_lane_valid[lane] = 1'b1;
    dispatch_port[lane] = 1'(op_port[op]);
    dispatch_src1_valid[lane] = op_source[op] >= 0;
    dispatch_src1_ready[lane] = op_source[op] >= 0 && seen >= 0 && seen <= cycle - 2;
    dispatch_src1_tag[8*lane +: 8] = 8'(op_source[op] < 0 ? 0 : op_source[op]);
    dispatch_dest_valid[lane] = 1'b1;
    dispatch_dest_tag[8*lane +: 8] = 8'(op_rob[op] + 1);
    dispatch_payload[90*lane +: 90] = payload_of(op);
  endfunction

  function automatic void idle_dispatch();
    dispatch_valid = 1'b0;
    dispatch_packet = 1'b0;
    dispatch_lane_valid = 2'b00;
    dispatch_src1_valid = 2'b00;
    dispatch_src1_ready = 2'b00;
    dispatch_dest_valid = 2'b00;
    dispatch_payload = '0;
  endfunction

  // Hold a beat until the block takes it, and return its transfer cycle
  task automatic send_beat(int lane0, int lane1, output int transfer_cycle);
    int waited;
    waited = 0;
    transfer_cycle = -1;
    forever begin
      dispatch_valid = 1'b1;
      dispatch_packet = 1'b0;
      dispatch_payload = '0;
      load_lane(0, lane0);
      load_lane(1, lane1);
      if (dispatch_ready === 1'b1) begin
        break;
      end
      if (waited == READY_WAIT_LIMIT) begin
        fail($sformatf("dispatch_ready stayed low for %0d cycles", waited));
        idle_dispatch();
        return;
      end
      step();
      waited++;
    end
    transfer_cycle = cycle;
    if (lane1 < 0) begin
      $display("port_upset: cycle %0d, beat of %s", cycle, op_name[lane0]);
    end else begin
      $display("port_upset: cycle %0d, beat of %s and %s", cycle, op_name[lane0], op_name[lane1]);
    end
    step();
    idle_dispatch();
  endtask

  task automatic send_restart();
    int waited;
    waited = 0;
    dispatch_valid = 1'b1;
    dispatch_packet = 1'b1;
    dispatch_lane_valid = 2'b00;
    dispatch_payload = '0;
    dispatch_payload[2:0] = OP_RESTART;
    while (dispatch_ready !== 1'b1 && waited < READY_WAIT_LIMIT) begin
      step();
      waited++;
    end
    if (dispatch_ready !== 1'b1) begin
      fail("the RESTART packet was never taken");
    end else begin
      restart_cycle = cycle;
      $display("port_upset: cycle %0d, RESTART", cycle);
      step();
    end
    idle_dispatch();
  endtask

  task automatic wake(int tag, output int wake_cycle);
    wakeup_load_valid = 1'b1;
    wakeup_load_tag = 8'(tag);
    wake_cycle = cycle;
    $display("port_upset: cycle %0d, wakeup_load of tag %0d", cycle, tag);
    step();
    wakeup_load_valid = 1'b0;
    wakeup_load_tag = '0;
  endtask

  // Entry state of either copy
  function automatic logic entry_valid(bit from_checker, int entry);
    return from_checker ? dut.u_checker.u_entry_array.valid[entry] : dut.u_primary.u_entry_array.valid[entry];
  endfunction

  function automatic logic [7:0] entry_dest_tag(bit from_checker, int entry);
    return from_checker ? dut.u_checker.u_entry_array.dest_tag[8*entry +: 8] : dut.u_primary.u_entry_array.dest_tag[8*entry +: 8];
  endfunction

  function automatic logic upset_entry_port(bit from_checker);
    return from_checker ? dut.u_checker.u_entry_array.g_entry[UPSET_ENTRY].port
                        : dut.u_primary.u_entry_array.g_entry[UPSET_ENTRY].port;
  endfunction

  function automatic logic [ENTRIES-1:0] copy_valid(bit from_checker);
    return from_checker ? dut.u_checker.u_entry_array.valid : dut.u_primary.u_entry_array.valid;
  endfunction

  // Check that the allocator put a micro-op where the case needs it
  function automatic void check_entry(bit from_checker, int entry, int op);
    string copy;
    copy = from_checker ? "checker" : "primary";
    if (entry_valid(from_checker, entry) !== 1'b1 || entry_dest_tag(from_checker, entry) !== 8'(op_rob[op] + 1)) begin
      fail($sformatf("%s was not written into entry %0d of the %s (valid %b, destination tag %0d); the case needs it there",
                     op_name[op], entry, copy, entry_valid(from_checker, entry), entry_dest_tag(from_checker, entry)));
    end else if (entry == UPSET_ENTRY && upset_entry_port(from_checker) !== 1'(op_port[op])) begin
      fail($sformatf("entry %0d of the %s holds %s bound to port %b, not %0d",
                     entry, copy, op_name[op], upset_entry_port(from_checker), op_port[op]));
    end else if (entry == UPSET_ENTRY) begin
      $display("port_upset: %s in entry %0d of the %s, bound to port %0d", op_name[op], entry, copy, op_port[op]);
    end
  endfunction

  // The primary writes an entry at the end of c+1, the checker two cycles later
  task automatic expect_placement(int transfer_cycle, int lane0, int entry0, int lane1, int entry1);
    step_to(transfer_cycle + 2);
    check_entry(1'b0, entry0, lane0);
    if (lane1 >= 0) check_entry(1'b0, entry1, lane1);
    step_to(transfer_cycle + 2 + CHECKER_LAG);
    check_entry(1'b1, entry0, lane0);
    if (lane1 >= 0) check_entry(1'b1, entry1, lane1);
  endtask

  task automatic wait_survived(int op, string why);
    int waited;
    waited = 0;
    while (!survived[op] && waited < LEAVE_LIMIT) begin
      step();
      waited++;
    end
    if (!survived[op]) begin
      fail($sformatf("%s did not issue within %0d cycles (%s)", op_name[op], LEAVE_LIMIT, why));
    end
  endtask

  // Print the ROB index held in row 5 of both port replicas of bank 0
  function automatic void show_replicas(string when);
    $display("port_upset: %s, bank 0 row %0d: primary port 0 replica ROB %0d, port 1 replica ROB %0d; checker port 0 ROB %0d, port 1 ROB %0d",
             when, UPSET_ENTRY,
             dut.u_primary.u_payload_store.g_bank[0].g_half[0].g_port[0].u_payload_ram.u_macro.memory[UPSET_ENTRY][6:0],
             dut.u_primary.u_payload_store.g_bank[0].g_half[0].g_port[1].u_payload_ram.u_macro.memory[UPSET_ENTRY][6:0],
             dut.u_checker.u_payload_store.g_bank[0].g_half[0].g_port[0].u_payload_ram.u_macro.memory[UPSET_ENTRY][6:0],
             dut.u_checker.u_payload_store.g_bank[0].g_half[0].g_port[1].u_payload_ram.u_macro.memory[UPSET_ENTRY][6:0]);
  endfunction

  // Check the cycles of the kill and the rollback against the interface
  // description, counted from the grants that the upset entry made
  task automatic check_fault_cycles(int wake_cycle);
    int first_grant;
    int kill_cycle;
    int reissue;
    int rollback_cycle;
    bit stale_seen;

    if (primary_grant_cycles.size() == 0) begin
      fail($sformatf("the primary never granted entry %0d after the wakeup", UPSET_ENTRY));
      return;
    end
    first_grant = primary_grant_cycles[0];
    if (first_grant != wake_cycle + SOUTH_LATENCY) begin
      fail($sformatf("the primary granted entry %0d in cycle %0d, expected %0d (wakeup in %0d)",
                     UPSET_ENTRY, first_grant, wake_cycle + SOUTH_LATENCY, wake_cycle));
    end
    if (primary_grant_ports[0] != 0) begin
      fail($sformatf("the primary granted entry %0d on port %0d, but its upset port bit is 0",
                     UPSET_ENTRY, primary_grant_ports[0]));
    end
    if (checker_grant_cycles.size() == 0) begin
      fail($sformatf("the checker never granted entry %0d", UPSET_ENTRY));
    end else if (checker_grant_cycles[0] != first_grant + CHECKER_LAG || checker_grant_ports[0] != op_port[OP_NEW]) begin
      fail($sformatf("the checker granted entry %0d on port %0d in cycle %0d, expected port %0d in cycle %0d",
                     UPSET_ENTRY, checker_grant_ports[0], checker_grant_cycles[0], op_port[OP_NEW], first_grant + CHECKER_LAG));
    end

    // The stale row reaches issue_payload in G+3, ahead of the kill
    stale_seen = 1'b0;
    foreach (fault_issue_cycles[index]) begin
      if (fault_issue_cycles[index] == first_grant + ISSUE_DELAY && fault_issue_ports[index] == 0) begin
        stale_seen = 1'b1;
        if (fault_issue_payloads[index] !== payload_of(OP_OLD)) begin
          fail($sformatf("issue_payload of port 0 in cycle %0d is %s, expected the stale row of %s (ROB %0d)",
                         first_grant + ISSUE_DELAY, describe(fault_issue_payloads[index]),
                         op_name[OP_OLD], op_rob[OP_OLD]));
        end else begin
          $display("port_upset: the stale row of %s was on issue_payload of port 0 in cycle %0d",
                   op_name[OP_OLD], first_grant + ISSUE_DELAY);
        end
      end
    end
    if (!stale_seen) begin
      fail($sformatf("no issue on port 0 in cycle %0d, three cycles after the upset grant", first_grant + ISSUE_DELAY));
    end

    // Kill in G+5, with the index as the primary read it
    if (kill_cycles.size() != 1) begin
      fail($sformatf("%0d kills after the upset, expected one", kill_cycles.size()));
    end
    if (kill_cycles.size() == 0) begin
      return;
    end
    kill_cycle = kill_cycles[0];
    if (kill_cycle != first_grant + DECISION_DELAY) begin
      fail($sformatf("rob_kill in cycle %0d, expected %0d (first grant %0d plus %0d)",
                     kill_cycle, first_grant + DECISION_DELAY, first_grant, DECISION_DELAY));
    end
    if (kill_indices[0] != op_rob[OP_OLD]) begin
      fail($sformatf("rob_index %0d with the kill in cycle %0d, expected %0d (%s, the row that the primary read on port 0)",
                     kill_indices[0], kill_cycle, op_rob[OP_OLD], op_name[OP_OLD]));
    end
    foreach (fault_issue_cycles[index]) begin
      if (fault_issue_cycles[index] > kill_cycle && fault_issue_cycles[index] <= kill_cycle + 3) begin
        fail($sformatf("issue on port %0d in cycle %0d, within three cycles after the kill",
                       fault_issue_ports[index], fault_issue_cycles[index]));
      end
    end

    // The reissue fails again and rolls back in its own G+5
    if (primary_grant_cycles.size() < 2) begin
      fail($sformatf("the primary never granted entry %0d again after the kill", UPSET_ENTRY));
      return;
    end
    reissue = primary_grant_cycles[1];
    if (reissue != kill_cycle + 1) begin
      fail($sformatf("the primary granted entry %0d again in cycle %0d, expected %0d, the cycle after the kill",
                     UPSET_ENTRY, reissue, kill_cycle + 1));
    end
    if (rollback_cycles.size() != 1) begin
      fail($sformatf("%0d rollbacks after the upset, expected one", rollback_cycles.size()));
    end
    if (rollback_cycles.size() == 0) begin
      return;
    end
    rollback_cycle = rollback_cycles[0];
    if (rollback_cycle != reissue + DECISION_DELAY) begin
      fail($sformatf("rob_rollback in cycle %0d, expected %0d (reissue %0d plus %0d)",
                     rollback_cycle, reissue + DECISION_DELAY, reissue, DECISION_DELAY));
    end
    if (rollback_indices[0] != op_rob[OP_OLD]) begin
      fail($sformatf("rob_index %0d with the rollback in cycle %0d, expected %0d (%s)",
                     rollback_indices[0], rollback_cycle, op_rob[OP_OLD], op_name[OP_OLD]));
    end
    $display("port_upset: wakeup %0d, first grant G = %0d, rob_kill %0d (G+%0d), reissue %0d, rob_rollback %0d (reissue+%0d)",
             wake_cycle, first_grant, kill_cycle, kill_cycle - first_grant, reissue, rollback_cycle, rollback_cycle - reissue);
  endtask

  initial begin
    int transfer;
    int wake_cycle;
    int rollback_cycle;
    int resend [$];
    int last_transfer;
    int new_transfer;
    int waited;
    bit all_survived;

    // Holders wait on a tag that appears only after the RESTART
    for (int op = 0; op < HOLDERS; op++) begin
      op_name[op] = $sformatf("H%0d", op);
      op_rob[op] = op;
      op_port[op] = op % 2;
      op_source[op] = HOLD_TAG;
    end

    // The old and new occupants of entry 5, each with a partner in bank 1
    op_name[OP_OLD] = "B";
    op_rob[OP_OLD] = 12;
    op_port[OP_OLD] = 0;
    op_source[OP_OLD] = -1;
    op_name[OP_OLD_PARTNER] = "C";
    op_rob[OP_OLD_PARTNER] = 13;
    op_port[OP_OLD_PARTNER] = 1;
    op_source[OP_OLD_PARTNER] = -1;
    op_name[OP_NEW] = "A";
    op_rob[OP_NEW] = 40;
    op_port[OP_NEW] = 1;
    op_source[OP_NEW] = LOAD_TAG;
    op_name[OP_NEW_PARTNER] = "D";
    op_rob[OP_NEW_PARTNER] = 41;
    op_port[OP_NEW_PARTNER] = 0;
    op_source[OP_NEW_PARTNER] = -1;
    for (int op = 0; op < OPS; op++) begin
      survived[op] = 1'b0;
      survived_at[op] = -1;
    end

    $display("port_upset: %s (ROB %0d) then %s (ROB %0d) in entry %0d, upset of the primary's port bit",
             op_name[OP_OLD], op_rob[OP_OLD], op_name[OP_NEW], op_rob[OP_NEW], UPSET_ENTRY);

    // Release both resets
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge fault_clk);
    fault_rst_n = 1'b1;
    repeat (RESET_CYCLES) step();

    // Fill entries 0 to 4 and 24 to 28, two a beat
    for (int beat = 0; beat < HOLDERS / 2; beat++) begin
      send_beat(2 * beat, 2 * beat + 1, transfer);
      expect_placement(transfer, 2 * beat, beat, 2 * beat + 1, BANK_ENTRIES + beat);
    end

    // Place the old micro-op in entry 5 bound to port 0, and let it leave
    send_beat(OP_OLD, OP_OLD_PARTNER, transfer);
    expect_placement(transfer, OP_OLD, UPSET_ENTRY, OP_OLD_PARTNER, BANK_ENTRIES + UPSET_ENTRY);
    wait_survived(OP_OLD, "it has no source");
    wait_survived(OP_OLD_PARTNER, "it has no source");
    waited = 0;
    while ((entry_valid(1'b0, UPSET_ENTRY) !== 1'b0 || entry_valid(1'b1, UPSET_ENTRY) !== 1'b0) && waited < LEAVE_LIMIT) begin
      step();
      waited++;
    end
    if (entry_valid(1'b0, UPSET_ENTRY) !== 1'b0 || entry_valid(1'b1, UPSET_ENTRY) !== 1'b0) begin
      fail($sformatf("entry %0d was not freed after %s issued", UPSET_ENTRY, op_name[OP_OLD]));
    end
    show_replicas($sformatf("after %s left", op_name[OP_OLD]));

    // Place the new micro-op in the same entry bound to port 1, waiting on a load
    send_beat(OP_NEW, OP_NEW_PARTNER, transfer);
    expect_placement(transfer, OP_NEW, UPSET_ENTRY, OP_NEW_PARTNER, BANK_ENTRIES + UPSET_ENTRY);
    wait_survived(OP_NEW_PARTNER, "it has no source");
    show_replicas($sformatf("with %s waiting", op_name[OP_NEW]));

    // Upset the primary's port bit. The force holds it at 0 until the
    // rollback has cleared the entry, and its release leaves the value in
    // place until the next write of the entry.
    force dut.u_primary.u_entry_array.g_entry[UPSET_ENTRY].port = 1'b0;
    fault_phase = 1'b1;
    $display("port_upset: cycle %0d, port bit of primary entry %0d forced to 0", cycle, UPSET_ENTRY);
    repeat (2) step();

    // Wake the new micro-op, then watch the kill and the rollback
    wake(LOAD_TAG, wake_cycle);
    load_tag_seen = wake_cycle;
    while (rollback_cycles.size() == 0 && cycle < wake_cycle + FAULT_WINDOW) begin
      step();
    end
    check_fault_cycles(wake_cycle);
    fault_phase = 1'b0;

    // Without a rollback the holders are still queued, so only wake them
    last_transfer = cycle;
    if (rollback_cycles.size() == 0) begin
      release dut.u_primary.u_entry_array.g_entry[UPSET_ENTRY].port;
    end else begin
      // The primary is empty in K+1 and the checker in K+3
      rollback_cycle = rollback_cycles[0];
      step_to(rollback_cycle + 1);
      if (copy_valid(1'b0) !== '0) begin
        fail($sformatf("the primary holds entries %h after the rollback", copy_valid(1'b0)));
      end
      release dut.u_primary.u_entry_array.g_entry[UPSET_ENTRY].port;
      $display("port_upset: cycle %0d, port bit of primary entry %0d released", cycle, UPSET_ENTRY);
      send_restart();
      step_to(rollback_cycle + 1 + CHECKER_LAG);
      if (copy_valid(1'b1) !== '0) begin
        fail($sformatf("the checker holds entries %h after the rollback", copy_valid(1'b1)));
      end

      // Resend, oldest first, every micro-op that has not survived
      for (int op = 0; op < OPS; op++) begin
        if (!survived[op]) begin
          resend.push_back(op);
        end
      end
      $display("port_upset: resending %0d micro-ops", resend.size());
      new_transfer = -1;
      for (int index = 0; index < resend.size(); index += 2) begin
        int lane1;
        lane1 = index + 1 < resend.size() ? resend[index + 1] : -1;
        send_beat(resend[index], lane1, transfer);
        last_transfer = transfer;
        if (resend[index] == OP_NEW && lane1 < 0) begin
          new_transfer = transfer;
        end
      end

      // Alone in its beat, with both banks equally full, the new micro-op
      // returns to entry 5, and the write restores its port bit
      if (new_transfer >= 0) begin
        step_to(new_transfer + 2);
        check_entry(1'b0, UPSET_ENTRY, OP_NEW);
      end
    end

    // Wake the holders once every resent beat is in
    step_to(last_transfer + 4);
    wake(HOLD_TAG, hold_tag_seen);
    waited = 0;
    all_survived = 1'b0;
    while (!all_survived && waited < DRAIN_LIMIT) begin
      step();
      waited++;
      all_survived = 1'b1;
      for (int op = 0; op < OPS; op++) begin
        all_survived &= survived[op];
      end
    end
    repeat (QUIET_CYCLES) step();
    $display("port_upset: drained by cycle %0d", cycle);

    // Verdict
    for (int op = 0; op < OPS; op++) begin
      if (!survived[op]) begin
        fail($sformatf("%s (ROB %0d) never survived an issue", op_name[op], op_rob[op]));
      end
    end
    if (restart_cycle < 0) begin
      fail("no RESTART was taken");
    end
    if (copy_valid(1'b0) !== '0 || copy_valid(1'b1) !== '0) begin
      fail($sformatf("entries left after the drain: primary %h checker %h", copy_valid(1'b0), copy_valid(1'b1)));
    end
    if (failures == 0) begin
      $display("PORT UPSET PASS: kill and rollback on the upset port bit, rob_index %0d from the stale row, every micro-op issued once",
               op_rob[OP_OLD]);
    end else begin
      $display("FAIL port upset: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_CYCLES * PERIOD_NS);
    $display("FAIL port upset: watchdog after %0d cycles, %0d failures before it", WATCHDOG_CYCLES, failures);
    $finish;
  end

endmodule
