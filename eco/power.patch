diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -2,6 +2,7 @@
   "top": "kapuas_isq",
   "files": [
     "rtl/clock_gate.sv",
+    "rtl/macro_clock_gate.sv",
     "rtl/payload_ram.sv",
     "rtl/synchronizer.sv",
     "rtl/age_matrix.sv",
diff -ruN a/rtl/issue_queue.sv b/rtl/issue_queue.sv
--- a/rtl/issue_queue.sv
+++ b/rtl/issue_queue.sv
@@ -307,7 +307,9 @@
 
   payload_store u_payload_store (
     .clk          (clk),
+    .scan_enable  (scan_enable),
     .lane_payload (lane_payload),
+    .lane_port    (lane_port),
     .bank_write   (bank_write),
     .bank_lane    (bank_lane),
     .bank_row     (bank_row),
diff -ruN a/rtl/macro_clock_gate.sv b/rtl/macro_clock_gate.sv
--- a/rtl/macro_clock_gate.sv
+++ b/rtl/macro_clock_gate.sv
@@ -0,0 +1,23 @@
+// Payload macro clock gate wrapper
+//
+// One gate drives the clock pins of the two halves of a port's bank, about
+// 50 fF with their wire, so the wrapper takes the library's strongest gate.
+// The layout gives it the clock tree's threshold voltage, in which it takes
+// about 41 ps into that load at the slow corner with 53 ps of slew, close
+// to the 37 ps of the tree's BUFx12f.
+
+module macro_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic scan_enable,
+  output logic gated_clk
+);
+
+  ICGx8DC_ASAP7_75t_R u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (scan_enable),
+    .GCLK (gated_clk)
+  );
+
+endmodule
diff -ruN a/rtl/payload_ram.sv b/rtl/payload_ram.sv
--- a/rtl/payload_ram.sv
+++ b/rtl/payload_ram.sv
@@ -1,7 +1,8 @@
 // Payload macro wrapper
 
 module payload_ram (
-  input  logic        clk,
+  input  logic        write_clk,
+  input  logic        read_clk,
   input  logic        write_enable,
   input  logic [4:0]  write_address,
   input  logic [45:0] write_data,
@@ -18,8 +19,8 @@
     .waddr_in  (write_address),
     .wen_in    (write_enable),
     .wmask_in  ({46{1'b1}}),
-    .rclk      (clk),
-    .wclk      (clk)
+    .rclk      (read_clk),
+    .wclk      (write_clk)
   );
 
 endmodule
diff -ruN a/rtl/payload_store.sv b/rtl/payload_store.sv
--- a/rtl/payload_store.sv
+++ b/rtl/payload_store.sv
@@ -2,7 +2,9 @@
 
 module payload_store (
   input  logic         clk,
+  input  logic         scan_enable,
   input  logic [179:0] lane_payload,
+  input  logic [1:0]   lane_port,
   input  logic [1:0]   bank_write,
   input  logic [1:0]   bank_lane,
   input  logic [9:0]   bank_row,
@@ -15,6 +17,7 @@
   logic [1:0][1:0][45:0]      write_data;
   logic [1:0][1:0][1:0][45:0] macro_data;
   logic [1:0][1:0]            lane_parity;
+  logic [1:0]                 bank_port;
 
   // Form the even parity of each lane's halves ahead of the bank select,
   // which arrives late from the allocator
@@ -24,8 +27,38 @@
     end
   end
 
-  // Write both halves of a bank in both port replicas
+  // Write both halves of a bank into the replica of the micro-op's bound
+  // port only. A port grants only the entries bound to it, so the other
+  // port's replica of that row is never read.
+  logic [1:0][1:0] port_write;
+  logic [1:0][1:0] port_read;
+  logic [1:0][1:0] write_clk;
+  logic [1:0][1:0] read_clk;
+
   for (genvar bank = 0; bank < 2; bank++) begin : g_bank
+    assign bank_port[bank] = lane_port[bank_lane[bank]];
+
+    // Each port's replica of the bank clocks its writes and its reads
+    // through gates of its own, which both halves share
+    for (genvar port = 0; port < 2; port++) begin : g_clock
+      assign port_write[bank][port] = bank_write[bank] & (bank_port[bank] == 1'(port));
+      assign port_read[bank][port] = read_enable[port] & (read_bank[port] == 1'(bank));
+
+      macro_clock_gate u_write_gate (
+        .clk         (clk),
+        .enable      (port_write[bank][port]),
+        .scan_enable (scan_enable),
+        .gated_clk   (write_clk[bank][port])
+      );
+
+      macro_clock_gate u_read_gate (
+        .clk         (clk),
+        .enable      (port_read[bank][port]),
+        .scan_enable (scan_enable),
+        .gated_clk   (read_clk[bank][port])
+      );
+    end
+
     for (genvar half = 0; half < 2; half++) begin : g_half
       logic [44:0] payload_half;
 
@@ -34,11 +67,12 @@
 
       for (genvar port = 0; port < 2; port++) begin : g_port
         payload_ram u_payload_ram (
-          .clk           (clk),
-          .write_enable  (bank_write[bank]),
+          .write_clk     (write_clk[bank][port]),
+          .read_clk      (read_clk[bank][port]),
+          .write_enable  (port_write[bank][port]),
           .write_address (bank_row[5*bank +: 5]),
           .write_data    (write_data[bank][half]),
-          .read_enable   (read_enable[port] & (read_bank[port] == 1'(bank))),
+          .read_enable   (port_read[bank][port]),
           .read_address  (read_row[5*port +: 5]),
           .read_data     (macro_data[port][bank][half])
         );
