// Upset of a free entry's valid bit

`timescale 1ns/1ps

module upset_tb;

  localparam int ENTRIES = 48;
  localparam real PERIOD_NS = 1.176;
  localparam real FAULT_PERIOD_NS = 5.0;
  localparam int OPS = 64;
  localparam int BURST_OPS = 24;
  localparam int BEAT_GAP = 3;
  localparam int QUIET_CYCLES = 20;
  localparam int DRAIN_CYCLES = 60;
  localparam int WATCHDOG_CYCLES = 3000;
  localparam int REPORT_LIMIT = 10;

  localparam logic [2:0] OP_RESTART = 3'd1;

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

  logic         dispatch_ready;
  logic [1:0]   issue_valid;
  logic [179:0] issue_payload;
  logic [15:0]  issue_dest_tag;
  logic         rob_kill;
  logic         rob_rollback;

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
    .issue_dest_tag        (issue_dest_tag),
    .issue_dest_valid      (),
    .wakeup_load_valid     (1'b0),
    .wakeup_load_tag       (8'd0),
    .wakeup_remote_valid   (1'b0),
    .wakeup_remote_tag     (8'd0),
    .broadcast_valid       (),
    .broadcast_tag         (),
    .rob_kill              (rob_kill),
    .rob_rollback          (rob_rollback),
    .rob_index             (),
    .fault_report_flag     (),
    .fault_report_cause    ()
  );

  // Generate the clocks, with fault_clk edges away from clk edges
  initial forever #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #0.3;
    forever #(FAULT_PERIOD_NS / 2) fault_clk = ~fault_clk;
  end

  // Rename's view of every micro-op
  bit has_survived [OPS];
  int issued_at [OPS];
  int queue [$];
  int beat_ops = 0;
  bit beat_restart = 1'b0;
  bit beat_transferred = 1'b0;
  int gap = 0;

  // Issues that a kill can still cancel
  int issue_cycles [$];
  int issue_ops [$];
  int issue_tags [$];

  // Divergences and the upset
  int cycle = 0;
  int failures = 0;
  int survived = 0;
  int kills = 0;
  int rollbacks = 0;
  int rollback_cycle = -1;
  int restart_cycle = -1;
  bit restart_due = 1'b0;
  int last_divergence = -1;
  int divergences_after_restart = 0;
  int upset_after_ops = 36;
  int upset_entry = -1;
  int upset_cycle = -1;
  logic [ENTRIES-1:0] upset_valid;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Report a failure, up to the limit
  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("upset: FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // Read the issues of this cycle, and settle those that no kill can reach
  task automatic watch_outputs();
    if ($isunknown({issue_valid, rob_kill, rob_rollback})) begin
      fail($sformatf("unknown control output: issue_valid %b rob_kill %b rob_rollback %b",
                     issue_valid, rob_kill, rob_rollback));
      return;
    end

    for (int port = 0; port < 2; port++) begin
      if (issue_valid[port]) begin
        issue_cycles.push_back(cycle);
        issue_ops.push_back(int'(issue_payload[90*port+8 +: 24]));
        issue_tags.push_back(int'(issue_dest_tag[8*port +: 8]));
      end
    end

    // A kill or rollback in cycle K cancels the issues of K-2 to K
    if (rob_kill || rob_rollback) begin
      last_divergence = cycle;
      while (issue_cycles.size() > 0 && issue_cycles[$] >= cycle - 2) begin
        void'(issue_cycles.pop_back());
        void'(issue_ops.pop_back());
        void'(issue_tags.pop_back());
      end
      if (restart_cycle >= 0) begin
        divergences_after_restart++;
      end
    end
    if (rob_kill) begin
      kills++;
      $display("upset: rob_kill in cycle %0d", cycle);
    end
    if (rob_rollback) begin
      rollbacks++;
      rollback_cycle = cycle;
      restart_due = 1'b1;
      $display("upset: rob_rollback in cycle %0d", cycle);
    end

    while (issue_cycles.size() > 0 && issue_cycles[0] <= cycle - 2) begin
      int op;
      int issue_cycle;
      int tag;
      op = issue_ops.pop_front();
      issue_cycle = issue_cycles.pop_front();
      tag = issue_tags.pop_front();
      if (op < 0 || op >= OPS) begin
        fail($sformatf("surviving issue of unknown micro-op %0d in cycle %0d", op, issue_cycle));
      end else if (has_survived[op]) begin
        fail($sformatf("micro-op %0d survived a second issue in cycle %0d (first in cycle %0d)",
                       op, issue_cycle, issued_at[op]));
      end else if (tag != op + 1) begin
        fail($sformatf("micro-op %0d survived with destination tag %0d", op, tag));
      end else begin
        has_survived[op] = 1'b1;
        issued_at[op] = issue_cycle;
        survived++;
      end
    end
  endtask

  // Choose the beat of this cycle. A refused beat is held, except that a
  // RESTART may replace a micro-op beat once rename has seen the rollback.
  // The first micro-ops go two a beat back to back, so that several entries
  // of each bank hold a micro-op once; the rest go one a beat.
  task automatic drive_beat();
    bit holding;
    holding = dispatch_valid && !beat_transferred;

    if (restart_due && cycle > rollback_cycle && !(holding && beat_restart)) begin
      beat_restart = 1'b1;
      beat_ops = 0;
      dispatch_valid = 1'b1;
      dispatch_packet = 1'b1;
      dispatch_lane_valid = 2'b00;
      dispatch_payload = '0;
      dispatch_payload[2:0] = OP_RESTART;
    end else if (!holding) begin
      bit burst;
      burst = (OPS - queue.size() < BURST_OPS) && restart_cycle < 0;
      dispatch_valid = 1'b0;
      dispatch_packet = 1'b0;
      dispatch_lane_valid = 2'b00;
      beat_restart = 1'b0;
      beat_ops = 0;
      gap++;
      if (!restart_due && (burst || gap >= BEAT_GAP) && queue.size() > 0) begin
        beat_ops = (burst && queue.size() > 1) ? 2 : 1;
        gap = 0;
        dispatch_valid = 1'b1;
        dispatch_payload = '0;
        for (int lane = 0; lane < beat_ops; lane++) begin
          int op;
          op = queue[lane];
          dispatch_lane_valid[lane] = 1'b1;
          dispatch_port[lane] = 1'((op + lane) % 2);
          dispatch_src1_valid[lane] = 1'b1;
          dispatch_src1_ready[lane] = 1'b1;
          dispatch_src1_tag[8*lane +: 8] = 8'(128 + op);
          dispatch_dest_valid[lane] = 1'b1;
          dispatch_dest_tag[8*lane +: 8] = 8'(op + 1);
          dispatch_payload[90*lane +: 7] = 7'(op);
          dispatch_payload[90*lane+8 +: 24] = 24'(op);
        end
      end
    end
  endtask

  // Settle the beat of this cycle: ready is already known for the cycle
  task automatic settle_beat();
    beat_transferred = dispatch_valid && (dispatch_ready === 1'b1);
    if (!beat_transferred) begin
      return;
    end
    if (beat_restart) begin
      // Resend, oldest first, every micro-op that has not survived
      restart_due = 1'b0;
      restart_cycle = cycle;
      queue.delete();
      for (int op = 0; op < OPS; op++) begin
        if (!has_survived[op]) begin
          queue.push_back(op);
        end
      end
      $display("upset: RESTART in cycle %0d, resending %0d micro-ops", cycle, queue.size());
    end else begin
      repeat (beat_ops) begin
        void'(queue.pop_front());
      end
    end
  endtask

  // Set the primary's valid bit of a free entry that has held a micro-op
  // before, so that its stored fields are known. The whole vector is forced
  // from the falling edge and released before the rising edge, because a
  // bit of a variable can't be forced. The flip-flop keeps the upset value
  // as its state.
  task automatic upset();
    logic [ENTRIES-1:0] primary_valid;
    logic [ENTRIES-1:0] checker_valid;
    primary_valid = dut.u_primary.u_entry_array.valid;
    checker_valid = dut.u_checker.u_entry_array.valid;
    for (int entry = 0; entry < ENTRIES && upset_entry < 0; entry++) begin
      if (primary_valid[entry] === 1'b0 && checker_valid[entry] === 1'b0
          && dut.u_primary.u_entry_array.write === '0
          && !$isunknown(dut.u_primary.u_entry_array.dest_tag[8*entry +: 8])
          && !$isunknown(dut.u_primary.u_entry_array.src1_tag[8*entry +: 8])) begin
        upset_entry = entry;
      end
    end
    if (upset_entry < 0) begin
      return;
    end
    upset_cycle = cycle;
    upset_valid = primary_valid;
    upset_valid[upset_entry] = 1'b1;
    $display("upset: primary entry %0d set valid in cycle %0d (stale destination tag %0d)",
             upset_entry, cycle, dut.u_primary.u_entry_array.dest_tag[8*upset_entry +: 8]);
    force dut.u_primary.u_entry_array.valid = upset_valid;
    #(PERIOD_NS / 4);
    release dut.u_primary.u_entry_array.valid;
  endtask

  // Look for the false entry and any other entry after a rollback: the
  // primary is empty in K+1 and the checker in K+3
  task automatic check_cleared();
    if (rollback_cycle < 0) begin
      return;
    end
    if (cycle == rollback_cycle + 1) begin
      if (dut.u_primary.u_entry_array.valid[upset_entry] !== 1'b0) begin
        fail($sformatf("the false entry %0d of the primary is still valid after the rollback", upset_entry));
      end else if (dut.u_primary.u_entry_array.valid !== '0) begin
        fail($sformatf("the primary holds entries %h after the rollback", dut.u_primary.u_entry_array.valid));
      end else begin
        $display("upset: the primary is empty in cycle %0d", cycle);
      end
    end
    if (cycle == rollback_cycle + 3 && dut.u_checker.u_entry_array.valid !== '0) begin
      fail($sformatf("the checker holds entries %h after the rollback", dut.u_checker.u_entry_array.valid));
    end
  endtask

  initial begin
    void'($value$plusargs("upset_after=%d", upset_after_ops));
    for (int op = 0; op < OPS; op++) begin
      has_survived[op] = 1'b0;
      issued_at[op] = -1;
      queue.push_back(op);
    end

    $display("upset: reset, then %0d micro-ops, two a cycle for the first %0d, then one every %0d cycles",
             OPS, BURST_OPS, BEAT_GAP);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge fault_clk);
    fault_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    while (cycle < WATCHDOG_CYCLES
           && (survived < OPS || issue_cycles.size() > 0 || restart_due || cycle < last_divergence + QUIET_CYCLES)) begin
      @(negedge clk);
      watch_outputs();
      drive_beat();
      settle_beat();
      if (upset_entry < 0 && OPS - queue.size() >= upset_after_ops && restart_cycle < 0 && rollbacks == 0) begin
        upset();
      end
      check_cleared();
    end
    dispatch_valid = 1'b0;

    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d of %0d micro-ops survived in %0d cycles", survived, OPS, cycle));
    end
    $display("upset: %0d of %0d micro-ops survived by cycle %0d, draining", survived, OPS, cycle);
    repeat (DRAIN_CYCLES) begin
      @(negedge clk);
      watch_outputs();
    end

    // Verdict
    if (upset_entry < 0) fail("no entry could be upset");
    if (kills == 0) fail("the upset caused no kill");
    if (rollbacks == 0) fail("the upset caused no rollback");
    if (rollbacks > 1) fail($sformatf("%0d rollbacks, expected one", rollbacks));
    if (divergences_after_restart > 0) fail($sformatf("%0d kills or rollbacks after the RESTART", divergences_after_restart));
    if (restart_cycle < 0) fail("no RESTART was taken");
    for (int op = 0; op < OPS; op++) begin
      if (!has_survived[op]) fail($sformatf("micro-op %0d never survived an issue", op));
    end
    if (dut.u_primary.u_entry_array.valid !== '0 || dut.u_checker.u_entry_array.valid !== '0) begin
      fail($sformatf("entries left after the drain: primary %h checker %h",
                     dut.u_primary.u_entry_array.valid, dut.u_checker.u_entry_array.valid));
    end

    $display("upset: entry %0d upset in cycle %0d, %0d kills, %0d rollbacks, RESTART in cycle %0d",
             upset_entry, upset_cycle, kills, rollbacks, restart_cycle);
    if (failures == 0) begin
      $display("UPSET PASS: the false entry is gone and every resent micro-op issued once");
    end else begin
      $display("UPSET FAIL: %0d failures", failures);
      $error("upset failed");
    end
    $finish;
  end

endmodule
