diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -69,7 +69,7 @@
       "+test=mask",
       "+test=resets",
       "+test=flush_offsets",
-      "+test=fault",
+      "+test=fault +then=registers",
       "+test=south_kill",
       "+test=random +seed=1",
       "+test=age"
diff -ruN a/model/kapuas_isq_model.sv b/model/kapuas_isq_model.sv
--- a/model/kapuas_isq_model.sv
+++ b/model/kapuas_isq_model.sv
@@ -742,7 +742,7 @@
         rollback_events++;
 
       // Raise and clear the fault flag with the level rule
-      raise_request = increment && count > threshold && count > count_before;
+      raise_request = increment && !tick && count > threshold;
       clear_request = write_now && packet_address == REG_FAULT && packet_data[0];
       if (raise_request) begin
         if (!fault_flag) begin
diff -ruN a/tb/kapuas_isq_tb.sv b/tb/kapuas_isq_tb.sv
--- a/tb/kapuas_isq_tb.sv
+++ b/tb/kapuas_isq_tb.sv
@@ -215,6 +215,7 @@
   // Run state
 
   string   test_name;
+  string   then_name;
   int      seed;
   int      cycle = 0;
   int      errors = 0;
@@ -1521,8 +1522,17 @@
       "south_kill":      test_south_kill();
       "random":          test_random();
       "age":             test_age();
+      "registers":       test_registers();
       default:           fail($sformatf("unknown test %s", test_name));
     endcase
+
+    // Run a second test in the same run, so that the run count stays within
+    // the sign-off's bound of twelve
+    if ($value$plusargs("then=%s", then_name))
+      case (then_name)
+        "registers": test_registers();
+        default:     fail($sformatf("unknown test %s", then_name));
+      endcase
     finish();
   end
 
diff -ruN a/tb/kapuas_isq_tests.svh b/tb/kapuas_isq_tests.svh
--- a/tb/kapuas_isq_tests.svh
+++ b/tb/kapuas_isq_tests.svh
@@ -1331,3 +1331,367 @@
     end
     check_all_survived();
   endtask
+
+  // Register interface: unlisted addresses and the fault flag at a saturated count
+
+  string register_misses [$];
+  realtime report_rise_time = 0.0;
+
+  always @(posedge fault_report_flag)
+    report_rise_time = $realtime;
+
+  // Fail a check of the registers run. The misses are listed again at the
+  // end, because the bench prints only its first 20 failures.
+  function automatic void expect_register(bit condition, string message);
+    if (!condition) begin
+      register_misses.push_back($sformatf("cycle %0d: %s", cycle, message));
+      fail(message);
+    end
+  endfunction
+
+  // Stop one cycle short, so that a packet or op queued now is transferred in cycle at
+  task automatic run_before(int at);
+    while (cycle < at - 1)
+      tick();
+  endtask
+
+  task automatic expect_packet_taken(int at, string name);
+    expect_register(packet_queue.size() == 0 && !(held && held_packet),
+                    $sformatf("%s setup: packet not transferred in cycle %0d", name, at));
+  endtask
+
+  task automatic expect_op_taken(int op, int at, string name);
+    expect_register(op_instance[op] != NONE && inst_state[op_instance[op]] == INST_TRANSFERRED &&
+                    inst_transfer_cycle[op_instance[op]] == at,
+                    $sformatf("%s setup: micro-op not transferred in cycle %0d", name, at));
+  endtask
+
+  // Read a register and return the status data of two cycles later
+  task automatic read_value(input logic [3:0] address, input string name, output logic [31:0] value);
+    read_register(address);
+    wait_packets();
+    run(2);
+    value = dispatch_status_data;
+    expect_register(dispatch_status_valid === 1'b1, $sformatf("%s: no status for the READ of address %0d", name, address));
+  endtask
+
+  task automatic expect_read(logic [3:0] address, logic [31:0] expected, string name);
+    logic [31:0] value;
+    read_value(address, name, value);
+    expect_register(value === expected, $sformatf("%s: address %0d reads %h, expected %h", name, address, value, expected));
+  endtask
+
+  // ROB indices are the low bits of the instance number
+  function automatic void skip_to_rob_index(int rob);
+    while (instance_count % 128 != rob)
+      instance_count++;
+  endfunction
+
+  task automatic fresh_block();
+    episode_profile();
+    core_reset(2);
+    run(8);
+  endtask
+
+  // Each micro-op of the list, transferred before the call, must issue once
+  // with the payload that rename sent, and nothing may be killed or rolled back
+  task automatic expect_clean_issues(int ops [$], int last_cycle, string name);
+    int instances [$];
+    int issues [$];
+    int kills_before = kills_seen;
+    int rollbacks_before = rollbacks_seen;
+    foreach (ops[i]) begin
+      instances.push_back(op_instance[ops[i]]);
+      issues.push_back(0);
+    end
+    while (cycle < last_cycle) begin
+      tick();
+      foreach (ops[i]) begin
+        int port = op_port[ops[i]];
+        if (issue_valid[port] === 1'b1 && int'(issue_payload[90*port+8 +: 24]) == instances[i]) begin
+          logic [89:0] sent = op_payload(ops[i], instances[i]);
+          issues[i]++;
+          expect_register(issue_payload[90*port +: 90] === sent,
+                          $sformatf("%s: port %0d issued bit 44 = %b, rename sent %b", name, port,
+                                    issue_payload[90*port + INJECT_BIT], sent[INJECT_BIT]));
+        end
+      end
+    end
+    foreach (ops[i])
+      expect_register(issues[i] == 1, $sformatf("%s: micro-op on port %0d issued %0d times, expected once",
+                                                name, op_port[ops[i]], issues[i]));
+    expect_register(kills_seen == kills_before && rollbacks_seen == rollbacks_before,
+                    $sformatf("%s: %0d kills and %0d rollbacks, expected none", name,
+                              kills_seen - kills_before, rollbacks_seen - rollbacks_before));
+    for (int limit = 0; limit < 60 && ops.size() > 0; limit++) begin
+      if (op_state[ops[0]] == OP_SURVIVED)
+        void'(ops.pop_front());
+      else
+        tick();
+    end
+  endtask
+
+  // After reset, WRITE address 13, then one micro-op two cycles later
+  task automatic write_address_13(logic [31:0] data);
+    int op, sent, written;
+    int ops [$];
+    int port = data[1];
+    string name = $sformatf("WRITE address 13 data %0d", data);
+    $display("BENCH registers: %s, micro-op on port %0d two cycles later, cycle %0d", name, port, cycle);
+    fresh_block();
+    send_packet_now(OP_WRITE, 4'd13, data);
+    written = cycle;
+    tick();
+    skip_to_rob_index(6);
+    op = make_op(port, NONE, NONE, 1, 0);
+    send_op(op, sent);
+    expect_register(sent == written + 2, $sformatf("%s setup: micro-op sent in cycle %0d, packet in %0d", name, sent, written));
+    ops.push_back(op);
+    expect_clean_issues(ops, sent + 20, name);
+    expect_read(REG_COUNT, 32'd0, name);
+    expect_read(REG_EVENTS, 32'd0, name);
+    expect_read(4'd13, 32'd0, name);
+  endtask
+
+  // Random data to every unlisted address, with one micro-op per port behind each write
+  task automatic write_unlisted_addresses();
+    logic [31:0] count = 32'd0;
+    $display("BENCH registers: random WRITE to addresses 8 to 15, cycle %0d", cycle);
+    fresh_block();
+    for (int address = 8; address <= 15; address++) begin
+      int ops [$];
+      int sent;
+      logic [31:0] data = $urandom;
+      string name = $sformatf("WRITE address %0d data %h", address, data);
+      $display("BENCH registers: %s", name);
+      send_packet_now(OP_WRITE, 4'(address), data);
+      tick();
+      for (int port = 0; port < 2; port++) begin
+        ops.push_back(make_op(port, NONE, NONE, 1, 0));
+        send_op(ops[port], sent);
+      end
+      expect_clean_issues(ops, sent + 20, name);
+      expect_read(4'(address), 32'd0, name);
+      read_value(REG_COUNT, name, count);
+      expect_register(count == 32'd0, $sformatf("%s: COUNT reads %0d, expected 0", name, count));
+    end
+
+    // Every listed register keeps its reset value
+    expect_read(REG_THRESHOLD, 32'd8, "registers after the unlisted writes");
+    expect_read(REG_DECAY, 32'd1024, "registers after the unlisted writes");
+    expect_read(REG_MASK_LOW, 32'd0, "registers after the unlisted writes");
+    expect_read(REG_MASK_HIGH, 32'd0, "registers after the unlisted writes");
+    expect_read(REG_FAULT, 32'd0, "registers after the unlisted writes");
+    expect_read(REG_INJECT, 32'd0, "registers after the unlisted writes");
+    expect_read(REG_EVENTS, 32'd0, "registers after the unlisted writes");
+  endtask
+
+  // An INJECT with the payload target still kills, then rolls back
+  task automatic inject_payload_target();
+    $display("BENCH registers: INJECT with the payload target, cycle %0d", cycle);
+    fresh_block();
+    write_register(REG_DECAY, 32'd0);
+    wait_packets();
+    for (int copy = 0; copy < 2; copy++)
+      for (int port = 0; port < 2; port++) begin
+        int op, sent, killed_in, rolled_back_in;
+        string name = $sformatf("INJECT payload target copy %0d port %0d", copy, port);
+        $display("BENCH registers: %s", name);
+        episode_profile();
+        inject_payload(copy, port);
+        wait_packets();
+        run(2);
+        op = make_op(port, NONE, NONE, 1, 0);
+        send_op(op, sent);
+        killed_in = NONE;
+        rolled_back_in = NONE;
+        for (int limit = 0; limit < 60 && op_state[op] != OP_SURVIVED; limit++) begin
+          tick();
+          if (rob_kill === 1'b1 && killed_in == NONE)
+            killed_in = cycle;
+          if (rob_rollback === 1'b1 && rolled_back_in == NONE)
+            rolled_back_in = cycle;
+        end
+        expect_register(killed_in == sent + 7,
+                        $sformatf("%s: rob_kill in cycle %0d, expected %0d", name, killed_in, sent + 7));
+        expect_register(rolled_back_in == sent + 13,
+                        $sformatf("%s: rob_rollback in cycle %0d, expected %0d", name, rolled_back_in, sent + 13));
+        expect_register(op_state[op] == OP_SURVIVED, $sformatf("%s: micro-op did not survive after the RESTART", name));
+        expect_read(REG_COUNT, 32'(4 * copy + 2 * port + 2), name);
+      end
+    write_register(REG_DECAY, 32'd1024);
+    wait_packets();
+  endtask
+
+  // Tag injection once into one micro-op, timed so that rob_kill comes in cycle at
+  task automatic injected_kill(int at, int copy, int port, string name);
+    int op;
+    run_before(at - 9);
+    inject(copy, port, 0);
+    tick();
+    expect_packet_taken(at - 9, name);
+    tick();
+    op = make_op(port, NONE, NONE, 1, 0);
+    pending_ops.push_back(op);
+    tick();
+    expect_op_taken(op, at - 7, name);
+    while (cycle < at)
+      tick();
+    expect_register(rob_kill === 1'b1, $sformatf("%s: no rob_kill in cycle %0d", name, at));
+  endtask
+
+  task automatic expect_report(logic flag, string name);
+    expect_register(fault_report_flag === flag,
+                    $sformatf("%s: fault_report_flag is %b, expected %b", name, fault_report_flag, flag));
+  endtask
+
+  // Saturate the count, clear the flag, and raise it again from 255
+  task automatic saturated_count();
+    int start_kills, cleared, kill, rise;
+    realtime flag_time;
+    real latency;
+    logic [31:0] events;
+    string name = "saturated count";
+    $display("BENCH registers: 260 kills with THRESHOLD 8 and DECAY 0, cycle %0d", cycle);
+    fresh_block();
+    write_register(REG_THRESHOLD, 32'd8);
+    write_register(REG_DECAY, 32'd0);
+    wait_packets();
+    start_kills = kills_seen;
+    for (int i = 0; i < 260; i++) begin
+      injected_kill(cycle + 10, i % 2, (i / 2) % 2, $sformatf("%s, kill %0d", name, i + 1));
+      if (i % 64 == 63)
+        $display("BENCH registers: %0d kills in cycle %0d", i + 1, cycle);
+    end
+    run(12);
+    expect_read(REG_COUNT, 32'd255, name);
+    expect_read(REG_FAULT, 32'h5, name);
+    read_value(REG_EVENTS, name, events);
+    expect_register(events[15:0] == 16'd260 && kills_seen - start_kills == 260,
+                    $sformatf("%s: EVENTS reads %0d kills, %0d were shown, expected 260", name, events[15:0],
+                              kills_seen - start_kills));
+
+    // Clear, then one kill 30 cycles later raises the flag in the next cycle
+    $display("BENCH registers: clear at count 255, then a new kill, cycle %0d", cycle);
+    name = "kill after the clear at 255";
+    send_packet_now(OP_WRITE, REG_FAULT, 32'd1);
+    cleared = cycle;
+    expect_read(REG_FAULT, 32'd0, "clear at 255");
+    kill = cleared + 30;
+    run_before(kill - 9);
+    inject(0, 0, 0);
+    tick();
+    expect_packet_taken(kill - 9, name);
+    tick();
+    begin
+      int op = make_op(0, NONE, NONE, 1, 0);
+      pending_ops.push_back(op);
+      tick();
+      expect_op_taken(op, kill - 7, name);
+    end
+    run_before(kill - 1);
+    read_register(REG_FAULT);
+    tick();
+    expect_packet_taken(kill - 1, name);
+    read_register(REG_FAULT);
+    tick();
+    expect_packet_taken(kill, name);
+    expect_register(rob_kill === 1'b1, $sformatf("%s: no rob_kill in cycle %0d", name, kill));
+    tick();
+    flag_time = $realtime - period_ns / 2.0;
+    expect_register(dispatch_status_valid === 1'b1 && dispatch_status_data === 32'd0,
+                    $sformatf("%s: FAULT reads %h in cycle K = %0d, expected 0", name, dispatch_status_data, kill));
+    tick();
+    expect_register(dispatch_status_valid === 1'b1 && dispatch_status_data === 32'h5,
+                    $sformatf("%s: FAULT reads %h in cycle K+1, expected 5", name, dispatch_status_data));
+    for (int limit = 0; limit < 25 && report_rise_time <= flag_time; limit++)
+      tick();
+    latency = (report_rise_time - flag_time) / 5.0;
+    if (report_rise_time > flag_time)
+      $display("BENCH registers: fault_report_flag rose %0.2f fault_clk cycles after the core's flag", latency);
+    expect_register(report_rise_time > flag_time && latency >= 2.0 && latency <= 4.0,
+                    $sformatf("%s: fault_report_flag did not rise 2 to 4 fault_clk cycles after cycle K+1", name));
+
+    // Four more kills while the flag is set
+    for (int i = 1; i <= 4; i++)
+      injected_kill(kill + 40 * i, i % 2, 0, $sformatf("%s, kill %0d with the flag set", name, i));
+    run(12);
+    expect_read(REG_FAULT, 32'h5, name);
+    expect_read(REG_COUNT, 32'd255, name);
+    expect_report(1'b1, name);
+
+    // A clear held by the level is cancelled by a kill at 255
+    $display("BENCH registers: clear held at count 255, then a new kill, cycle %0d", cycle);
+    name = "held clear at 255";
+    write_register(REG_FAULT, 32'd1);
+    wait_packets();
+    run(30);
+    expect_read(REG_FAULT, 32'd0, name);
+    kill = cycle + 20;
+    injected_kill(kill, 0, 0, name);
+    rise = kill + 1;
+    read_register(REG_FAULT);
+    tick();
+    expect_packet_taken(rise, name);
+    run(2);
+    expect_register(dispatch_status_valid === 1'b1 && dispatch_status_data === 32'h5,
+                    $sformatf("%s: FAULT reads %h in cycle t0+1, expected 5", name, dispatch_status_data));
+    run_before(rise + 3);
+    inject(1, 1, 0);
+    tick();
+    expect_packet_taken(rise + 3, name);
+    write_register(REG_FAULT, 32'd1);
+    tick();
+    expect_packet_taken(rise + 4, name);
+    begin
+      int op = make_op(1, NONE, NONE, 1, 0);
+      pending_ops.push_back(op);
+      tick();
+      expect_op_taken(op, rise + 5, name);
+    end
+    while (cycle < rise + 12)
+      tick();
+    expect_register(rob_kill === 1'b1, $sformatf("%s: no rob_kill in cycle t0+12 = %0d", name, rise + 12));
+    run_before(rise + 24);
+    read_register(REG_FAULT);
+    tick();
+    expect_packet_taken(rise + 24, name);
+    tick();
+    tick();
+    expect_register(dispatch_status_valid === 1'b1 && dispatch_status_data === 32'h5,
+                    $sformatf("%s: FAULT reads %h in cycle t0+25, expected 5", name, dispatch_status_data));
+    run_before(rise + 40);
+    expect_read(REG_FAULT, 32'h5, name);
+    expect_report(1'b1, name);
+
+    // With THRESHOLD 255 no kill at 255 raises the flag
+    $display("BENCH registers: THRESHOLD 255 at count 255, cycle %0d", cycle);
+    name = "THRESHOLD 255 at 255";
+    write_register(REG_FAULT, 32'd1);
+    write_register(REG_THRESHOLD, 32'd255);
+    wait_packets();
+    run(30);
+    for (int i = 0; i < 4; i++)
+      injected_kill(cycle + 10, i % 2, i / 2, $sformatf("%s, kill %0d", name, i + 1));
+    run(4);
+    expect_read(REG_FAULT, 32'd0, name);
+    expect_read(REG_COUNT, 32'd255, name);
+    run(30);
+    expect_report(1'b0, name);
+    write_register(REG_THRESHOLD, 32'd8);
+    write_register(REG_DECAY, 32'd1024);
+    wait_packets();
+  endtask
+
+  task automatic test_registers();
+    for (int data = 0; data < 4; data++)
+      write_address_13(data);
+    write_unlisted_addresses();
+    inject_payload_target();
+    saturated_count();
+    drain();
+    check_all_survived();
+    $display("BENCH registers: %0d checks missed in %0d cycles", register_misses.size(), cycle);
+    foreach (register_misses[i])
+      $display("BENCH registers: FAIL %s", register_misses[i]);
+  endtask
diff -ruN a/tests/unit/divergence_counter_tb.sv b/tests/unit/divergence_counter_tb.sv
--- a/tests/unit/divergence_counter_tb.sv
+++ b/tests/unit/divergence_counter_tb.sv
@@ -17,6 +17,9 @@
   int cycle;
   int passed;
   int failed;
+  int start;
+  bit kept;
+  bit pulsed;
 
   divergence_counter dut (
     .clk              (clk),
@@ -74,6 +77,14 @@
     divergence_cause = cause;
   endtask
 
+  task automatic saturate();
+    repeat (255) begin
+      diverge(4'b0001);
+      step();
+    end
+    check(count == 8'd255, "count saturated");
+  endtask
+
   initial begin
     $display("divergence_counter_tb: level timer and flag requests");
     restart(8'd0, 16'd0);
@@ -182,10 +193,86 @@
     end
     check(count == 8'd255, "count saturates at 255");
     check(!fault_flag, "threshold 255 never raises");
+    diverge(4'b0001);
+    step();
+    check(count == 8'd255 && !fault_flag, "saturated increment at threshold 255 raises nothing");
     threshold = 8'd254;
+    diverge(4'b0010);
+    step();
+    check(count == 8'd255 && fault_flag && fault_cause == 4'b0010,
+          "saturated increment above threshold 254 raises the flag");
+
+    // A decay tick cancels the divergence of its cycle, at 255 and at 254
+    $display("divergence_counter_tb: decay tick and divergence at the top of the count");
+    restart(8'd255, 16'd0);
+    saturate();
+    threshold = 8'd200;
+    start = cycle;
+    decay_write = 1'b1;
+    step();
+    decay = 16'd8;
+    run_to(start + 8);
     diverge(4'b0001);
     step();
-    check(!fault_flag, "saturated increment raises nothing");
+    check(count == 8'd255 && !fault_flag, "divergence in a decay tick cycle at 255 raises nothing");
+    run_to(start + 17);
+    check(count == 8'd254 && !fault_flag, "decay tick alone takes the count to 254");
+    run_to(start + 24);
+    diverge(4'b0001);
+    step();
+    check(count == 8'd254 && !fault_flag, "divergence in a decay tick cycle at 254 raises nothing");
+    run_to(start + 30);
+    check(!fault_flag, "no held raise after the cancelled divergences");
+
+    // Show that the same setup raises on a divergence between ticks
+    diverge(4'b0100);
+    step();
+    check(count == 8'd255 && fault_flag && fault_cause == 4'b0100, "divergence between ticks at 254 raises the flag");
+
+    // A raising divergence at 255 cancels a clear that waits for the level
+    $display("divergence_counter_tb: clear held at 255 and a new divergence");
+    restart(8'd255, 16'd0);
+    saturate();
+    threshold = 8'd254;
+    diverge(4'b0100);
+    step();
+    start = cycle;
+    check(fault_flag && fault_cause == 4'b0100, "flag rises at 255 with threshold 254");
+    run_to(start + 5);
+    fault_clear = 1'b1;
+    run_to(start + 12);
+    diverge(4'b1000);
+    run_to(start + 23);
+    check(fault_flag, "flag set until the end of its level");
+    run_to(start + 24);
+    kept = 1'b1;
+    while (cycle < start + 60) begin
+      if (!fault_flag || fault_cause != 4'b0100)
+        kept = 1'b0;
+      step();
+    end
+    check(kept, "divergence at 255 cancels the held clear, flag and cause stay");
+    check(count == 8'd255, "count stays at 255");
+
+    // A one-cycle reset in the cycle of a divergence at 255
+    $display("divergence_counter_tb: reset with a divergence at 255");
+    restart(8'd255, 16'd0);
+    saturate();
+    threshold = 8'd0;
+    run_to(cycle + 30);
+    rst_n = 1'b0;
+    diverge(4'b0010);
+    step();
+    rst_n = 1'b1;
+    start = cycle;
+    pulsed = 1'b0;
+    while (cycle < start + 60) begin
+      if (fault_flag)
+        pulsed = 1'b1;
+      step();
+    end
+    check(!pulsed && !fault_flag, "reset with a divergence at 255 leaves no flag and no pulse");
+    check(count == 8'd0, "reset clears the saturated count");
 
     $display("%0d passed, %0d failed", passed, failed);
     if (failed != 0) begin
