--- a/tb/velvetleaf_ime_tb.sv
+++ b/tb/velvetleaf_ime_tb.sv
@@ -20,6 +20,7 @@
   localparam logic [11:0] STATUS_OFFSET = 12'h028;
   localparam logic [11:0] VALID_LO_OFFSET = 12'h02c;
   localparam logic [11:0] VALID_HI_OFFSET = 12'h030;
+  localparam logic [11:0] LOCK_OFFSET = 12'h034;
 
   // ports
   logic clk = 1'b0;
@@ -699,7 +700,7 @@
   int apb_last_waits = 0;
 
   function automatic bit register_mapped(logic [11:0] address);
-    return address[1:0] == 2'b00 && address <= VALID_HI_OFFSET;
+    return address[1:0] == 2'b00 && address <= LOCK_OFFSET;
   endfunction
 
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
@@ -1059,7 +1060,7 @@
 
   // register map and slot-valid flags
   task automatic test_registers();
-    logic [11:0] outside [$] = '{12'h034, 12'h038, 12'h03c, 12'h040, 12'h0fc, 12'h100, 12'h400, 12'h7fc, 12'h800,
+    logic [11:0] outside [$] = '{12'h038, 12'h03c, 12'h040, 12'h0fc, 12'h100, 12'h400, 12'h7fc, 12'h800,
                                   12'hffc, 12'h001, 12'h002, 12'h003, 12'h021, 12'h026, 12'h02f};
     logic [11:0] read_only [$] = '{STATUS_OFFSET, VALID_LO_OFFSET, VALID_HI_OFFSET};
     int decrypting [$] = '{5, 63, 40, 0, 32};
