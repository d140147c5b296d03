diff --git a/design.json b/design.json
index 7c49825..c123e94 100644
--- a/design.json
+++ b/design.json
@@ -7,11 +7,13 @@
     "rtl/age_matrix.sv",
     "rtl/select_port.sv",
     "rtl/allocator.sv",
+    "rtl/payload_inject.sv",
     "rtl/entry_array.sv",
     "rtl/payload_store.sv",
     "rtl/issue_pipeline.sv",
     "rtl/issue_queue.sv",
     "rtl/lockstep_compare.sv",
+    "rtl/payload_compare.sv",
     "rtl/rollback_control.sv",
     "rtl/divergence_counter.sv",
     "rtl/config_registers.sv",
diff --git a/rtl/issue_pipeline.sv b/rtl/issue_pipeline.sv
index 3b3f13b..f4accc2 100644
--- a/rtl/issue_pipeline.sv
+++ b/rtl/issue_pipeline.sv
@@ -39,11 +39,23 @@ module issue_pipeline #(
   output logic [15:0]          issue_src2_tag,
   output logic [1:0]           issue_src2_valid,
   output logic [15:0]          issue_dest_tag,
-  output logic [1:0]           issue_dest_valid
+  output logic [1:0]           issue_dest_valid,
+  output logic [31:0]          payload_signature
 );
 
   localparam int BANK_ENTRIES = ENTRIES / 2;
 
+  // Fold a 45-bit payload half into 8 bits, bit j into bit j mod 8
+  function automatic logic [7:0] fold(input logic [44:0] half);
+    logic [7:0] folded;
+
+    folded = 8'd0;
+    for (int index = 0; index < 45; index++) begin
+      folded[index % 8] = folded[index % 8] ^ half[index];
+    end
+    return folded;
+  endfunction
+
   logic cancel;
   logic [1:0] inject_once_q;
 
@@ -178,7 +190,21 @@ module issue_pipeline #(
       issue_dest_tag <= issued_dest_tag;
       issue_dest_valid <= issued_dest_valid;
     end
+
+    // Sign the issued payload, G+3
+    for (genvar port = 0; port < 2; port++) begin : g_sign
+      for (genvar half = 0; half < 2; half++) begin : g_half
+        assign payload_signature[16*port + 8*half +: 8] = fold(issue_payload[90*port + 45*half +: 45]);
+      end
+    end
   end else begin : g_no_issue
+    // Sign the payload read, G+2
+    for (genvar port = 0; port < 2; port++) begin : g_sign
+      for (genvar half = 0; half < 2; half++) begin : g_half
+        assign payload_signature[16*port + 8*half +: 8] = fold(read_payload[port][45*half +: 45]);
+      end
+    end
+
     assign issue_valid = '0;
     assign issue_payload = '0;
     assign issue_src1_tag = '0;
diff --git a/rtl/issue_queue.sv b/rtl/issue_queue.sv
index 24ccdaf..457fa70 100644
--- a/rtl/issue_queue.sv
+++ b/rtl/issue_queue.sv
@@ -52,7 +52,8 @@ module issue_queue #(
   output logic [1:0]           issue_src2_valid,
   output logic [15:0]          issue_dest_tag,
   output logic [1:0]           issue_dest_valid,
-  output logic [ENTRIES-1:0]   mask
+  output logic [ENTRIES-1:0]   mask,
+  output logic [31:0]          payload_signature
 );
 
   localparam int STROBE_BITS = 9;
@@ -142,6 +143,35 @@ module issue_queue #(
           delayed_payload, delayed_load_tag, delayed_remote_tag, delayed_mask_data, delayed_inject_port,
           delayed_inject_stored} = data_out;
 
+  // Payload injection
+  // The INJECT register's target bit rides on the register data bus, which
+  // reaches the copy with the same delay as the write strobe.
+  localparam int INJECT_BIT = 44;
+
+  logic         tag_inject_valid;
+  logic [1:0]   lane_flip;
+  logic [179:0] stored_payload;
+
+  payload_inject u_payload_inject (
+    .clk              (clk),
+    .reset            (reset),
+    .inject_valid     (delayed_inject_valid),
+    .inject_payload   (delayed_mask_data[3]),
+    .inject_port      (delayed_inject_port),
+    .beat_transfer    (delayed_beat_transfer),
+    .beat_lane_valid  (delayed_lane_valid),
+    .beat_port        (delayed_port),
+    .tag_inject_valid (tag_inject_valid),
+    .lane_flip        (lane_flip)
+  );
+
+  always_comb begin
+    stored_payload = delayed_payload;
+    for (int lane = 0; lane < 2; lane++) begin
+      stored_payload[90*lane + INJECT_BIT] = delayed_payload[90*lane + INJECT_BIT] ^ lane_flip[lane];
+    end
+  end
+
   // Input register of the beat
   logic [1:0]   lane_port;
   logic [15:0]  lane_src1_tag;
@@ -165,7 +195,7 @@ module issue_queue #(
       lane_src2_ready <= delayed_src2_ready;
       lane_dest_tag <= delayed_dest_tag;
       lane_dest_valid <= delayed_dest_valid;
-      lane_payload <= delayed_payload;
+      lane_payload <= stored_payload;
     end
   end
 
@@ -236,7 +266,7 @@ module issue_queue #(
     .flush               (delayed_flush),
     .kill                (delayed_kill),
     .rollback            (delayed_rollback),
-    .inject_valid        (delayed_inject_valid),
+    .inject_valid        (tag_inject_valid),
     .inject_port         (delayed_inject_port),
     .inject_stored       (delayed_inject_stored),
     .grant               (grant),
@@ -329,7 +359,8 @@ module issue_queue #(
     .issue_src2_tag    (issue_src2_tag),
     .issue_src2_valid  (issue_src2_valid),
     .issue_dest_tag    (issue_dest_tag),
-    .issue_dest_valid  (issue_dest_valid)
+    .issue_dest_valid  (issue_dest_valid),
+    .payload_signature (payload_signature)
   );
 
 endmodule
diff --git a/rtl/kapuas_isq.sv b/rtl/kapuas_isq.sv
index f42c1d8..7ca2adc 100644
--- a/rtl/kapuas_isq.sv
+++ b/rtl/kapuas_isq.sv
@@ -171,6 +171,7 @@ module kapuas_isq #(
   logic [1:0]           primary_issued_dest_valid;
   logic [1:0]           primary_parity_error;
   logic [13:0]          primary_read_rob_index;
+  logic [31:0]          primary_signature;
 
   issue_queue #(
     .ENTRIES (ENTRIES),
@@ -224,7 +225,8 @@ module kapuas_isq #(
     .issue_src2_valid    (issue_src2_valid),
     .issue_dest_tag      (issue_dest_tag),
     .issue_dest_valid    (issue_dest_valid),
-    .mask                (primary_mask)
+    .mask                (primary_mask),
+    .payload_signature   (primary_signature)
   );
 
   // Checker copy, two cycles behind
@@ -239,6 +241,7 @@ module kapuas_isq #(
   logic [1:0]           checker_issued_dest_valid;
   logic [1:0]           checker_parity_error;
   logic [13:0]          checker_read_rob_index;
+  logic [31:0]          checker_signature;
   logic                 unused_checker_room_next;
   logic [1:0]           unused_checker_issue_valid;
   logic [179:0]         unused_checker_issue_payload;
@@ -302,7 +305,8 @@ module kapuas_isq #(
     .issue_src2_valid    (unused_checker_issue_src2_valid),
     .issue_dest_tag      (unused_checker_issue_dest_tag),
     .issue_dest_valid    (unused_checker_issue_dest_valid),
-    .mask                (unused_checker_mask)
+    .mask                (unused_checker_mask),
+    .payload_signature   (checker_signature)
   );
 
   // Compare and decisions
@@ -353,13 +357,34 @@ module kapuas_isq #(
     .primary_dest_tag          (primary_dest_tag)
   );
 
+  // Payload compare, G+4
+  logic       tags_or_payload_differ;
+  logic [6:0] compare_rob_index;
+
+  payload_compare u_payload_compare (
+    .clk                    (clk),
+    .rst_n                  (shared_rst_n),
+    .primary_signature      (primary_signature),
+    .primary_issued_valid   (primary_issued_valid),
+    .primary_parity_error   (primary_parity_error[0]),
+    .primary_issue_index    (issue_payload[6:0]),
+    .checker_signature      (checker_signature),
+    .checker_issued_valid   (checker_issued_valid),
+    .checker_parity_error   (checker_parity_error[0]),
+    .checker_read_rob_index (checker_read_rob_index[6:0]),
+    .tags_differ            (mismatch[1]),
+    .tags_rob_index         (mismatch_rob_index),
+    .tags_or_payload_differ (tags_or_payload_differ),
+    .rob_index              (compare_rob_index)
+  );
+
   rollback_control u_rollback_control (
     .clk                     (clk),
     .rst_n                   (shared_rst_n),
     .compare_valid           (compare_valid),
-    .mismatch                (mismatch),
+    .mismatch                ({mismatch[3:2], tags_or_payload_differ, mismatch[0]}),
     .failed_once             (failed_once),
-    .mismatch_rob_index      (mismatch_rob_index),
+    .mismatch_rob_index      (compare_rob_index),
     .primary_broadcast_valid (primary_broadcast_valid),
     .primary_dest_tag        (primary_dest_tag),
     .kill                    (rob_kill),
diff --git a/rtl/payload_compare.sv b/rtl/payload_compare.sv
new file mode 100644
index 0000000..383a9b3
--- /dev/null
+++ b/rtl/payload_compare.sv
@@ -0,0 +1,73 @@
+// Payload compare
+
+module payload_compare (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic [31:0] primary_signature,
+  input  logic [1:0]  primary_issued_valid,
+  input  logic        primary_parity_error,
+  input  logic [6:0]  primary_issue_index,
+  input  logic [31:0] checker_signature,
+  input  logic [1:0]  checker_issued_valid,
+  input  logic        checker_parity_error,
+  input  logic [6:0]  checker_read_rob_index,
+  input  logic        tags_differ,
+  input  logic [6:0]  tags_rob_index,
+  output logic        tags_or_payload_differ,
+  output logic [6:0]  rob_index
+);
+
+  logic [31:0] signature_record;
+  logic [1:0]  issued_valid_record_1;
+  logic [1:0]  issued_valid_record_2;
+  logic        parity_record_1;
+  logic        parity_record_2;
+  logic [6:0]  rob_index_record;
+  logic [1:0]  payload_differ;
+  logic        index_from_checker;
+
+  // Record the primary's grants, G+3 and G+4
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      issued_valid_record_1 <= 2'b00;
+      issued_valid_record_2 <= 2'b00;
+    end else begin
+      issued_valid_record_1 <= primary_issued_valid;
+      issued_valid_record_2 <= issued_valid_record_1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    parity_record_1 <= primary_parity_error;
+    parity_record_2 <= parity_record_1;
+  end
+
+  // Record the primary's signatures and port 0 index from its issue
+  // registers, G+4
+  always_ff @(posedge clk) begin
+    signature_record <= primary_signature;
+    rob_index_record <= primary_issue_index;
+  end
+
+  // Compare where both copies issued, G+4
+  for (genvar port = 0; port < 2; port++) begin : g_port
+    assign payload_differ[port] = issued_valid_record_2[port] && checker_issued_valid[port]
+                               && (signature_record[16*port +: 16] != checker_signature[16*port +: 16]);
+  end
+
+  assign tags_or_payload_differ = tags_differ || (payload_differ != 2'b00);
+
+  // Name port 0's index on a payload difference there, as read by a copy
+  // whose parity passed. Otherwise the tag compare's choice already names
+  // the lowest failing port.
+  assign index_from_checker = parity_record_2 && !checker_parity_error;
+
+  always_comb begin
+    if (payload_differ[0]) begin
+      rob_index = index_from_checker ? checker_read_rob_index : rob_index_record;
+    end else begin
+      rob_index = tags_rob_index;
+    end
+  end
+
+endmodule
diff --git a/rtl/payload_inject.sv b/rtl/payload_inject.sv
new file mode 100644
index 0000000..24ded3b
--- /dev/null
+++ b/rtl/payload_inject.sv
@@ -0,0 +1,48 @@
+// Payload injection of a copy
+
+module payload_inject (
+  input  logic       clk,
+  input  logic       reset,
+  input  logic       inject_valid,
+  input  logic       inject_payload,
+  input  logic       inject_port,
+  input  logic       beat_transfer,
+  input  logic [1:0] beat_lane_valid,
+  input  logic [1:0] beat_port,
+  output logic       tag_inject_valid,
+  output logic [1:0] lane_flip
+);
+
+  logic       armed;
+  logic       armed_port;
+  logic [1:0] bound;
+
+  // Pass tag injections on to the entries
+  assign tag_inject_valid = inject_valid & ~inject_payload;
+
+  // Pick the first lane of the next beat bound to the armed port
+  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
+    assign bound[lane] = beat_lane_valid[lane] & (beat_port[lane] == armed_port);
+  end
+
+  assign lane_flip[0] = armed & beat_transfer & bound[0];
+  assign lane_flip[1] = armed & beat_transfer & bound[1] & ~bound[0];
+
+  // Arm on an INJECT write with the payload target, disarm once fired
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      armed <= 1'b0;
+    end else if (inject_valid && inject_payload) begin
+      armed <= 1'b1;
+    end else if (lane_flip != 2'b00) begin
+      armed <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (inject_valid && inject_payload) begin
+      armed_port <= inject_port;
+    end
+  end
+
+endmodule
