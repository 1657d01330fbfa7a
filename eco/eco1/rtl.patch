--- a/rtl/ime_cfg.sv
+++ b/rtl/ime_cfg.sv
@@ -68,6 +68,7 @@
   logic       is_status;
   logic       is_valid_lo;
   logic       is_valid_hi;
+  logic       is_lock;
   logic       mapped;
   logic [2:0] key_word;
   logic       write;
@@ -78,17 +79,35 @@
   assign is_status = access_addr == 12'h028;
   assign is_valid_lo = access_addr == 12'h02c;
   assign is_valid_hi = access_addr == 12'h030;
-  assign mapped = is_key | is_slot | is_commit | is_status | is_valid_lo | is_valid_hi;
+  assign is_lock = access_addr == 12'h034;
+  assign mapped = is_key | is_slot | is_commit | is_status | is_valid_lo | is_valid_hi | is_lock;
   assign key_word = access_addr[4:2];
   assign write = busy & access_write;
 
+  // key-table lock: a write of 1 to LOCK sets it, only the core reset clears it; while it is set,
+  // writes to the staging words, SLOT and COMMIT fail and change nothing
+  logic lock_q;
+  logic open_write;
+  logic blocked;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      lock_q <= 1'b0;
+    end else if (write && is_lock && access_wdata[0]) begin
+      lock_q <= 1'b1;
+    end
+  end
+
+  assign open_write = write & ~lock_q;
+  assign blocked = lock_q & (is_key | is_slot | is_commit);
+
   // key staging
   for (genvar word = 0; word < 8; word++) begin : g_staging
     logic        word_write;
     logic        word_clk;
     logic [31:0] word_q;
 
-    assign word_write = write & is_key & (key_word == 3'(word));
+    assign word_write = open_write & is_key & (key_word == 3'(word));
 
     ime_clock_gate u_gate (
       .clk        (clk),
@@ -112,13 +131,13 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       commit_slot <= 6'b0;
-    end else if (write && is_slot) begin
+    end else if (open_write && is_slot) begin
       commit_slot <= access_wdata[5:0];
     end
   end
 
   // bit 0 commits the staging, bit 1 alone clears the slot valid flag
-  assign commit_request = write & is_commit & (access_wdata[0] | access_wdata[1]);
+  assign commit_request = open_write & is_commit & (access_wdata[0] | access_wdata[1]);
   assign commit_write = access_wdata[0];
 
   // read data, held until the next access
@@ -139,6 +158,9 @@
     if (is_valid_hi) begin
       read_value = slot_valid[63:32];
     end
+    if (is_lock) begin
+      read_value[0] = lock_q;
+    end
   end
 
   ime_clock_gate u_response_gate (
@@ -150,7 +172,7 @@
 
   always_ff @(posedge response_clk) begin
     cross_rdata <= access_write ? 32'b0 : read_value;
-    cross_slverr <= ~mapped;
+    cross_slverr <= ~mapped | (access_write & blocked);
   end
 
 endmodule
