--- a/tb/velvetleaf_ime_tb.sv
+++ b/tb/velvetleaf_ime_tb.sv
@@ -703,6 +703,10 @@
     return address[1:0] == 2'b00 && address <= LOCK_OFFSET;
   endfunction
 
+  function automatic bit register_writable(logic [11:0] address);
+    return register_mapped(address) && !(address inside {STATUS_OFFSET, VALID_LO_OFFSET, VALID_HI_OFFSET});
+  endfunction
+
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                             output logic [31:0] read_data, output bit slave_error, output bit abandoned);
     int waits = 0;
@@ -767,7 +771,7 @@
         fail($sformatf("access to %h with the core in reset for %0.1f ns: pslverr %b after %0d wait cycles", address,
                        core_since, slave_error, waits));
     end else if (!core_low && core_since >= 40.1 && rst_n_change_time < setup_end) begin
-      if (slave_error == register_mapped(address))
+      if (slave_error == (write ? register_writable(address) : register_mapped(address)))
         fail($sformatf("%s %h: pslverr %b", write ? "write" : "read", address, slave_error));
       if (waits + 1 > APB_ACCESS_LIMIT) fail($sformatf("access to %h took %0d cycles after its setup phase", address,
                                                        waits + 1));
