--- a/rtl/ime_cfg.sv
+++ b/rtl/ime_cfg.sv
@@ -69,6 +69,7 @@
   logic       is_valid_lo;
   logic       is_valid_hi;
   logic       is_lock;
+  logic       read_only;
   logic       mapped;
   logic [2:0] key_word;
   logic       write;
@@ -80,7 +81,8 @@
   assign is_valid_lo = access_addr == 12'h02c;
   assign is_valid_hi = access_addr == 12'h030;
   assign is_lock = access_addr == 12'h034;
-  assign mapped = is_key | is_slot | is_commit | is_status | is_valid_lo | is_valid_hi | is_lock;
+  assign read_only = is_status | is_valid_lo | is_valid_hi;
+  assign mapped = is_key | is_slot | is_commit | read_only | is_lock;
   assign key_word = access_addr[4:2];
   assign write = busy & access_write;
 
@@ -172,7 +174,7 @@
 
   always_ff @(posedge response_clk) begin
     cross_rdata <= access_write ? 32'b0 : read_value;
-    cross_slverr <= ~mapped | (access_write & blocked);
+    cross_slverr <= ~mapped | (access_write & (blocked | read_only));
   end
 
 endmodule
