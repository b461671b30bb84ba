--- a/tb/mlse_reset_x_tb.sv
+++ b/tb/mlse_reset_x_tb.sv
@@ -257,7 +257,8 @@
 
   // Read CTRL and STATUS once after an idle stretch
   // Every bus field but HSEL and HTRANS stays unknown while idle, which the slave must ignore. The loaded flags
-  // start unknown and only the AHB reset clears them, so STATUS.loaded must read a known 0.
+  // and the error flag start unknown and only the AHB reset clears them, so STATUS.loaded and STATUS.error must
+  // read a known 0.
   initial begin
     logic [31:0] data;
     wait (ahb_released);
@@ -270,6 +271,9 @@
     if (data[2] !== 1'b0) begin
       report_error($sformatf("STATUS.loaded is %b, not 0 after reset (STATUS %h)", data[2], data));
     end
+    if (data[3] !== 1'b0) begin
+      report_error($sformatf("STATUS.error is %b, not 0 after reset (STATUS %h)", data[3], data));
+    end
     read_done = 1'b1;
   end
 
--- a/tb/mlse_tb.sv
+++ b/tb/mlse_tb.sv
@@ -247,6 +247,11 @@
   logic [47:0] loaded_flags = '0;
   logic [47:0] loaded_next = '0;
 
+  // Error flag as the slave holds it in the current hclk cycle, and what the coming edge does to it
+  logic error_flag = 1'bx;
+  bit error_reset_coming = 1'b0;
+  bit error_clear_coming = 1'b0;
+
   // Stream under check
   int stream_number = 0;
   int stream_floor = 0;
@@ -717,12 +722,13 @@
   bit ahb_result [int];
   logic [31:0] ahb_read_data [int];
 
-  // Per transfer: the hclk cycle of its address phase, whether the reset held it, the loaded bit in its last data
-  // cycle, and its data phase as one letter a cycle: w wait, e first ERROR cycle, o OKAY, E ERROR
+  // Per transfer: the hclk cycle of its address phase, whether the reset held it, the loaded bit and the error flag
+  // in its last data cycle, and its data phase as one letter a cycle: w wait, e first ERROR cycle, o OKAY, E ERROR
   longint ahb_taken_cycle [int];
   realtime ahb_end_time [int];
   bit ahb_held [int];
   bit ahb_loaded_seen [int];
+  logic ahb_error_seen [int];
   string ahb_trace [int];
 
   assign ahb_hready = other_active ? other_ready : ahb_hreadyout;
@@ -758,6 +764,18 @@
     hcycle++;
     loaded_next = loaded_flags;
 
+    // Step the error flag model
+    // The reset wins over a new ERROR, whose first cycle this is, and a new ERROR over a clear.
+    if (error_reset_coming) begin
+      error_flag = 1'b0;
+    end else if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
+      error_flag = 1'b1;
+    end else if (error_clear_coming) begin
+      error_flag = 1'b0;
+    end
+    error_reset_coming = ahb_in_reset();
+    error_clear_coming = 1'b0;
+
     // Drive the data phase that ends at the coming edge
     other_active = other_data_valid;
     other_ready = other_waits_left == 0;
@@ -803,9 +821,16 @@
             loaded_next[entry] = 1'b1;
           end
         end
+
+        // Note a clearing write
+        if (ahb_hresp === 1'b0 && ahb_data.write && ahb_data.addr == STATUS && ahb_data.size <= 2
+            && ahb_hwdata[3] === 1'b1) begin
+          error_clear_coming = 1'b1;
+        end
         ahb_result[ahb_data.id] = ahb_hresp;
         ahb_read_data[ahb_data.id] = ahb_hrdata;
         ahb_loaded_seen[ahb_data.id] = &loaded_flags;
+        ahb_error_seen[ahb_data.id] = error_flag;
         ahb_trace[ahb_data.id] = {ahb_data_trace, ahb_hresp ? "E" : "o"};
         ahb_end_time[ahb_data.id] = $realtime + hclk_period_ns / 2.0;
         ahb_done[ahb_data.id] = 1'b1;
@@ -1053,8 +1078,9 @@
     end
   endtask
 
-  // Loaded bit that the slave held in the data phase of the read under check
+  // Loaded bit and error flag that the slave held in the data phase of the read under check
   bit read_loaded = 1'b0;
+  logic read_error = 1'b0;
 
   // Compare an OKAY read with the shadow; STATUS is checked by its rules
   task automatic check_read(logic [7:0] addr, int size, logic [31:0] value);
@@ -1072,6 +1098,9 @@
         if (got[2] !== read_loaded) begin
           fail($sformatf("STATUS.loaded read %b, but the flags say %b", got[2], read_loaded));
         end
+        if (got[3] !== read_error) begin
+          fail($sformatf("STATUS.error read %b, but the flag model says %b", got[3], read_error));
+        end
         continue;
       end else if (byte_addr < 8) begin
         continue;
@@ -1087,14 +1116,14 @@
   endtask
 
   task automatic check_status(logic [31:0] status);
-    if (status[31:12] !== '0 || status[7:3] !== '0) begin
+    if (status[31:12] !== '0 || status[7:4] !== '0) begin
       fail($sformatf("STATUS reserved bits set: %08h", status));
     end
     if (status[11:8] !== 4'(UNITS)) begin
       fail($sformatf("STATUS reports %0d units, the package has %0d", status[11:8], UNITS));
     end
-    if ($isunknown(status[2:0])) begin
-      fail($sformatf("STATUS idle/running/loaded unknown: %08h", status));
+    if ($isunknown(status[3:0])) begin
+      fail($sformatf("STATUS idle/running/loaded/error unknown: %08h", status));
     end
     if (shadow_enable && !status[2]) begin
       fail("STATUS.loaded is 0 while CTRL.enable is 1");
@@ -1160,6 +1189,7 @@
         fail($sformatf("read of %02h size %0d returned unknown bits %08h", addr, size, value));
       end
       read_loaded = ahb_loaded_seen[id];
+      read_error = ahb_error_seen[id];
       check_read(addr, size, value);
       if (addr == STATUS && size == 2) begin
         check_status(value);
@@ -1601,6 +1631,9 @@
     wait_blocks(UNITS);
     wait_cycles(random_range(0, 127));
 
+    // Set the error flag
+    ahb_write(8'(TABLE_BASE + 4 * random_range(0, 11)), 2, random32(), ERROR);
+
     // Mid-traffic, valid held high
     progress("core reset in mid-traffic");
     assert_core_reset();
@@ -1614,6 +1647,9 @@
     if (value[0]) begin
       fail("STATUS.idle is 1 after a core reset with enable set");
     end
+    if (!value[3]) begin
+      fail("STATUS.error cleared by a core reset");
+    end
     wait_blocks(UNITS + 1);
     progress("new stream after the core reset is bit-exact");
 
@@ -1670,6 +1706,10 @@
     wait_blocks(UNITS);
     wait_cycles(random_range(0, 127));
 
+    // Set the error flag while busy
+    ahb_write(8'(TABLE_BASE + 4 * random_range(0, 11)), 2, random32(), ERROR);
+    expect_error(1'b1, "table write refused while running");
+
     // Mid-traffic: the core drains as after a disable
     progress("AHB reset in mid-traffic");
     assert_ahb_reset_begin();
@@ -1686,6 +1726,9 @@
     if (value[0]) begin
       fail("STATUS.idle is 1 while the core drains after the AHB reset");
     end
+    if (value[3]) begin
+      fail("STATUS.error is 1 after an AHB reset in mid-traffic");
+    end
     ahb_write(8'(TABLE_BASE + 4 * random_range(0, 11)), 2, random32(), ERROR);
     read_status(value);
     if (value[0] || value[2]) begin
@@ -1708,11 +1751,13 @@
     // Idle core: write CTRL in the first cycle after hresetn rises; the reset has cleared loaded
     progress("AHB reset while idle, enable written in the first cycle after it");
     program_tables(STYLE_DISTINCT, 1'b1);
+    clear_error();
     assert_ahb_reset_begin();
     assert_ahb_reset_end();
     id = queue_transfer(1'b1, CTRL, 2, 32'h1);
     wait_transfer(id);
     finish_write(id, CTRL, 2, 32'h1, ERROR);
+    expect_error(1'b1, "enable held by the AHB reset and refused after it");
     ahb_read(CTRL, 2, value);
     check_tables(1'b1);
     program_tables(STYLE_DISTINCT, 1'b1, 1'b1);
@@ -1736,18 +1781,26 @@
     wait_blocks(2);
     disable_core();
     wait_cycles(random_range(10, 80));
+    set_error();
     progress("AHB reset during the drain");
     assert_ahb_reset_begin();
     assert_ahb_reset_end();
     id = queue_transfer(1'b0, STATUS, 2, '0);
     wait_transfer(id);
     finish_read(id, STATUS, 2, value, OKAY);
+    if (value[3]) begin
+      fail("STATUS.error is 1 in the first read after an AHB reset in the drain");
+    end
     wait_idle();
     wait_cycles(40);
     if (expected_beats.size() != 0) begin
       fail("complete blocks lost in a drain cut by an AHB reset");
     end
 
+    // Meet the reset with the flag
+    refused_enable_meets_reset();
+    held_then_next();
+
     // Every hclk cycle of the table copy
     copy_sweep(1'b0);
   endtask
@@ -2716,6 +2769,375 @@
     run_loaded_stream(UNITS);
   endtask
 
+  // Error flag
+
+  task automatic expect_error(bit want, string where);
+    logic [31:0] status;
+    read_status(status);
+    if (status[3] !== want) begin
+      fail($sformatf("%s: STATUS.error is %b, expected %b", where, status[3], want));
+    end
+  endtask
+
+  // Queue a write with whole HWDATA
+  function automatic int queue_write_data(logic [7:0] addr, int size, logic [31:0] data);
+    int id;
+    id = queue_transfer(1'b1, addr, size, '0);
+    ahb_pending[ahb_pending.size() - 1].wdata = data;
+    return id;
+  endfunction
+
+  // Queue a read or a write
+  function automatic int queue_kind(bit write, logic [7:0] addr, int size, logic [31:0] data);
+    return write ? queue_write_data(addr, size, data) : queue_transfer(1'b0, addr, size, '0);
+  endfunction
+
+  // Finish and check a queued transfer
+  task automatic finish_kind(int id, bit write, logic [7:0] addr, int size, logic [31:0] data, int expect_response,
+                             string trace, string what, output logic [31:0] value);
+    value = '0;
+    if (write) begin
+      finish_write(id, addr, size, take_lanes(addr, size, data), expect_response);
+    end else begin
+      finish_read(id, addr, size, value, expect_response);
+    end
+    if (trace != "") begin
+      expect_trace(id, trace, what);
+    end
+  endtask
+
+  // Write STATUS, other bits unchanged
+  task automatic write_status(logic [7:0] addr, int size, logic [31:0] data);
+    int id;
+    bit refused;
+    logic [31:0] status_before;
+    logic [31:0] status_after;
+    refused = expected_error(addr, size, 1'b1);
+    read_status(status_before);
+    id = queue_write_data(addr, size, data);
+    wait_transfer(id);
+    finish_write(id, addr, size, take_lanes(addr, size, data), refused ? ERROR : OKAY);
+    expect_trace(id, refused ? "eE" : "o", $sformatf("write of %08h to STATUS at %02h size %0d", data, addr, size));
+    read_status(status_after);
+    if (((status_before ^ status_after) & ~32'h8) != 0) begin
+      fail($sformatf("write of %08h to %02h size %0d moved STATUS from %08h to %08h", data, addr, size,
+                     status_before, status_after));
+    end
+  endtask
+
+  // Set and clear the flag
+  task automatic set_error();
+    logic [31:0] value;
+    ahb_read(8'(random_range(8'h08, 8'h0F)), 0, value, ERROR);
+  endtask
+
+  task automatic clear_error();
+    write_status(STATUS, 2, random32() | 32'h8);
+    expect_error(1'b0, "after a clearing word write");
+  endtask
+
+  // Refuse unmapped, misaligned, oversized
+  task automatic error_static_causes();
+    logic [31:0] value;
+    logic [7:0] addr;
+    int size;
+
+    progress("error flag set by unmapped, misaligned and oversized accesses");
+    for (int i = 0; i < 4; i++) begin
+      clear_error();
+      addr = i < 2 ? 8'(random_range(8'h08, 8'h0F)) : 8'(random_range(8'h40, 8'hFF));
+      ahb_read(addr, 0, value, ERROR);
+      expect_error(1'b1, $sformatf("read of unmapped %02h", addr));
+      clear_error();
+      ahb_write(addr, 0, random32(), ERROR);
+      expect_error(1'b1, $sformatf("write of unmapped %02h", addr));
+    end
+    for (int i = 0; i < 4; i++) begin
+      clear_error();
+      size = random_range(1, 2);
+      addr = 8'(random_range(0, 8'h3F)) | 8'h1;
+      if (i % 2 == 0) begin
+        ahb_write(addr, size, random32(), ERROR);
+      end else begin
+        ahb_read(addr, size, value, ERROR);
+      end
+      expect_error(1'b1, $sformatf("misaligned access at %02h size %0d", addr, size));
+    end
+    for (int s = 3; s < 8; s++) begin
+      clear_error();
+      addr = s % 2 == 0 ? CTRL : 8'(TABLE_BASE + 4 * random_range(0, 11));
+      ahb_write(addr, s, random32(), ERROR);
+      expect_error(1'b1, $sformatf("write of size %0d at %02h", s, addr));
+      clear_error();
+      ahb_read(STATUS, s, value, ERROR);
+      expect_error(1'b1, $sformatf("read of STATUS with size %0d", s));
+    end
+  endtask
+
+  // Write STATUS every way
+  task automatic status_writes(string state);
+    logic [31:0] data;
+
+    progress($sformatf("writes to STATUS with the core %s", state));
+    for (int size = 0; size < 3; size++) begin
+      set_error();
+      write_status(STATUS, size, random32() | 32'h8);
+      expect_error(1'b0, $sformatf("write of size %0d to 04 with bit 3 at 1", size));
+      write_status(STATUS, size, random32() & ~32'h8);
+      expect_error(1'b0, $sformatf("write of size %0d to 04 with bit 3 at 0, flag at 0", size));
+      set_error();
+      write_status(STATUS, size, random32() & ~32'h8);
+      expect_error(1'b1, $sformatf("write of size %0d to 04 with bit 3 at 0, flag at 1", size));
+    end
+
+    // Write the lanes above byte 04
+    for (int flag = 1; flag >= 0; flag--) begin
+      if (flag == 1) begin
+        set_error();
+      end else begin
+        clear_error();
+      end
+      for (int offset = 1; offset < 4; offset++) begin
+        write_status(8'(STATUS + offset), 0, 32'hFFFF_FFFF);
+        expect_error(1'(flag), $sformatf("byte write to %02h", STATUS + offset));
+      end
+      write_status(8'h06, 1, 32'hFFFF_FFFF);
+      expect_error(1'(flag), "halfword write to 06");
+    end
+
+    // Write misaligned and oversized
+    for (int offset = 1; offset < 4; offset += 2) begin
+      clear_error();
+      data = random32() & ~32'h8;
+      write_status(8'(STATUS + offset), 1, data);
+      expect_error(1'b1, $sformatf("halfword write to %02h", STATUS + offset));
+      set_error();
+      write_status(8'(STATUS + offset), 1, data | 32'h8);
+      expect_error(1'b1, $sformatf("halfword write to %02h with bit 3 at 1", STATUS + offset));
+    end
+    for (int size = 3; size < 8; size++) begin
+      set_error();
+      write_status(STATUS, size, random32() | 32'h8);
+      expect_error(1'b1, $sformatf("write of size %0d to 04 with bit 3 at 1", size));
+    end
+  endtask
+
+  // Clear, then a transfer at once
+  task automatic clear_then(bit write, logic [7:0] addr, int size, logic [31:0] data, int expect_response,
+                            string trace, bit want, string what);
+    int ids [2];
+    logic [31:0] value;
+    set_error();
+    ids[0] = queue_write_data(STATUS, 2, random32() | 32'h8);
+    ids[1] = queue_kind(write, addr, size, data);
+    wait_transfer(ids[1]);
+    finish_write(ids[0], STATUS, 2, '0, OKAY);
+    finish_kind(ids[1], write, addr, size, data, expect_response, trace, what, value);
+    expect_trace(ids[0], "o", $sformatf("clearing write before %s", what));
+    if (ahb_taken_cycle[ids[1]] != ahb_taken_cycle[ids[0]] + 1) begin
+      fail($sformatf("%s did not follow the clearing write at once", what));
+    end
+    if (!write && addr == STATUS && expect_response == OKAY && value[3] !== 1'b0) begin
+      fail("STATUS read right after a clearing write returned error 1");
+    end
+    expect_error(want, $sformatf("clearing write, then at once %s", what));
+  endtask
+
+  // Read STATUS right after an ERROR
+  // The read's address phase is the second cycle of the response.
+  task automatic error_then_read(bit write, logic [7:0] addr, int size, logic [31:0] data, string trace,
+                                 string what);
+    int ids [2];
+    logic [31:0] value;
+    clear_error();
+    ids[0] = queue_kind(write, addr, size, data);
+    ids[1] = queue_transfer(1'b0, STATUS, 2, '0);
+    wait_transfer(ids[1]);
+    finish_kind(ids[0], write, addr, size, data, ERROR, trace, what, value);
+    finish_read(ids[1], STATUS, 2, value, OKAY);
+    if (ahb_taken_cycle[ids[1]] != ahb_taken_cycle[ids[0]] + ahb_trace[ids[0]].len()) begin
+      fail($sformatf("the STATUS read after %s was not taken in the response's second cycle", what));
+    end
+    if (value[3] !== 1'b1) begin
+      fail($sformatf("STATUS read in the second cycle of the ERROR of %s returned error %b", what, value[3]));
+    end
+  endtask
+
+  // Meet a clear with each transfer
+  task automatic error_edges();
+    progress("clearing write and ERROR at the same edge, and reads right after an ERROR");
+    clear_then(1'b0, 8'(random_range(8'h40, 8'hFF)), 0, '0, ERROR, "eE", 1'b1, "an unmapped read");
+    clear_then(1'b1, 8'h02, 2, random32(), ERROR, "eE", 1'b1, "a misaligned write");
+    clear_then(1'b0, CTRL, 3, '0, ERROR, "eE", 1'b1, "an oversized read");
+    clear_then(1'b1, 8'h05, 1, 32'hFFFF_FFFF, ERROR, "eE", 1'b1, "a halfword write to 05");
+    clear_then(1'b1, STATUS, 3, 32'hFFFF_FFFF, ERROR, "eE", 1'b1, "an oversized write to STATUS");
+    clear_then(1'b0, CTRL, 2, '0, OKAY, "o", 1'b0, "a CTRL read");
+    clear_then(1'b0, STATUS, 2, '0, OKAY, "o", 1'b0, "a STATUS read");
+    clear_then(1'b0, 8'(TABLE_BASE + random_range(0, 47)), 0, '0, OKAY, "o", 1'b0, "a table read");
+    clear_then(1'b1, STATUS, 0, 32'h0000_00F7, OKAY, "o", 1'b0, "a byte write to 04 with bit 3 at 0");
+    error_then_read(1'b0, 8'(random_range(8'h08, 8'h0F)), 2, '0, "eE", "an unmapped read");
+    error_then_read(1'b1, 8'h07, 1, 32'hFFFF_FFFF, "eE", "a halfword write to 07");
+    error_then_read(1'b1, 8'(TABLE_BASE + 16 * random_range(0, 2)), 4, random32(), "eE", "an oversized write");
+  endtask
+
+  // Refuse an enable just before hresetn falls
+  // Its response ends at the first edge of the internal reset, which clears the flag (review row R42).
+  task automatic refused_enable_meets_reset();
+    int id;
+
+    progress("refused enable that ends at the first edge of the AHB reset");
+    reset_for_loading(1'b0);
+    clear_error();
+
+    // Drop hresetn after its address phase
+    @(posedge hclk);
+    #0.5;
+    id = queue_transfer(1'b1, CTRL, 2, 32'h1);
+    @(posedge hclk);
+    #0.5;
+    if (ahb_address_valid || !ahb_data_valid || ahb_data.id != id) begin
+      fail("the enable was not taken at the edge before the reset");
+    end
+    assert_ahb_reset_begin(1'b1);
+    assert_ahb_reset_end();
+    wait_transfer(id);
+    finish_write(id, CTRL, 2, 32'h1, ERROR);
+    expect_trace(id, "weE", "enable sampled at the last edge before the reset");
+    if (ahb_end_time[id] - request_drop_time > 0.01 || request_drop_time - ahb_end_time[id] > 0.01) begin
+      fail($sformatf("the refused enable ended at %0t, the internal reset first acted at %0t", ahb_end_time[id],
+                     request_drop_time));
+    end
+    expect_error(1'b0, "after a refused enable that ended at the first edge of the reset");
+    wait_idle(2000);
+  endtask
+
+  // Hold a transfer with the next one waiting (review row R40)
+  // Two wait states when the first edge after hresetn rises samples it, one when the second does.
+  task automatic held_then_next();
+    string names [5] = '{"STATUS read, then an unmapped read", "unmapped read, then a STATUS read",
+                         "CTRL read, then a STATUS read", "clearing STATUS write, then a halfword write to 05",
+                         "oversized STATUS write, then an enable"};
+    bit held_write [5] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
+    logic [7:0] held_addr [5] = '{STATUS, 8'h0C, CTRL, STATUS, STATUS};
+    int held_size [5] = '{2, 2, 2, 2, 3};
+    int held_response [5] = '{OKAY, ERROR, OKAY, OKAY, ERROR};
+    bit next_write [5] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
+    logic [7:0] next_addr [5] = '{8'h44, STATUS, STATUS, 8'h05, CTRL};
+    int next_size [5] = '{2, 2, 2, 1, 2};
+    int next_response [5] = '{ERROR, OKAY, OKAY, ERROR, ERROR};
+    string next_trace [5] = '{"eE", "o", "o", "eE", "weE"};
+    bit error_after [5] = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1};
+    int ids [2];
+    logic [31:0] held_data;
+    logic [31:0] next_data;
+    logic [31:0] value;
+    string trace;
+
+    for (int edge_after = 1; edge_after <= 2; edge_after++) begin
+      for (int kind = 0; kind < 5; kind++) begin
+        progress($sformatf("held %s, at edge %0d after hresetn rises", names[kind], edge_after));
+        set_error();
+        held_data = random32() | 32'h8;
+        next_data = kind == 4 ? 32'h1 : random32();
+
+        // Queue both behind the reset
+        assert_ahb_reset();
+        if (edge_after > 1) begin
+          repeat (edge_after - 1) @(negedge hclk);
+          #0.1;
+        end
+        ids[0] = queue_kind(held_write[kind], held_addr[kind], held_size[kind], held_data);
+        ids[1] = queue_kind(next_write[kind], next_addr[kind], next_size[kind], next_data);
+        wait_transfer(ids[1]);
+
+        // Check the held transfer
+        trace = edge_after == 1 ? "ww" : "w";
+        trace = {trace, held_response[kind] == ERROR ? "eE" : "o"};
+        finish_kind(ids[0], held_write[kind], held_addr[kind], held_size[kind], held_data, held_response[kind],
+                    trace, $sformatf("held %s", names[kind]), value);
+        if (!ahb_held[ids[0]] || ahb_held[ids[1]]) begin
+          fail($sformatf("held %s: held %0d and %0d, expected 1 and 0", names[kind], ahb_held[ids[0]],
+                         ahb_held[ids[1]]));
+        end
+        if (!held_write[kind] && held_addr[kind] == STATUS && value[3] !== 1'b0) begin
+          fail("held STATUS read returned error 1 after the AHB reset");
+        end
+
+        // Check the next transfer
+        if (ahb_taken_cycle[ids[1]] != ahb_taken_cycle[ids[0]] + trace.len()) begin
+          fail($sformatf("held %s: next address phase taken %0d cycles after the held one, its data phase took %0d",
+                         names[kind], ahb_taken_cycle[ids[1]] - ahb_taken_cycle[ids[0]], trace.len()));
+        end
+        finish_kind(ids[1], next_write[kind], next_addr[kind], next_size[kind], next_data, next_response[kind],
+                    next_trace[kind], $sformatf("transfer behind the held %s", names[kind]), value);
+        if (!next_write[kind] && next_addr[kind] == STATUS && value[3] !== error_after[kind]) begin
+          fail($sformatf("STATUS read behind the held %s returned error %b", names[kind], value[3]));
+        end
+        expect_error(error_after[kind], $sformatf("after the held %s", names[kind]));
+        wait_idle(2000);
+      end
+    end
+  endtask
+
+  // Error flag causes, writes and edges
+  task automatic test_error_flag();
+    int id;
+    logic [31:0] value;
+
+    program_tables(STYLE_RANDOM, 1'b1);
+    wait_idle();
+    error_static_causes();
+    status_writes("idle");
+    error_edges();
+
+    // Refuse table writes while busy
+    progress("error flag set by table writes while busy");
+    source_mode = SOURCE_OFF;
+    enable_core();
+    wait_running();
+    clear_error();
+    ahb_write(8'(TABLE_BASE + random_range(0, 47)), 0, random32(), ERROR);
+    expect_error(1'b1, "table write while running");
+    status_writes("running");
+    clear_then(1'b1, 8'(TABLE_BASE + 4 * random_range(0, 11)), 2, random32(), ERROR, "eE", 1'b1,
+               "a table write while busy");
+    error_then_read(1'b1, 8'(TABLE_BASE + 2 * random_range(0, 23)), 1, random32(), "eE", "a table write while busy");
+    disable_core();
+    wait_idle();
+
+    // Refuse enables after a reset
+    progress("error flag set by refused enables");
+    set_error();
+    reset_for_loading(1'b0);
+    expect_error(1'b0, "after an AHB reset");
+    write_traced(CTRL, 2, 32'h1, ERROR, "weE");
+    expect_error(1'b1, "refused enable");
+    clear_then(1'b1, CTRL, 2, 32'h1, ERROR, "weE", 1'b1, "a refused enable");
+    clear_then(1'b1, CTRL, 0, 32'h0, OKAY, "wo", 1'b0, "a disable judged in its data phase");
+    error_then_read(1'b1, CTRL, 1, 32'h1, "weE", "a refused enable");
+    status_writes("idle with loaded 0");
+
+    // Refuse held transfers
+    progress("error flag set by transfers held by the AHB reset");
+    for (int kind = 0; kind < 2; kind++) begin
+      set_error();
+      assert_ahb_reset();
+      id = kind == 0 ? queue_transfer(1'b1, CTRL, 2, 32'h1) : queue_transfer(1'b0, 8'h0C, 2, '0);
+      wait_transfer(id);
+      finish_kind(id, kind == 0, kind == 0 ? CTRL : 8'h0C, 2, 32'h1, ERROR, "", "held transfer", value);
+      if (!ahb_held[id]) begin
+        fail("the transfer after hresetn rose was not held");
+      end
+      expect_error(1'b1, kind == 0 ? "held enable refused after the reset" : "held unmapped read");
+      wait_idle(2000);
+    end
+
+    // Reload and run a stream
+    program_tables(STYLE_RANDOM, 1'b1);
+    clear_error();
+    run_loaded_stream(1);
+  endtask
+
   // Run control
 
   initial begin : main
@@ -2764,12 +3186,14 @@
       "ahb_reset": test_ahb_reset();
       "both_resets": test_both_resets();
       "enable": test_enable();
-      // The loaded flags share this run, because the sign-off takes twelve runs at most
+      // The loaded flags and the error flag share this run, because the sign-off takes twelve runs at most
       "registers": begin
         test_registers();
         test_loaded();
+        test_error_flag();
       end
       "loaded": test_loaded();
+      "error_flag": test_error_flag();
       "reset_timing": test_reset_timing();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
--- a/tb/unit/mlse_regs_tb.sv
+++ b/tb/unit/mlse_regs_tb.sv
@@ -299,6 +299,11 @@
   assign m_busy = m_enable || m_state != M_IDLE;
   assign m_loaded = &m_flags;
 
+  // Error flag in the current hclk cycle, and what the edge that started it did
+  logic                  m_error = 1'bx;
+  bit                    error_reset_edge = 1'b0;
+  bit                    error_clear_edge = 1'b0;
+
   function automatic bit byte_mapped(int address);
     return address < 8 || (address >= 16 && address < 64);
   endfunction
@@ -331,7 +336,7 @@
       return {31'b0, m_enable};
     end
     if (word == 1) begin
-      return STATUS_FIXED | {29'b0, m_loaded, m_ack_sync, !m_busy};
+      return STATUS_FIXED | {28'b0, m_error, m_loaded, m_ack_sync, !m_busy};
     end
     return mirror[32*(word - 4) +: 32];
   endfunction
@@ -401,13 +406,27 @@
     mirror_next = mirror;
     flags_next = m_flags;
 
+    // Step the error flag model
+    // The reset wins over a new ERROR, whose first cycle this is, and a new ERROR over a clear.
+    if (error_reset_edge) begin
+      m_error = 1'b0;
+    end else if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
+      m_error = 1'b1;
+    end else if (error_clear_edge) begin
+      m_error = 1'b0;
+    end
+    error_reset_edge = hrst;
+    error_clear_edge = 1'b0;
+
     // Check every cycle once the first reset has acted
+    // The error flag has no port, so its register is compared.
     if (!hresetn && hrst && hrst_acted) begin
       check(ahb_hreadyout === 1'b1, "HREADYOUT low while in reset");
     end
     if (checking) begin
       check(table_req === m_req, "table_req differs from the model");
       check(tables === mirror, "tables differ from the model");
+      check(dut.status_error === m_error, $sformatf("error flag %b, the model has %b", dut.status_error, m_error));
     end
 
     // A pin reset leaves the master running, as a master outside the AHB reset domain would
@@ -454,6 +473,11 @@
                             data_t.id, data_t.addr, ahb_hrdata, expected_word(data_t.addr)));
           end
           ok_write = !ahb_hresp && data_t.write;
+
+          // Note a clearing write
+          if (ok_write && data_t.addr == 8'h04 && data_t.size <= 3'd2 && ahb_hwdata[3]) begin
+            error_clear_edge = 1'b1;
+          end
           if (ok_write && data_t.addr == 8'h00) begin
             ok_ctrl_writes++;
             enable_next = ahb_hwdata[0];
@@ -947,7 +971,7 @@
     write_reg(8'h18, 3'd2, 32'h5a5a_5a5a, error);
     check(error, "table write accepted while running");
     read_reg(8'h04, 3'd2, value, error);
-    check(value == (STATUS_FIXED | 32'h6), $sformatf("STATUS while running: 0x%08x", value));
+    check(value == (STATUS_FIXED | 32'he), $sformatf("STATUS while running, after refused table writes: 0x%08x", value));
     write_reg(8'h00, 3'd0, 32'h0, error);
     write_reg(8'h1c, 3'd2, 32'h5a5a_5a5a, error);
     check(error, "table write accepted during the drain");
@@ -1119,6 +1143,278 @@
     drain_cycles = 30;
   endtask
 
+  // Error flag
+
+  task automatic expect_error(input bit want, input string where);
+    bit [31:0] status;
+    bit        error;
+    read_reg(8'h04, 3'd2, status, error);
+    check(status[3] == want && !error, $sformatf("%s: STATUS 0x%08x, expected error %0d", where, status, want));
+  endtask
+
+  task automatic set_error();
+    bit [31:0] value;
+    bit        error;
+    read_reg(8'h08 + 8'($urandom_range(0, 7)), 3'd0, value, error);
+    check(error, "unmapped read not refused");
+  endtask
+
+  task automatic clear_error();
+    bit error;
+    write_reg(8'h04, 3'd2, $urandom | 32'h8, error);
+    check(!error, "clearing write refused");
+    expect_error(1'b0, "after a clearing write");
+  endtask
+
+  // Trace a data phase and the flag
+  // Each cycle gives its response (w wait, e first ERROR cycle, o OKAY, E ERROR) and the flag in it.
+  string flag_trace;
+
+  task automatic trace_flag(input int id);
+    flag_trace = "";
+    while (!done.exists(id)) begin
+      @(negedge hclk);
+      if (data_busy && data_t.id == id && !done.exists(id)) begin
+        flag_trace = {flag_trace, ahb_hreadyout ? (ahb_hresp ? "E" : "o") : (ahb_hresp ? "e" : "w"),
+                      dut.status_error === 1'b1 ? "1" : (dut.status_error === 1'b0 ? "0" : "x")};
+      end
+    end
+  endtask
+
+  task automatic test_error_causes();
+    bit [7:0]  addrs [9] = '{8'h08, 8'h0c, 8'h40, 8'hff, 8'h01, 8'h12, 8'h06, 8'h04, 8'h10};
+    bit [2:0]  sizes [9] = '{3'd0, 3'd2, 3'd2, 3'd0, 3'd1, 3'd2, 3'd2, 3'd3, 3'd5};
+    bit [31:0] value;
+    bit        error;
+    int        id_held;
+    int        id_status;
+
+    $display("%t test: error flag set by every cause of ERROR", $realtime);
+    wait_idle(100);
+    load_tables(1'b0);
+
+    // Refuse unmapped, misaligned, oversized
+    for (int i = 0; i < 9; i++) begin
+      for (int write = 0; write < 2; write++) begin
+        clear_error();
+        if (write == 1) begin
+          write_reg(addrs[i], sizes[i], $urandom | 32'h8, error);
+        end else begin
+          read_reg(addrs[i], sizes[i], value, error);
+        end
+        check(error, $sformatf("access at 0x%02x size %0d write %0d not refused", addrs[i], sizes[i], write));
+        expect_error(1'b1, $sformatf("access at 0x%02x size %0d write %0d", addrs[i], sizes[i], write));
+      end
+    end
+
+    // Refuse a table write while busy
+    write_reg(8'h00, 3'd2, 32'h1, error);
+    clear_error();
+    write_reg(8'h14, 3'd0, $urandom, error);
+    check(error, "table write while busy not refused");
+    expect_error(1'b1, "table write while busy");
+    write_reg(8'h00, 3'd2, 32'h0, error);
+    wait_idle(200);
+
+    // Refuse an enable after a reset
+    set_error();
+    reset_bus(4);
+    expect_error(1'b0, "after an AHB reset");
+    write_reg(8'h00, 3'd2, 32'h1, error);
+    check(error, "enable with loaded 0 not refused");
+    expect_error(1'b1, "refused enable");
+
+    // Refuse held transfers
+    for (int delay = 0; delay < 2; delay++) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        wait_queue_empty();
+        clear_error();
+        @(negedge hclk);
+        bus_reset = 1'b1;
+        repeat (4) begin
+          @(negedge hclk);
+        end
+        if (kind == 0) begin
+          issue(1'b1, 1'b1, 8'h00, 3'd2, 32'h1, id_held);
+        end else begin
+          issue(1'b1, 1'b0, 8'h48, 3'd2, 32'h0, id_held);
+        end
+        queue[0].allow_waits = 1'b1;
+        issue(1'b1, 1'b0, 8'h04, 3'd2, 32'h0, id_status);
+        idle_percent = 0;
+        start_delay = delay;
+        bus_reset = 1'b0;
+        wait_done(id_status);
+        check(result_error[id_held], $sformatf("held transfer %0d not refused", kind));
+        check(result_waits[id_held] >= 1, $sformatf("transfer %0d sampled %0d cycle(s) after release not held", kind,
+                                                    delay + 1));
+        check(result_data[id_status][3] && !result_error[id_status],
+              $sformatf("STATUS read behind a refused held transfer %0d: 0x%08x", kind, result_data[id_status]));
+      end
+    end
+    wait_idle(100);
+  endtask
+
+  // Write STATUS every way
+  task automatic test_error_writes();
+    bit error;
+
+    $display("%t test: writes to STATUS clear the flag, keep it or are refused", $realtime);
+    wait_idle(100);
+    for (int size = 0; size < 3; size++) begin
+      set_error();
+      write_reg(8'h04, 3'(size), $urandom | 32'h8, error);
+      check(!error, $sformatf("write of size %0d to STATUS refused", size));
+      expect_error(1'b0, $sformatf("write of size %0d with bit 3 at 1", size));
+      write_reg(8'h04, 3'(size), $urandom & ~32'h8, error);
+      expect_error(1'b0, $sformatf("write of size %0d with bit 3 at 0, flag at 0", size));
+      set_error();
+      write_reg(8'h04, 3'(size), $urandom & ~32'h8, error);
+      expect_error(1'b1, $sformatf("write of size %0d with bit 3 at 0, flag at 1", size));
+    end
+
+    // Write the lanes above byte 04
+    for (int flag = 1; flag >= 0; flag--) begin
+      if (flag == 1) begin
+        set_error();
+      end else begin
+        clear_error();
+      end
+      for (int offset = 5; offset < 8; offset++) begin
+        write_reg(8'(offset), 3'd0, 32'hffff_ffff, error);
+        check(!error, $sformatf("byte write to 0x%02x refused", offset));
+        expect_error(1'(flag), $sformatf("byte write to 0x%02x", offset));
+      end
+      write_reg(8'h06, 3'd1, 32'hffff_ffff, error);
+      check(!error, "halfword write to 0x06 refused");
+      expect_error(1'(flag), "halfword write to 0x06");
+    end
+
+    // Write misaligned and oversized
+    for (int offset = 5; offset < 8; offset += 2) begin
+      clear_error();
+      write_reg(8'(offset), 3'd1, 32'hffff_ffff, error);
+      check(error, $sformatf("halfword write to 0x%02x not refused", offset));
+      expect_error(1'b1, $sformatf("halfword write to 0x%02x", offset));
+    end
+    for (int size = 3; size < 8; size++) begin
+      clear_error();
+      write_reg(8'h04, 3'(size), $urandom | 32'h8, error);
+      check(error, $sformatf("write of size %0d to STATUS not refused", size));
+      expect_error(1'b1, $sformatf("write of size %0d to STATUS", size));
+    end
+  endtask
+
+  // Meet clears and ERRORs
+  task automatic test_error_edges();
+    int        id_first;
+    int        id_next;
+    bit        error;
+
+    $display("%t test: error flag where a clear and an ERROR meet", $realtime);
+    wait_idle(100);
+    idle_percent = 0;
+
+    // Clear, then an unmapped read
+    // Both act at one edge, and the set wins.
+    set_error();
+    issue(1'b1, 1'b1, 8'h04, 3'd2, 32'h8, id_first);
+    issue(1'b1, 1'b0, 8'h44, 3'd0, 32'h0, id_next);
+    trace_flag(id_next);
+    check(flag_trace == "e1E1", $sformatf("unmapped read right after a clear: %s, expected e1E1", flag_trace));
+    expect_error(1'b1, "clear, then at once an unmapped read");
+
+    // Clear, then read STATUS
+    issue(1'b1, 1'b1, 8'h04, 3'd0, 32'hff, id_first);
+    issue(1'b1, 1'b0, 8'h04, 3'd2, 32'h0, id_next);
+    wait_done(id_next);
+    check(!result_data[id_next][3], "STATUS read right after a clear returned error 1");
+
+    // Read STATUS right after an ERROR
+    issue(1'b1, 1'b0, 8'h41, 3'd1, 32'h0, id_first);
+    issue(1'b1, 1'b0, 8'h04, 3'd1, 32'h0, id_next);
+    wait_done(id_next);
+    check(result_error[id_first] && result_data[id_next][3], "STATUS read right after an ERROR returned error 0");
+
+    // Clear right after an ERROR
+    issue(1'b1, 1'b1, 8'h06, 3'd2, 32'h0, id_first);
+    issue(1'b1, 1'b1, 8'h04, 3'd1, 32'h8, id_next);
+    trace_flag(id_next);
+    check(result_error[id_first] && flag_trace == "o1", $sformatf("clear right after an ERROR: %s, expected o1",
+                                                                  flag_trace));
+    expect_error(1'b0, "ERROR, then at once a clear");
+
+    // Clear, then refuse an enable
+    reset_bus(4);
+    set_error();
+    issue(1'b1, 1'b1, 8'h04, 3'd2, 32'h8, id_first);
+    issue(1'b1, 1'b1, 8'h00, 3'd2, 32'h1, id_next);
+    trace_flag(id_next);
+    check(flag_trace == "w0e1E1", $sformatf("refused enable right after a clear: %s, expected w0e1E1", flag_trace));
+    expect_error(1'b1, "clear, then at once a refused enable");
+
+    // Clear, then a judged disable
+    set_error();
+    issue(1'b1, 1'b1, 8'h04, 3'd2, 32'h8, id_first);
+    issue(1'b1, 1'b1, 8'h00, 3'd0, 32'h0, id_next);
+    trace_flag(id_next);
+    check(flag_trace == "w0o0", $sformatf("disable right after a clear: %s, expected w0o0", flag_trace));
+    expect_error(1'b0, "clear, then at once a judged disable");
+  endtask
+
+  // Meet the AHB reset with the flag
+  task automatic test_error_reset();
+    int        id_first;
+    int        id_next;
+    bit        error;
+
+    $display("%t test: error flag and the AHB reset", $realtime);
+    wait_idle(100);
+    load_tables(1'b0);
+    write_reg(8'h00, 3'd2, 32'h1, error);
+    wait_core(CORE_RUN, 400);
+    write_reg(8'h20, 3'd2, $urandom, error);
+    check(error, "table write while running not refused");
+
+    // Read STATUS first after the reset
+    wait_queue_empty();
+    @(negedge hclk);
+    bus_reset = 1'b1;
+    repeat (4) begin
+      @(negedge hclk);
+    end
+    issue(1'b1, 1'b0, 8'h04, 3'd2, 32'h0, id_first);
+    queue[0].allow_waits = 1'b1;
+    idle_percent = 0;
+    start_delay = 0;
+    bus_reset = 1'b0;
+    wait_done(id_first);
+    check(!result_error[id_first] && !result_data[id_first][3],
+          $sformatf("first STATUS read after an AHB reset in mid-traffic: 0x%08x", result_data[id_first]));
+    wait_idle(400);
+
+    // Refuse an enable just before hresetn falls
+    set_error();
+    clear_error();
+    wait_queue_empty();
+    @(negedge hclk);
+    issue(1'b1, 1'b1, 8'h00, 3'd2, 32'h1, id_first);
+    @(negedge hclk);
+    pin_reset = 1'b1;
+    trace_flag(id_first);
+    check(result_error[id_first] && result_reset_edge[id_first] && flag_trace == "w0e1E1",
+          $sformatf("refused enable before the reset: error %0d, at the first reset edge %0d, cycles %s",
+                    result_error[id_first], result_reset_edge[id_first], flag_trace));
+    repeat (3) begin
+      @(negedge hclk);
+    end
+    pin_reset = 1'b0;
+    @(negedge hrst);
+    @(negedge hclk);
+    expect_error(1'b0, "after a refused enable that ended at the first edge of the reset");
+    wait_idle(20);
+  endtask
+
   task automatic summary();
     $display("mlse_regs_tb: %0d transfers, %0d copies, %0d checks", next_id, copies_started, checks);
     $display("%0d passed, %0d failed", checks - errors, errors);
@@ -1170,6 +1466,10 @@
     test_core_reset_acked();
     test_loading();
     test_cut_write();
+    test_error_causes();
+    test_error_writes();
+    test_error_edges();
+    test_error_reset();
     test_random(4000);
 
     wait_queue_empty();
