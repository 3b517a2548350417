# ------------------------------------------------------------------------------
# rtl.patch
# Release 1.1 RTL change: start-up without overflow
# ------------------------------------------------------------------------------
diff --git a/rtl/gmp_port.sv b/rtl/gmp_port.sv
index 19e9a0c..e8d2328 100644
--- a/rtl/gmp_port.sv
+++ b/rtl/gmp_port.sv
@@ -89,6 +89,8 @@ module gmp_port import gmp_pkg::*, tx_state_pkg::ACCESS_WRITE_BITS; (
   logic [POINTER_BITS-1:0] read_pointer_gray_sync  [TRIBUTARIES];
   logic [2:0]              multiframe_count_gray;
   logic [2:0]              multiframe_count_gray_sync;
+  logic                    map_retake;
+  logic                    map_retake_sync;
 
   // Committed map
   logic [7:0]             committed_slot_map [SLOTS];
@@ -156,6 +158,7 @@ module gmp_port import gmp_pkg::*, tx_state_pkg::ACCESS_WRITE_BITS; (
     .clock                     (clock_rx),
     .reset                     (rx_reset),
     .transmit_reset            (tx_reset_in_rx),
+    .transmit_map_pending      (map_retake_sync),
     .rx_data                   (rx_data),
     .rx_valid                  (rx_valid),
     .rx_frame_start            (rx_frame_start),
@@ -209,6 +212,7 @@ module gmp_port import gmp_pkg::*, tx_state_pkg::ACCESS_WRITE_BITS; (
     .committed_slot_map         (committed_slot_map),
     .committed_pass_through     (committed_pass_through),
     .map_taken_toggle           (transmit_map_taken_toggle),
+    .map_retake                 (map_retake),
     .release_toggle             (release_toggle),
     .access_request             (transmit_access_request),
     .access_write               (transmit_access_write),
@@ -271,7 +275,9 @@ module gmp_port import gmp_pkg::*, tx_state_pkg::ACCESS_WRITE_BITS; (
     .read_pointer_gray          (read_pointer_gray),
     .read_pointer_gray_sync     (read_pointer_gray_sync),
     .multiframe_count_gray      (multiframe_count_gray),
-    .multiframe_count_gray_sync (multiframe_count_gray_sync)
+    .multiframe_count_gray_sync (multiframe_count_gray_sync),
+    .map_retake                 (map_retake),
+    .map_retake_sync            (map_retake_sync)
   );
 
   // ==========================================================================
diff --git a/rtl/pointer_sync.sv b/rtl/pointer_sync.sv
index a7e0607..ddb79e1 100644
--- a/rtl/pointer_sync.sv
+++ b/rtl/pointer_sync.sv
@@ -11,7 +11,9 @@ module pointer_sync import gmp_pkg::*; (
   input  logic [POINTER_BITS-1:0] read_pointer_gray       [TRIBUTARIES],
   output logic [POINTER_BITS-1:0] read_pointer_gray_sync  [TRIBUTARIES],
   input  logic [2:0]              multiframe_count_gray,
-  output logic [2:0]              multiframe_count_gray_sync
+  output logic [2:0]              multiframe_count_gray_sync,
+  input  logic                    map_retake,
+  output logic                    map_retake_sync
 );
 
   for (genvar t = 0; t < TRIBUTARIES; t++) begin : tributary
@@ -48,4 +50,14 @@ module pointer_sync import gmp_pkg::*; (
     .q     (multiframe_count_gray_sync)
   );
 
+  // Transmit map retake into clk_rx
+  sync_cell #(
+    .WIDTH  (1),
+    .STAGES (2)
+  ) u_map_retake (
+    .clock (receive_clock),
+    .d     (map_retake),
+    .q     (map_retake_sync)
+  );
+
 endmodule
diff --git a/rtl/receive_side.sv b/rtl/receive_side.sv
index cb36ec9..c68d44e 100644
--- a/rtl/receive_side.sv
+++ b/rtl/receive_side.sv
@@ -7,6 +7,7 @@ module receive_side import gmp_pkg::*; (
   input  logic                 clock,
   input  logic                 reset,
   input  logic                 transmit_reset,
+  input  logic                 transmit_map_pending,
   input  logic [319:0]         rx_data,
   input  logic                 rx_valid,
   input  logic [SLICES-1:0]    rx_frame_start,
@@ -240,12 +241,18 @@ module receive_side import gmp_pkg::*; (
   logic                   write_event   [SLICES];
   logic [3:0]             write_address [SLICES];
   logic [TRIBUTARIES-1:0] overflow;
+  logic                   store_run;
+
+  // After a transmit reset the transmit side runs no rounds until it has
+  // taken its map again, so the stores take no word and count no overflow
+  // until then.
+  assign store_run = run && !transmit_map_pending;
 
   write_pointer pointers (
     .clock                  (clock),
     .reset                  (reset),
     .transmit_reset         (transmit_reset),
-    .run                    (run),
+    .run                    (store_run),
     .run_start              (run_start),
     .first_block            (first_block),
     .data_flag              (data_flag),
diff --git a/rtl/transmit_side.sv b/rtl/transmit_side.sv
index 1ec5a13..a7775a0 100644
--- a/rtl/transmit_side.sv
+++ b/rtl/transmit_side.sv
@@ -23,6 +23,7 @@ module transmit_side import gmp_pkg::*, tx_state_pkg::*; (
   input  logic [7:0]                committed_slot_map      [SLOTS],
   input  logic [TRIBUTARIES-1:0]    committed_pass_through,
   output logic                      map_taken_toggle,
+  output logic                      map_retake,
   input  logic                      release_toggle,
   input  logic                      access_request,
   input  logic                      access_write,
@@ -151,6 +152,7 @@ module transmit_side import gmp_pkg::*, tx_state_pkg::*; (
     .committed_slot_map     (committed_slot_map),
     .committed_pass_through (committed_pass_through),
     .map_taken_toggle       (map_taken_toggle),
+    .map_retake             (map_retake),
     .release_toggle         (release_toggle),
     .block_start_1          (block_start_1),
     .block_slot_1           (block_slot_1),
@@ -188,6 +190,10 @@ module transmit_side import gmp_pkg::*, tx_state_pkg::*; (
   logic [PENDING_BITS-1:0] pending_count;
   logic [TRIBUTARIES-1:0]  pending_waiting;
   logic                    flush_done;
+  logic                    base_valid;
+  logic [6:0]              base_tributary;
+  logic                    row_offset_enable;
+  logic                    row_freeze;
 
   tx_read_pointer read_pointer (
     .clock                   (clock),
@@ -201,6 +207,9 @@ module transmit_side import gmp_pkg::*, tx_state_pkg::*; (
     .data_word               (data_word),
     .held                    (held),
     .restart_tributaries     (restart_tributaries),
+    .decision_valid          (base_valid),
+    .decision_tributary      (base_tributary),
+    .decision_impaired       (row_offset_enable || row_freeze),
     .block_parity_3          (block_parity_3),
     .word_read_3             (word_read_3),
     .word_older_3            (word_older_3),
@@ -264,9 +273,7 @@ module transmit_side import gmp_pkg::*, tx_state_pkg::*; (
   logic                       decision_finished;
   logic [63:0]                state_read_data;
   logic [63:0]                program_read_data;
-  logic                       base_valid;
   logic [1:0]                 base_lane;
-  logic [6:0]                 base_tributary;
   logic                       base_held;
   logic [CM_BITS-1:0]         base_cm;
   logic [CND_BITS-1:0]        base_cnd;
@@ -276,8 +283,6 @@ module transmit_side import gmp_pkg::*, tx_state_pkg::*; (
   logic [7:0]                 row_rate_count;
   logic [15:0]                row_underflows;
   logic [CND_BITS-1:0]        row_cnd_sent;
-  logic                       row_offset_enable;
-  logic                       row_freeze;
   logic                       row_corrupt_enable;
   logic [7:0]                 row_offset;
   logic [RATE_BITS-1:0]       row_rate;
diff --git a/rtl/tx_map.sv b/rtl/tx_map.sv
index c00b3a6..62caebd 100644
--- a/rtl/tx_map.sv
+++ b/rtl/tx_map.sv
@@ -14,6 +14,7 @@ module tx_map import gmp_pkg::*; (
   input  logic [7:0]             committed_slot_map [SLOTS],
   input  logic [TRIBUTARIES-1:0] committed_pass_through,
   output logic                   map_taken_toggle,
+  output logic                   map_retake,
   input  logic                   release_toggle,
 
   // Slot look-up
@@ -44,6 +45,7 @@ module tx_map import gmp_pkg::*; (
   logic [TRIBUTARIES-1:0] let_go;
   logic                   pending;
   logic                   holding_all;
+  logic                   restarting;
   logic                   release_early;
   logic [6:0]             walk_slot;
   logic [7:0]             walk_old;
@@ -185,6 +187,21 @@ module tx_map import gmp_pkg::*; (
     end
   end
 
+  // Restart flag for the receive side
+  // Set by the reset and cleared once the map has been taken and, where a
+  // commit was pending at the reset, once every tributary has been released.
+  // Until then the transmit side restarts its stores, so the receive side
+  // must not fill them.
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      restarting <= 1'b1;
+    end else begin
+      restarting <= retake || holding_all;
+    end
+  end
+
+  assign map_retake = restarting;
+
   // Slot look-up
   always_ff @(posedge clock) begin
     if (reset) begin
diff --git a/rtl/tx_read_pointer.sv b/rtl/tx_read_pointer.sv
index b08bca3..d7535b4 100644
--- a/rtl/tx_read_pointer.sv
+++ b/rtl/tx_read_pointer.sv
@@ -18,6 +18,11 @@ module tx_read_pointer import gmp_pkg::*, tx_state_pkg::*; (
   input  logic [TRIBUTARIES-1:0]  held,
   input  logic [TRIBUTARIES-1:0]  restart_tributaries,
 
+  // Offset and freeze enables of each decision
+  input  logic                    decision_valid,
+  input  logic [6:0]              decision_tributary,
+  input  logic                    decision_impaired,
+
   // Word state look-up stage
   input  logic                    block_parity_3,
   output logic [TRIBUTARIES-1:0]  word_read_3,
@@ -65,17 +70,44 @@ module tx_read_pointer import gmp_pkg::*, tx_state_pkg::*; (
   logic [TRIBUTARIES-1:0] word_start;
   logic [TRIBUTARIES-1:0] flushing;
   logic                   receive_reset_previous;
+  logic [TRIBUTARIES-1:0] impaired;
+
+  // Offset or freeze as the last decision read them, off after a restart
+  logic [TRIBUTARIES-1:0] impaired_next;
+
+  always_comb begin
+    impaired_next = impaired & ~restart_tributaries;
+    if (decision_valid && int'(decision_tributary) < TRIBUTARIES) begin
+      impaired_next[decision_tributary] = decision_impaired;
+    end
+    if (reset || receive_reset) begin
+      impaired_next = '0;
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    impaired <= impaired_next;
+  end
 
   // Fill tests, one cycle ahead of the decision
+  // Start-up discards only from 9 words, so that a data word still finds 8
+  // at a low Cm. Nothing underflows in start-up, so the empty test there
+  // holds the discard test, switched with the restart that begins start-up
+  // and with the offset or freeze enable, under which nothing is discarded.
+  // A fill above 16 is a write pointer that the receive side has not yet
+  // restarted, and is never discarded from.
   always_ff @(posedge clock) begin
     for (int t = 0; t < TRIBUTARIES; t++) begin
       logic [POINTER_BITS-1:0] fill;
-      fill = gray_to_binary(write_pointer_gray_sync[t]) - read_pointer_next[t];
+      logic                    starting;
+      fill     = gray_to_binary(write_pointer_gray_sync[t]) - read_pointer_next[t];
+      starting = (startup[t] || restart_tributaries[t] || (receive_reset_previous && !receive_reset)) && !impaired_next[t];
       if (reset) begin
         empty[t]       <= 1'b1;
         start_ready[t] <= 1'b0;
       end else begin
-        empty[t]       <= (fill == '0);
+        empty[t]       <= starting ? (fill > POINTER_BITS'(START_FILL) && fill <= POINTER_BITS'(STORE_WORDS))
+                                   : (fill == '0);
         start_ready[t] <= (fill >= POINTER_BITS'(START_FILL));
       end
     end
@@ -101,6 +133,7 @@ module tx_read_pointer import gmp_pkg::*, tx_state_pkg::*; (
     end
   end
 
+
   // Word decision
   always_ff @(posedge clock) begin
     if (reset) begin
@@ -120,6 +153,7 @@ module tx_read_pointer import gmp_pkg::*, tx_state_pkg::*; (
         logic staying;
         logic reading;
         logic underflow;
+        logic discard;
 
         staying   = startup[t] && !start_ready[t];
         reading   = 1'b0;
@@ -131,12 +165,18 @@ module tx_read_pointer import gmp_pkg::*, tx_state_pkg::*; (
           if (receive_reset) begin
             underflow = !startup[t];
           end else begin
-            reading    = !staying && !empty[t];
-            underflow  = !staying && empty[t];
+            reading    = startup[t] ? start_ready[t] : !empty[t];
+            underflow  = !startup[t] && empty[t];
             startup[t] <= staying;
           end
         end
 
+        // Start-up discard: a word start that takes no word drops the oldest
+        // word while more than 8 are held, so the store never fills before the
+        // first received Cm. An offset or freeze keeps the store as the user
+        // set it.
+        discard = word_start[t] && startup[t] && empty[t] && !impaired[t] && !reading;
+
         if (word_start[t]) begin
           word_read[t][block_parity_2] <= reading;
           newest[t]                    <= block_parity_2;
@@ -152,7 +192,7 @@ module tx_read_pointer import gmp_pkg::*, tx_state_pkg::*; (
             startup[t] <= 1'b1;
           end
         end else begin
-          if (reading) begin
+          if (reading || discard) begin
             read_pointer_next[t]       <= read_pointer_next[t] + 1'b1;
             publish[t][block_parity_2] <= 1'b1;
           end
@@ -187,6 +227,58 @@ module tx_read_pointer import gmp_pkg::*, tx_state_pkg::*; (
 
   assign pending_count = (int'(pending_tributary) < TRIBUTARIES) ? underflow_pending[pending_tributary] : '0;
 
+  // Checks armed by the reset
+  // A random start state sets a one-bit flag as often as not, so the checks wait
+  // for a 32-bit key that only the reset writes.
+  localparam logic [31:0] ARMED_KEY = 32'h6A09_E667;
+
+  logic [31:0]             armed;
+  logic [TRIBUTARIES-1:0]  moved;
+  logic [TRIBUTARIES-1:0]  disturbed;
+  logic [POINTER_BITS-1:0] round_pointer [TRIBUTARIES];
+  logic [POINTER_BITS-1:0] previous      [TRIBUTARIES];
+  logic                    published;
+  logic                    round_seen;
+
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      armed <= ARMED_KEY;
+    end
+  end
+
+  // Pointer moves at most once a round, and the published pointer equals the
+  // pointer that the round started with once that round's start reaches the
+  // publication stage. A move shows one cycle after its word start.
+  always_ff @(posedge clock) begin
+    published  <= round_start_6;
+    round_seen <= round_start_2;
+    for (int t = 0; t < TRIBUTARIES; t++) begin
+      logic restarting;
+      restarting = reset || receive_reset || restart_tributaries[t];
+      previous[t] <= read_pointer_next[t];
+      if (round_start_2) begin
+        round_pointer[t] <= read_pointer_next[t];
+        disturbed[t]     <= restarting;
+      end else if (restarting) begin
+        disturbed[t] <= 1'b1;
+      end
+      if (round_seen) begin
+        moved[t] <= 1'b0;
+      end
+      if (read_pointer_next[t] != previous[t]) begin
+        if (armed == ARMED_KEY && !restarting && !disturbed[t]) begin
+          assert ((!moved[t] || round_seen) && read_pointer_next[t] == previous[t] + 1'b1)
+            else $error("read pointer %0d moved twice in a round or by more than one", t);
+        end
+        moved[t] <= 1'b1;
+      end
+      if (armed == ARMED_KEY && published && !disturbed[t] && !restarting) begin
+        assert (read_pointer_gray[t] == binary_to_gray(round_pointer[t]))
+          else $error("published read pointer %0d differs from the pointer at the round start", t);
+      end
+    end
+  end
+
   always_comb begin
     for (int t = 0; t < TRIBUTARIES; t++) begin
       pending_waiting[t] = (underflow_pending[t] != '0);
