--- a/tb/velvetleaf_ime_tb.sv
+++ b/tb/velvetleaf_ime_tb.sv
@@ -1027,6 +1027,7 @@
       "errors": test_errors();
       "resets": test_resets();
       "stale": test_stale();
+      "lock": test_lock();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     print_figures();
@@ -1568,6 +1569,346 @@
     wait_idle(4000);
   endtask
 
+  // key-table lock
+
+  // apb_access expects every mapped offset to complete without error, so a write that the lock refuses runs
+  // with rst_n_change_time moved past its setup phase, which holds that check off. The time is put back
+  // unless a core reset set it meanwhile, and the caller judges the outcome.
+  task automatic lock_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
+                             output logic [31:0] read_data, output bit slave_error, output bit abandoned);
+    realtime change_time = rst_n_change_time;
+    realtime held_time = $realtime + 1.0e6;
+    rst_n_change_time = held_time;
+    apb_access(write, address, write_data, read_data, slave_error, abandoned);
+    if (rst_n_change_time == held_time) rst_n_change_time = change_time;
+  endtask
+
+  task automatic refused_write(logic [11:0] address, logic [31:0] data);
+    logic [31:0] read_data;
+    bit slave_error;
+    bit abandoned;
+    lock_access(1'b1, address, data, read_data, slave_error, abandoned);
+    if (!slave_error || abandoned || apb_last_waits + 1 > APB_ACCESS_LIMIT)
+      fail($sformatf("write %h to %h with LOCK set: pslverr %b abandoned %b after %0d wait cycles", data, address,
+                     slave_error, abandoned, apb_last_waits));
+  endtask
+
+  // each write that the lock refuses: staging words, SLOT, and COMMIT with every command
+  task automatic refused_writes(logic [31:0] slot_value);
+    for (int word = 0; word < 8; word++) refused_write(KEY_OFFSET + 12'(4 * word), random_word());
+    refused_write(SLOT_OFFSET, slot_value ^ 32'(random_range(62) + 1));
+    refused_write(SLOT_OFFSET, ~slot_value);
+    refused_write(COMMIT_OFFSET, 32'h1);
+    check_valid_flags();
+    refused_write(COMMIT_OFFSET, 32'h2);
+    check_valid_flags();
+    refused_write(COMMIT_OFFSET, 32'h3);
+    refused_write(COMMIT_OFFSET, 32'h0);
+    refused_write(COMMIT_OFFSET, random_word());
+    apb_read_check(STATUS_OFFSET, 32'h0);
+  endtask
+
+  // every mapped offset reads as before, and LOCK reads 1
+  task automatic check_locked_reads(logic [31:0] slot_value);
+    for (int word = 0; word < 8; word++) apb_read_check(KEY_OFFSET + 12'(4 * word), 32'h0);
+    apb_read_check(SLOT_OFFSET, slot_value);
+    apb_read_check(COMMIT_OFFSET, 32'h0);
+    apb_read_check(STATUS_OFFSET, 32'h0);
+    check_valid_flags();
+    apb_read_check(LOCK_OFFSET, 32'h1);
+  endtask
+
+  // writes the lock leaves alone: LOCK itself, the read-only registers, and offsets outside the map
+  task automatic allowed_writes();
+    logic [11:0] read_only [$] = '{STATUS_OFFSET, VALID_LO_OFFSET, VALID_HI_OFFSET};
+    apb_write(LOCK_OFFSET, 32'h0);
+    apb_write(LOCK_OFFSET, 32'hffff_fffe);
+    apb_write(LOCK_OFFSET, 32'h1);
+    apb_write(LOCK_OFFSET, 32'hffff_ffff);
+    foreach (read_only[i]) apb_write(read_only[i], 32'hffff_ffff);
+    apb_error_check(1'b0, 12'h038);
+    apb_error_check(1'b1, 12'h038);
+    apb_error_check(1'b1, 12'h035);
+  endtask
+
+  // a refused write target picked by index: a staging word, SLOT, COMMIT bit 0, COMMIT bit 1 alone
+  task automatic refused_target(int index, logic [31:0] slot_value, output logic [11:0] address,
+                                output logic [31:0] data);
+    case (index % 4)
+      0: begin
+        address = KEY_OFFSET + 12'(4 * random_range(7));
+        data = random_word();
+      end
+      1: begin
+        address = SLOT_OFFSET;
+        data = slot_value ^ 32'(random_range(62) + 1);
+      end
+      2: begin
+        address = COMMIT_OFFSET;
+        data = 32'h1;
+      end
+      default: begin
+        address = COMMIT_OFFSET;
+        data = 32'h2;
+      end
+    endcase
+  endtask
+
+  task automatic clear_lock();
+    core_reset_pulse();
+    wait_core_ready();
+    read_after_core_reset(LOCK_OFFSET, 32'h0);
+  endtask
+
+  // clear from reset, and writes of 0 or near its offset leave it clear
+  task automatic lock_from_reset();
+    logic [11:0] stray [$] = '{12'h035, 12'h036, 12'h037, 12'h038, 12'h0b4, 12'h434, 12'h834};
+    logic [31:0] read_data;
+    bit slave_error;
+    bit abandoned;
+    apb_read_check(LOCK_OFFSET, 32'h0);
+    apb_read_check(LOCK_OFFSET, 32'h0);
+    apb_write(LOCK_OFFSET, 32'h0);
+    apb_write(LOCK_OFFSET, 32'hffff_fffe);
+    foreach (stray[i]) begin
+      apb_access(1'b1, stray[i], 32'hffff_ffff, read_data, slave_error, abandoned);
+      if (!slave_error) fail($sformatf("write to %h near LOCK completed without error", stray[i]));
+    end
+    apb_read_check(LOCK_OFFSET, 32'h0);
+    apb_write(SLOT_OFFSET, 32'h15);
+    apb_read_check(SLOT_OFFSET, 32'h15);
+  endtask
+
+  // accesses while the APB side sees the core in reset, with LOCK set before it
+  task automatic lock_in_core_reset();
+    logic [31:0] read_data;
+    bit slave_error;
+    bit abandoned;
+    apb_write(LOCK_OFFSET, 32'h1);
+    @(posedge clk);
+    #(inside_cycle_ps() * 1ps);
+    set_core_reset(1'b1);
+    #45ns;
+    apb_access(1'b1, LOCK_OFFSET, 32'h1, read_data, slave_error, abandoned);
+    if (!slave_error || apb_last_waits != 0) fail("write to LOCK with the core in reset did not fail at once");
+    apb_access(1'b0, LOCK_OFFSET, 32'h0, read_data, slave_error, abandoned);
+    if (!slave_error || read_data !== 32'h0 || apb_last_waits != 0)
+      fail($sformatf("read of LOCK with the core in reset: got %h pslverr %b after %0d wait cycles", read_data,
+                     slave_error, apb_last_waits));
+    apb_access(1'b1, SLOT_OFFSET, 32'h2a, read_data, slave_error, abandoned);
+    if (!slave_error || apb_last_waits != 0) fail("write to SLOT with the core in reset did not fail at once");
+    @(posedge clk);
+    #(inside_cycle_ps() * 1ps);
+    set_core_reset(1'b0);
+    wait_core_ready();
+    read_after_core_reset(LOCK_OFFSET, 32'h0);
+    apb_read_check(SLOT_OFFSET, 32'h0);
+    apb_write(SLOT_OFFSET, 32'h2a);
+    apb_read_check(SLOT_OFFSET, 32'h2a);
+  endtask
+
+  // rst_n asserted at a core cycle offset of a write of 1 to LOCK, or of a refused write with LOCK set, and
+  // apb_rst_n with it if asked; LOCK reads 0 first after the reset, and the first write works
+  task automatic lock_core_reset_in_access(int offset, bit refused, bit with_apb_reset);
+    logic [31:0] read_data;
+    logic [31:0] value;
+    logic [11:0] address;
+    logic [31:0] data;
+    bit slave_error;
+    bit abandoned;
+    int start_cycle;
+    int end_cycle;
+    value = 32'(random_range(62) + 1);
+    apb_write(SLOT_OFFSET, value);
+    address = LOCK_OFFSET;
+    data = 32'h1;
+    if (refused) begin
+      apb_write(LOCK_OFFSET, 32'h1);
+      refused_target(offset + seed, value, address, data);
+    end
+    fork
+      begin
+        if (refused) lock_access(1'b1, address, data, read_data, slave_error, abandoned);
+        else apb_access(1'b1, address, data, read_data, slave_error, abandoned);
+        end_cycle = cycle;
+      end
+      begin
+        @(apb_setup);
+        start_cycle = cycle;
+        repeat (offset) @(posedge clk);
+        #(inside_cycle_ps() * 1ps);
+        set_core_reset(1'b1);
+        fork
+          if (with_apb_reset) apb_reset_now();
+          begin
+            repeat (core_reset_cycles) @(posedge clk);
+            #(inside_cycle_ps() * 1ps);
+            set_core_reset(1'b0);
+          end
+        join
+      end
+    join
+    if (abandoned && !with_apb_reset) fail("bench: access abandoned without an APB reset");
+    if (refused && !abandoned && !slave_error)
+      fail($sformatf("write %h to %h with LOCK set, core reset at offset %0d: completed without error", data, address,
+                     offset));
+    if (end_cycle - start_cycle > core_reset_cycles + 80)
+      fail($sformatf("write to %h across a core reset at offset %0d took %0d cycles", address, offset,
+                     end_cycle - start_cycle));
+    wait_core_ready();
+    read_after_core_reset(LOCK_OFFSET, 32'h0);
+    apb_read_check(SLOT_OFFSET, 32'h0);
+    check_valid_flags();
+    apb_write(SLOT_OFFSET, value);
+    apb_read_check(SLOT_OFFSET, value);
+  endtask
+
+  // apb_rst_n asserted at a core cycle offset of a write of 1 to LOCK from clear; LOCK reads back first, set if
+  // the write completed and either way if not, and a second write of 1 never fails
+  task automatic lock_apb_reset_in_write(int offset);
+    logic [31:0] read_data;
+    logic [31:0] value;
+    bit slave_error;
+    bit abandoned;
+    bit completed;
+    clear_lock();
+    value = 32'(random_range(63));
+    apb_write(SLOT_OFFSET, value);
+    fork
+      begin
+        apb_access(1'b1, LOCK_OFFSET, 32'h1, read_data, slave_error, abandoned);
+        completed = !abandoned && !slave_error;
+      end
+      begin
+        @(apb_setup);
+        repeat (offset) @(posedge clk);
+        #(inside_cycle_ps() * 1ps);
+        apb_reset_now();
+      end
+    join
+    apb_access(1'b0, LOCK_OFFSET, 32'h0, read_data, slave_error, abandoned);
+    if (slave_error || abandoned || !(read_data === 32'h1 || (!completed && read_data === 32'h0)))
+      fail($sformatf("first read of LOCK after an APB reset at offset %0d: got %h pslverr %b, write completed %b",
+                     offset, read_data, slave_error, completed));
+    apb_write(LOCK_OFFSET, 32'h1);
+    apb_read_check(LOCK_OFFSET, 32'h1);
+    apb_read_check(SLOT_OFFSET, value);
+    refused_write(SLOT_OFFSET, value ^ 32'h1);
+  endtask
+
+  // apb_rst_n asserted at a core cycle offset of a refused write; LOCK reads 1 first, nothing else changed, and
+  // without traffic a line of the slot that SLOT names decrypts with its keys
+  task automatic refused_apb_reset_in_write(int offset, int slot);
+    logic [31:0] read_data;
+    logic [11:0] address;
+    logic [31:0] data;
+    bit slave_error;
+    bit abandoned;
+    refused_target(offset + seed, 32'(slot), address, data);
+    fork
+      lock_access(1'b1, address, data, read_data, slave_error, abandoned);
+      begin
+        @(apb_setup);
+        repeat (offset) @(posedge clk);
+        #(inside_cycle_ps() * 1ps);
+        apb_reset_now();
+      end
+    join
+    if (!abandoned && !slave_error)
+      fail($sformatf("write %h to %h with LOCK set, APB reset at offset %0d: completed without error", data, address,
+                     offset));
+    apb_read_check(LOCK_OFFSET, 32'h1);
+    apb_read_check(SLOT_OFFSET, 32'(slot));
+    apb_read_check(STATUS_OFFSET, 32'h0);
+    check_valid_flags();
+    if (!fabric_enable) begin
+      order(7, slot, pick_record(slot), 1'b0);
+      wait_idle(400);
+    end
+  endtask
+
+  task automatic test_lock();
+    int kids [$];
+    int spare [$];
+    int slot;
+    int span;
+    start_up();
+    random_kids(8, kids);
+    spare = kids[6:7];
+    kids = kids[0:5];
+    lock_from_reset();
+    program_kids(kids, COMMIT_EXACT);
+    check_valid_flags();
+    return_gap = 10;
+    start_traffic(kids, 100);
+    wait_cycles(200 + random_range(200));
+
+    // lock set in mid-traffic, just after a commit, with the staging and SLOT aimed at a slot in use
+    program_slot(kids[0], spare[0], COMMIT_EXACT);
+    stage_key(slot_word[spare[1]]);
+    apb_write(SLOT_OFFSET, 32'(kids[1]));
+    kid_choices = '{kids[1], kids[1], kids[0]};
+    apb_write(LOCK_OFFSET, 32'h1);
+    apb_read_check(LOCK_OFFSET, 32'h1);
+    refused_writes(32'(kids[1]));
+    check_locked_reads(32'(kids[1]));
+    allowed_writes();
+    check_locked_reads(32'(kids[1]));
+    kid_choices = kids;
+    wait_cycles(300);
+
+    // APB reset alone during a refused write, in traffic
+    refused_apb_reset_in_write(random_range(60), kids[1]);
+    refused_writes(32'(kids[1]));
+    wait_cycles(200);
+
+    // core reset alone in traffic, LOCK clear after it
+    hold_across_reset = 1'b1;
+    fabric_tag_limit = 200;
+    core_reset_in_traffic(kids);
+    apb_read_check(LOCK_OFFSET, 32'h0);
+
+    // locked again with SLOT on an invalid slot that traffic reads
+    quiet_requests();
+    stage_key(slot_word[spare[1]]);
+    apb_write(SLOT_OFFSET, 32'(spare[1]));
+    kid_choices.push_back(spare[1]);
+    apb_write(LOCK_OFFSET, 32'h1);
+    refused_writes(32'(spare[1]));
+    check_locked_reads(32'(spare[1]));
+    wait_cycles(200);
+
+    // both resets with LOCK set
+    fork
+      core_reset_in_traffic(kids);
+      begin
+        wait_cycles(random_range(40));
+        apb_reset_now();
+      end
+    join
+    apb_read_check(LOCK_OFFSET, 32'h0);
+    stop_traffic();
+    wait_idle(4000);
+    hold_across_reset = 1'b0;
+    quiet_requests();
+    lock_in_core_reset();
+
+    // each reset at every cycle of a write to LOCK and of a refused write, then both resets
+    measure_access(span);
+    for (int offset = 0; offset <= span + 24; offset++) lock_core_reset_in_access(offset, 1'b0, 1'b0);
+    for (int offset = 0; offset <= span + 24; offset++) lock_core_reset_in_access(offset, 1'b1, 1'b0);
+    for (int offset = 0; offset <= span + 24; offset++) lock_apb_reset_in_write(offset);
+    clear_lock();
+    for (int offset = 0; offset <= span + 24; offset++) lock_core_reset_in_access(offset, (offset + seed) % 2 == 1, 1'b1);
+    clear_lock();
+    slot = kids[random_range(kids.size() - 1)];
+    program_slot(slot, slot, COMMIT_EXACT);
+    stage_key(slot_word[spare[0]]);
+    apb_write(SLOT_OFFSET, 32'(slot));
+    apb_write(LOCK_OFFSET, 32'h1);
+    for (int offset = 0; offset <= span + 24; offset++) refused_apb_reset_in_write(offset, slot);
+  endtask
+
   // watchdog in simulated time
   initial begin
     forever begin
