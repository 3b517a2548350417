# ------------------------------------------------------------------------------
# testbench.patch
# Release 1.1 bench and reference model: start-up checks
# ------------------------------------------------------------------------------
diff --git a/model/gmp_model_pkg.sv b/model/gmp_model_pkg.sv
index a9cc9c4..9ca5e40 100644
--- a/model/gmp_model_pkg.sv
+++ b/model/gmp_model_pkg.sv
@@ -45,6 +45,14 @@ package gmp_model_pkg;
   // round and then crosses a two-stage synchronizer.
   localparam int HELD_CYCLES       = 64;
 
+  // A clean start-up ends with 8 to 11 words held, the first of them taken
+  localparam int START_HELD_MAX    = 11;
+
+  // A word start lies before its first block leaves the port, and a word is
+  // accepted after its first block has arrived; together within this many
+  // clk_tx cycles
+  localparam int START_MARGIN_CYCLES = 64;
+
   // Word phases of the transmit checker
   localparam int PHASE_NORMAL  = 0;
   localparam int PHASE_PENDING = 1;
@@ -747,6 +755,41 @@ package gmp_model_pkg;
       return port_crc5_good[t];
     endfunction
 
+    // Words whose first block arrived from one time up to another
+    function int arrivals_between(int t, realtime from, realtime to);
+      int count;
+      count = 0;
+      for (int k = 0; k < ARRIVAL_DEPTH; k++) begin
+        if (arrival_serial[t][k] != 0 && arrival_at[t][k] >= from && arrival_at[t][k] < to) begin
+          count++;
+        end
+      end
+      return count;
+    endfunction
+
+    // Oldest word whose first block arrived at or after a time, 0 if none
+    function int unsigned first_arrival_from(int t, realtime from);
+      int unsigned oldest;
+      oldest = 0;
+      for (int k = 0; k < ARRIVAL_DEPTH; k++) begin
+        if (arrival_serial[t][k] != 0 && arrival_at[t][k] >= from && (oldest == 0 || arrival_serial[t][k] < oldest)) begin
+          oldest = arrival_serial[t][k];
+        end
+      end
+      return oldest;
+    endfunction
+
+    // Words after a given one whose first block arrived before a time
+    function int newer_before(int t, int unsigned serial, realtime limit);
+      realtime moment;
+      int      count;
+      count = 0;
+      for (int unsigned next = serial + 1; arrival(t, next, moment) && moment < limit; next++) begin
+        count++;
+      end
+      return count;
+    endfunction
+
     // Multiframe that the next window belongs to
     function int next_multiframe();
       return (frame == 0 && row == 0 && cycle == 0) ? multiframe + 1 : multiframe;
@@ -831,6 +874,24 @@ package gmp_model_pkg;
     realtime     zero_only_from;
     realtime     zero_only_to;
 
+    // A word in flight when a receive reset reaches the transmit side is
+    // sent as zero bytes from that block on
+    realtime     cut_from;
+    realtime     cut_to;
+    bit          word_cut       [TRIBUTARIES];
+    int          cut_words;
+
+    // First word taken after a restart. A discarding start-up takes one of
+    // the 8th to 11th newest words accepted; a start-up without discard, under
+    // an offset or freeze, takes the oldest word accepted from accept_from on.
+    bit          discard_check  [TRIBUTARIES];
+    bit          keep_check     [TRIBUTARIES];
+    realtime     accept_from    [TRIBUTARIES];
+    realtime     word_start_at  [TRIBUTARIES];
+    int          held_extra     [TRIBUTARIES];
+    int          first_checks   [TRIBUTARIES];
+    int          first_errors;
+
     // Words taken from each store since its first word after a restart
     bit          store_known    [TRIBUTARIES];
     realtime     taken_times    [QUEUE_ROWS][$];
@@ -908,6 +969,12 @@ package gmp_model_pkg;
         no_zero[t] = 1'b0;
         no_gap[t] = 1'b0;
         store_known[t] = 1'b0;
+        discard_check[t] = 1'b0;
+        keep_check[t] = 1'b0;
+        accept_from[t] = -1.0;
+        word_start_at[t] = 0.0;
+        first_checks[t] = 0;
+        held_extra[t] = 0;
         settings[t].push_back(none);
         setting_time[t].push_back(0.0);
         program_low[t] = '0;
@@ -937,6 +1004,7 @@ package gmp_model_pkg;
       jc_errors = 0;
       stream_errors = 0;
       drop_checks = 0;
+      first_errors = 0;
       zero_only_from = -1.0;
       staging_low = '0;
       staging_high = '0;
@@ -944,6 +1012,12 @@ package gmp_model_pkg;
         trace_tributary = -1;
       end
       zero_only_to = -1.0;
+      cut_from = -1.0;
+      cut_to = -1.0;
+      cut_words = 0;
+      for (int t = 0; t < TRIBUTARIES; t++) begin
+        word_cut[t] = 1'b0;
+      end
     endfunction
 
     // ------------------------------------------------------------------------
@@ -1347,7 +1421,15 @@ package gmp_model_pkg;
       end
       if (block == 0) begin
         word_serial[t] = serial;
-      end else if (serial != word_serial[t]) begin
+        word_start_at[t] = $realtime;
+        word_cut[t] = 1'b0;
+      end else if (serial == 0 && word_serial[t] != 0 && !word_cut[t] &&
+                   $realtime >= cut_from && $realtime <= cut_to) begin
+        word_cut[t] = 1'b1;
+        cut_words++;
+      end else if (word_cut[t] && serial != 0) begin
+        bench_error($sformatf("tributary %0d word %0d carries data again in block %0d after its zero blocks", t, word_serial[t], block));
+      end else if (!word_cut[t] && serial != word_serial[t]) begin
         bench_error($sformatf("tributary %0d word mixes serial %0d and %0d (block %0d)", t, word_serial[t], serial, block));
       end
       word_block[t] = block + 1;
@@ -1432,7 +1514,12 @@ package gmp_model_pkg;
         return;
       end
       data_words[t]++;
-      if ($realtime >= zero_only_from && $realtime <= zero_only_to) begin
+
+      // Whether a cut word counts as an underflow is not stated
+      if (word_cut[t]) begin
+        unsure_zero_times[t].push_back($realtime);
+      end
+      if ($realtime >= zero_only_from && $realtime <= zero_only_to && !word_cut[t]) begin
         bench_error($sformatf("tributary %0d sent data word %0d while only zero words may be sent", t, serial));
       end
       case (phase[t])
@@ -1487,6 +1574,7 @@ package gmp_model_pkg;
           phase[t] = PHASE_NORMAL;
           forget_store(t);
           store_known[t] = 1'b1;
+          check_first_word(t, serial);
         end
       endcase
       if (store_known[t]) begin
@@ -1499,6 +1587,37 @@ package gmp_model_pkg;
       forgive[t] = 0;
     endfunction
 
+    // The words held when start-up ends are the first one taken and those
+    // accepted after it. Near the word start a newer word may or may not
+    // have been accepted yet, so the count lies between two arrival limits.
+    function void check_first_word(int t, int unsigned serial);
+      int          newer_low;
+      int          newer_high;
+      int unsigned oldest;
+      if (discard_check[t]) begin
+        discard_check[t] = 1'b0;
+        first_checks[t]++;
+        newer_high = source.newer_before(t, serial, word_start_at[t]);
+        newer_low = source.newer_before(t, serial, word_start_at[t] - START_MARGIN_CYCLES * cycle_ns);
+        if (newer_high < START_FILL - 1 || newer_low > START_HELD_MAX + held_extra[t] - 1) begin
+          first_errors++;
+          bench_error($sformatf("tributary %0d took word %0d first after its restart, with %0d to %0d newer words arrived by its start; 8 to %0d words held are due",
+                                t, serial, newer_low, newer_high, START_HELD_MAX + held_extra[t]));
+        end
+        held_extra[t] = 0;
+      end
+      if (keep_check[t]) begin
+        keep_check[t] = 1'b0;
+        first_checks[t]++;
+        oldest = source.first_arrival_from(t, accept_from[t]);
+        if (serial != oldest) begin
+          first_errors++;
+          bench_error($sformatf("tributary %0d took word %0d first after a start-up under offset or freeze, where nothing may be discarded; the oldest word accepted is %0d",
+                                t, serial, oldest));
+        end
+      end
+    endfunction
+
     // ------------------------------------------------------------------------
     // Justification control
     // ------------------------------------------------------------------------
@@ -1747,10 +1866,19 @@ package gmp_model_pkg;
           (multiframe >= unsure_from[t] && multiframe <= unsure_from[t] + 1)) begin
         unsure[t] = 1'b0;
         hypotheses[t].delete();
+        setting = settings[t][last_setting];
         made.setting = last_setting;
-        made.impaired = settings[t][last_setting].offset_enable || settings[t][last_setting].freeze;
-        made.held_cm = made.impaired ? cm : 0;
+        made.impaired = setting.offset_enable || setting.freeze;
+        made.held_cm = 0;
         made.held_cnd = made.impaired ? cnd : 0;
+
+        // The sent Cm carries the offset; a saturated one hides the held Cm
+        if (made.impaired) begin
+          made.held_cm = cm - (setting.offset_enable ? int'(setting.offset) : 0);
+          if (setting.offset_enable && (cm == 0 || cm == CM_MAX)) begin
+            unsure[t] = 1'b1;
+          end
+        end
         made.integral_any = 1'b1;
         made.integral = 0;
         made.received = -1;
diff --git a/tb/gmp_port_tb.sv b/tb/gmp_port_tb.sv
index 5bdbee6..be51110 100644
--- a/tb/gmp_port_tb.sv
+++ b/tb/gmp_port_tb.sv
@@ -243,6 +243,7 @@ module gmp_port_tb;
   realtime base_rx_time   [TRIBUTARIES];
   realtime base_tx_time   [TRIBUTARIES];
   realtime rebase_after   [TRIBUTARIES];
+  bit      own_counts     [TRIBUTARIES];
 
   // --------------------------------------------------------------------------
   // Cycle helpers
@@ -360,6 +361,8 @@ module gmp_port_tb;
     end
     transmit_model.zero_only_from = $realtime + cycles_ns(300);
     transmit_model.zero_only_to = $realtime + length_ns;
+    transmit_model.cut_from = $realtime;
+    transmit_model.cut_to = $realtime + cycles_ns(300);
     #(length_ns);
     rst_rx_n = 1'b1;
     if (mapper.frame > 14) begin
@@ -721,7 +724,7 @@ module gmp_port_tb;
     int          t;
     margin = cycles_ns(1000);
     for (t = 0; t < TRIBUTARIES; t++) begin
-      if (active_map.size[t] == 0 || rebase_after[t] > 0.0) begin
+      if (active_map.size[t] == 0 || rebase_after[t] > 0.0 || own_counts[t]) begin
         continue;
       end
       check_crc_counters(where, t);
@@ -1034,15 +1037,22 @@ module gmp_port_tb;
   endtask
 
   // Transmit Cm of the frozen group held while its received Cm rises by 12
-  // for one receive multiframe. The raise is planned away from a receive
-  // multiframe start, so that the multiframe that carries it is known.
-  int raised_multiframe;
+  // for three receive multiframes. The raise is planned away from a receive
+  // multiframe start, so that the multiframes that carry it are known.
+  localparam int RAISE_WORDS       = 12;
+  localparam int RAISE_MULTIFRAMES = 3;
+
+  int      raised_multiframe;
+  realtime frozen_from;
+  int      frozen_taken [TRIBUTARIES];
 
   task automatic start_overflow();
     impairment_t setting;
     setting = '0;
     setting.freeze = 1'b1;
+    frozen_from = $realtime;
     for (int t = FROZEN_FIRST; t < FROZEN_FIRST + FROZEN_COUNT; t++) begin
+      frozen_taken[t] = transmit_model.data_words[t];
       write_setting(t, setting);
     end
     while (mapper.frame > FRAMES - 3) begin
@@ -1050,32 +1060,53 @@ module gmp_port_tb;
     end
     raised_multiframe = mapper.multiframe + 1;
     for (int t = FROZEN_FIRST; t < FROZEN_FIRST + FROZEN_COUNT; t++) begin
-      mapper.plan_cm[t] += 12;
+      mapper.plan_cm[t] += RAISE_WORDS;
     end
     fork
       begin
-        while (mapper.multiframe < raised_multiframe) begin
+        while (mapper.multiframe < raised_multiframe + RAISE_MULTIFRAMES - 1) begin
           @(posedge clk_rx);
         end
         for (int t = FROZEN_FIRST; t < FROZEN_FIRST + FROZEN_COUNT; t++) begin
-          mapper.plan_cm[t] -= 12;
+          mapper.plan_cm[t] -= RAISE_WORDS;
         end
       end
     join_none
   endtask
 
+  // A 16-word store loses at least the words that arrive beyond those taken
+  // and the 16 it can hold, whatever it held when the freeze began. Up to
+  // two words taken near each end of the interval are still in the output
+  // pipeline, and the gap after a dropped word shows once the next word
+  // leaves the store.
   task automatic end_overflow(input string where);
     impairment_t setting;
-    while (mapper.multiframe < raised_multiframe + 1 || mapper.frame < 12) begin
+    realtime     frozen_to;
+    int          arrived [TRIBUTARIES];
+    int          taken [TRIBUTARIES];
+    int          lost;
+    int          low;
+    while (mapper.multiframe < raised_multiframe + RAISE_MULTIFRAMES || mapper.frame < 12) begin
       tx_cycles(200);
     end
+    frozen_to = $realtime;
     setting = '0;
     for (int t = FROZEN_FIRST; t < FROZEN_FIRST + FROZEN_COUNT; t++) begin
+      taken[t] = transmit_model.data_words[t] - frozen_taken[t];
+      arrived[t] = mapper.arrivals_between(t, frozen_from, frozen_to);
       write_setting(t, setting);
     end
+    tx_cycles(2000);
     for (int t = FROZEN_FIRST; t < FROZEN_FIRST + FROZEN_COUNT; t++) begin
-      if (transmit_model.gaps[t] < 4) begin
-        bench_error($sformatf("%s: tributary %0d lost only %0d words while frozen", where, t, transmit_model.gaps[t]));
+      lost = transmit_model.gaps_before(t, frozen_to) - transmit_model.gaps_before(t, frozen_from);
+      low = arrived[t] - taken[t] - STORE_WORDS - 4;
+      $display("BENCH %s: tributary %0d frozen, %0d words arrived, %0d taken, %0d lost, at least %0d due",
+               where, t, arrived[t], taken[t], lost, low);
+      if (low < 1) begin
+        bench_error($sformatf("%s: bench froze tributary %0d without an overflow being due (%0d arrived, %0d taken)",
+                              where, t, arrived[t], taken[t]));
+      end else if (lost < low) begin
+        bench_error($sformatf("%s: tributary %0d lost only %0d words while frozen, at least %0d due", where, t, lost, low));
       end
     end
   endtask
@@ -1340,6 +1371,16 @@ module gmp_port_tb;
     expect_alarms(32'h4, "ALARMS after a short period");
     wait_delivery(10, 4.0, "alignment, before lane faults");
 
+    // The stream stopped during start-up, so the stores filled and dropped
+    // words that lie before the first word taken, where the transmit stream
+    // cannot show them. The counts are read as the new base.
+    for (int t = 0; t < TRIBUTARIES; t++) begin
+      if (active_map.size[t] > 0) begin
+        rebase_after[t] = $realtime;
+      end
+    end
+    rebase_touched();
+
     // Two bad OMFI values on lane 1 keep the lock and every word: a lost word
     // would show as a gap that no overflow count explains
     until_receive_frame(4);
@@ -2367,6 +2408,478 @@ module gmp_port_tb;
     end
   endtask
 
+  // --------------------------------------------------------------------------
+  // Run: startup
+  // --------------------------------------------------------------------------
+
+  // Tributaries 0 to 9 on one slot each, or one tributary on all 80 slots,
+  // every one in filter mode. Tributary 8 is frozen and tributary 9 offset
+  // from before their first decision, so their start-up discards nothing.
+  localparam int NARROW_COUNT    = 10;
+  localparam int KEPT_FROZEN     = 8;
+  localparam int KEPT_OFFSET     = 9;
+  localparam int KEPT_OFFSET_BY  = 2;
+  localparam int WHOLE_TRIBUTARY = 37;
+
+  int      clean_list [$];
+  int      overflow_base [TRIBUTARIES];
+  int      kept_taken [TRIBUTARIES];
+  realtime kept_from;
+
+  function automatic real startup_ppm();
+    real ppm;
+    if (!$value$plusargs("rx_ppm=%f", ppm)) begin
+      ppm = 100.0;
+    end
+    return ppm;
+  endfunction
+
+  // The kept tributaries take JC frames 2 and 3. After power-on their first
+  // decisions then come after their programs are written and before their
+  // first words arrive, and until a decision has read a program the
+  // discard may still run.
+  function automatic gmp_map narrow_map();
+    gmp_map map;
+    int     order [SLOTS];
+    int     t;
+    int     slot;
+    map = new();
+    shuffle(order);
+    t = 0;
+    for (int i = 0; i < SLOTS && t < KEPT_FROZEN; i++) begin
+      slot = order[i] % SLOTS_PER_SLICE;
+      if (slot < 2 || slot > 3) begin
+        map.owner[order[i]] = t;
+        t++;
+      end
+    end
+    for (int i = 0; i < SLOTS && t < NARROW_COUNT; i++) begin
+      slot = order[i] % SLOTS_PER_SLICE;
+      if (map.owner[order[i]] < 0 && slot >= 2 && slot <= 3) begin
+        map.owner[order[i]] = t;
+        t++;
+      end
+    end
+    map.derive();
+    return map;
+  endfunction
+
+  function automatic gmp_map whole_map();
+    gmp_map map;
+    map = new();
+    for (int g = 0; g < SLOTS; g++) begin
+      map.owner[g] = WHOLE_TRIBUTARY;
+    end
+    map.derive();
+    return map;
+  endfunction
+
+  // OVERFLOWS of the listed tributaries before a restart, 0 where the
+  // restart clears it
+  task automatic expect_clean(input int list [$], input bit cleared, input string where);
+    logic [31:0] value;
+    logic [1:0]  response;
+    clean_list = list;
+    foreach (list[i]) begin
+      overflow_base[list[i]] = 0;
+      if (!cleared) begin
+        register_read(ADDRESS_OVERFLOWS + 13'(16 * list[i]), value, response);
+        if (response !== OKAY) begin
+          bench_error($sformatf("%s: OVERFLOWS[%0d] answered %b before the restart", where, list[i], response));
+        end
+        overflow_base[list[i]] = int'(value[15:0]);
+      end
+    end
+  endtask
+
+  // From the restart on, the first word taken must be one of the 8th to
+  // 11th newest and no word may be lost after it
+  function automatic void arm_clean();
+    foreach (clean_list[i]) begin
+      transmit_model.discard_check[clean_list[i]] = 1'b1;
+      transmit_model.no_gap[clean_list[i]] = 1'b1;
+    end
+  endfunction
+
+  // Every listed tributary takes its first word, a quarter multiframe of
+  // words follows it, and OVERFLOWS has not moved
+  task automatic check_clean(input string where, input real limit_multiframes);
+    logic [31:0] value;
+    logic [1:0]  response;
+    longint      limit;
+    bit          waiting;
+    int          t;
+    limit = transmit_cycle + cycles_of(limit_multiframes);
+    do begin
+      tx_cycles(500);
+      waiting = 1'b0;
+      foreach (clean_list[i]) begin
+        waiting |= transmit_model.discard_check[clean_list[i]];
+      end
+    end while (waiting && transmit_cycle < limit);
+    foreach (clean_list[i]) begin
+      t = clean_list[i];
+      if (transmit_model.discard_check[t]) begin
+        bench_error($sformatf("%s: tributary %0d took no word within %0.1f multiframes of its restart", where, t, limit_multiframes));
+        transmit_model.discard_check[t] = 1'b0;
+      end
+    end
+    tx_cycles(MULTIFRAME_CYCLES / 4);
+    foreach (clean_list[i]) begin
+      t = clean_list[i];
+      register_read(ADDRESS_OVERFLOWS + 13'(16 * t), value, response);
+      if (response !== OKAY || value !== 32'(overflow_base[t])) begin
+        bench_error($sformatf("%s: OVERFLOWS[%0d] reads %0d (%b), %0d before the restart", where, t, value, response, overflow_base[t]));
+      end
+    end
+    rebase_touched();
+    check_counters(where);
+    foreach (clean_list[i]) begin
+      transmit_model.no_gap[clean_list[i]] = 1'b0;
+    end
+    $display("BENCH %s: start-up of %0d tributaries checked", where, clean_list.size());
+  endtask
+
+  // Freeze and offset written before the first decision after a restart
+  task automatic keep_start();
+    impairment_t setting;
+    setting = '0;
+    setting.freeze = 1'b1;
+    write_setting(KEPT_FROZEN, setting);
+    setting = '0;
+    setting.offset_enable = 1'b1;
+    setting.offset = 8'(KEPT_OFFSET_BY);
+    write_setting(KEPT_OFFSET, setting);
+    foreach (kept_taken[t]) begin
+      kept_taken[t] = transmit_model.data_words[t];
+    end
+    own_counts[KEPT_FROZEN] = 1'b1;
+    own_counts[KEPT_OFFSET] = 1'b1;
+    transmit_model.keep_check[KEPT_OFFSET] = 1'b1;
+  endtask
+
+  // Their stores accept words from the start of a receive multiframe on
+  task automatic keep_from(input int multiframe);
+    while (mapper.multiframe < multiframe) begin
+      @(posedge clk_rx);
+    end
+    kept_from = mapper.start_time[multiframe % HISTORY_DEPTH];
+    transmit_model.accept_from[KEPT_FROZEN] = kept_from;
+    transmit_model.accept_from[KEPT_OFFSET] = kept_from;
+  endtask
+
+  // A store that discards nothing holds 16 words and drops every further
+  // one, less those that the offset tributary has taken. The count lies
+  // between the drops surely counted before the read and those that may be.
+  task automatic check_kept(input string where, input real limit_multiframes);
+    impairment_t none;
+    logic [31:0] value;
+    logic [1:0]  response;
+    realtime     read_start;
+    realtime     read_end;
+    longint      limit;
+    int          low;
+    int          high;
+    int          taken;
+    int          kept [2];
+    kept = '{KEPT_FROZEN, KEPT_OFFSET};
+    limit = transmit_cycle + cycles_of(limit_multiframes);
+    while (transmit_model.keep_check[KEPT_OFFSET] && transmit_cycle < limit) begin
+      tx_cycles(500);
+    end
+    if (transmit_model.keep_check[KEPT_OFFSET]) begin
+      bench_error($sformatf("%s: tributary %0d took no word under its offset within %0.1f multiframes", where, KEPT_OFFSET, limit_multiframes));
+      transmit_model.keep_check[KEPT_OFFSET] = 1'b0;
+    end
+    foreach (kept[i]) begin
+      read_start = $realtime - cycles_ns(1000);
+      register_read(ADDRESS_OVERFLOWS + 13'(16 * kept[i]), value, response);
+      read_end = $realtime + cycles_ns(100);
+      taken = transmit_model.data_words[kept[i]] - kept_taken[kept[i]];
+      low = mapper.arrivals_between(kept[i], kept_from, read_start) - STORE_WORDS - taken;
+      high = mapper.arrivals_between(kept[i], kept_from, read_end) - STORE_WORDS;
+      if (low < 1) begin
+        bench_error($sformatf("%s: bench read OVERFLOWS[%0d] before the store could overflow", where, kept[i]));
+        low = 1;
+      end
+      compare_range(where, "OVERFLOWS", kept[i], value, response, low, high);
+      $display("BENCH %s: OVERFLOWS[%0d] reads %0d, %0d to %0d expected", where, kept[i], value[15:0], low, high);
+    end
+
+    // The programs end; the counts follow other rules until the next restart
+    none = '0;
+    foreach (kept[i]) begin
+      write_setting(kept[i], none);
+    end
+  endtask
+
+  // Both data-side resets together. The markers stop with them and come
+  // back one period later than the old sequence would, so the transmit
+  // side keeps its lead over the receive multiframes.
+  task automatic both_resets_late_markers();
+    longint target;
+    target = last_marker_cycle;
+    marker_enable = 1'b0;
+    fork
+      receive_reset(minimum_reset_ns());
+      transmit_reset(minimum_reset_ns());
+    join
+    while (target < transmit_cycle + marker_period) begin
+      target += marker_period;
+    end
+    forever begin
+      @(posedge clk_tx);
+      #(0.02);
+      if (transmit_cycle >= target - 1) begin
+        break;
+      end
+    end
+    marker_enable = 1'b1;
+  endtask
+
+  // A gap in rx_valid in the middle of a start-up. The store may then hold
+  // one word more for every round of the gap when start-up ends.
+  localparam int GAP_CYCLES = 128;
+
+  task automatic receive_gap(input int list [$]);
+    tx_cycles(MULTIFRAME_CYCLES / 2);
+    foreach (list[i]) begin
+      transmit_model.held_extra[list[i]] = GAP_CYCLES / ROUND_CYCLES;
+      if (!transmit_model.discard_check[list[i]]) begin
+        bench_error($sformatf("bench: tributary %0d left start-up before the receive gap", list[i]));
+      end
+    end
+    @(posedge clk_rx);
+    receive_enable = 1'b0;
+    repeat (GAP_CYCLES) begin
+      @(posedge clk_rx);
+    end
+    receive_enable = 1'b1;
+  endtask
+
+  // A commit of the same map after a transmit reset and before the
+  // transmit side has taken its map again: every tributary is held until
+  // the release and then restarts. The receive side drops uncounted from
+  // the reset on, so OVERFLOWS is read as the base once a flush sweep has
+  // added the drops counted before it. The commit comes after the receive
+  // multiframe start that follows the first marker, so that the receive
+  // side takes it only after the transmit side has taken its map, and the
+  // tributaries stay held for that time.
+  task automatic commit_before_map_taken(input int list [$], input string where);
+    longint released;
+    int     receive_multiframe;
+    transmit_reset(minimum_reset_ns());
+    released = transmit_cycle;
+    tx_cycles(400);
+    expect_clean(list, 1'b0, where);
+    arm_clean();
+    wait_ready(4000);
+    while (last_marker_cycle < released) begin
+      tx_cycles(50);
+    end
+    receive_multiframe = mapper.multiframe;
+    while (mapper.multiframe == receive_multiframe) begin
+      @(posedge clk_rx);
+    end
+    until_receive_frame(2);
+    commit_same_map({where, ", COMMIT pending"});
+    if (tx_valid !== 1'b0) begin
+      bench_error($sformatf("%s: bench committed after the transmit side had started again", where));
+    end
+  endtask
+
+  // A tributary frozen long enough for a decision to read the freeze
+  // leaves the map, the freeze ends while it has no slot, and it returns
+  localparam int RETURNING_TRIBUTARY = 0;
+
+  task automatic freeze_remove_return(input string where);
+    impairment_t setting;
+    gmp_map      without;
+    gmp_map      with_it;
+    int          returning [$];
+    returning.push_back(RETURNING_TRIBUTARY);
+    with_it = new();
+    with_it.copy(active_map);
+    without = new();
+    without.copy(active_map);
+    for (int g = 0; g < SLOTS; g++) begin
+      if (without.owner[g] == RETURNING_TRIBUTARY) begin
+        without.owner[g] = -1;
+      end
+    end
+    without.derive();
+    setting = '0;
+    setting.freeze = 1'b1;
+    write_setting(RETURNING_TRIBUTARY, setting);
+    tx_cycles(MULTIFRAME_CYCLES + 2 * FRAME_CYCLES);
+    commit_map(without);
+    setting = '0;
+    write_setting(RETURNING_TRIBUTARY, setting);
+    expect_clean(returning, 1'b0, where);
+    arm_clean();
+    commit_map(with_it);
+  endtask
+
+  // Two map changes in a row that touch the whole tributary, the second
+  // while it is still in start-up after the first
+  task automatic change_in_startup(input string where);
+    gmp_map first_half;
+    gmp_map second_half;
+    int     whole [$];
+    whole.push_back(WHOLE_TRIBUTARY);
+    first_half = new();
+    second_half = new();
+    for (int g = 0; g < SLOTS; g++) begin
+      if (g < SLOTS / 2) begin
+        first_half.owner[g] = WHOLE_TRIBUTARY;
+      end else begin
+        second_half.owner[g] = WHOLE_TRIBUTARY;
+      end
+    end
+    first_half.derive();
+    second_half.derive();
+    expect_clean(whole, 1'b0, where);
+    arm_clean();
+    commit_map(first_half);
+    if (!transmit_model.discard_check[WHOLE_TRIBUTARY]) begin
+      bench_error($sformatf("%s: bench found tributary %0d out of start-up before the second change", where, WHOLE_TRIBUTARY));
+    end
+    commit_map(second_half);
+  endtask
+
+  // Each start-up of the specification on the one-slot map and on the
+  // whole one, with clk_rx fast or slow: power-on, a receive reset alone, a
+  // transmit reset alone, both resets with late markers, and a map change
+  // that removes every old tributary and adds the new ones. The first map
+  // meets the four restarts and the second the map change. The kept pair
+  // is programmed on the one-slot map before its first decision.
+  // Every step checks in one place, because the simulator copies a task
+  // into each place that calls it.
+  task automatic run_startup();
+    gmp_map first;
+    gmp_map second;
+    int     first_clean [$];
+    int     first_all [$];
+    int     second_clean [$];
+    int     narrow_clean [$];
+    int     narrow_all [$];
+    int     whole_list [$];
+    string  first_size;
+    string  second_size;
+    string  where;
+    bit     whole_first;
+    bit     keep;
+    real    limit;
+
+    set_rx_ppm(startup_ppm());
+    whole_first = $test$plusargs("whole_first");
+    for (int t = 0; t < NARROW_COUNT; t++) begin
+      if (t < KEPT_FROZEN) begin
+        narrow_clean.push_back(t);
+      end
+      narrow_all.push_back(t);
+    end
+    whole_list.push_back(WHOLE_TRIBUTARY);
+    if (whole_first) begin
+      first = whole_map();
+      second = narrow_map();
+      first_clean = whole_list;
+      first_all = whole_list;
+      second_clean = narrow_clean;
+      first_size = "80 slots";
+      second_size = "1 slot";
+    end else begin
+      first = narrow_map();
+      second = whole_map();
+      first_clean = narrow_clean;
+      first_all = narrow_all;
+      second_clean = whole_list;
+      first_size = "1 slot";
+      second_size = "80 slots";
+    end
+    plan_receive(whole_first ? second : first, 880, 940);
+
+    for (int step = 0; step < 7; step++) begin
+      keep = 1'b0;
+      limit = 5.0;
+      if (step == 6 && !whole_first) begin
+        break;
+      end
+      case (step)
+        0: begin
+          where = {"startup, ", first_size, ", power-on"};
+          expect_clean(first_clean, 1'b1, where);
+          arm_clean();
+          bring_up(first, 20.0, 1'b1);
+          keep = !whole_first;
+          if (keep) begin
+            keep_start();
+            keep_from(1);
+          end
+        end
+        1: begin
+          where = {"startup, ", first_size, ", receive reset"};
+          until_receive_frame(6);
+          expect_clean(first_all, 1'b1, where);
+          receive_reset(minimum_reset_ns());
+          foreach (first_all[i]) begin
+            own_counts[first_all[i]] = 1'b0;
+          end
+          arm_clean();
+          where = {where, " and a receive gap in start-up"};
+          receive_gap(first_all);
+        end
+        2: begin
+          where = {"startup, ", first_size, ", transmit reset"};
+          tx_cycles($urandom % FRAME_CYCLES);
+          expect_clean(first_all, 1'b0, where);
+          transmit_reset(minimum_reset_ns());
+          arm_clean();
+          limit = 6.0;
+        end
+        3: begin
+          where = {"startup, ", first_size, ", both resets with late markers"};
+          until_receive_frame(4);
+          expect_clean(first_all, 1'b1, where);
+          both_resets_late_markers();
+          arm_clean();
+          limit = 7.0;
+        end
+        5: begin
+          if (whole_first) begin
+            where = {"startup, ", second_size, ", transmit reset and a commit before the map is taken"};
+            commit_before_map_taken(narrow_all, where);
+            limit = 7.0;
+          end else begin
+            where = "startup, 40 slots, map change in start-up";
+            change_in_startup(where);
+          end
+        end
+        6: begin
+          where = {"startup, ", second_size, ", returned after a freeze"};
+          freeze_remove_return(where);
+        end
+        default: begin
+          where = {"startup, ", second_size, ", map change"};
+          expect_clean(second_clean, 1'b0, where);
+          arm_clean();
+          keep = whole_first;
+          if (keep) begin
+            keep_start();
+          end
+          commit_map(second);
+          if (keep) begin
+            keep_from(mapper.multiframe + 1);
+          end
+        end
+      endcase
+      check_clean(where, limit);
+      if (keep) begin
+        check_kept({where, ", freeze and offset"}, 3.0);
+      end
+    end
+  endtask
+
   // --------------------------------------------------------------------------
   // Requests that meet
   // --------------------------------------------------------------------------
@@ -2685,6 +3198,15 @@ module gmp_port_tb;
   // Verdict
   // --------------------------------------------------------------------------
 
+  function automatic int first_word_checks();
+    int count;
+    count = 0;
+    for (int t = 0; t < TRIBUTARIES; t++) begin
+      count += transmit_model.first_checks[t];
+    end
+    return count;
+  endfunction
+
   task automatic verdict();
     if (verdict_given) begin
       return;
@@ -2694,6 +3216,8 @@ module gmp_port_tb;
              test_name, receive_windows, transmit_windows, transmit_model.multiframe + 1, axi.accesses, commit_count);
     $display("BENCH checks: %0d byte errors, %0d JC errors, %0d stream errors, %0d dropped words checked",
              transmit_model.byte_errors, transmit_model.jc_errors, transmit_model.stream_errors, transmit_model.drop_checks);
+    $display("BENCH start-up: %0d first words checked, %0d out of place, %0d words cut by a receive reset",
+             first_word_checks(), transmit_model.first_errors, transmit_model.cut_words);
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -2721,6 +3245,7 @@ module gmp_port_tb;
       "alignment+registers+staging":              return 26.0;
       "drift":                                    return 8.0;
       "resets_minimum+resets_alone":              return 32.0;
+      "startup":                                  return 40.0;
       default:                                    return 24.0;
     endcase
   endfunction
@@ -2748,6 +3273,7 @@ module gmp_port_tb;
       base_receive(t, 0.0);
       base_transmit(t, 0.0);
       rebase_after[t] = 0.0;
+      own_counts[t] = 1'b0;
     end
     #(0.001);
     transmit_model.cycle_ns = tx_period_ns;
@@ -2775,11 +3301,27 @@ module gmp_port_tb;
       "resets_minimum+resets_alone":             run_resets_minimum(1'b1);
       "resets_minimum":                          run_resets_minimum(1'b0);
       "resets_alone":                            run_resets_alone();
+      "startup": begin
+        startup_requested = 1'b1;
+        wait (startup_done);
+      end
       default:                                   bench_error($sformatf("unknown test %s", test_name));
     endcase
     verdict();
   end
 
+  // The startup run is a process of its own, because the simulator copies
+  // each task into the process that calls it, and one process holding
+  // every run grows past what the C++ compiler builds in reasonable time
+  bit startup_requested = 1'b0;
+  bit startup_done = 1'b0;
+
+  initial begin
+    wait (startup_requested);
+    run_startup();
+    startup_done = 1'b1;
+  end
+
   initial begin
     #(1.0);
     wait (watchdog_ns > 0.0);
