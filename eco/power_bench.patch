diff -ruN a/tests/unit/payload_fault_tb.sv b/tests/unit/payload_fault_tb.sv
--- a/tests/unit/payload_fault_tb.sv
+++ b/tests/unit/payload_fault_tb.sv
@@ -30,6 +30,8 @@
   localparam int FAULT_WRITE_ROW = 2;
   localparam int FAULT_LOST_WRITE = 3;
   localparam int FAULT_BANK = 4;
+  localparam int FAULT_WRITE_REPLICA = 5;
+  localparam int FAULT_READ_GATE = 6;
 
   // Tags: the warm-up waits on WARM_TAG, a flushed micro-op on NEVER_TAG
   localparam logic [7:0] WARM_TAG = 8'd250;
@@ -150,6 +152,7 @@
   int          pin_fault [2][2][2][2];
   logic [4:0]  forced_row;
   logic [45:0] macro_rows [2][2][2][2][ROWS];
+  logic [45:0] macro_outputs [2][2][2][2];
 
   `define PAYLOAD_MACRO_FORCES(COPY, INDEX) \
     for (genvar bank = 0; bank < 2; bank++) begin : g_bank \
@@ -175,6 +178,8 @@
               macro_rows[INDEX][bank][half][port][row] = \
                 dut.COPY.u_payload_store.g_bank[bank].g_half[half].g_port[port].u_payload_ram.u_macro.memory[row]; \
             end \
+            macro_outputs[INDEX][bank][half][port] = \
+              dut.COPY.u_payload_store.g_bank[bank].g_half[half].g_port[port].u_payload_ram.u_macro.rdata_out; \
           end \
         end \
       end \
@@ -188,6 +193,10 @@
     `PAYLOAD_MACRO_FORCES(u_checker, 1)
   end
 
+  // Forces on the macro clock gates. They stand in a module of their own,
+  // so that the bench also compiles on RTL without the gates.
+  payload_gate_forces u_gate_forces ();
+
   // Force the read bank of one copy (issue_pipeline.read_bank, cycle G+1),
   // which drives the macros' read enables and read_bank_q
   logic [1:0] forced_bank;
@@ -296,8 +305,9 @@
     return op;
   endfunction
 
-  // Draw a payload whose half signatures differ from every stored row of
-  // both copies, so that a wrong or stale row can never alias the right one
+  // Draw a payload whose half signatures differ from every stored row and
+  // every macro's last read data in both copies, so that a wrong, stale or
+  // held row can never alias the right one
   function automatic void choose_payload(int op, int rob);
     bit clash;
     for (int attempt = 0; attempt < 1000; attempt++) begin
@@ -308,18 +318,23 @@
       for (int copy = 0; copy < 2; copy++)
         for (int bank = 0; bank < 2; bank++)
           for (int half = 0; half < 2; half++)
-            for (int port = 0; port < 2; port++)
+            for (int port = 0; port < 2; port++) begin
+              logic [45:0] held;
               for (int row = 0; row < ROWS; row++) begin
                 logic [45:0] stored;
                 stored = macro_rows[copy][bank][half][port][row];
                 if (fold(stored[44:0]) == fold(op_payload[op][45*half +: 45])) clash = 1'b1;
               end
+              held = macro_outputs[copy][bank][half][port];
+              if (fold(held[44:0]) == fold(op_payload[op][45*half +: 45])) clash = 1'b1;
+            end
       if (!clash) return;
     end
     fail($sformatf("no payload for op %0d avoids every stored signature", op));
   endfunction
 
-  // Pick a ROB index that no stored row carries
+  // Pick a ROB index that no stored row and no macro's last read data
+  // carries
   function automatic int free_rob();
     for (int attempt = 0; attempt < 1000; attempt++) begin
       int rob;
@@ -330,8 +345,10 @@
         for (int bank = 0; bank < 2; bank++)
           for (int half = 0; half < 2; half++)
             for (int port = 0; port < 2; port++)
-              for (int row = 0; row < ROWS; row++)
+              for (int row = 0; row < ROWS; row++) begin
                 if (macro_rows[copy][bank][half][port][row][6:0] == 7'(rob)) used = 1'b1;
+                if (macro_outputs[copy][bank][half][port][6:0] == 7'(rob)) used = 1'b1;
+              end
       if (!used) return rob;
     end
     return 0;
@@ -470,12 +487,13 @@
         for (int port = 0; port < 2; port++)
           pin_fault[fault_copy][bank_index][fault_half][port] = FAULT_NONE;
       release_read_bank();
+      u_gate_forces.release_gates();
       forced_now = 1'b0;
     end
     if (!fault_armed || fault_kind == FAULT_NONE || (fault_times > 0 && faults_applied >= fault_times)) return;
 
     hit = 1'b0;
-    if (fault_kind == FAULT_READ_ROW || fault_kind == FAULT_BANK) begin
+    if (fault_kind == FAULT_READ_ROW || fault_kind == FAULT_BANK || fault_kind == FAULT_READ_GATE) begin
       enable = read_enable(fault_copy);
       bank = read_bank(fault_copy);
       row = read_row(fault_copy);
@@ -508,6 +526,15 @@
       FAULT_BANK: begin
         force_read_bank(fault_copy, bank ^ (2'b01 << fault_port));
       end
+      // Enables of both write gates of bank 0 with the port select
+      // inverted, in the write cycle
+      FAULT_WRITE_REPLICA: begin
+        u_gate_forces.swap_write_gates(fault_copy);
+      end
+      // Enable of the port's read gate of bank 0 held at 0 in G+1
+      FAULT_READ_GATE: begin
+        u_gate_forces.close_read_gate(fault_copy, fault_port);
+      end
       default: ;
     endcase
   endtask
@@ -671,20 +698,33 @@
     int row;
     bit rollback_expected;
     bit index_wrong;
+    bit gate_fault;
     kind_name = kind == FAULT_READ_ROW ? "wrong read row" :
                 kind == FAULT_WRITE_ROW ? "wrong write row" :
-                kind == FAULT_LOST_WRITE ? "lost write" : "wrong bank";
+                kind == FAULT_LOST_WRITE ? "lost write" :
+                kind == FAULT_BANK ? "wrong bank" :
+                kind == FAULT_WRITE_REPLICA ? "wrong write replica" : "closed read gate";
     duration = times == 0 ? "stuck" : times == 1 ? "once" : "twice";
     row = (5 * (passed + failed)) % ROWS;
-    name = $sformatf("%s %s, copy %s half %0d port %0d row %0d", duration, kind_name,
-                     copy == 0 ? "primary" : "checker", half, port, row);
+
+    // A clock gate serves both halves of its replica, so its cases name no half
+    gate_fault = kind == FAULT_WRITE_REPLICA || kind == FAULT_READ_GATE;
+    if (gate_fault) begin
+      name = $sformatf("%s %s, copy %s port %0d row %0d", duration, kind_name,
+                       copy == 0 ? "primary" : "checker", port, row);
+    end else begin
+      name = $sformatf("%s %s, copy %s half %0d port %0d row %0d", duration, kind_name,
+                       copy == 0 ? "primary" : "checker", half, port, row);
+    end
     $display("payload_fault: case %s", name);
     start_case(row, times == 0 ? 8'd3 : 8'd0);
 
-    // A wrong read row or bank is right again at the reissue; a wrong write
-    // row or a lost write leaves the stale row for every grant of the entry
-    rollback_expected = times != 1 || kind == FAULT_WRITE_ROW || kind == FAULT_LOST_WRITE;
-    index_wrong = copy == 0 && (half == 0 || kind == FAULT_BANK);
+    // A wrong read row or bank, or a closed read gate, is right again at the
+    // reissue; a wrong write row or replica, or a lost write, leaves the
+    // stale row for every grant of the entry
+    rollback_expected = times != 1 || kind == FAULT_WRITE_ROW || kind == FAULT_LOST_WRITE
+                        || kind == FAULT_WRITE_REPLICA;
+    index_wrong = copy == 0 && (half == 0 || kind == FAULT_BANK || gate_fault);
 
     fault_kind = kind;
     fault_copy = copy;
@@ -769,35 +809,44 @@
   endtask
 
   // Write every row of every macro once: fill the queue behind WARM_TAG,
-  // then wake it
+  // then wake it. A dispatch writes only the replica of its micro-op's
+  // bound port, so the queue is filled twice, the second time with the
+  // ports of each beat swapped.
   task automatic warm_up();
-    int ops [$];
     $display("payload_fault: writing every row of both copies");
     rst_n = 1'b0;
     run(2);
     rst_n = 1'b1;
     run(3);
-    for (int beat = 0; beat < ROWS; beat++) begin
-      int first;
-      int second;
-      first = new_op(beat % 2, 1'b1);
-      second = new_op(1 - beat % 2, 1'b1);
-      op_source[first] = WARM_TAG;
-      op_source[second] = WARM_TAG;
-      ops.push_back(first);
-      ops.push_back(second);
-      queue_ops(first, second);
-    end
-    wait_beats();
-    run(4);
-    remote_tag = WARM_TAG;
-    remote_due = cycle + 1;
-    for (int limit = 0; limit < 200 && ops.size() > 0; limit++) begin
-      step();
-      while (ops.size() > 0 && op_survived[ops[0]]) void'(ops.pop_front());
+    for (int fill = 0; fill < 2; fill++) begin
+      int ops [$];
+
+      // Fill the queue behind WARM_TAG
+      $display("payload_fault: fill %0d of 2", fill + 1);
+      for (int beat = 0; beat < ROWS; beat++) begin
+        int first;
+        int second;
+        first = new_op((beat + fill) % 2, 1'b1);
+        second = new_op(1 - (beat + fill) % 2, 1'b1);
+        op_source[first] = WARM_TAG;
+        op_source[second] = WARM_TAG;
+        ops.push_back(first);
+        ops.push_back(second);
+        queue_ops(first, second);
+      end
+      wait_beats();
+      run(4);
+
+      // Wake every micro-op and wait until all have survived
+      remote_tag = WARM_TAG;
+      remote_due = cycle + 1;
+      for (int limit = 0; limit < 200 && ops.size() > 0; limit++) begin
+        step();
+        while (ops.size() > 0 && op_survived[ops[0]]) void'(ops.pop_front());
+      end
+      if (ops.size() > 0) fail($sformatf("%0d warm-up micro-ops did not survive", ops.size()));
+      run(8);
     end
-    if (ops.size() > 0) fail($sformatf("%0d warm-up micro-ops did not survive", ops.size()));
-    run(8);
     for (int copy = 0; copy < 2; copy++)
       for (int bank = 0; bank < 2; bank++)
         for (int half = 0; half < 2; half++)
@@ -851,6 +900,13 @@
       for (int half = 0; half < 2; half++)
         flush_case(copy, half);
 
+    // Cases g and h, on the macro clock gates, in each copy and on each port
+    for (int times = 1; times >= 0; times--)
+      for (int kind = FAULT_WRITE_REPLICA; kind <= FAULT_READ_GATE; kind++)
+        for (int copy = 0; copy < 2; copy++)
+          for (int port = 0; port < 2; port++)
+            fault_case(kind, copy, 0, port, times);
+
     $display("payload_fault: %0d cycles", cycle);
     $display("%0d passed, %0d failed", passed, failed);
     if (failed == 0) begin
diff -ruN a/tests/unit/payload_gate_forces.sv b/tests/unit/payload_gate_forces.sv
--- a/tests/unit/payload_gate_forces.sv
+++ b/tests/unit/payload_gate_forces.sv
@@ -0,0 +1,44 @@
+// Payload macro clock gate forces
+
+module payload_gate_forces;
+
+  logic [1:0] swapped_write;
+
+  // Give each write gate of bank 0 the other port's enable, so that the
+  // bound port's replica stays shut and the other one opens
+  task automatic swap_write_gates(int copy);
+    if (copy == 0) begin
+      swapped_write[0] = payload_fault_tb.dut.u_primary.u_payload_store.port_write[0][1];
+      swapped_write[1] = payload_fault_tb.dut.u_primary.u_payload_store.port_write[0][0];
+      force payload_fault_tb.dut.u_primary.u_payload_store.g_bank[0].g_clock[0].u_write_gate.enable = swapped_write[0];
+      force payload_fault_tb.dut.u_primary.u_payload_store.g_bank[0].g_clock[1].u_write_gate.enable = swapped_write[1];
+    end else begin
+      swapped_write[0] = payload_fault_tb.dut.u_checker.u_payload_store.port_write[0][1];
+      swapped_write[1] = payload_fault_tb.dut.u_checker.u_payload_store.port_write[0][0];
+      force payload_fault_tb.dut.u_checker.u_payload_store.g_bank[0].g_clock[0].u_write_gate.enable = swapped_write[0];
+      force payload_fault_tb.dut.u_checker.u_payload_store.g_bank[0].g_clock[1].u_write_gate.enable = swapped_write[1];
+    end
+  endtask
+
+  // Hold the port's read gate of bank 0 shut
+  task automatic close_read_gate(int copy, int port);
+    case ({copy[0], port[0]})
+      2'b00: force payload_fault_tb.dut.u_primary.u_payload_store.g_bank[0].g_clock[0].u_read_gate.enable = 1'b0;
+      2'b01: force payload_fault_tb.dut.u_primary.u_payload_store.g_bank[0].g_clock[1].u_read_gate.enable = 1'b0;
+      2'b10: force payload_fault_tb.dut.u_checker.u_payload_store.g_bank[0].g_clock[0].u_read_gate.enable = 1'b0;
+      default: force payload_fault_tb.dut.u_checker.u_payload_store.g_bank[0].g_clock[1].u_read_gate.enable = 1'b0;
+    endcase
+  endtask
+
+  task automatic release_gates();
+    release payload_fault_tb.dut.u_primary.u_payload_store.g_bank[0].g_clock[0].u_write_gate.enable;
+    release payload_fault_tb.dut.u_primary.u_payload_store.g_bank[0].g_clock[1].u_write_gate.enable;
+    release payload_fault_tb.dut.u_checker.u_payload_store.g_bank[0].g_clock[0].u_write_gate.enable;
+    release payload_fault_tb.dut.u_checker.u_payload_store.g_bank[0].g_clock[1].u_write_gate.enable;
+    release payload_fault_tb.dut.u_primary.u_payload_store.g_bank[0].g_clock[0].u_read_gate.enable;
+    release payload_fault_tb.dut.u_primary.u_payload_store.g_bank[0].g_clock[1].u_read_gate.enable;
+    release payload_fault_tb.dut.u_checker.u_payload_store.g_bank[0].g_clock[0].u_read_gate.enable;
+    release payload_fault_tb.dut.u_checker.u_payload_store.g_bank[0].g_clock[1].u_read_gate.enable;
+  endtask
+
+endmodule
diff -ruN a/tb/kapuas_isq_tb.sv b/tb/kapuas_isq_tb.sv
--- a/tb/kapuas_isq_tb.sv
+++ b/tb/kapuas_isq_tb.sv
@@ -425,10 +425,15 @@
 
   // A tag that never appeared returns as soon as its producer is cancelled. A
   // flush cancels the micro-ops in flight only flush_tag_hold cycles later.
+  // A tag stays taken while the remote bus still holds a return of it, because
+  // a backlog there can delay an echo past the tag's reuse window.
   function automatic void release_tags();
+    bit remote_held [256] = '{default: 1'b0};
+    foreach (remote_queue[i])
+      remote_held[remote_queue[i].tag[7:0]] = 1'b1;
     for (int t = 0; t < 256; t++) begin
       int p = tag_producer[t];
-      if (p == NONE || producer_refs[p] != 0)
+      if (p == NONE || producer_refs[p] != 0 || remote_held[t])
         continue;
       if (producer_appear[p] != NONE) begin
         if (cycle > producer_last_event[p] + TAG_REUSE_CYCLES && cycle >= producer_retire[p])
