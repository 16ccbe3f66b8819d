--- a/rtl/ppe_regs_file.sv
+++ b/rtl/ppe_regs_file.sv
@@ -52,6 +52,12 @@
   logic [31:0] pages_failed;
   logic [1:0]  last_error;
   logic [31:0] last_error_page;
+  logic        hold_error;
+  logic        held;
+  logic        control_write;
+  logic        hold_clear;
+  logic        error_release;
+  logic        error_load;
 
   // see the request and the AHB reset in clk
   ppe_sync #(
@@ -102,6 +108,27 @@
     end
   end
 
+  // hold the last error pair
+  assign control_write = write_access && (request_address == CONTROL);
+  assign hold_clear    = control_write && !request_data[1];
+  assign error_release = write_access && (request_address == LAST_ERROR) && request_data[31];
+  assign error_load    = completed_failed && (!held || error_release);
+
+  // A failure in the cycle of a CONTROL write sees the setting before the
+  // write. held is set only while hold_error is set and clears with it, so
+  // it needs no gate to read 0 while hold_error is clear.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      hold_error <= 1'b0;
+      held       <= 1'b0;
+    end else begin
+      if (control_write) begin
+        hold_error <= request_data[1];
+      end
+      held <= !hold_clear && ((completed_failed && hold_error) || (held && !error_release));
+    end
+  end
+
   // completion counters and last error
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -115,6 +142,8 @@
       end
       if (completed_failed) begin
         pages_failed    <= pages_failed + 32'd1;
+      end
+      if (error_load) begin
         last_error      <= failed_status;
         last_error_page <= failed_host_page;
       end
@@ -128,7 +157,7 @@
   always_comb begin
     read_value = '0;
     case (request_address)
-      CONTROL:         read_value[0]     = enable;
+      CONTROL:         read_value[1:0]   = {hold_error, enable};
       REGION_BASE_LO:  read_value[31:6]  = region_base[31:6];
       REGION_BASE_HI:  read_value[11:0]  = region_base[43:32];
       STATUS:          read_value[3:0]   = pages_in_flight;
@@ -137,7 +166,7 @@
       RECLAIM_POP:     read_value        = reclaim_head_valid ? {1'b1, 3'd0, reclaim_head} : 32'd0;
       PAGES_DONE:      read_value        = pages_done;
       PAGES_FAILED:    read_value        = pages_failed;
-      LAST_ERROR:      read_value[1:0]   = last_error;
+      LAST_ERROR:      read_value        = {held, 29'd0, last_error};
       LAST_ERROR_PAGE: read_value        = last_error_page;
       default: ;
     endcase
