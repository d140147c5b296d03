diff --git a/design.json b/design.json
index 7c49825..b17b770 100644
--- a/design.json
+++ b/design.json
@@ -7,11 +7,14 @@
     "rtl/age_matrix.sv",
     "rtl/select_port.sv",
     "rtl/allocator.sv",
+    "rtl/payload_inject.sv",
     "rtl/entry_array.sv",
     "rtl/payload_store.sv",
+    "rtl/payload_signature.sv",
     "rtl/issue_pipeline.sv",
     "rtl/issue_queue.sv",
     "rtl/lockstep_compare.sv",
+    "rtl/payload_compare.sv",
     "rtl/rollback_control.sv",
     "rtl/divergence_counter.sv",
     "rtl/config_registers.sv",
diff --git a/rtl/config_registers.sv b/rtl/config_registers.sv
index 2f3d28f..114de67 100644
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -19,6 +19,8 @@ module config_registers #(
   output logic               inject_checker,
   output logic               inject_port,
   output logic               inject_stored,
+  output logic               inject_payload_primary,
+  output logic               inject_payload_checker,
   output logic [7:0]         threshold,
   output logic [15:0]        decay,
   output logic               decay_write,
@@ -47,6 +49,11 @@ module config_registers #(
   localparam logic [3:0] ADDRESS_COUNT = 4'd6;
   localparam logic [3:0] ADDRESS_EVENTS = 4'd7;
 
+  // An INJECT write with the payload target is held under an address of
+  // its own, so that it never reaches the tag injection
+  localparam logic [3:0] ADDRESS_INJECT_PAYLOAD = 4'd13;
+  localparam int INJECT_TARGET_BIT = 3;
+
   logic        packet_valid;
   logic [2:0]  opcode;
   logic [3:0]  address;
@@ -74,7 +81,11 @@ module config_registers #(
   always_ff @(posedge clk) begin
     if (packet_transfer) begin
       opcode <= packet_opcode;
-      address <= packet_address;
+      if (packet_opcode == OPCODE_WRITE && packet_address == ADDRESS_INJECT && packet_data[INJECT_TARGET_BIT]) begin
+        address <= ADDRESS_INJECT_PAYLOAD;
+      end else begin
+        address <= packet_address;
+      end
       data <= packet_data;
     end
   end
@@ -93,6 +104,8 @@ module config_registers #(
   assign inject_checker = inject_write && data[0];
   assign inject_port = data[1];
   assign inject_stored = data[2];
+  assign inject_payload_primary = register_write && (address == ADDRESS_INJECT_PAYLOAD) && !data[0];
+  assign inject_payload_checker = register_write && (address == ADDRESS_INJECT_PAYLOAD) && data[0];
 
   assign decay_write = register_write && (address == ADDRESS_DECAY);
   assign fault_clear = register_write && (address == ADDRESS_FAULT) && data[0];
diff --git a/rtl/issue_queue.sv b/rtl/issue_queue.sv
index 24ccdaf..e906e43 100644
--- a/rtl/issue_queue.sv
+++ b/rtl/issue_queue.sv
@@ -28,6 +28,7 @@ module issue_queue #(
   input  logic                 mask_write_high,
   input  logic [31:0]          mask_data,
   input  logic                 inject_valid,
+  input  logic                 inject_payload_valid,
   input  logic                 inject_port,
   input  logic                 inject_stored,
   input  logic                 kill,
@@ -52,7 +53,8 @@ module issue_queue #(
   output logic [1:0]           issue_src2_valid,
   output logic [15:0]          issue_dest_tag,
   output logic [1:0]           issue_dest_valid,
-  output logic [ENTRIES-1:0]   mask
+  output logic [ENTRIES-1:0]   mask,
+  output logic [31:0]          payload_signature
 );
 
   localparam int STROBE_BITS = 9;
@@ -142,6 +144,32 @@ module issue_queue #(
           delayed_payload, delayed_load_tag, delayed_remote_tag, delayed_mask_data, delayed_inject_port,
           delayed_inject_stored} = data_out;
 
+  // Payload injection
+  localparam int INJECT_BIT = 44;
+
+  logic [1:0]   lane_flip;
+  logic [179:0] stored_payload;
+
+  payload_inject #(
+    .LAG (LAG)
+  ) u_payload_inject (
+    .clk             (clk),
+    .reset           (reset),
+    .inject_valid    (inject_payload_valid),
+    .inject_port     (delayed_inject_port),
+    .beat_transfer   (delayed_beat_transfer),
+    .beat_lane_valid (delayed_lane_valid),
+    .beat_port       (delayed_port),
+    .lane_flip       (lane_flip)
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
@@ -165,7 +193,7 @@ module issue_queue #(
       lane_src2_ready <= delayed_src2_ready;
       lane_dest_tag <= delayed_dest_tag;
       lane_dest_valid <= delayed_dest_valid;
-      lane_payload <= delayed_payload;
+      lane_payload <= stored_payload;
     end
   end
 
@@ -332,4 +360,16 @@ module issue_queue #(
     .issue_dest_valid  (issue_dest_valid)
   );
 
+  // Payload signatures: the primary signs its issue registers (G+3), the
+  // checker, which has none, the payload it reads (G+2)
+  payload_signature #(
+    .ISSUE_REGISTERS (LAG == 0)
+  ) u_payload_signature (
+    .clk           (clk),
+    .read_bank     (read_bank),
+    .read_data     (read_data),
+    .issue_payload (issue_payload),
+    .signature     (payload_signature)
+  );
+
 endmodule
diff --git a/rtl/kapuas_isq.sv b/rtl/kapuas_isq.sv
index f42c1d8..603f355 100644
--- a/rtl/kapuas_isq.sv
+++ b/rtl/kapuas_isq.sv
@@ -115,6 +115,8 @@ module kapuas_isq #(
   logic               inject_checker;
   logic               inject_port;
   logic               inject_stored;
+  logic               inject_payload_primary;
+  logic               inject_payload_checker;
   logic [7:0]         threshold;
   logic [15:0]        decay;
   logic               decay_write;
@@ -145,6 +147,8 @@ module kapuas_isq #(
     .inject_checker      (inject_checker),
     .inject_port         (inject_port),
     .inject_stored       (inject_stored),
+    .inject_payload_primary (inject_payload_primary),
+    .inject_payload_checker (inject_payload_checker),
     .threshold           (threshold),
     .decay               (decay),
     .decay_write         (decay_write),
@@ -171,6 +175,7 @@ module kapuas_isq #(
   logic [1:0]           primary_issued_dest_valid;
   logic [1:0]           primary_parity_error;
   logic [13:0]          primary_read_rob_index;
+  logic [31:0]          primary_signature;
 
   issue_queue #(
     .ENTRIES (ENTRIES),
@@ -200,6 +205,7 @@ module kapuas_isq #(
     .mask_write_high     (mask_write_high),
     .mask_data           (mask_data),
     .inject_valid        (inject_primary),
+    .inject_payload_valid (inject_payload_primary),
     .inject_port         (inject_port),
     .inject_stored       (inject_stored),
     .kill                (rob_kill),
@@ -224,7 +230,8 @@ module kapuas_isq #(
     .issue_src2_valid    (issue_src2_valid),
     .issue_dest_tag      (issue_dest_tag),
     .issue_dest_valid    (issue_dest_valid),
-    .mask                (primary_mask)
+    .mask                (primary_mask),
+    .payload_signature   (primary_signature)
   );
 
   // Checker copy, two cycles behind
@@ -239,6 +246,7 @@ module kapuas_isq #(
   logic [1:0]           checker_issued_dest_valid;
   logic [1:0]           checker_parity_error;
   logic [13:0]          checker_read_rob_index;
+  logic [31:0]          checker_signature;
   logic                 unused_checker_room_next;
   logic [1:0]           unused_checker_issue_valid;
   logic [179:0]         unused_checker_issue_payload;
@@ -278,6 +286,7 @@ module kapuas_isq #(
     .mask_write_high     (mask_write_high),
     .mask_data           (mask_data),
     .inject_valid        (inject_checker),
+    .inject_payload_valid (inject_payload_checker),
     .inject_port         (inject_port),
     .inject_stored       (inject_stored),
     .kill                (rob_kill),
@@ -302,7 +311,8 @@ module kapuas_isq #(
     .issue_src2_valid    (unused_checker_issue_src2_valid),
     .issue_dest_tag      (unused_checker_issue_dest_tag),
     .issue_dest_valid    (unused_checker_issue_dest_valid),
-    .mask                (unused_checker_mask)
+    .mask                (unused_checker_mask),
+    .payload_signature   (checker_signature)
   );
 
   // Compare and decisions
@@ -353,13 +363,31 @@ module kapuas_isq #(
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
+    .primary_issue_index    ({issue_payload[96:90], issue_payload[6:0]}),
+    .checker_signature      (checker_signature),
+    .checker_issued_valid   (checker_issued_valid),
+    .tags_mismatch          (mismatch),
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
index 0000000..a45621a
--- /dev/null
+++ b/rtl/payload_compare.sv
@@ -0,0 +1,62 @@
+// Payload compare
+
+module payload_compare (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic [31:0] primary_signature,
+  input  logic [1:0]  primary_issued_valid,
+  input  logic [13:0] primary_issue_index,
+  input  logic [31:0] checker_signature,
+  input  logic [1:0]  checker_issued_valid,
+  input  logic [3:0]  tags_mismatch,
+  input  logic [6:0]  tags_rob_index,
+  output logic        tags_or_payload_differ,
+  output logic [6:0]  rob_index
+);
+
+  logic [31:0] signature_record;
+  logic [13:0] rob_index_record;
+  logic [1:0]  issued_valid_record_1;
+  logic [1:0]  issued_valid_record_2;
+  logic [1:0]  payload_differ;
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
+  // Record the primary's signatures and ROB indices from its issue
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
+  assign tags_or_payload_differ = tags_mismatch[1] || (payload_differ != 2'b00);
+
+  // Alongside any other failure the tag compare's index stands. A payload
+  // difference alone names the primary's index on the lowest port whose
+  // payload differs.
+  always_comb begin
+    if (tags_mismatch != 4'd0) begin
+      rob_index = tags_rob_index;
+    end else if (payload_differ[0]) begin
+      rob_index = rob_index_record[6:0];
+    end else begin
+      rob_index = rob_index_record[13:7];
+    end
+  end
+
+endmodule
diff --git a/rtl/payload_inject.sv b/rtl/payload_inject.sv
new file mode 100644
index 0000000..c3716db
--- /dev/null
+++ b/rtl/payload_inject.sv
@@ -0,0 +1,64 @@
+// Payload injection of a copy
+
+module payload_inject #(
+  parameter int LAG = 0
+) (
+  input  logic       clk,
+  input  logic       reset,
+  input  logic       inject_valid,
+  input  logic       inject_port,
+  input  logic       beat_transfer,
+  input  logic [1:0] beat_lane_valid,
+  input  logic [1:0] beat_port,
+  output logic [1:0] lane_flip
+);
+
+  logic       delayed_valid;
+  logic       armed;
+  logic       armed_port;
+  logic [1:0] bound;
+
+  // Delay the write strobe as the copy's other inputs. The port comes
+  // through the copy's own delay line.
+  if (LAG == 0) begin : g_direct
+    assign delayed_valid = inject_valid;
+  end else begin : g_lag
+    logic [LAG-1:0] valid_stage;
+
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        valid_stage <= '0;
+      end else begin
+        valid_stage <= {valid_stage[LAG-2:0], inject_valid};
+      end
+    end
+
+    assign delayed_valid = valid_stage[LAG-1];
+  end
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
+    end else if (delayed_valid) begin
+      armed <= 1'b1;
+    end else if (lane_flip != 2'b00) begin
+      armed <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (delayed_valid) begin
+      armed_port <= inject_port;
+    end
+  end
+
+endmodule
diff --git a/rtl/payload_signature.sv b/rtl/payload_signature.sv
new file mode 100644
index 0000000..21fa6dd
--- /dev/null
+++ b/rtl/payload_signature.sv
@@ -0,0 +1,55 @@
+// Payload signatures of a copy
+
+module payload_signature #(
+  parameter bit ISSUE_REGISTERS = 1
+) (
+  input  logic         clk,
+  input  logic [1:0]   read_bank,
+  input  logic [367:0] read_data,
+  input  logic [179:0] issue_payload,
+  output logic [31:0]  signature
+);
+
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
+  if (ISSUE_REGISTERS) begin : g_issue
+    // Sign the issued payload, G+3
+    for (genvar port = 0; port < 2; port++) begin : g_port
+      for (genvar half = 0; half < 2; half++) begin : g_half
+        assign signature[16*port + 8*half +: 8] = fold(issue_payload[90*port + 45*half +: 45]);
+      end
+    end
+  end else begin : g_read
+    // Sign the payload read, G+2: fold both banks and select the one read
+    logic [1:0] read_bank_q;
+
+    always_ff @(posedge clk) begin
+      read_bank_q <= read_bank;
+    end
+
+    for (genvar port = 0; port < 2; port++) begin : g_port
+      logic [1:0][91:0] bank_data;
+
+      assign bank_data = read_data[184*port +: 184];
+
+      for (genvar half = 0; half < 2; half++) begin : g_half
+        logic [7:0] bank_0_fold;
+        logic [7:0] bank_1_fold;
+
+        assign bank_0_fold = fold(bank_data[0][46*half +: 45]);
+        assign bank_1_fold = fold(bank_data[1][46*half +: 45]);
+        assign signature[16*port + 8*half +: 8] = read_bank_q[port] ? bank_1_fold : bank_0_fold;
+      end
+    end
+  end
+
+endmodule
