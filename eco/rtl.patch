diff -ru a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -390,20 +390,24 @@
           s_axil_rresp <= RESPONSE_OKAY;
           s_axil_rdata <= local_read_data;
           state        <= RESPONSE;
-          if (is_receive && receive_mapped) begin
-            if (!receive_available) begin
-              s_axil_bresp <= RESPONSE_SLVERR;
-              s_axil_rresp <= RESPONSE_SLVERR;
-            end else if (!access_is_write) begin
+          if ((is_transmit_program && transmit_program_mapped)
+              || (is_transmit_status && transmit_status_mapped)) begin
+            transmit_access_address <= transmit_address;
+          end
+          // A side that is not ready answers its whole range, mapped or not
+          if (is_receive && !receive_available) begin
+            s_axil_bresp <= RESPONSE_SLVERR;
+            s_axil_rresp <= RESPONSE_SLVERR;
+          end else if (is_receive && receive_mapped) begin
+            if (!access_is_write) begin
               state <= RECEIVE_ISSUE;
             end
+          end else if ((is_transmit_program || is_transmit_status) && !transmit_available) begin
+            s_axil_bresp <= RESPONSE_SLVERR;
+            s_axil_rresp <= RESPONSE_SLVERR;
           end else if ((is_transmit_program && transmit_program_mapped)
                     || (is_transmit_status && transmit_status_mapped)) begin
-            transmit_access_address <= transmit_address;
-            if (!transmit_available) begin
-              s_axil_bresp <= RESPONSE_SLVERR;
-              s_axil_rresp <= RESPONSE_SLVERR;
-            end else if (!access_is_write) begin
+            if (!access_is_write) begin
               transmit_access_write <= 1'b0;
               state                 <= TRANSMIT_ISSUE;
             end else if (is_transmit_program && access_write_strobe != 4'h0) begin
diff -ru a/rtl/gmp_pkg.sv b/rtl/gmp_pkg.sv
--- a/rtl/gmp_pkg.sv
+++ b/rtl/gmp_pkg.sv
@@ -63,8 +63,10 @@
   localparam int TX_LATENCY    = 64;
   localparam int PERIOD_BITS   = 17;
 
-  // Register map
-  localparam logic [31:0] ID_VALUE = 32'h474D_5000 + SLICES;
+  // Register map: "GMP" in bytes 3 to 1, the metal revision in bits 7 to 4
+  // and the slice count in bits 3 to 0
+  localparam logic [3:0]  METAL_REVISION = 4'd1;
+  localparam logic [31:0] ID_VALUE       = {24'h474D50, METAL_REVISION, 4'(SLICES)};
 
   // Read data bits of each side, up to the top field of RX_JC and TX_JC
   localparam int RECEIVE_READ_BITS  = CM_BITS + CND_BITS + 2;
diff -ru a/rtl/rx_sequencer.sv b/rtl/rx_sequencer.sv
--- a/rtl/rx_sequencer.sv
+++ b/rtl/rx_sequencer.sv
@@ -60,6 +60,17 @@
   assign aligned_now    = &lane_locked && positions_equal && !(|lane_slip);
   assign misaligned_now = &lane_locked && !positions_equal;
 
+  // Event hold: a flipped toggle holds for three cycles, so that the two-stage
+  // clk_cfg synchronizer sees it; an event inside the hold merges into the
+  // last flip. Each toggle has its own hold.
+  logic       lock_lost_flip;
+  logic       misalignment_flip;
+  logic [1:0] lock_lost_hold;
+  logic [1:0] misalignment_hold;
+
+  assign lock_lost_flip    = |(locked_previous & ~lane_locked) && !(|lock_lost_hold);
+  assign misalignment_flip = misaligned_now && !misaligned && !(|misalignment_hold);
+
   always_ff @(posedge clock) begin
     if (reset) begin
       slices_aligned      <= 1'b0;
@@ -67,19 +78,33 @@
       locked_previous     <= '0;
       lock_lost_toggle    <= 1'b0;
       misalignment_toggle <= 1'b0;
+      lock_lost_hold      <= '0;
+      misalignment_hold   <= '0;
     end else begin
-      slices_aligned  <= aligned_now;
-      misaligned      <= misaligned_now;
-      locked_previous <= lane_locked;
-      if (|(locked_previous & ~lane_locked)) begin
+      slices_aligned    <= aligned_now;
+      misaligned        <= misaligned_now;
+      locked_previous   <= lane_locked;
+      lock_lost_hold    <= {lock_lost_hold[0], lock_lost_flip};
+      misalignment_hold <= {misalignment_hold[0], misalignment_flip};
+      if (lock_lost_flip) begin
         lock_lost_toggle <= !lock_lost_toggle;
       end
-      if (misaligned_now && !misaligned) begin
+      if (misalignment_flip) begin
         misalignment_toggle <= !misalignment_toggle;
       end
     end
   end
 
+  // Hold check: a toggle inverts only after three cycles at its last value
+  lock_lost_held: assert property (@(posedge clock) disable iff (reset)
+    lock_lost_toggle != $past(lock_lost_toggle)
+    |-> $past(lock_lost_toggle) == $past(lock_lost_toggle, 2)
+        && $past(lock_lost_toggle, 2) == $past(lock_lost_toggle, 3));
+  misalignment_held: assert property (@(posedge clock) disable iff (reset)
+    misalignment_toggle != $past(misalignment_toggle)
+    |-> $past(misalignment_toggle) == $past(misalignment_toggle, 2)
+        && $past(misalignment_toggle, 2) == $past(misalignment_toggle, 3));
+
   // ==========================================================================
   // Block sequence
   // ==========================================================================
diff -ru a/rtl/tx_cadence.sv b/rtl/tx_cadence.sv
--- a/rtl/tx_cadence.sv
+++ b/rtl/tx_cadence.sv
@@ -33,6 +33,9 @@
 
   logic                   period_ok;
   logic                   timeout;
+  logic                   period_alarm_event;
+  logic                   period_alarm_flip;
+  logic                   period_alarm_hold;
   logic [PERIOD_BITS-1:0] sum;
   logic [PERIOD_BITS+1:0] wrapped;
 
@@ -49,13 +52,35 @@
   assign period_ok = marker_seen && (count >= PERIOD_BITS'(MULTIFRAME_CYCLES)) && (count != PERIOD_LIMIT);
   assign timeout   = !marker && (count == PERIOD_LIMIT - 1'b1);
 
+  // Period alarm: a bad period at a marker, or no marker before the limit.
+  // A flipped toggle holds for two cycles, which span a clk_cfg edge; an
+  // event inside the hold merges into the last flip.
+  assign period_alarm_event = marker ? marker_seen && !period_ok : count != PERIOD_LIMIT && timeout;
+  assign period_alarm_flip  = period_alarm_event && !period_alarm_hold;
+
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      period_alarm_toggle <= 1'b0;
+      period_alarm_hold   <= 1'b0;
+    end else begin
+      period_alarm_hold <= period_alarm_flip;
+      if (period_alarm_flip) begin
+        period_alarm_toggle <= !period_alarm_toggle;
+      end
+    end
+  end
+
+  // Hold check: the toggle inverts only after two cycles at its last value
+  period_alarm_held: assert property (@(posedge clock) disable iff (reset)
+    period_alarm_toggle != $past(period_alarm_toggle)
+    |-> $past(period_alarm_toggle) == $past(period_alarm_toggle, 2));
+
   always_ff @(posedge clock) begin
     if (reset) begin
       marker_seen         <= 1'b0;
       count               <= '0;
       marker_period       <= '0;
       marker_period_good  <= 1'b0;
-      period_alarm_toggle <= 1'b0;
       period_next         <= '0;
     end else if (marker) begin
       marker_seen <= 1'b1;
@@ -64,15 +89,11 @@
         marker_period      <= count;
         marker_period_good <= period_ok;
         period_next        <= count;
-        if (!period_ok) begin
-          period_alarm_toggle <= !period_alarm_toggle;
-        end
       end
     end else if (count != PERIOD_LIMIT) begin
       count <= count + 1'b1;
       if (timeout) begin
-        marker_period_good  <= 1'b0;
-        period_alarm_toggle <= !period_alarm_toggle;
+        marker_period_good <= 1'b0;
       end
     end
   end
