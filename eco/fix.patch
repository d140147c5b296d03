diff -ruN a/rtl/config_registers.sv b/rtl/config_registers.sv
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -50,7 +50,9 @@
   localparam logic [3:0] ADDRESS_EVENTS = 4'd7;
 
   // An INJECT write with the payload target is held under an address of
-  // its own, so that it never reaches the tag injection
+  // its own, so that it never reaches the tag injection. Every other packet
+  // naming 8 to 15 is stored as 10, 11, 14 or 15, so that none decodes as
+  // that internal address.
   localparam logic [3:0] ADDRESS_INJECT_PAYLOAD = 4'd13;
   localparam int INJECT_TARGET_BIT = 3;
 
@@ -84,7 +86,7 @@
       if (packet_opcode == OPCODE_WRITE && packet_address == ADDRESS_INJECT && packet_data[INJECT_TARGET_BIT]) begin
         address <= ADDRESS_INJECT_PAYLOAD;
       end else begin
-        address <= packet_address;
+        address <= {packet_address[3:2], packet_address[1] | packet_address[3], packet_address[0]};
       end
       data <= packet_data;
     end
diff -ruN a/rtl/divergence_counter.sv b/rtl/divergence_counter.sv
--- a/rtl/divergence_counter.sv
+++ b/rtl/divergence_counter.sv
@@ -62,8 +62,9 @@
     end
   end
 
-  // Raise on a real increment across the threshold
-  assign raise_request = (count_next > threshold) && (count_next > count);
+  // Raise on a divergence that no decay tick cancels and that leaves the
+  // count above the threshold, also at the saturated count
+  assign raise_request = divergence && !decay_tick && (count_next > threshold);
 
   // Flag requests
   // A request waits until the flag has held its level for 24 cycles, and a
