--- a/rtl/mlse_regs.sv
+++ b/rtl/mlse_regs.sv
@@ -59,6 +59,9 @@
   logic       loaded;
   logic       enable_check;
   logic       enable_refused;
+  logic       error_set;
+  logic       error_clear;
+  logic       status_error;
 
   logic       enable;
   logic       enable_next;
@@ -146,6 +149,22 @@
   assign ahb_hreadyout = ready_q;
   assign ahb_hresp = resp_q;
 
+  // Note the first cycle of every ERROR response
+  // These are the edges at which the response flops take ready 0 with resp 1, whatever the cause.
+  assign error_set = held ? held_error : ahb_hready && phase_error;
+
+  // Keep the error flag until a write of 1 clears it
+  // A new ERROR wins over a clear at the same edge, so that no error is lost.
+  always_ff @(posedge hclk) begin
+    if (hrst) begin
+      status_error <= 1'b0;
+    end else if (error_set) begin
+      status_error <= 1'b1;
+    end else if (error_clear) begin
+      status_error <= 1'b0;
+    end
+  end
+
   // Complete an OKAY data phase
   assign data_done = access_valid && ready_q && !resp_q && ahb_hready;
   assign write_done = data_done && access_write;
@@ -160,6 +179,7 @@
   end
 
   assign ctrl_write = write_done && access_addr[7:2] == CTRL_WORD && lane_enable[0];
+  assign error_clear = write_done && access_addr[7:2] == STATUS_WORD && lane_enable[0] && ahb_hwdata[3];
   assign table_write = write_done && in_tables(access_addr);
 
   // Update enable
@@ -281,6 +301,7 @@
       ahb_hrdata[0] = !busy;
       ahb_hrdata[1] = ack_sync;
       ahb_hrdata[2] = loaded;
+      ahb_hrdata[3] = status_error;
       ahb_hrdata[11:8] = 4'(NUM_UNITS);
     end
   end
