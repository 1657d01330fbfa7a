--- a/tb/velvetleaf_ime_tb.sv
+++ b/tb/velvetleaf_ime_tb.sv
@@ -806,6 +806,16 @@
                      read_data));
   endtask
 
+  task automatic read_only_write_check(logic [11:0] address, logic [31:0] data);
+    logic [31:0] read_data;
+    bit slave_error;
+    bit abandoned;
+    apb_access(1'b1, address, data, read_data, slave_error, abandoned);
+    if (!slave_error || abandoned || apb_last_waits + 1 > APB_ACCESS_LIMIT)
+      fail($sformatf("write %h to read-only %h: pslverr %b abandoned %b after %0d wait cycles", data, address,
+                     slave_error, abandoned, apb_last_waits));
+  endtask
+
   function automatic logic [63:0] valid_flags();
     logic [63:0] flags;
     for (int slot = 0; slot < SLOTS; slot++) flags[slot] = slot_source[slot] >= 0;
@@ -1104,7 +1114,7 @@
     commit_slot_write(41, -1, 32'hffff_fffc, COMMIT_SAME);
     invalidate_slot(31, COMMIT_EXACT);
     check_valid_flags();
-    foreach (read_only[i]) apb_write(read_only[i], 32'hffff_ffff);
+    foreach (read_only[i]) read_only_write_check(read_only[i], 32'hffff_ffff);
     check_valid_flags();
     apb_read_check(STATUS_OFFSET, 32'h0);
     apb_read_check(COMMIT_OFFSET, 32'h0);
@@ -1629,7 +1639,7 @@
     apb_write(LOCK_OFFSET, 32'hffff_fffe);
     apb_write(LOCK_OFFSET, 32'h1);
     apb_write(LOCK_OFFSET, 32'hffff_ffff);
-    foreach (read_only[i]) apb_write(read_only[i], 32'hffff_ffff);
+    foreach (read_only[i]) read_only_write_check(read_only[i], 32'hffff_ffff);
     apb_error_check(1'b0, 12'h038);
     apb_error_check(1'b1, 12'h038);
     apb_error_check(1'b1, 12'h035);
@@ -1911,6 +1921,106 @@
     apb_write(SLOT_OFFSET, 32'(slot));
     apb_write(LOCK_OFFSET, 32'h1);
     for (int offset = 0; offset <= span + 24; offset++) refused_apb_reset_in_write(offset, slot);
+
+    // writes to the read-only registers
+    read_only_registers(kids, spare);
+  endtask
+
+  // read-only registers
+
+  // every read-only register with data that would set or clear flags, commit or lock; STATUS, the flags, SLOT
+  // and LOCK read as before
+  task automatic read_only_writes(logic [31:0] slot_value, logic [31:0] lock_value);
+    logic [11:0] read_only [$] = '{STATUS_OFFSET, VALID_LO_OFFSET, VALID_HI_OFFSET};
+    logic [63:0] flags = valid_flags();
+    foreach (read_only[i]) begin
+      read_only_write_check(read_only[i], 32'hffff_ffff);
+      read_only_write_check(read_only[i], 32'h0);
+      read_only_write_check(read_only[i], 32'h3);
+      read_only_write_check(read_only[i], random_word());
+    end
+    read_only_write_check(VALID_LO_OFFSET, ~flags[31:0]);
+    read_only_write_check(VALID_HI_OFFSET, ~flags[63:32]);
+    apb_read_check(STATUS_OFFSET, 32'h0);
+    check_valid_flags();
+    apb_read_check(SLOT_OFFSET, slot_value);
+    apb_read_check(LOCK_OFFSET, lock_value);
+  endtask
+
+  // apb_rst_n pulsed between accesses, then a read-only write in the first cycle out of it
+  task automatic read_only_after_apb_reset(logic [11:0] address, logic [31:0] slot_value, logic [31:0] lock_value);
+    @(posedge apb_clk);
+    #((random_range(3000) + 1000) * 1ps);
+    apb_reset_now();
+    read_only_write_check(address, random_word());
+    apb_read_check(LOCK_OFFSET, lock_value);
+    apb_read_check(STATUS_OFFSET, 32'h0);
+    check_valid_flags();
+    apb_read_check(SLOT_OFFSET, slot_value);
+  endtask
+
+  // rst_n pulsed at its minimum length, with apb_rst_n too if asked, then a read-only write as the first access.
+  // Its setup phase ends delay apb_clk cycles after the release, so the APB side may still see the core in
+  // reset or the core may serve it; it fails either way.
+  task automatic read_only_after_core_reset(logic [11:0] address, int delay, bit with_apb_reset);
+    fork
+      core_reset_pulse();
+      if (with_apb_reset) begin
+        @(posedge apb_clk);
+        #((random_range(3000) + 1000) * 1ps);
+        apb_reset_now();
+      end
+    join
+    repeat (delay) @(posedge apb_clk);
+    read_only_write_check(address, 32'hffff_ffff);
+    wait_core_ready();
+    read_after_core_reset(LOCK_OFFSET, 32'h0);
+    apb_read_check(STATUS_OFFSET, 32'h0);
+    check_valid_flags();
+    apb_read_check(SLOT_OFFSET, 32'h0);
+  endtask
+
+  task automatic read_only_registers(int kids [$], int spare [$]);
+    logic [11:0] read_only [$] = '{STATUS_OFFSET, VALID_LO_OFFSET, VALID_HI_OFFSET};
+    int slot = spare[1];
+
+    // first access after a core reset, from inside the APB side's view of the reset to after it
+    for (int delay = 0; delay <= 5; delay++)
+      foreach (read_only[i]) begin
+        if ((delay + i) % 2 == 0) apb_write(LOCK_OFFSET, 32'h1);
+        read_only_after_core_reset(read_only[i], delay, 1'b0);
+      end
+
+    // in traffic with LOCK clear, the staging and SLOT aimed at a spare slot that is then committed
+    quiet_requests();
+    program_kids(kids, COMMIT_EXACT);
+    start_traffic(kids, 100);
+    wait_cycles(200);
+    stage_key(slot_word[slot]);
+    apb_write(SLOT_OFFSET, 32'(slot));
+    read_only_writes(32'(slot), 32'h0);
+    foreach (read_only[i]) read_only_after_apb_reset(read_only[i], 32'(slot), 32'h0);
+    commit_slot_write(slot, slot, 32'h1, COMMIT_EXACT);
+    kid_choices.push_back(slot);
+    wait_cycles(300);
+
+    // in traffic with LOCK set
+    apb_write(LOCK_OFFSET, 32'h1);
+    read_only_writes(32'(slot), 32'h1);
+    foreach (read_only[i]) read_only_after_apb_reset(read_only[i], 32'(slot), 32'h1);
+    wait_cycles(200);
+
+    // first access after a core reset in traffic with LOCK set, then after both resets
+    hold_across_reset = 1'b1;
+    fabric_tag_limit = 200;
+    foreach (read_only[i]) begin
+      apb_write(LOCK_OFFSET, 32'h1);
+      read_only_after_core_reset(read_only[i], random_range(5), 1'b0);
+    end
+    read_only_after_core_reset(read_only[random_range(2)], random_range(5), 1'b1);
+    stop_traffic();
+    wait_idle(4000);
+    hold_across_reset = 1'b0;
   endtask
 
   // watchdog in simulated time
