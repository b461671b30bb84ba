diff -ruN a/rtl/mlse_regs.sv b/rtl/mlse_regs.sv
--- a/rtl/mlse_regs.sv
+++ b/rtl/mlse_regs.sv
@@ -55,6 +55,10 @@
   logic       table_write;
   logic [TABLE_ENTRIES-1:0] entry_write;
   logic       table_clk;
+  logic [TABLE_ENTRIES-1:0] entry_loaded;
+  logic       loaded;
+  logic       enable_check;
+  logic       enable_refused;
 
   logic       enable;
   logic       enable_next;
@@ -98,9 +102,14 @@
   // it stands in their data phase
   assign phase_error = ahb_hsel && ahb_htrans[1] && access_error(ahb_haddr, ahb_hsize, ahb_hwrite, busy_next);
 
-  // Judge a held transfer once the reset has ended
+  // Hold a write to CTRL byte 0 while the tables are not loaded
+  // Its data is known only in the data phase, so it gets one wait state and is judged there.
+  assign enable_check = ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr == 8'h00 && !loaded;
+
+  // Judge a held transfer once the reset or the wait has ended
   assign held = !ready_q && !resp_q;
-  assign held_error = access_error(access_addr, access_size, access_write, busy_next);
+  assign enable_refused = access_write && access_addr == 8'h00 && ahb_hwdata[0] && !loaded;
+  assign held_error = access_error(access_addr, access_size, access_write, busy_next) || enable_refused;
 
   // Note a transfer sampled in reset
   // The master is idle while hresetn is low, so a transfer can come only at the last two edges of the internal
@@ -127,7 +136,7 @@
       ready_q <= !held_error;
       resp_q <= held_error;
     end else if (ahb_hready) begin
-      ready_q <= !phase_error;
+      ready_q <= !phase_error && !enable_check;
       resp_q <= phase_error;
     end else if (resp_q) begin
       ready_q <= 1'b1;
@@ -242,6 +251,17 @@
     end
   end
 
+  // Note which entries have been written since the AHB reset
+  always_ff @(posedge hclk) begin
+    if (hrst) begin
+      entry_loaded <= '0;
+    end else begin
+      entry_loaded <= entry_loaded | entry_write;
+    end
+  end
+
+  assign loaded = &entry_loaded;
+
   // Read back, with the words below the tables at zero so that every index is defined
   for (genvar w = 0; w < 16; w++) begin : g_table_word
     if (w < TABLE_FIRST_WORD) begin : g_below
@@ -260,6 +280,7 @@
     end else if (access_addr[7:2] == STATUS_WORD) begin
       ahb_hrdata[0] = !busy;
       ahb_hrdata[1] = ack_sync;
+      ahb_hrdata[2] = loaded;
       ahb_hrdata[11:8] = 4'(NUM_UNITS);
     end
   end
diff -ruN a/tb/mlse_reset_x_tb.sv b/tb/mlse_reset_x_tb.sv
--- a/tb/mlse_reset_x_tb.sv
+++ b/tb/mlse_reset_x_tb.sv
@@ -230,19 +230,16 @@
     end
   end
 
-  // Read CTRL once after an idle stretch
-  // Every bus field but HSEL and HTRANS stays unknown while idle, which the slave must ignore.
-  initial begin
-    wait (ahb_released);
-    repeat (IDLE_BEFORE_READ) @(negedge hclk);
+  // Read one register with a single zero-wait OKAY transfer
+  task automatic read_register(input logic [7:0] addr, input string name, output logic [31:0] data);
     ahb_hsel = 1'b1;
-    ahb_haddr = 8'h00;
+    ahb_haddr = addr;
     ahb_htrans = 2'b10;
     ahb_hwrite = 1'b0;
     ahb_hsize = 3'd2;
     @(posedge hclk);
     if (ahb_hreadyout !== 1'b1) begin
-      report_error($sformatf("CTRL read address phase not taken (hreadyout %b)", ahb_hreadyout));
+      report_error($sformatf("%s read address phase not taken (hreadyout %b)", name, ahb_hreadyout));
     end
     @(negedge hclk);
     ahb_hsel = 1'b0;
@@ -251,13 +248,28 @@
     ahb_hwrite = 1'bx;
     ahb_hsize = 'x;
     if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
-      report_error($sformatf("CTRL read response is hreadyout %b hresp %b, not a zero-wait OKAY",
-                             ahb_hreadyout, ahb_hresp));
+      report_error($sformatf("%s read response is hreadyout %b hresp %b, not a zero-wait OKAY",
+                             name, ahb_hreadyout, ahb_hresp));
+    end
+    data = ahb_hrdata;
+    $display("[%0t] reset_x: %s read %h, hresp %b", $realtime, name, ahb_hrdata, ahb_hresp);
+  endtask
+
+  // Read CTRL and STATUS once after an idle stretch
+  // Every bus field but HSEL and HTRANS stays unknown while idle, which the slave must ignore. The loaded flags
+  // start unknown and only the AHB reset clears them, so STATUS.loaded must read a known 0.
+  initial begin
+    logic [31:0] data;
+    wait (ahb_released);
+    repeat (IDLE_BEFORE_READ) @(negedge hclk);
+    read_register(8'h00, "CTRL", data);
+    if (data !== 32'h0000_0000) begin
+      report_error($sformatf("CTRL read data is %h, not 0 after reset", data));
     end
-    if (ahb_hrdata !== 32'h0000_0000) begin
-      report_error($sformatf("CTRL read data is %h, not 0 after reset", ahb_hrdata));
+    read_register(8'h04, "STATUS", data);
+    if (data[2] !== 1'b0) begin
+      report_error($sformatf("STATUS.loaded is %b, not 0 after reset (STATUS %h)", data[2], data));
     end
-    $display("[%0t] reset_x: CTRL read %h, hresp %b", $realtime, ahb_hrdata, ahb_hresp);
     read_done = 1'b1;
   end
 
diff -ruN a/tb/mlse_tb.sv b/tb/mlse_tb.sv
--- a/tb/mlse_tb.sv
+++ b/tb/mlse_tb.sv
@@ -243,6 +243,10 @@
   bit shadow_enable = 1'b0;
   bit core_known_idle = 1'b0;
 
+  // Loaded flags as the slave holds them in the current hclk cycle, and as the coming edge leaves them
+  logic [47:0] loaded_flags = '0;
+  logic [47:0] loaded_next = '0;
+
   // Stream under check
   int stream_number = 0;
   int stream_floor = 0;
@@ -696,6 +700,12 @@
   bit ahb_data_stalled = 1'b0;
   int ahb_data_waits = 0;
   int ahb_stall_waits = 0;
+  bit ahb_data_judged = 1'b0;
+  bit ahb_judge_optional = 1'b0;
+  int ahb_judge_waits = 0;
+  bit ahb_judge_loaded = 1'b0;
+  string ahb_data_trace = "";
+  longint hcycle = 0;
   ahb_transfer_t other_data = '0;
   bit other_data_valid = 1'b0;
   int other_waits_left = 0;
@@ -707,6 +717,14 @@
   bit ahb_result [int];
   logic [31:0] ahb_read_data [int];
 
+  // Per transfer: the hclk cycle of its address phase, whether the reset held it, the loaded bit in its last data
+  // cycle, and its data phase as one letter a cycle: w wait, e first ERROR cycle, o OKAY, E ERROR
+  longint ahb_taken_cycle [int];
+  realtime ahb_end_time [int];
+  bit ahb_held [int];
+  bit ahb_loaded_seen [int];
+  string ahb_trace [int];
+
   assign ahb_hready = other_active ? other_ready : ahb_hreadyout;
 
   // HREADYOUT is high from the edge where the internal reset acted, unless a transfer is stalled
@@ -724,8 +742,21 @@
     end
   endtask
 
+  always @(posedge hclk) begin
+    loaded_flags <= loaded_next;
+  end
+
+  // Expected response of a CTRL write that the slave judges in its data phase
+  function automatic bit judged_error();
+    return ahb_data.size > 2 || (ahb_data.wdata[0] && !ahb_judge_loaded);
+  endfunction
+
   always @(negedge hclk) begin
     logic ready_now;
+    int entry;
+
+    hcycle++;
+    loaded_next = loaded_flags;
 
     // Drive the data phase that ends at the coming edge
     other_active = other_data_valid;
@@ -753,25 +784,59 @@
         if (ahb_hresp === 1'b0 && ahb_data_waits != 0) begin
           fail($sformatf("OKAY response at %02h after %0d wait states", ahb_data.addr, ahb_data_waits));
         end
+
+        // Check the judged CTRL write: one wait state, then OKAY unless it sets enable with loaded still 0
+        if (ahb_data_judged && !ahb_data_stalled && !ahb_judge_optional && ahb_judge_waits != 1) begin
+          fail($sformatf("CTRL write of %08h with loaded 0 at its address phase had %0d wait states, not 1",
+                         ahb_data.wdata, ahb_judge_waits));
+        end
+        if (ahb_data_judged && ahb_hresp !== judged_error()) begin
+          fail($sformatf("CTRL write of %08h size %0d with loaded %0d in its wait state: %s, expected %s",
+                         ahb_data.wdata, ahb_data.size, ahb_judge_loaded, ahb_hresp ? "ERROR" : "OKAY",
+                         judged_error() ? "ERROR" : "OKAY"));
+        end
+
+        // Set the flags of an OKAY table write
+        if (ahb_hresp === 1'b0 && ahb_data.write && ahb_data.addr >= TABLE_BASE && ahb_data.addr < 8'h40) begin
+          for (int i = 0; i < size_bytes(ahb_data.size); i++) begin
+            entry = int'(ahb_data.addr) - int'(TABLE_BASE) + i;
+            loaded_next[entry] = 1'b1;
+          end
+        end
         ahb_result[ahb_data.id] = ahb_hresp;
         ahb_read_data[ahb_data.id] = ahb_hrdata;
+        ahb_loaded_seen[ahb_data.id] = &loaded_flags;
+        ahb_trace[ahb_data.id] = {ahb_data_trace, ahb_hresp ? "E" : "o"};
+        ahb_end_time[ahb_data.id] = $realtime + hclk_period_ns / 2.0;
         ahb_done[ahb_data.id] = 1'b1;
         ahb_last_done = ahb_data.id;
         ahb_data_valid = 1'b0;
       end else if (ahb_data_stalled && ahb_hresp === 1'b0 && ahb_data_waits == 0) begin
         ahb_stall_waits++;
+        ahb_judge_loaded = &loaded_flags;
+        ahb_data_trace = {ahb_data_trace, "w"};
         if (ahb_stall_waits > 4) begin
           fail($sformatf("transfer at %02h taken during the AHB reset stalled for %0d cycles",
                          ahb_data.addr, ahb_stall_waits));
         end
+      end else if (ahb_data_judged && ahb_hresp === 1'b0 && ahb_data_waits == 0 && ahb_judge_waits == 0) begin
+        ahb_judge_waits++;
+        ahb_judge_loaded = &loaded_flags;
+        ahb_data_trace = {ahb_data_trace, "w"};
       end else begin
         ahb_data_waits++;
+        ahb_data_trace = {ahb_data_trace, "e"};
         if (ahb_hresp !== 1'b1 || ahb_data_waits > 1) begin
           fail($sformatf("wait state %0d at %02h with hresp %b; only the first ERROR cycle may wait",
                          ahb_data_waits, ahb_data.addr, ahb_hresp));
         end
       end
     end
+
+    // The AHB reset clears every flag at each edge where it acts, also where a table write completes
+    if (ahb_in_reset()) begin
+      loaded_next = '0;
+    end
     if (other_data_valid) begin
       if (other_waits_left == 0) begin
         ahb_done[other_data.id] = 1'b1;
@@ -817,6 +882,16 @@
         if (ahb_data_stalled) begin
           total_stalled++;
         end
+
+        // A byte, halfword or word write to CTRL byte 0 that finds loaded at 0 is judged in its data phase. An
+        // oversized one gets ERROR without a wait state, as at any other address.
+        ahb_data_judged = ahb_address.write && ahb_address.addr == CTRL && ahb_address.size <= 2 && !(&loaded_flags);
+        ahb_judge_optional = 1'b0;
+        ahb_judge_waits = 0;
+        ahb_judge_loaded = &loaded_flags;
+        ahb_data_trace = "";
+        ahb_taken_cycle[ahb_address.id] = hcycle;
+        ahb_held[ahb_address.id] = ahb_data_stalled;
       end else begin
         ahb_result[ahb_address.id] = 1'b0;
         ahb_read_data[ahb_address.id] = '0;
@@ -978,6 +1053,9 @@
     end
   endtask
 
+  // Loaded bit that the slave held in the data phase of the read under check
+  bit read_loaded = 1'b0;
+
   // Compare an OKAY read with the shadow; STATUS is checked by its rules
   task automatic check_read(logic [7:0] addr, int size, logic [31:0] value);
     int byte_addr;
@@ -990,6 +1068,11 @@
         want = {7'b0, shadow_enable};
       end else if (byte_addr < 4) begin
         want = 8'h00;
+      end else if (byte_addr == 4) begin
+        if (got[2] !== read_loaded) begin
+          fail($sformatf("STATUS.loaded read %b, but the flags say %b", got[2], read_loaded));
+        end
+        continue;
       end else if (byte_addr < 8) begin
         continue;
       end else if (!shadow_written[byte_addr - 16]) begin
@@ -1004,14 +1087,17 @@
   endtask
 
   task automatic check_status(logic [31:0] status);
-    if (status[31:12] !== '0 || status[7:2] !== '0) begin
+    if (status[31:12] !== '0 || status[7:3] !== '0) begin
       fail($sformatf("STATUS reserved bits set: %08h", status));
     end
     if (status[11:8] !== 4'(UNITS)) begin
       fail($sformatf("STATUS reports %0d units, the package has %0d", status[11:8], UNITS));
     end
-    if ($isunknown(status[1:0])) begin
-      fail($sformatf("STATUS idle/running unknown: %08h", status));
+    if ($isunknown(status[2:0])) begin
+      fail($sformatf("STATUS idle/running/loaded unknown: %08h", status));
+    end
+    if (shadow_enable && !status[2]) begin
+      fail("STATUS.loaded is 0 while CTRL.enable is 1");
     end
     if (status[0]) begin
       if (shadow_enable) begin
@@ -1073,6 +1159,7 @@
       if ($isunknown(value)) begin
         fail($sformatf("read of %02h size %0d returned unknown bits %08h", addr, size, value));
       end
+      read_loaded = ahb_loaded_seen[id];
       check_read(addr, size, value);
       if (addr == STATUS && size == 2) begin
         check_status(value);
@@ -1601,29 +1688,35 @@
     end
     ahb_write(8'(TABLE_BASE + 4 * random_range(0, 11)), 2, random32(), ERROR);
     read_status(value);
-    if (value[0]) begin
-      fail("STATUS.idle is 1 while the core drains after the AHB reset");
+    if (value[0] || value[2]) begin
+      fail($sformatf("STATUS %08h while the core drains after the AHB reset, expected idle 0 and loaded 0", value));
     end
     check_tables(1'b0);
 
-    // A new enable waits for the drain
-    ahb_write(CTRL, 0, 32'h1);
+    // An enable in the drain is refused, because the reset cleared the loaded flags and the busy tables can't be
+    // written again until the drain is over
+    ahb_write(CTRL, 0, 32'h1, ERROR);
     ahb_read(CTRL, 2, value);
-    progress("enable written during the drain");
-    wait_running(20000);
+    progress("enable refused during the drain");
+    wait_idle();
+    program_tables(STYLE_DISTINCT, 1'b0, 1'b1);
+    enable_core();
+    wait_running();
     wait_blocks(UNITS);
     finish_stream();
 
-    // Idle core: write CTRL in the first cycle after hresetn rises
-    progress("AHB reset while idle, write in the first cycle after it");
+    // Idle core: write CTRL in the first cycle after hresetn rises; the reset has cleared loaded
+    progress("AHB reset while idle, enable written in the first cycle after it");
     program_tables(STYLE_DISTINCT, 1'b1);
     assert_ahb_reset_begin();
     assert_ahb_reset_end();
     id = queue_transfer(1'b1, CTRL, 2, 32'h1);
     wait_transfer(id);
-    finish_write(id, CTRL, 2, 32'h1, OKAY);
+    finish_write(id, CTRL, 2, 32'h1, ERROR);
     ahb_read(CTRL, 2, value);
     check_tables(1'b1);
+    program_tables(STYLE_DISTINCT, 1'b1, 1'b1);
+    enable_core();
     wait_running();
     wait_blocks(2);
 
@@ -1717,6 +1810,7 @@
     ahb_read(CTRL, 2, value);
     wait_idle(2000);
     wait_cycles(20);
+    ahb_write(CTRL, 2, 32'h1, ERROR);
     samples = 6 * (total_beats_in - beats_before);
     drop_cycles = (request_drop_time - write_edge) / period_ns;
     if (drop_cycles < ready_cycles - 2.0 && samples > 18) begin
@@ -1727,7 +1821,7 @@
     progress($sformatf("%s reset in hclk cycle %0d: request dropped %0.1f clk cycles after the enable, %0d samples",
                        both ? "both" : "AHB", point, drop_cycles, samples));
 
-    // Check the kept entries, then run a full stream on new ones
+    // Check the kept entries, then reload them with new values and run a full stream
     check_tables(1'b0);
     program_tables(STYLE_RANDOM, 1'b0, 1'b1);
     enable_core();
@@ -2138,6 +2232,490 @@
     finish_stream();
   endtask
 
+  // Loaded flags and the enable guard
+
+  task automatic expect_loaded(bit want, string where);
+    logic [31:0] status;
+    read_status(status);
+    if (status[2] !== want) begin
+      fail($sformatf("%s: STATUS.loaded is %b, expected %b", where, status[2], want));
+    end
+  endtask
+
+  task automatic expect_trace(int id, string want, string what);
+    if (ahb_trace[id] != want) begin
+      fail($sformatf("%s: data phase %s, expected %s (w wait, e first ERROR cycle, o OKAY, E ERROR)", what,
+                     ahb_trace[id], want));
+    end
+  endtask
+
+  // Write and check the response cycle by cycle
+  task automatic write_traced(logic [7:0] addr, int size, logic [31:0] value, int expect_response, string trace);
+    int id;
+    id = queue_transfer(1'b1, addr, size, value);
+    wait_transfer(id);
+    finish_write(id, addr, size, value, expect_response);
+    expect_trace(id, trace, $sformatf("write of %08h to %02h size %0d", value, addr, size));
+  endtask
+
+  // Write the chosen entries with random values, a whole word where all four are chosen
+  task automatic write_entries(bit chosen [48]);
+    int count;
+    for (int w = 0; w < 12; w++) begin
+      count = 0;
+      for (int i = 0; i < 4; i++) begin
+        count += int'(chosen[4*w + i]);
+      end
+      if (count == 4 && random_percent(70)) begin
+        ahb_write(8'(TABLE_BASE + 4*w), 2, random32());
+        continue;
+      end
+      for (int i = 0; i < 4; i++) begin
+        if (chosen[4*w + i]) begin
+          ahb_write(8'(TABLE_BASE + 4*w + i), 0, random32());
+        end
+      end
+    end
+  endtask
+
+  task automatic write_all_but(int first, int count);
+    bit chosen [48];
+    for (int i = 0; i < 48; i++) begin
+      chosen[i] = i < first || i >= first + count;
+    end
+    write_entries(chosen);
+  endtask
+
+  // Minimum AHB reset, alone or with a minimum core reset from the same instant, and wait for the idle core
+  task automatic reset_for_loading(bit both);
+    ahb_random_phase();
+    step_clear_of_edges();
+    assert_ahb_reset_begin(1'b1);
+    if (both) begin
+      rst_n = 1'b0;
+    end
+    fork
+      assert_ahb_reset_end();
+      if (both) begin
+        release_core_reset(4);
+      end
+    join
+    wait_core_reset_over();
+    wait_hclk(3);
+    wait_idle(2000);
+  endtask
+
+  // Enable with loaded already 1, which has no wait state, and check a short stream
+  task automatic run_loaded_stream(int blocks);
+    generator = GEN_UNIFORM;
+    source_mode = SOURCE_CONTINUOUS;
+    write_traced(CTRL, 2, 32'h1, OKAY, "o");
+    wait_blocks(blocks);
+    finish_stream();
+  endtask
+
+  // Load every entry in random order with writes of one size or mixed sizes, some entries twice
+  int plan_offset [$];
+  int plan_size [$];
+
+  task automatic load_in_order(int mode, bit both);
+    string names [4] = '{"bytes", "halfwords", "words", "mixed sizes"};
+    bit covered [48];
+    bit last_covers [48];
+    int size;
+    int swap;
+    int position;
+    int entry;
+    int start;
+    bit overlaps;
+    int count;
+    int ids [2];
+    logic [31:0] value;
+
+    progress($sformatf("loading by %s after %s", names[mode], both ? "both resets" : "an AHB reset"));
+    reset_for_loading(both);
+    expect_loaded(1'b0, "after the reset");
+    check_tables(1'b0);
+    write_traced(CTRL, 2, 32'h1, ERROR, "weE");
+
+    // Cover each word once, then shuffle
+    plan_offset.delete();
+    plan_size.delete();
+    for (int w = 0; w < 12; w++) begin
+      size = mode == 3 ? random_range(0, 2) : mode;
+      for (int part = 0; part < 4 / size_bytes(size); part++) begin
+        plan_offset.push_back(4*w + part * size_bytes(size));
+        plan_size.push_back(size);
+      end
+    end
+    for (int i = plan_offset.size() - 1; i > 0; i--) begin
+      swap = random_range(0, i);
+      position = plan_offset[i];
+      plan_offset[i] = plan_offset[swap];
+      plan_offset[swap] = position;
+      size = plan_size[i];
+      plan_size[i] = plan_size[swap];
+      plan_size[swap] = size;
+    end
+
+    // Write some entries a second time before the last write, never one that the last write covers
+    for (int i = 0; i < 48; i++) begin
+      last_covers[i] = i >= plan_offset[$] && i < plan_offset[$] + size_bytes(plan_size[$]);
+    end
+    count = random_range(3, 6);
+    for (int r = 0; r < count; r++) begin
+      do begin
+        entry = random_range(0, 47);
+      end while (last_covers[entry]);
+      size = mode == 3 ? random_range(0, 2) : mode;
+      start = entry & ~(size_bytes(size) - 1);
+      overlaps = 1'b0;
+      for (int i = 0; i < size_bytes(size); i++) begin
+        overlaps |= last_covers[start + i];
+      end
+      if (overlaps) begin
+        size = 0;
+        start = entry;
+      end
+      position = random_range(0, plan_offset.size() - 1);
+      plan_offset.insert(position, start);
+      plan_size.insert(position, size);
+    end
+
+    // Check loaded after each write, and with a STATUS read right after the last one
+    for (int i = 0; i < 48; i++) begin
+      covered[i] = 1'b0;
+    end
+    for (int k = 0; k < plan_offset.size(); k++) begin
+      value = random32();
+      if (k == plan_offset.size() - 1) begin
+        ids[0] = queue_transfer(1'b1, 8'(TABLE_BASE + plan_offset[k]), plan_size[k], value);
+        ids[1] = queue_transfer(1'b0, STATUS, 2, '0);
+        wait_transfer(ids[1]);
+        finish_write(ids[0], 8'(TABLE_BASE + plan_offset[k]), plan_size[k], value, OKAY);
+        finish_read(ids[1], STATUS, 2, value, OKAY);
+        if (ahb_taken_cycle[ids[1]] != ahb_taken_cycle[ids[0]] + 1) begin
+          fail("the STATUS read did not follow the last table write at once");
+        end
+        if (!value[2]) begin
+          fail($sformatf("STATUS.loaded is 0 in the read right after the last table write (%s)", names[mode]));
+        end
+        break;
+      end
+      count = 0;
+      for (int i = 0; i < size_bytes(plan_size[k]); i++) begin
+        covered[plan_offset[k] + i] = 1'b1;
+      end
+      foreach (covered[i]) begin
+        count += int'(covered[i]);
+      end
+      ahb_write(8'(TABLE_BASE + plan_offset[k]), plan_size[k], value);
+      expect_loaded(1'b0, $sformatf("%0d of 48 entries written by %s", count, names[mode]));
+      if (count == 47) begin
+        write_traced(CTRL, 2, 32'h1, ERROR, "weE");
+      end
+    end
+    progress($sformatf("loaded set by the last of %0d writes", plan_offset.size()));
+    check_tables(1'b1);
+  endtask
+
+  // Leave each entry in turn as the only one missing
+  task automatic every_entry_missing();
+    progress("each of the 48 entries as the last one missing");
+    for (int entry = 0; entry < 48; entry++) begin
+      reset_for_loading(1'b0);
+      write_all_but(entry, 1);
+      expect_loaded(1'b0, $sformatf("every entry but %0d written", entry));
+      ahb_write(8'(TABLE_BASE + entry), 0, random32());
+      expect_loaded(1'b1, $sformatf("entry %0d written last", entry));
+    end
+  endtask
+
+  // Every CTRL write that includes byte 0 while loaded is 0, then the same with loaded 1
+  task automatic enable_by_size();
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [31:0] ones;
+    int beats_before;
+    int ids [4];
+
+    progress("CTRL writes of every size with loaded 0");
+    reset_for_loading(1'b0);
+    write_all_but(random_range(0, 47), 1);
+    source_mode = SOURCE_CONTINUOUS;
+    wait_idle();
+    beats_before = total_beats_in;
+    for (int size = 0; size < 3; size++) begin
+      ones = size == 2 ? 32'hFFFF_FFFF : (size == 1 ? 32'h0000_FFFF : 32'h0000_00FF);
+      write_traced(CTRL, size, 32'h1, ERROR, "weE");
+      write_traced(CTRL, size, ones, ERROR, "weE");
+      ahb_read(CTRL, size, value);
+      write_traced(CTRL, size, ones - 1, OKAY, "wo");
+      write_traced(CTRL, size, 32'h0, OKAY, "wo");
+    end
+
+    // Bytes 1 to 3 of CTRL do not hold enable, so they are not judged, and neither are misaligned writes
+    for (int offset = 1; offset < 4; offset++) begin
+      write_traced(8'(offset), 0, 32'hFF, OKAY, "o");
+      write_traced(8'(offset), offset == 2 ? 2 : 1, 32'hFFFF_FFFF, ERROR, "eE");
+    end
+    write_traced(8'h02, 1, 32'hFFFF, OKAY, "o");
+    write_traced(STATUS, 2, 32'hFFFF_FFFF, OKAY, "o");
+
+    // Transfers right behind a judged write, and a judged write behind another slave's wait states
+    ids[0] = queue_transfer(1'b1, CTRL, 0, 32'h1);
+    ids[1] = queue_transfer(1'b0, CTRL, 2, '0);
+    ids[2] = queue_transfer(1'b1, CTRL, 1, 32'h0);
+    ids[3] = queue_transfer(1'b0, STATUS, 2, '0);
+    wait_transfer(ids[3]);
+    finish_write(ids[0], CTRL, 0, 32'h1, ERROR);
+    finish_read(ids[1], CTRL, 2, value, OKAY);
+    finish_write(ids[2], CTRL, 1, 32'h0, OKAY);
+    finish_read(ids[3], STATUS, 2, status, OKAY);
+    expect_trace(ids[0], "weE", "enable followed by a CTRL read");
+    expect_trace(ids[1], "o", "CTRL read after a refused enable");
+    expect_trace(ids[2], "wo", "disable after a CTRL read");
+    expect_trace(ids[3], "o", "STATUS read after a disable");
+    ids[0] = queue_other(3, 32'hFFFF_FFFF);
+    ids[1] = queue_transfer(1'b1, CTRL, 2, 32'h1);
+    wait_transfer(ids[1]);
+    finish_write(ids[1], CTRL, 2, 32'h1, ERROR);
+    expect_trace(ids[1], "weE", "enable behind another slave's wait states");
+
+    // No request may follow a refused enable
+    wait_cycles(100);
+    read_status(status);
+    if (!status[0] || status[1]) begin
+      fail($sformatf("STATUS %08h after refused enables, expected idle and not running", status));
+    end
+    if (total_beats_in != beats_before) begin
+      fail("samples accepted after refused enables");
+    end
+    ahb_read(CTRL, 2, value);
+    source_mode = SOURCE_OFF;
+
+    // With loaded at 1 no CTRL write waits
+    progress("CTRL writes of every size with loaded 1");
+    write_all_but(0, 0);
+    expect_loaded(1'b1, "all entries written");
+    for (int size = 0; size < 3; size++) begin
+      write_traced(CTRL, size, 32'hFFFF_FFFE, OKAY, "o");
+    end
+    run_loaded_stream(2);
+  endtask
+
+  // The last missing entry and the enable in consecutive transfers; a rewritten entry does not complete the set
+  task automatic enable_back_to_back();
+    int ids [2];
+    int missing;
+    int entry;
+    logic [31:0] value;
+    logic [31:0] data;
+
+    progress("last table write and the enable back to back");
+    reset_for_loading(1'b0);
+    missing = random_range(0, 47);
+    write_all_but(missing, 1);
+    expect_loaded(1'b0, "47 entries written");
+    for (int round = 0; round < 2; round++) begin
+      entry = round == 0 ? (missing + random_range(1, 47)) % 48 : missing;
+      data = random32();
+      ids[0] = queue_transfer(1'b1, 8'(TABLE_BASE + entry), 0, data);
+      ids[1] = queue_transfer(1'b1, CTRL, 2, 32'h1);
+      wait_transfer(ids[1]);
+      finish_write(ids[0], 8'(TABLE_BASE + entry), 0, data, OKAY);
+      finish_write(ids[1], CTRL, 2, 32'h1, round == 0 ? ERROR : OKAY);
+      if (ahb_taken_cycle[ids[1]] != ahb_taken_cycle[ids[0]] + 1) begin
+        fail("the enable did not follow the table write at once");
+      end
+      expect_trace(ids[0], "o", "table write before the enable");
+      expect_trace(ids[1], round == 0 ? "weE" : "wo",
+                   round == 0 ? "enable after a rewritten entry" : "enable after the last entry");
+    end
+    ahb_read(CTRL, 2, value);
+    generator = GEN_UNIFORM;
+    source_mode = SOURCE_CONTINUOUS;
+    wait_blocks(UNITS);
+    finish_stream();
+  endtask
+
+  // Table writes refused while the core drains after an AHB reset, or for their size, set no flag
+  task automatic refused_table_writes();
+    logic [31:0] status;
+    bit chosen [48];
+    int word;
+    int entry;
+    int id;
+    logic [31:0] data;
+
+    progress("refused table writes during the drain after an AHB reset");
+    program_tables(STYLE_DISTINCT, 1'b0);
+    generator = GEN_CHANNEL;
+    source_mode = SOURCE_CONTINUOUS;
+    enable_core();
+    wait_blocks(1);
+
+    // A word write held by the reset, then a byte write, both while the core drains
+    assert_ahb_reset();
+    word = random_range(0, 11);
+    entry = (4 * word + random_range(4, 47)) % 48;
+    data = random32();
+    id = queue_transfer(1'b1, 8'(TABLE_BASE + 4*word), 2, data);
+    wait_transfer(id);
+    finish_write(id, 8'(TABLE_BASE + 4*word), 2, data, ERROR);
+    if (!ahb_held[id]) begin
+      fail("the table write after hresetn rose was not held");
+    end
+    ahb_write(8'(TABLE_BASE + entry), 0, random32(), ERROR);
+    write_traced(CTRL, 2, 32'h0, OKAY, "wo");
+    read_status(status);
+    if (status[0]) begin
+      fail("the drain ended before the refused table writes; they were not refused for busy");
+    end
+    wait_idle();
+    wait_cycles(40);
+    source_mode = SOURCE_OFF;
+
+    // Misaligned and oversized writes to the same word
+    ahb_write(8'(TABLE_BASE + 4*word + 1), 1, random32(), ERROR);
+    ahb_write(8'(TABLE_BASE + 4*word), 3, random32(), ERROR);
+
+    // Every entry but the refused ones leaves loaded at 0
+    for (int i = 0; i < 48; i++) begin
+      chosen[i] = i / 4 != word && i != entry;
+    end
+    write_entries(chosen);
+    expect_loaded(1'b0, "entries of refused writes missing");
+    write_traced(CTRL, 2, 32'h1, ERROR, "weE");
+    ahb_write(8'(TABLE_BASE + entry), 0, random32());
+    expect_loaded(1'b0, "entries of the refused word write missing");
+    ahb_write(8'(TABLE_BASE + 4*word), 2, random32());
+    expect_loaded(1'b1, "all entries written after the refused writes");
+    run_loaded_stream(UNITS);
+  endtask
+
+  // A table write whose data phase ends at the first edge of the internal reset changes its byte, not its flag
+  task automatic cut_table_write(bit both);
+    int id;
+    int entry;
+    logic [31:0] value;
+    logic [7:0] addr;
+
+    progress($sformatf("table write cut by %s", both ? "both resets" : "an AHB reset"));
+    program_tables(STYLE_RANDOM, 1'b0);
+    expect_loaded(1'b1, "tables loaded before the cut write");
+    entry = random_range(0, 47);
+    addr = 8'(TABLE_BASE + entry);
+    value = 32'(~shadow_table[entry]);
+
+    // hresetn falls in the cycle before edge k, and the write's address phase is taken at edge k+1, so its data
+    // phase ends at edge k+2, where the internal reset first acts. A master outside this reset domain still
+    // drives it.
+    @(negedge hclk);
+    #0.5;
+    assert_ahb_reset_begin(1'b1);
+    if (both) begin
+      rst_n = 1'b0;
+    end
+    id = queue_transfer(1'b1, addr, 0, value);
+    fork
+      assert_ahb_reset_end();
+      if (both) begin
+        release_core_reset(4);
+      end
+    join
+    wait_transfer(id);
+    finish_write(id, addr, 0, value, OKAY);
+    expect_trace(id, "o", "table write cut by the reset");
+    if (ahb_end_time[id] - request_drop_time > 0.01 || request_drop_time - ahb_end_time[id] > 0.01) begin
+      fail($sformatf("the cut write ended at %0t, the internal reset first acted at %0t", ahb_end_time[id],
+                     request_drop_time));
+    end
+    wait_core_reset_over();
+    wait_hclk(3);
+    wait_idle(2000);
+
+    // The byte changed, its flag did not survive
+    expect_loaded(1'b0, "after the cut write");
+    ahb_read(addr, 0, value);
+    write_all_but(entry, 1);
+    expect_loaded(1'b0, "every entry but the cut one rewritten");
+    write_traced(CTRL, 2, 32'h1, ERROR, "weE");
+    ahb_write(addr, 0, random32());
+    expect_loaded(1'b1, "the cut entry rewritten");
+  endtask
+
+  // Transfers whose address phase falls in the last two edges of the internal reset, and in the edge after
+  task automatic held_transfers();
+    int id;
+    int waits;
+    int word;
+    string trace;
+    logic [31:0] value;
+
+    for (int edge_after = 1; edge_after <= 3; edge_after++) begin
+      for (int enable = 1; enable >= 0; enable--) begin
+        program_tables(STYLE_RANDOM, 1'b0);
+        assert_ahb_reset();
+        if (edge_after > 1) begin
+          repeat (edge_after - 1) @(negedge hclk);
+          #0.1;
+        end
+        id = queue_transfer(1'b1, CTRL, 2, 32'(enable));
+        wait_transfer(id);
+        finish_write(id, CTRL, 2, 32'(enable), enable ? ERROR : OKAY);
+        if (ahb_held[id] != (edge_after < 3)) begin
+          fail($sformatf("CTRL write at edge %0d after hresetn rose: held %0d", edge_after, ahb_held[id]));
+        end
+
+        // The data phase holds one or two wait states in reset, or the one of the judgement after it
+        trace = ahb_trace[id];
+        progress($sformatf("CTRL write of enable %0d with its address phase at edge %0d after hresetn rises: %s",
+                           enable, edge_after, trace));
+        waits = 0;
+        while (waits < trace.len() && trace[waits] == "w") begin
+          waits++;
+        end
+        if (waits < 1 || waits > (edge_after < 3 ? 2 : 1)
+            || trace.substr(waits, trace.len() - 1) != (enable ? "eE" : "o")) begin
+          fail($sformatf("CTRL write of enable %0d at edge %0d after hresetn rose: data phase %s", enable,
+                         edge_after, trace));
+        end
+        ahb_read(CTRL, 2, value);
+        wait_idle(2000);
+      end
+    end
+
+    // A held table write is performed once busy has cleared, and sets its flags
+    progress("table write held by the reset sets its flags");
+    assert_ahb_reset();
+    word = random_range(0, 11);
+    id = queue_transfer(1'b1, 8'(TABLE_BASE + 4*word), 2, 32'h5A5A_5A5A);
+    wait_transfer(id);
+    finish_write(id, 8'(TABLE_BASE + 4*word), 2, 32'h5A5A_5A5A, OKAY);
+    if (!ahb_held[id]) begin
+      fail("the table write after hresetn rose was not held");
+    end
+    write_all_but(4 * word, 4);
+    expect_loaded(1'b1, "every entry written, one word by the held write");
+  endtask
+
+  task automatic test_loaded();
+    program_tables(STYLE_RANDOM, 1'b1);
+    for (int mode = 0; mode < 4; mode++) begin
+      load_in_order(mode, mode % 2 == 1);
+      run_loaded_stream(mode == 3 ? UNITS : 1);
+    end
+    every_entry_missing();
+    enable_by_size();
+    enable_back_to_back();
+    refused_table_writes();
+    cut_table_write(1'b0);
+    cut_table_write(1'b1);
+    held_transfers();
+    run_loaded_stream(UNITS);
+  endtask
+
   // Run control
 
   initial begin : main
@@ -2186,7 +2764,12 @@
       "ahb_reset": test_ahb_reset();
       "both_resets": test_both_resets();
       "enable": test_enable();
-      "registers": test_registers();
+      // The loaded flags share this run, because the sign-off takes twelve runs at most
+      "registers": begin
+        test_registers();
+        test_loaded();
+      end
+      "loaded": test_loaded();
       "reset_timing": test_reset_timing();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
diff -ruN a/tb/unit/mlse_regs_tb.sv b/tb/unit/mlse_regs_tb.sv
--- a/tb/unit/mlse_regs_tb.sv
+++ b/tb/unit/mlse_regs_tb.sv
@@ -290,11 +290,14 @@
   logic                  m_req = 1'b0;
   logic [1:0]            m_ack_pipe = '0;
   logic [ENTRY_BITS-1:0] mirror = '0;
+  logic [TABLE_ENTRIES-1:0] m_flags = '0;
   logic                  m_ack_sync;
   logic                  m_busy;
+  logic                  m_loaded;
 
   assign m_ack_sync = m_ack_pipe[1];
   assign m_busy = m_enable || m_state != M_IDLE;
+  assign m_loaded = &m_flags;
 
   function automatic bit byte_mapped(int address);
     return address < 8 || (address >= 16 && address < 64);
@@ -328,7 +331,7 @@
       return {31'b0, m_enable};
     end
     if (word == 1) begin
-      return STATUS_FIXED | {30'b0, m_ack_sync, !m_busy};
+      return STATUS_FIXED | {29'b0, m_loaded, m_ack_sync, !m_busy};
     end
     return mirror[32*(word - 4) +: 32];
   endfunction
@@ -339,9 +342,11 @@
   bit        result_error[int];
   bit [31:0] result_data[int];
   int        result_waits[int];
+  bit        result_reset_edge[int];
   int        next_id = 0;
 
   bit        bus_reset = 1'b1;
+  bit        pin_reset = 1'b0;
   bit        checking = 1'b0;
   int        start_delay = 0;
   int        idle_percent = 0;
@@ -355,6 +360,8 @@
   int        error_waits;
   bit        response_started;
   bit        start_busy;
+  bit        start_loaded;
+  bit        judged;
   int        other_left = 0;
 
   int        ok_table_writes = 0;
@@ -362,9 +369,9 @@
   int        dut_table_writes = 0;
   int        dut_ctrl_writes = 0;
 
-  // Count the writes the slave performs
+  // Count the writes the slave performs, also one that completes at the first edge of the reset
   always @(posedge hclk) begin
-    if (!hrst && dut.table_write) begin
+    if ((!hrst || !hrst_acted) && dut.table_write) begin
       dut_table_writes++;
     end
     if ((!hrst || hresetn) && dut.ctrl_write) begin
@@ -383,6 +390,7 @@
   always @(posedge hclk) begin
     bit                    enable_next;
     logic [ENTRY_BITS-1:0] mirror_next;
+    logic [TABLE_ENTRIES-1:0] flags_next;
     model_state_t          state_next;
     bit                    expect_error;
     bit                    ok_write;
@@ -391,6 +399,7 @@
     enable_next = m_enable;
     ctrl_written = 1'b0;
     mirror_next = mirror;
+    flags_next = m_flags;
 
     // Check every cycle once the first reset has acted
     if (!hresetn && hrst && hrst_acted) begin
@@ -401,7 +410,8 @@
       check(tables === mirror, "tables differ from the model");
     end
 
-    hresetn <= !bus_reset;
+    // A pin reset leaves the master running, as a master outside the AHB reset domain would
+    hresetn <= !bus_reset && !pin_reset;
 
     if (bus_reset) begin
       addr_busy = 1'b0;
@@ -416,12 +426,15 @@
       if (data_busy && data_t.ours && !response_started && (ahb_hreadyout || ahb_hresp)) begin
         response_started = 1'b1;
         start_busy = m_busy;
+        start_loaded = m_loaded;
       end
 
       // Finish or hold the data phase
       if (data_busy && ahb_hready) begin
         if (data_t.ours) begin
-          expect_error = static_error(data_t.addr, data_t.size) || (is_table(data_t.addr) && data_t.write && start_busy);
+          // A CTRL write that found loaded at 0 is judged after one wait state: enable 1 needs loaded by then
+          expect_error = static_error(data_t.addr, data_t.size) || (is_table(data_t.addr) && data_t.write && start_busy)
+                      || (judged && ahb_hwdata[0] && !start_loaded);
           check(ahb_hresp === expect_error,
                 $sformatf("transfer %0d at 0x%02x size %0d write %0d: response %0d, expected %0d",
                           data_t.id, data_t.addr, data_t.size, data_t.write, ahb_hresp, expect_error));
@@ -430,8 +443,10 @@
           end else begin
             check(error_waits == 0, $sformatf("transfer %0d: OKAY after an ERROR cycle", data_t.id));
           end
-          if (!data_t.allow_waits) begin
-            check(plain_waits == 0, $sformatf("transfer %0d: %0d wait states", data_t.id, plain_waits));
+          // The specification judges byte, halfword and word writes; an oversized one may take the wait state
+          if (!data_t.allow_waits && !(judged && data_t.size > 3'd2)) begin
+            check(plain_waits == int'(judged), $sformatf("transfer %0d at 0x%02x: %0d wait states, expected %0d",
+                                                         data_t.id, data_t.addr, plain_waits, int'(judged)));
           end
           if (!expect_error && !data_t.write) begin
             check(ahb_hrdata === expected_word(data_t.addr),
@@ -448,9 +463,11 @@
             ok_table_writes++;
             for (int b = int'(data_t.addr); b < int'(data_t.addr) + (1 << data_t.size); b++) begin
               mirror_next[8*(b - 16) +: 8] = ahb_hwdata[8*(b % 4) +: 8];
+              flags_next[b - 16] = 1'b1;
             end
           end
           result_error[data_t.id] = ahb_hresp;
+          result_reset_edge[data_t.id] = hrst && !hrst_acted;
           result_data[data_t.id] = ahb_hrdata;
           result_waits[data_t.id] = plain_waits;
         end
@@ -474,6 +491,7 @@
         plain_waits = 0;
         error_waits = 0;
         response_started = 1'b0;
+        judged = addr_busy && addr_t.ours && addr_t.write && addr_t.addr == 8'h00 && !m_loaded;
         data_ours <= addr_busy && addr_t.ours;
         ahb_hwdata <= addr_busy && addr_t.write ? addr_t.wdata : $urandom;
         if (addr_busy && !addr_t.ours) begin
@@ -531,11 +549,13 @@
       m_enable <= ctrl_written ? enable_next : 1'b0;
       m_req <= 1'b0;
       mirror <= mirror_next;
+      m_flags <= '0;
     end else begin
       m_state <= state_next;
       m_enable <= enable_next;
       m_req <= state_next == M_REQ || state_next == M_ACK;
       mirror <= mirror_next;
+      m_flags <= flags_next;
     end
   end
 
@@ -673,27 +693,186 @@
     end
   endtask
 
-  task automatic test_first_cycle_ctrl();
+  // The reset has cleared every loaded flag, so a held enable is refused and a held disable performed
+  task automatic test_first_cycle_ctrl(input int delay, input bit enable);
     int id_enable;
     bit [31:0] value;
     bit error;
 
-    $display("%t test: CTRL.enable written in the first cycle after hresetn rises", $realtime);
+    $display("%t test: CTRL.enable written %0d in cycle %0d after hresetn rises", $realtime, enable, delay + 1);
     wait_queue_empty();
     @(negedge hclk);
     bus_reset = 1'b1;
     repeat (4) begin
       @(negedge hclk);
     end
-    issue(1'b1, 1'b1, 8'h00, 3'd2, 32'h1, id_enable);
+    issue(1'b1, 1'b1, 8'h00, 3'd2, 32'(enable), id_enable);
     queue[0].allow_waits = 1'b1;
+    idle_percent = 0;
+    start_delay = delay;
     bus_reset = 1'b0;
     wait_done(id_enable);
+    check(result_error[id_enable] == enable,
+          $sformatf("held CTRL write of enable %0d: response %0d", enable, result_error[id_enable]));
+    read_reg(8'h00, 3'd2, value, error);
+    check(value == 32'h0, "CTRL not 0 after a held CTRL write");
+    wait_idle(100);
+  endtask
+
+  // Write every entry, as words or as bytes in random order
+  task automatic load_tables(input bit as_bytes);
+    bit error;
+    int order [48];
+    int swap;
+    int entry;
+    for (int i = 0; i < 48; i++) begin
+      order[i] = i;
+    end
+    for (int i = 47; i > 0; i--) begin
+      swap = $urandom_range(0, i);
+      entry = order[i];
+      order[i] = order[swap];
+      order[swap] = entry;
+    end
+    if (as_bytes) begin
+      for (int i = 0; i < 48; i++) begin
+        write_reg(8'h10 + 8'(order[i]), 3'd0, $urandom, error);
+      end
+    end else begin
+      for (int w = 0; w < 12; w++) begin
+        write_reg(8'h10 + 8'(4 * w), 3'd2, $urandom, error);
+      end
+    end
+  endtask
+
+  task automatic expect_loaded(input bit loaded, input string where);
+    bit [31:0] status;
+    bit        error;
+    read_reg(8'h04, 3'd2, status, error);
+    check(status[2] == loaded && !error, $sformatf("%s: STATUS 0x%08x, expected loaded %0d", where, status, loaded));
+  endtask
+
+  task automatic test_loading();
+    int        id_table;
+    int        id_next;
+    int        missing;
+    bit [31:0] value;
+    bit        error;
+
+    $display("%t test: loaded set by the last of 48 entries, sizes and the enable after it", $realtime);
+    wait_idle(100);
+    reset_bus(4);
+    expect_loaded(1'b0, "after reset");
+    load_tables(1'b1);
+    expect_loaded(1'b1, "48 bytes written");
+    reset_bus(4);
+    expect_loaded(1'b0, "after reset");
+
+    // Every entry but one, a rewritten one, and the CTRL writes of each size with loaded 0
+    missing = $urandom_range(0, 47);
+    for (int i = 0; i < 48; i++) begin
+      if (i != missing) begin
+        write_reg(8'h10 + 8'(i), 3'd0, $urandom, error);
+      end
+    end
+    write_reg(8'h10 + 8'((missing + 1) % 48), 3'd0, $urandom, error);
+    expect_loaded(1'b0, "47 entries written");
+    for (int size = 0; size < 3; size++) begin
+      write_reg(8'h00, 3'(size), 32'hffff_ffff, error);
+      check(error, $sformatf("enable of size %0d accepted with loaded 0", size));
+      write_reg(8'h00, 3'(size), 32'hffff_fffe, error);
+      check(!error, $sformatf("disable of size %0d refused with loaded 0", size));
+    end
+    for (int offset = 1; offset < 4; offset++) begin
+      write_reg(8'(offset), 3'd0, 32'hffff_ffff, error);
+      check(!error, $sformatf("byte write to CTRL offset %0d refused", offset));
+    end
     read_reg(8'h00, 3'd2, value, error);
-    check(value == 32'h1, "enable written after reset lost");
+    check(value == 32'h0 && !table_req, "refused enable changed CTRL or raised the request");
+
+    // Each entry in turn as the only one missing
+    for (int entry = 0; entry < 48; entry++) begin
+      reset_bus(4);
+      for (int w = 0; w < 12; w++) begin
+        if (w != entry / 4) begin
+          write_reg(8'h10 + 8'(4 * w), 3'd2, $urandom, error);
+        end
+      end
+      for (int i = 4 * (entry / 4); i < 4 * (entry / 4) + 4; i++) begin
+        if (i != entry) begin
+          write_reg(8'h10 + 8'(i), 3'd0, $urandom, error);
+        end
+      end
+      expect_loaded(1'b0, $sformatf("every entry but %0d", entry));
+      write_reg(8'h10 + 8'(entry), 3'd0, $urandom, error);
+      expect_loaded(1'b1, $sformatf("entry %0d written last", entry));
+    end
+    reset_bus(4);
+    for (int i = 0; i < 48; i++) begin
+      if (i != missing) begin
+        write_reg(8'h10 + 8'(i), 3'd0, $urandom, error);
+      end
+    end
+
+    // The last entry with a STATUS read at once, then again with the enable at once
+    idle_percent = 0;
+    issue(1'b1, 1'b1, 8'h10 + 8'(missing), 3'd0, $urandom, id_table);
+    issue(1'b1, 1'b0, 8'h04, 3'd2, 32'h0, id_next);
+    wait_done(id_next);
+    check(!result_error[id_table] && result_data[id_next][2], "STATUS.loaded 0 right after the last entry");
+    reset_bus(4);
+    for (int i = 0; i < 48; i++) begin
+      if (i != missing) begin
+        write_reg(8'h10 + 8'(i), 3'd0, $urandom, error);
+      end
+    end
+    issue(1'b1, 1'b1, 8'h10 + 8'(missing), 3'd0, $urandom, id_table);
+    issue(1'b1, 1'b1, 8'h00, 3'd2, 32'h1, id_next);
+    wait_done(id_next);
+    check(!result_error[id_table] && !result_error[id_next], "enable right after the last entry refused");
+    check(result_waits[id_next] == 1, $sformatf("enable right after the last entry: %0d wait states",
+                                                result_waits[id_next]));
     wait_core(CORE_RUN, 400);
     write_reg(8'h00, 3'd2, 32'h0, error);
+    wait_idle(200);
+  endtask
+
+  task automatic test_cut_write();
+    int        id;
+    int        entry;
+    bit        error;
+
+    $display("%t test: table write whose data phase ends at the first edge of the internal reset", $realtime);
     wait_idle(100);
+    load_tables(1'b0);
+    expect_loaded(1'b1, "before the cut write");
+    wait_queue_empty();
+    idle_percent = 0;
+    entry = $urandom_range(0, 47);
+
+    // hresetn falls at edge e, the address phase is sampled at e+2 and the reset first acts at e+3
+    @(negedge hclk);
+    pin_reset = 1'b1;
+    @(negedge hclk);
+    issue(1'b1, 1'b1, 8'h10 + 8'(entry), 3'd0, $urandom, id);
+    wait_done(id);
+    check(!result_error[id] && result_reset_edge[id], "table write did not end at the first edge of the reset");
+    repeat (3) begin
+      @(negedge hclk);
+    end
+    pin_reset = 1'b0;
+    @(negedge hrst);
+    @(negedge hclk);
+    wait_idle(20);
+    expect_loaded(1'b0, "after the cut write");
+    for (int i = 0; i < 48; i++) begin
+      if (i != entry) begin
+        write_reg(8'h10 + 8'(i), 3'd0, $urandom, error);
+      end
+    end
+    expect_loaded(1'b0, "every entry but the cut one");
+    write_reg(8'h10 + 8'(entry), 3'd0, $urandom, error);
+    expect_loaded(1'b1, "the cut entry rewritten");
   endtask
 
   task automatic test_reset_keeps();
@@ -768,7 +947,7 @@
     write_reg(8'h18, 3'd2, 32'h5a5a_5a5a, error);
     check(error, "table write accepted while running");
     read_reg(8'h04, 3'd2, value, error);
-    check(value == (STATUS_FIXED | 32'h2), $sformatf("STATUS while running: 0x%08x", value));
+    check(value == (STATUS_FIXED | 32'h6), $sformatf("STATUS while running: 0x%08x", value));
     write_reg(8'h00, 3'd0, 32'h0, error);
     write_reg(8'h1c, 3'd2, 32'h5a5a_5a5a, error);
     check(error, "table write accepted during the drain");
@@ -860,8 +1039,17 @@
       @(negedge hclk);
     end
     wait_idle(20);
+
+    // The refused write set no flag
+    for (int w = 0; w < 12; w++) begin
+      if (w != 8) begin
+        write_reg(8'h10 + 8'(4 * w), 3'd2, $urandom, error);
+      end
+    end
+    expect_loaded(1'b0, "every word but the refused one");
     write_reg(8'h30, 3'd2, 32'hdead_beef, error);
     check(!error, "table write refused after the drain");
+    expect_loaded(1'b1, "every word written");
     drain_cycles = 30;
   endtask
 
@@ -871,6 +1059,7 @@
 
     $display("%t test: core reset alone while acknowledged", $realtime);
     wait_idle(100);
+    load_tables(1'b0);
     write_reg(8'h00, 3'd2, 32'h1, error);
     wait_core(CORE_RUN, 400);
     copies = copies_started;
@@ -968,7 +1157,10 @@
     test_first_cycle(0, 1'b1);
     test_first_cycle(1, 1'b0);
     test_first_cycle(2, 1'b1);
-    test_first_cycle_ctrl();
+    test_first_cycle_ctrl(0, 1'b1);
+    test_first_cycle_ctrl(1, 1'b1);
+    test_first_cycle_ctrl(0, 1'b0);
+    test_first_cycle_ctrl(1, 1'b0);
     test_reset_keeps();
     test_sizes();
     test_busy_states();
@@ -976,6 +1168,8 @@
     test_reenable_in_drain();
     test_ahb_reset_acked();
     test_core_reset_acked();
+    test_loading();
+    test_cut_write();
     test_random(4000);
 
     wait_queue_empty();
