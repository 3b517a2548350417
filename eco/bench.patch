diff --git a/tb/gmp_bench_pkg.sv b/tb/gmp_bench_pkg.sv
index 6fe58bf..806cc1e 100644
--- a/tb/gmp_bench_pkg.sv
+++ b/tb/gmp_bench_pkg.sv
@@ -24,6 +24,7 @@ package gmp_bench_pkg;
   real     receive_credit     = 0.0;
   bit      receive_backlog    = 1'b0;
   bit      receive_late_start [SLICES];
+  bit      receive_lane_delay [SLICES];
   longint  receive_windows    = 0;
 
   // --------------------------------------------------------------------------
diff --git a/tb/gmp_port_tb.sv b/tb/gmp_port_tb.sv
index eaa9cb3..3eed4a3 100644
--- a/tb/gmp_port_tb.sv
+++ b/tb/gmp_port_tb.sv
@@ -8,7 +8,6 @@ module gmp_port_tb;
   import gmp_pkg::SLICES;
   import gmp_pkg::SLOTS;
   import gmp_pkg::TRIBUTARIES;
-  import gmp_pkg::ID_VALUE;
   import gmp_model_pkg::*;
   import gmp_bench_pkg::*;
 
@@ -32,11 +31,18 @@ module gmp_port_tb;
   localparam logic [12:0] ADDRESS_TX_JC         = 13'h1800;
   localparam logic [12:0] ADDRESS_UNDERFLOWS    = 13'h1804;
 
+  // ID of release 1.3 as the interface gives it: "GMP", metal revision 1 in
+  // bits 7 to 4 and the slice count. The other runs hold the name and slice
+  // fields to it, and the identity run the whole word.
+  localparam logic [31:0] ID_INTERFACE = 32'h474D_5014;
+  localparam logic [31:0] ID_NAME_MASK = 32'hFFFF_FF0F;
+
   localparam logic [1:0]  OKAY   = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
 
   // Transmit multiframes start this far ahead of receive multiframes
   localparam int TRANSMIT_LEAD = 4500;
+  int            transmit_lead = TRANSMIT_LEAD;
 
   // --------------------------------------------------------------------------
   // Clocks, resets and ports
@@ -46,6 +52,7 @@ module gmp_port_tb;
   real  rx_nominal_ns;
   real  rx_ppm;
   real  rx_period_ns;
+  real  rx_stretch_ns = 0.0;
   logic clk_tx;
   logic clk_rx;
   logic clk_scan;
@@ -184,11 +191,16 @@ module gmp_port_tb;
     end
   end
 
+  // A stretch is taken before the half period that it lengthens, so that
+  // one set during a half period goes to the next one
   initial begin
+    real stretch;
     clk_rx = 1'b0;
     #(0.05 + 0.6 * ($urandom % 1000) / 1000.0);
     forever begin
-      #(rx_period_ns / 2.0);
+      stretch = rx_stretch_ns;
+      rx_stretch_ns = 0.0;
+      #(rx_period_ns / 2.0 + stretch);
       if (!clocks_held || clk_rx) begin
         clk_rx = ~clk_rx;
       end
@@ -351,8 +363,10 @@ module gmp_port_tb;
   // start-up send counted zero words, and every store restarts at the release.
   // The release must come early in a receive multiframe so that the lanes
   // lock before the next multiframe start.
-  task automatic receive_reset(input real length_ns);
-    #(rx_period_ns * ($urandom % 100) / 100.0);
+  task automatic receive_reset(input real length_ns, input bit exact = 1'b0);
+    if (!exact) begin
+      #(rx_period_ns * ($urandom % 100) / 100.0);
+    end
     rst_rx_n = 1'b0;
     transmit_model.receive_reset();
     transmit_model.receive_reset_window($realtime, $realtime + length_ns + cycles_ns(300));
@@ -569,6 +583,15 @@ module gmp_port_tb;
   // Power-on reset, configuration and start of both streams. The first
   // marker only starts the period count, so transmit runs from the second,
   // about TRANSMIT_LEAD cycles ahead of a receive multiframe start.
+  function automatic int assigned_slots(input gmp_map map);
+    int count;
+    count = 0;
+    for (int g = 0; g < SLOTS; g++) begin
+      count += map.owner[g] >= 0 ? 1 : 0;
+    end
+    return count;
+  endfunction
+
   task automatic bring_up(input gmp_map map, input real reset_ns, input bit every_cycle);
     rst_tx_n = 1'b0;
     rst_rx_n = 1'b0;
@@ -593,11 +616,25 @@ module gmp_port_tb;
     end
     mapper.set_start_frame(FRAMES - 3);
     receive_enable = 1'b1;
-    tx_cycles(3 * FRAME_CYCLES - TRANSMIT_LEAD - transmit.TX_LATENCY);
-    marker_enable = 1'b1;
+    if (transmit_lead == TRANSMIT_LEAD) begin
+      tx_cycles(3 * FRAME_CYCLES - TRANSMIT_LEAD - transmit.TX_LATENCY);
+      marker_enable = 1'b1;
+    end else begin
+      // A transmit side that starts later is configured ahead of its markers
+      fork
+        begin
+          tx_cycles(3 * FRAME_CYCLES - transmit_lead - transmit.TX_LATENCY);
+          marker_enable = 1'b1;
+        end
+      join_none
+    end
 
-    // Configuration before the first receive multiframe
+    // Configuration before the first receive multiframe. COMMIT is refused
+    // until both sides are ready, which a short map does not wait out.
     write_map(map);
+    if (assigned_slots(map) < 10) begin
+      wait_ready(4000);
+    end
     register_write(ADDRESS_COMMIT, 32'h1);
     commit_count++;
     if (mapper.multiframe >= 0) begin
@@ -1853,7 +1890,7 @@ module gmp_port_tb;
       bench_error($sformatf("resets_alone: first read after the configuration reset answered %b with 0x%08x, expected OKAY and 0", response, data));
     end
     register_expect(ADDRESS_COMMIT, 32'h6, 32'hFFFF_FFFF, "COMMIT after the configuration reset");
-    register_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the configuration reset");
+    register_expect(ADDRESS_ID, ID_INTERFACE, ID_NAME_MASK, "ID after the configuration reset");
     tx_cycles(MULTIFRAME_CYCLES / 4);
 
     // Configuration reset while a commit of the same map is pending: the
@@ -1958,7 +1995,7 @@ module gmp_port_tb;
     if (domain != 2 && completed && response === SLVERR && data !== 32'h0) begin
       bench_error($sformatf("resets_minimum: read with reset %0d at offset %0d returned SLVERR with 0x%08x", domain, offset, data));
     end
-    register_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, $sformatf("ID after reset %0d at offset %0d", domain, offset));
+    register_expect(ADDRESS_ID, ID_INTERFACE, ID_NAME_MASK, $sformatf("ID after reset %0d at offset %0d", domain, offset));
   endtask
 
   // A receive-side read takes 26 clk_tx cycles from its request to its
@@ -2069,7 +2106,7 @@ module gmp_port_tb;
     int          free;
 
     // Identification, status and unmapped addresses
-    register_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
+    register_expect(ADDRESS_ID, ID_INTERFACE, ID_NAME_MASK, "ID");
     register_expect(ADDRESS_COMMIT, 32'h6, 32'hFFFF_FFFF, "COMMIT after the first commit");
     register_expect(13'h0014, 32'h0, 32'hFFFF_FFFF, "unmapped 0x0014");
     register_expect(13'h0300, 32'h0, 32'hFFFF_FFFF, "unmapped 0x0300");
@@ -2080,9 +2117,9 @@ module gmp_port_tb;
     register_write(ADDRESS_ID, 32'h0);
     register_write(ADDRESS_RX_JC, 32'hFFFF_FFFF);
     register_write(ADDRESS_UNDERFLOWS, 32'hFFFF_FFFF);
-    register_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after writes");
+    register_expect(ADDRESS_ID, ID_INTERFACE, ID_NAME_MASK, "ID after writes");
     register_expect(13'h0014, 32'h0, 32'hFFFF_FFFF, "unmapped 0x0014 after a write");
-    register_expect(ADDRESS_ID + 13'h3, ID_VALUE, 32'hFFFF_FFFF, "ID with address bits 1 and 0 set");
+    register_expect(ADDRESS_ID + 13'h3, ID_INTERFACE, ID_NAME_MASK, "ID with address bits 1 and 0 set");
 
     // Shadow registers with byte strobes
     free = -1;
@@ -2363,7 +2400,7 @@ module gmp_port_tb;
     fork
       begin
         axi.scan_read(ADDRESS_ID, data, response, completed);
-        if (!completed || response !== OKAY || data !== ID_VALUE) begin
+        if (!completed || response !== OKAY || (data & ID_NAME_MASK) !== (ID_INTERFACE & ID_NAME_MASK)) begin
           bench_error($sformatf("test mode: ID read on clk_scan ended %0d with %b and 0x%08x", completed, response, data));
         end
         repeat (4) begin
@@ -3290,6 +3327,875 @@ module gmp_port_tb;
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Alarm events seen at the ports
+  // --------------------------------------------------------------------------
+
+  // Every lock loss and bad marker period that the ports show is an event
+  // that ALARMS must keep. The ALARMS reads on the bus are checked against
+  // them: a read after an event, with no clearing write since, shows the bit,
+  // unless the event falls within the loss window next to a reset of its side
+  // (interface section 10), and a bit that reads 1 has an event behind it.
+  localparam realtime ALARM_LATENCY_NS = 30.0;
+  localparam int      ALARM_BITS       = 3;
+  localparam int      OMFI_CYCLE       = 3 * ROW_CYCLES;
+  localparam int      PERIOD_GOOD_MIN  = MULTIFRAME_CYCLES;
+  localparam int      PERIOD_STOP      = 131071;
+
+  realtime alarm_events      [ALARM_BITS][$];
+  realtime alarm_latest      [ALARM_BITS];
+  realtime alarm_unsure      [ALARM_BITS];
+  realtime alarm_clear_taken [ALARM_BITS];
+  realtime alarm_clear_done  [ALARM_BITS];
+  realtime receive_falls     [$];
+  realtime receive_rises     [$];
+  realtime transmit_falls    [$];
+  realtime transmit_rises    [$];
+  realtime configuration_fall;
+  realtime configuration_rise;
+  int      alarm_reads;
+  int      alarm_events_checked;
+
+  initial begin
+    for (int b = 0; b < ALARM_BITS; b++) begin
+      alarm_latest[b] = -1.0e9;
+      alarm_unsure[b] = -1.0e9;
+      alarm_clear_taken[b] = -1.0e9;
+      alarm_clear_done[b] = -1.0e9;
+    end
+    configuration_fall = 0.0;
+    configuration_rise = 0.0;
+    alarm_reads = 0;
+    alarm_events_checked = 0;
+  end
+
+  function automatic void alarm_event(input int b);
+    alarm_events[b].push_back($realtime);
+    alarm_latest[b] = $realtime;
+  endfunction
+
+  // Reset edges of each side
+  always @(negedge rst_rx_n)  receive_falls.push_back($realtime);
+  always @(posedge rst_rx_n)  receive_rises.push_back($realtime);
+  always @(negedge rst_tx_n)  transmit_falls.push_back($realtime);
+  always @(posedge rst_tx_n)  transmit_rises.push_back($realtime);
+  always @(negedge rst_cfg_n) configuration_fall = $realtime;
+  always @(posedge rst_cfg_n) configuration_rise = $realtime;
+
+  // Lane lock as interface section 3.4 states it, from the receive ports
+  int lane_position  [SLICES];
+  bit lane_in_lock   [SLICES];
+  int lane_frame     [SLICES];
+  int lane_last_omfi [SLICES];
+  int lane_misses    [SLICES];
+  bit lane_unstarted [SLICES];
+  int lane_quiet;
+
+  function automatic void lane_model_reset();
+    for (int s = 0; s < SLICES; s++) begin
+      lane_position[s] = -1;
+      lane_in_lock[s] = 1'b0;
+      lane_frame[s] = 0;
+      lane_last_omfi[s] = -1;
+      lane_misses[s] = 0;
+      lane_unstarted[s] = 1'b0;
+    end
+  endfunction
+
+  function automatic void lane_advance(input int s);
+    if (lane_in_lock[s]) begin
+      lane_frame[s] = (lane_frame[s] + 1) % FRAMES;
+    end
+  endfunction
+
+  // The port may miss the first cycles after its reset, so the model starts
+  // a little later and never predicts a loss that the port cannot see
+  initial begin
+    lane_model_reset();
+    lane_quiet = 64;
+    forever begin
+      @(posedge clk_rx);
+      if (rst_rx_n !== 1'b1 || test_mode === 1'b1) begin
+        lane_model_reset();
+        lane_quiet = 64;
+      end else if (lane_quiet > 0) begin
+        lane_quiet--;
+      end else if (rx_valid === 1'b1) begin
+        for (int s = 0; s < SLICES; s++) begin
+          lane_step(s, rx_frame_start[s] === 1'b1, rx_data[LANE_BITS * s + 8 +: 8]);
+        end
+      end
+    end
+  end
+
+  function automatic void lane_step(input int s, input bit start, input logic [7:0] byte_1);
+    int omfi;
+    if (start) begin
+      if (lane_position[s] >= 0 && lane_position[s] + 1 != FRAME_CYCLES && !lane_unstarted[s]) begin
+        alarm_unsure[0] = $realtime;
+        lane_advance(s);
+      end else if (lane_position[s] + 1 == FRAME_CYCLES) begin
+        lane_advance(s);
+      end
+      lane_position[s] = 0;
+      lane_unstarted[s] = 1'b0;
+    end else if (lane_position[s] < 0) begin
+      return;
+    end else if (lane_position[s] + 1 == FRAME_CYCLES) begin
+      lane_position[s] = 0;
+      lane_unstarted[s] = 1'b1;
+      lane_advance(s);
+    end else begin
+      lane_position[s]++;
+    end
+    if (lane_position[s] != OMFI_CYCLE) begin
+      return;
+    end
+
+    // OMFI of the frame
+    lane_unstarted[s] = 1'b0;
+    omfi = $isunknown(byte_1) ? 255 : int'(byte_1);
+    if (lane_in_lock[s]) begin
+      lane_misses[s] = omfi == lane_frame[s] ? 0 : lane_misses[s] + 1;
+      if (lane_misses[s] == 3) begin
+        lane_in_lock[s] = 1'b0;
+        alarm_event(0);
+      end
+    end else if (lane_last_omfi[s] >= 0 && lane_last_omfi[s] < FRAMES && omfi == (lane_last_omfi[s] + 1) % FRAMES) begin
+      lane_in_lock[s] = 1'b1;
+      lane_frame[s] = omfi;
+      lane_misses[s] = 0;
+    end
+    lane_last_omfi[s] = omfi;
+  endfunction
+
+  // Marker periods as interface section 7 states them
+  int marker_count;
+  bit marker_counting;
+
+  initial begin
+    marker_counting = 1'b0;
+    marker_count = 0;
+    forever begin
+      @(posedge clk_tx);
+      if (rst_tx_n !== 1'b1 || test_mode === 1'b1) begin
+        marker_counting = 1'b0;
+      end else if (tx_multiframe_start === 1'b1) begin
+        if (marker_counting && (marker_count + 1 < PERIOD_GOOD_MIN || marker_count + 1 >= PERIOD_STOP)) begin
+          alarm_event(2);
+        end
+        marker_counting = 1'b1;
+        marker_count = 0;
+      end else if (marker_counting && marker_count < PERIOD_STOP) begin
+        marker_count++;
+        if (marker_count == PERIOD_STOP) begin
+          alarm_event(2);
+        end
+      end
+    end
+  end
+
+  // An event next to a reset of its own side may be lost
+  function automatic bit alarm_exempt(input int b, input realtime moment);
+    realtime ahead;
+    realtime behind;
+    ahead = 2.0 * 2.0 * tx_period_ns + 0.01;
+    behind = 16.0 * 2.0 * tx_period_ns;
+    if (b == 2) begin
+      foreach (transmit_falls[i]) begin
+        if (moment <= transmit_falls[i] && moment >= transmit_falls[i] - ahead) return 1'b1;
+      end
+      foreach (transmit_rises[i]) begin
+        if (moment >= transmit_rises[i] && moment <= transmit_rises[i] + behind) return 1'b1;
+      end
+    end else begin
+      foreach (receive_falls[i]) begin
+        if (moment <= receive_falls[i] && moment >= receive_falls[i] - ahead) return 1'b1;
+      end
+      foreach (receive_rises[i]) begin
+        if (moment >= receive_rises[i] && moment <= receive_rises[i] + behind) return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // ALARMS read on the bus
+  function automatic void alarm_read_check(input logic [31:0] data, input realtime taken);
+    realtime since;
+    realtime moment;
+    alarm_reads++;
+    for (int b = 0; b < ALARM_BITS; b++) begin
+      if (b == 1) begin
+        continue;
+      end
+      for (int i = 0; i < alarm_events[b].size(); i++) begin
+        moment = alarm_events[b][i];
+        if (moment + ALARM_LATENCY_NS > taken) begin
+          continue;
+        end
+        alarm_events[b].delete(i);
+        i--;
+        if (moment < configuration_rise + 32.0 * tx_period_ns || configuration_fall > moment ||
+            alarm_clear_done[b] >= moment - 0.01 || alarm_exempt(b, moment)) begin
+          continue;
+        end
+        alarm_events_checked++;
+        if (data[b] !== 1'b1) begin
+          bench_error($sformatf("alarm assertion: ALARMS read at %0.3f ns shows bit %0d as %b, after the %s at %0.3f ns",
+                                taken, b, data[b], b == 0 ? "lock loss" : "bad marker period", moment));
+        end
+      end
+      since = alarm_clear_taken[b] > configuration_fall ? alarm_clear_taken[b] : configuration_fall;
+      if (data[b] === 1'b1 && alarm_latest[b] < since - ALARM_LATENCY_NS && alarm_unsure[b] < since - ALARM_LATENCY_NS) begin
+        bench_error($sformatf("alarm assertion: ALARMS read at %0.3f ns shows bit %0d set with no %s since %0.3f ns",
+                              taken, b, b == 0 ? "lock loss" : "bad marker period", since));
+      end
+    end
+  endfunction
+
+  // Bus handshakes at each clk_cfg edge, from the values held before it
+  logic        bus_arvalid;
+  logic        bus_arready;
+  logic [12:0] bus_araddr;
+  logic        bus_rvalid;
+  logic        bus_rready;
+  logic [31:0] bus_rdata;
+  logic [1:0]  bus_rresp;
+  logic        bus_awvalid;
+  logic        bus_awready;
+  logic [12:0] bus_awaddr;
+  logic        bus_wvalid;
+  logic        bus_wready;
+  logic [31:0] bus_wdata;
+  logic [3:0]  bus_wstrb;
+  logic        bus_bvalid;
+  logic        bus_bready;
+  logic [12:0] bus_read_address;
+  realtime     bus_read_taken;
+  logic [2:0]  bus_clearing;
+
+  initial begin
+    bus_read_address = '1;
+    bus_read_taken = 0.0;
+    bus_clearing = '0;
+    forever begin
+      @(posedge clk_tx);
+      #(0.03);
+      if (test_mode === 1'b1 || rst_cfg_n !== 1'b1) begin
+        bus_clearing = '0;
+        bus_read_address = '1;
+      end else if (cfg_phase === 1'b1) begin
+        if (bus_arvalid === 1'b1 && bus_arready === 1'b1) begin
+          bus_read_address = bus_araddr;
+          bus_read_taken = $realtime;
+        end
+        if (bus_rvalid === 1'b1 && bus_rready === 1'b1) begin
+          if (bus_read_address[12:2] == ADDRESS_ALARMS[12:2] && bus_rresp === OKAY) begin
+            alarm_read_check(bus_rdata, bus_read_taken);
+          end
+          bus_read_address = '1;
+        end
+        if (bus_awvalid === 1'b1 && bus_awready === 1'b1 && bus_wvalid === 1'b1 && bus_wready === 1'b1 &&
+            bus_awaddr[12:2] == ADDRESS_ALARMS[12:2] && bus_wstrb[0] === 1'b1) begin
+          bus_clearing = bus_wdata[2:0];
+          for (int b = 0; b < ALARM_BITS; b++) begin
+            if (bus_wdata[b] === 1'b1) begin
+              alarm_clear_taken[b] = $realtime;
+            end
+          end
+        end
+        if (bus_bvalid === 1'b1 && bus_bready === 1'b1) begin
+          for (int b = 0; b < ALARM_BITS; b++) begin
+            if (bus_clearing[b]) begin
+              alarm_clear_done[b] = $realtime;
+            end
+          end
+          bus_clearing = '0;
+        end
+      end else begin
+        bus_arvalid = s_axil_arvalid;
+        bus_arready = s_axil_arready;
+        bus_araddr = s_axil_araddr;
+        bus_rvalid = s_axil_rvalid;
+        bus_rready = s_axil_rready;
+        bus_rdata = s_axil_rdata;
+        bus_rresp = s_axil_rresp;
+        bus_awvalid = s_axil_awvalid;
+        bus_awready = s_axil_awready;
+        bus_awaddr = s_axil_awaddr;
+        bus_wvalid = s_axil_wvalid;
+        bus_wready = s_axil_wready;
+        bus_wdata = s_axil_wdata;
+        bus_wstrb = s_axil_wstrb;
+        bus_bvalid = s_axil_bvalid;
+        bus_bready = s_axil_bready;
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Run: alarm pairs, side reset responses, identity and reset loss
+  // --------------------------------------------------------------------------
+
+  // clk_rx runs at the clk_tx period in this run, so its phase against
+  // clk_cfg stays where a stretch of one clk_rx half period puts it
+  localparam int PAIR_STEPS = 16;
+
+  localparam logic [12:0] RECEIVE_UNMAPPED  [4] = '{13'h1500, 13'h1504, 13'h16F0, 13'h17FC};
+  localparam logic [12:0] TRANSMIT_UNMAPPED [8] = '{13'h0A80, 13'h0C44, 13'h0FFC, 13'h1808, 13'h180C,
+                                                     13'h1D00, 13'h1E58, 13'h1FFC};
+
+  realtime last_cfg_edge = 0.0;
+
+  always @(posedge clk_tx) begin
+    #(0.02);
+    if (cfg_phase === 1'b1) begin
+      last_cfg_edge = $realtime - 0.02;
+    end
+  end
+
+  // Phase of the latest clk_rx rising edge after the latest clk_cfg edge
+  task automatic rx_phase(output real phase_ps);
+    @(posedge clk_rx);
+    #(0.03);
+    phase_ps = 1000.0 * ($realtime - 0.03 - last_cfg_edge);
+    while (phase_ps >= 2000.0 * tx_period_ns) begin
+      phase_ps -= 2000.0 * tx_period_ns;
+    end
+  endtask
+
+  function automatic bit test_has(input string part);
+    int start;
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == "+") begin
+        if (test_name.substr(start, i - 1) == part) begin
+          return 1'b1;
+        end
+        start = i + 1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // ID against the value that the interface gives for release 1.3
+  task automatic identity();
+    logic [31:0] data;
+    logic [1:0]  response;
+    register_read(ADDRESS_ID, data, response);
+    $display("BENCH identity: ID reads 0x%08x with response %b, the interface gives 0x%08x", data, response, ID_INTERFACE);
+    if (response !== OKAY || data !== ID_INTERFACE) begin
+      bench_error($sformatf("identity: ID reads 0x%08x with response %b, expected 0x%08x (metal revision 1 in bits 7 to 4)",
+                            data, response, ID_INTERFACE));
+    end
+  endtask
+
+  // One read and one write of an address, both answered as expected and the
+  // read with 0 on SLVERR
+  task automatic side_access(input logic [12:0] address, input logic [1:0] expected, input string where);
+    logic [31:0] data;
+    logic [1:0]  response;
+    bit          completed;
+    register_read(address, data, response);
+    if (response !== expected || (expected == SLVERR && data !== 32'h0)) begin
+      bench_error($sformatf("%s: read of 0x%04x answered %b with 0x%08x, expected %b", where, address, response, data, expected));
+    end
+    axi.write(address, 32'hFFFF_FFFF, 4'hF, response, completed);
+    if (response !== expected) begin
+      bench_error($sformatf("%s: write of 0x%04x answered %b, expected %b", where, address, response, expected));
+    end
+  endtask
+
+  // Unmapped and mapped addresses of a side in reset end with SLVERR, and
+  // the other side's unmapped addresses with OKAY
+  task automatic side_reset_slverr();
+    int          errors;
+    logic [31:0] status;
+    logic [1:0]  response;
+    errors = error_count;
+
+    until_receive_frame(1);
+    fork
+      receive_reset(cycles_ns(1400));
+      begin
+        tx_cycles(60);
+        register_read(ADDRESS_STATUS, status, response);
+        if (status[1:0] !== 2'b10) begin
+          bench_error($sformatf("side_reset_slverr: STATUS reads 0x%08x in the receive reset", status));
+        end
+        foreach (RECEIVE_UNMAPPED[i]) begin
+          side_access(RECEIVE_UNMAPPED[i], SLVERR, "side_reset_slverr, receive reset");
+        end
+        side_access(ADDRESS_RX_JC, SLVERR, "side_reset_slverr, receive reset");
+        side_access(ADDRESS_OVERFLOWS + 13'(16 * 79), SLVERR, "side_reset_slverr, receive reset");
+        side_access(13'h0A80, OKAY, "side_reset_slverr, transmit range in the receive reset");
+        side_access(13'h1808, OKAY, "side_reset_slverr, transmit range in the receive reset");
+      end
+    join
+    wait_ready(4000);
+
+    tx_cycles(1000);
+    fork
+      transmit_reset(cycles_ns(1400));
+      begin
+        tx_cycles(60);
+        register_read(ADDRESS_STATUS, status, response);
+        if (status[1:0] !== 2'b01) begin
+          bench_error($sformatf("side_reset_slverr: STATUS reads 0x%08x in the transmit reset", status));
+        end
+        foreach (TRANSMIT_UNMAPPED[i]) begin
+          side_access(TRANSMIT_UNMAPPED[i], SLVERR, "side_reset_slverr, transmit reset");
+        end
+        side_access(ADDRESS_IMP_HIGH + 13'(8 * 79), SLVERR, "side_reset_slverr, transmit reset");
+        side_access(ADDRESS_UNDERFLOWS, SLVERR, "side_reset_slverr, transmit reset");
+        side_access(13'h1500, OKAY, "side_reset_slverr, receive range in the transmit reset");
+        side_access(13'h0014, OKAY, "side_reset_slverr, local address in the transmit reset");
+      end
+    join
+    wait_ready(4000);
+    $display("BENCH side_reset_slverr: %0d errors", error_count - errors);
+  endtask
+
+  // A lane loses lock, and the receive reset asserts a given time after the
+  // port took the third bad OMFI. Within the last two clk_cfg periods before
+  // the reset the event may be lost (interface section 10), otherwise ALARMS
+  // bit 0 must be set.
+  task automatic reset_loss();
+    real         delays [5];
+    bit          in_window [5];
+    int          first;
+    realtime     event_time;
+    logic [31:0] data;
+    logic [1:0]  response;
+    int          errors;
+    errors = error_count;
+    delays = '{1.0, 2.8, 3.0 * 2.0 * tx_period_ns, 4.0 * 2.0 * tx_period_ns, 6.0 * 2.0 * tx_period_ns};
+    in_window = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
+    foreach (delays[k]) begin
+      first = (k % 2 == 0) ? 1 : 7;
+      until_receive_frame(first);
+      register_write(ADDRESS_ALARMS, 32'h7);
+      mapper.omfi_offset[2] = 9;
+      do begin
+        @(posedge clk_rx);
+        #(0.15);
+      end while (!(mapper.frame == first + 2 && mapper.row == 3 && mapper.cycle == 0));
+      event_time = $realtime - 0.15 + 2.0 * rx_period_ns;
+      #(event_time + delays[k] - $realtime);
+      receive_reset(minimum_reset_ns(), 1'b1);
+      mapper.omfi_offset[2] = 0;
+      until_receive_frame(first + 5);
+      register_read(ADDRESS_ALARMS, data, response);
+      $display("BENCH reset_loss: lock lost %0.3f ns before rst_rx_n fell, %s the loss window: ALARMS 0x%08x, bit 0 %s",
+               delays[k], in_window[k] ? "inside" : "outside", data, data[0] ? "set" : in_window[k] ? "lost, which is allowed" : "lost");
+      if (response !== OKAY || (!in_window[k] && data[0] !== 1'b1)) begin
+        bench_error($sformatf("reset_loss: lock lost %0.3f ns before rst_rx_n fell, ALARMS reads 0x%08x with %b, bit 0 must be set",
+                              delays[k], data, response));
+      end
+      register_write(ADDRESS_ALARMS, 32'h7);
+    end
+    $display("BENCH reset_loss: %0d errors", error_count - errors);
+  endtask
+
+  task automatic wait_marker(output bit phase);
+    do begin
+      @(posedge clk_tx);
+      #(0.1);
+    end while (tx_multiframe_start !== 1'b1);
+    phase = cfg_phase;
+  endtask
+
+  // Two bad marker periods that end on consecutive clk_tx cycles, the first
+  // in each cfg_phase
+  task automatic marker_pairs();
+    bit          phase;
+    bit          first_phase;
+    longint      first_cycle;
+    int          lost;
+    logic [31:0] data;
+    logic [1:0]  response;
+    lost = 0;
+    register_write(ADDRESS_ALARMS, 32'h7);
+    wait_marker(phase);
+    for (int wanted = 0; wanted < 2; wanted++) begin
+      marker_once = 1000 + (phase ^ wanted);
+      wait_marker(first_phase);
+      first_cycle = transmit_cycle;
+      marker_once = 1;
+      wait_marker(phase);
+      if (first_phase != wanted || transmit_cycle != first_cycle + 1) begin
+        bench_error($sformatf("bench: marker pair at cycles %0d and %0d, cfg_phase %b, wanted %b", first_cycle, transmit_cycle,
+                              first_phase, wanted));
+      end
+      tx_cycles(40);
+      register_read(ADDRESS_ALARMS, data, response);
+      $display("BENCH marker pair with cfg_phase %b: ALARMS 0x%08x", first_phase, data);
+      if (response !== OKAY || data[2] !== 1'b1) begin
+        lost++;
+        bench_error($sformatf("marker pair with cfg_phase %b: ALARMS reads 0x%08x with %b, bit 2 must be set",
+                              first_phase, data, response));
+      end
+      register_write(ADDRESS_ALARMS, 32'h7);
+      tx_cycles(200);
+    end
+    $display("BENCH marker pairs: %0d of 2 lost", lost);
+  endtask
+
+  // Lanes 0 and 1 lose lock one clk_rx cycle apart, the pair stepped over
+  // one clk_cfg period of phase
+  task automatic alarm_pairs();
+    int          lost;
+    int          first;
+    real         phase_ps;
+    logic [31:0] data;
+    logic [1:0]  response;
+    lost = 0;
+    receive_lane_delay[1] = 1'b1;
+    until_receive_frame((mapper.frame + 3) % FRAMES);
+    register_write(ADDRESS_ALARMS, 32'h7);
+    for (int step = 0; step < PAIR_STEPS; step++) begin
+      rx_stretch_ns = 2.0 * tx_period_ns / PAIR_STEPS;
+      first = (mapper.frame + 1) % FRAMES;
+      until_receive_frame(first);
+      rx_phase(phase_ps);
+      mapper.omfi_offset[0] = 7;
+      mapper.omfi_offset[1] = 7;
+      until_receive_frame((first + 3) % FRAMES);
+      mapper.omfi_offset[0] = 0;
+      mapper.omfi_offset[1] = 0;
+      until_receive_frame((first + 5) % FRAMES);
+      register_read(ADDRESS_ALARMS, data, response);
+      $display("BENCH alarm pair %0d: clk_rx edges %0.1f ps after a clk_cfg edge, ALARMS 0x%08x", step, phase_ps, data);
+      if (response !== OKAY || data[0] !== 1'b1) begin
+        lost++;
+        bench_error($sformatf("alarm pair %0d: lanes 0 and 1 lost lock one clk_rx cycle apart at %0.1f ps of clk_cfg, ALARMS reads 0x%08x with %b",
+                              step, phase_ps, data, response));
+      end
+      register_write(ADDRESS_ALARMS, 32'h7);
+    end
+    $display("BENCH alarm pairs: %0d of %0d one-cycle lock-loss pairs lost", lost, PAIR_STEPS);
+  endtask
+
+  task automatic run_side_faults();
+    gmp_map map;
+    map = new();
+    rx_period_ns = tx_period_ns;
+    bring_up(map, 20.0, 1'b0);
+    tx_cycles(FRAME_CYCLES);
+    if (test_has("identity")) begin
+      identity();
+    end
+    if (test_has("side_reset_slverr")) begin
+      side_reset_slverr();
+    end
+    if (test_has("reset_loss")) begin
+      reset_loss();
+    end
+    if (test_has("marker_pairs")) begin
+      marker_pairs();
+    end
+    if (test_has("alarm_pairs")) begin
+      alarm_pairs();
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Runs: faults left open in release 1.3
+  // --------------------------------------------------------------------------
+
+  // These runs show faults of the RTL against the interface that release
+  // 1.3 leaves open, so they fail until a release mends them.
+
+  // Eight tributaries on one slot each in filter mode, with free slots in
+  // the frames that the runs need
+  function automatic gmp_map open_fault_map(input int jc_frames [8]);
+    gmp_map map;
+    map = new();
+    foreach (jc_frames[t]) begin
+      map.owner[SLOTS_PER_SLICE * (t % SLICES) + jc_frames[t]] = t;
+    end
+    map.derive();
+    return map;
+  endfunction
+
+  // Row 29 case: a frozen tributary in filter mode, touched by a commit that
+  // adds a slot, must send the Cm and CnD held before the freeze once its
+  // hold ends (interface section 6.2)
+  task automatic held_cnd_freeze();
+    gmp_map      map;
+    gmp_map      grown;
+    impairment_t freeze;
+    logic [31:0] value;
+    logic [1:0]  response;
+    int          held_cm [4];
+    int          held_cnd [4];
+    int          errors;
+    int          checks;
+    errors = error_count;
+    checks = 0;
+    map = open_fault_map('{3, 5, 7, 9, 11, 13, 15, 17});
+    plan_receive(map, 400, 900);
+    bring_up(map, 20.0, 1'b0);
+    wait_delivery(20, 4.0, "held_cnd_freeze, before the freeze");
+
+    // Freeze on tributaries 0 to 3, then the held values as TX_JC shows them
+    freeze = '0;
+    freeze.freeze = 1'b1;
+    for (int t = 0; t < 4; t++) begin
+      write_setting(t, freeze);
+    end
+    tx_cycles(2 * marker_period);
+    for (int t = 0; t < 4; t++) begin
+      register_read(ADDRESS_TX_JC + 13'(16 * t), value, response);
+      held_cm[t] = int'(value[9:0]);
+      held_cnd[t] = int'(value[20:10]);
+      $display("BENCH held_cnd_freeze: tributary %0d frozen at Cm %0d CnD %0d", t, held_cm[t], held_cnd[t]);
+    end
+
+    // A commit adds a slot to each frozen tributary
+    grown = new();
+    grown.copy(map);
+    for (int t = 0; t < 4; t++) begin
+      grown.owner[SLOTS_PER_SLICE * ((t + 1) % SLICES) + 1] = t;
+    end
+    grown.derive();
+    commit_map(grown);
+    wait_commit(3.0);
+
+    // After the hold the freeze still holds the values of before it
+    tx_cycles(2 * marker_period);
+    for (int round = 0; round < 2; round++) begin
+      for (int t = 0; t < 4; t++) begin
+        register_read(ADDRESS_TX_JC + 13'(16 * t), value, response);
+        checks++;
+        if (response !== OKAY || int'(value[9:0]) != held_cm[t] || int'(value[20:10]) != held_cnd[t]) begin
+          bench_error($sformatf("held_cnd_freeze: TX_JC[%0d] reads Cm %0d CnD %0d after the map-change hold, the freeze holds Cm %0d CnD %0d",
+                                t, value[9:0], value[20:10], held_cm[t], held_cnd[t]));
+        end
+        if (transmit_model.sent_cm[t] != held_cm[t] || transmit_model.sent_cnd[t] != held_cnd[t]) begin
+          bench_error($sformatf("held_cnd_freeze: tributary %0d sent Cm %0d CnD %0d in its JC after the map-change hold, the freeze holds Cm %0d CnD %0d",
+                                t, transmit_model.sent_cm[t], transmit_model.sent_cnd[t], held_cm[t], held_cnd[t]));
+        end
+      end
+      tx_cycles(marker_period);
+    end
+    $display("BENCH held_cnd_freeze: %0d errors in %0d checks", error_count - errors, 2 * checks);
+  endtask
+
+  // Row 30 case: after a map change RX_JC shows Cm 0 for a tributary that
+  // lost its slots, and for a resized one until its first JC under the new
+  // map (interface section 4.2)
+  task automatic rx_jc_map_change();
+    gmp_map      map;
+    gmp_map      changed;
+    logic [31:0] value;
+    logic [1:0]  response;
+    int          errors;
+    int          checks;
+    errors = error_count;
+    checks = 0;
+    map = open_fault_map('{3, 15, 7, 9, 11, 13, 5, 17});
+    plan_receive(map, 400, 900);
+    bring_up(map, 20.0, 1'b0);
+    wait_delivery(10, 4.0, "rx_jc_map_change, before the change");
+    for (int t = 0; t < 2; t++) begin
+      register_read(ADDRESS_RX_JC + 13'(16 * t), value, response);
+      $display("BENCH rx_jc_map_change: RX_JC[%0d] reads Cm %0d before the change", t, value[9:0]);
+    end
+
+    // Tributary 0 loses its slot; tributary 1 gains it and keeps its JC in frame 15
+    changed = new();
+    changed.copy(map);
+    changed.owner[3] = 1;
+    changed.derive();
+    commit_map(changed);
+    wait_commit(3.0);
+    if (mapper.jc_passed(1)) begin
+      bench_error("bench: tributary 1 took its first JC under the new map before the check");
+    end
+    for (int t = 0; t < 2; t++) begin
+      register_read(ADDRESS_RX_JC + 13'(16 * t), value, response);
+      checks++;
+      $display("BENCH rx_jc_map_change: RX_JC[%0d] reads Cm %0d after the commit, in receive frame %0d", t, value[9:0], mapper.frame);
+      if (response !== OKAY || value[9:0] !== 10'd0) begin
+        bench_error($sformatf("rx_jc_map_change: RX_JC[%0d] reads Cm %0d after a commit that touched it, before its first JC under the new map; the Cm in force is 0",
+                              t, value[9:0]));
+      end
+    end
+
+    // Two multiframes on, the tributary without slots still reads Cm 0
+    tx_cycles(2 * marker_period);
+    register_read(ADDRESS_RX_JC, value, response);
+    checks++;
+    if (response !== OKAY || value[9:0] !== 10'd0) begin
+      bench_error($sformatf("rx_jc_map_change: RX_JC[0] reads Cm %0d two multiframes after it lost its slots; the Cm in force is 0", value[9:0]));
+    end
+    $display("BENCH rx_jc_map_change: %0d errors in %0d checks", error_count - errors, checks);
+  endtask
+
+  // Row 31 case: a tributary touched by a commit, released 40 to 100 clk_tx
+  // cycles before a transmit multiframe start, and by a second commit
+  // written as soon as COMMIT bit 0 reads 0, stays held until the second
+  // release (interface section 11). Its offset is enabled and its JC is in
+  // frame 1, so a let-go at that start shows in the next JC.
+  // The transmit side starts 2,400 cycles after the receive side. The first
+  // release comes about 25 cycles after the receive side takes the commit,
+  // so a gap of 2,335 cycles puts it about 40 cycles before a transmit start.
+  localparam int BACK_TO_BACK_LEAD = -2400;
+  localparam int BACK_TO_BACK_GAP  = 2335;
+
+  task automatic back_to_back_commit();
+    gmp_map      map;
+    gmp_map      first_change;
+    gmp_map      second_change;
+    impairment_t offset;
+    logic [31:0] value;
+    logic [1:0]  response;
+    realtime     release_time;
+    longint      release_cycle;
+    longint      next_start;
+    int          receive_target;
+    int          transmit_target;
+    bit          touched [TRIBUTARIES];
+    int          errors;
+    int          checks;
+    errors = error_count;
+    checks = 0;
+    map = open_fault_map('{1, 5, 7, 9, 11, 13, 15, 17});
+    plan_receive(map, 400, 900);
+    bring_up(map, 20.0, 1'b0);
+    wait_delivery(10, 4.0, "back_to_back_commit, before the commits");
+    offset = '0;
+    offset.offset_enable = 1'b1;
+    offset.offset = 8'sd3;
+    write_setting(0, offset);
+    tx_cycles(marker_period);
+
+    // First commit: tributary 0 gains slot 1 of slice 1, its JC stays in
+    // frame 1. It is written early in a receive multiframe, in time for the
+    // next transmit start, and a gap in rx_valid then moves the receive
+    // side's take, and with it the release, to just before the transmit
+    // start after that.
+    first_change = new();
+    first_change.copy(map);
+    first_change.owner[SLOTS_PER_SLICE + 1] = 0;
+    first_change.derive();
+    write_map(first_change);
+    receive_target = mapper.multiframe + 1;
+    while (mapper.multiframe < receive_target) begin
+      @(posedge clk_rx);
+    end
+    tx_cycles(100);
+    receive_target = mapper.multiframe + 1;
+    transmit_target = transmit_model.multiframe + 1;
+    register_write(ADDRESS_COMMIT, 32'h1);
+    commit_count++;
+    for (int t = 0; t < TRIBUTARIES; t++) begin
+      touched[t] = !active_map.same_slots(first_change, t);
+    end
+    mapper.schedule_map(first_change, receive_target);
+    transmit_model.schedule_map(first_change, transmit_target);
+    active_map.copy(first_change);
+    tx_cycles(3000);
+    receive_enable = 1'b0;
+    repeat (BACK_TO_BACK_GAP) begin
+      @(posedge clk_rx);
+    end
+    receive_enable = 1'b1;
+    while (mapper.multiframe < receive_target) begin
+      @(posedge clk_rx);
+    end
+    for (int t = 0; t < TRIBUTARIES; t++) begin
+      if (touched[t]) begin
+        transmit_model.restart_by(t, $realtime + cycles_ns(500));
+        rebase_after[t] = $realtime + cycles_ns(marker_period);
+      end
+    end
+
+    // The second map is written while the first commit is pending, and its
+    // COMMIT as soon as the first one reads done
+    second_change = new();
+    second_change.copy(map);
+    second_change.derive();
+    write_map(second_change);
+    do begin
+      register_read(ADDRESS_COMMIT, value, response);
+    end while (value[0] !== 1'b0);
+    release_time = $realtime;
+    release_cycle = transmit_cycle;
+    receive_target = mapper.multiframe + 1;
+    transmit_target = transmit_model.multiframe + 1;
+    register_write(ADDRESS_COMMIT, 32'h1);
+    commit_count++;
+    next_start = last_marker_cycle + transmit.TX_LATENCY;
+    if (next_start <= release_cycle) begin
+      next_start += marker_period;
+    end
+    $display("BENCH back_to_back_commit: COMMIT read done in cycle %0d, %0d cycles before the transmit multiframe start; second COMMIT written in cycle %0d",
+             release_cycle, next_start - release_cycle, transmit_cycle);
+    if (next_start - release_cycle > 100 || next_start - transmit_cycle < 4) begin
+      bench_error($sformatf("bench: first release %0d cycles before the transmit multiframe start, second COMMIT %0d cycles before it; the case needs 100 or less and more than 4",
+                            next_start - release_cycle, next_start - transmit_cycle));
+    end
+    if (next_start - transmit_cycle < 1800) begin
+      transmit_target++;
+    end
+    for (int t = 0; t < TRIBUTARIES; t++) begin
+      touched[t] = !active_map.same_slots(second_change, t);
+    end
+    mapper.schedule_map(second_change, receive_target);
+    transmit_model.schedule_map(second_change, transmit_target);
+    active_map.copy(second_change);
+
+    // Tributary 0 is still held in the frame that decides its JC and in its
+    // JC frame: Cm 0 and CnD 0
+    while (transmit_cycle < next_start + FRAME_CYCLES / 2) begin
+      tx_cycles(10);
+    end
+    register_read(ADDRESS_TX_JC, value, response);
+    checks++;
+    if (response !== OKAY || value[20:0] !== 21'd0) begin
+      bench_error($sformatf("back_to_back_commit: TX_JC[0] reads Cm %0d CnD %0d in frame 0 after the first let-go, while the second commit holds it: Cm 0 and CnD 0",
+                            value[9:0], value[20:10]));
+    end
+    while (transmit_cycle < next_start + 2 * FRAME_CYCLES + 100) begin
+      tx_cycles(10);
+    end
+    checks++;
+    if (transmit_model.sent_cm[0] != 0 || transmit_model.sent_cnd[0] != 0) begin
+      bench_error($sformatf("back_to_back_commit: tributary 0 sent Cm %0d CnD %0d in its frame 1 JC while held by the second commit: Cm 0 and CnD 0",
+                            transmit_model.sent_cm[0], transmit_model.sent_cnd[0]));
+    end
+
+    // The second commit completes and tributary 0 restarts once
+    while (mapper.multiframe < receive_target) begin
+      @(posedge clk_rx);
+    end
+    for (int t = 0; t < TRIBUTARIES; t++) begin
+      if (touched[t]) begin
+        transmit_model.restart_by(t, $realtime + cycles_ns(500));
+        rebase_after[t] = $realtime + cycles_ns(marker_period);
+      end
+    end
+    wait_commit(3.0);
+    tx_cycles(marker_period);
+    $display("BENCH back_to_back_commit: %0d errors in %0d checks", error_count - errors, checks);
+  endtask
+
+  task automatic run_open_faults();
+    rx_period_ns = tx_period_ns;
+    if (test_name == "back_to_back_commit") begin
+      transmit_lead = BACK_TO_BACK_LEAD;
+    end
+    void'($value$plusargs("transmit_lead=%d", transmit_lead));
+    case (test_name)
+      "held_cnd_freeze":     held_cnd_freeze();
+      "rx_jc_map_change":    rx_jc_map_change();
+      "back_to_back_commit": back_to_back_commit();
+      default:               bench_error($sformatf("unknown test %s", test_name));
+    endcase
+  endtask
+
   // --------------------------------------------------------------------------
   // Verdict
   // --------------------------------------------------------------------------
@@ -3303,11 +4209,19 @@ module gmp_port_tb;
     return count;
   endfunction
 
-  task automatic verdict();
+  task automatic verdict(input bit final_read = 1'b1);
+    logic [31:0] data;
+    logic [1:0]  response;
     if (verdict_given) begin
       return;
     end
     verdict_given = 1'b1;
+
+    // Last ALARMS read, for the alarm assertion
+    if (final_read && rst_cfg_n === 1'b1 && test_mode !== 1'b1 && !axi.busy) begin
+      register_read(ADDRESS_ALARMS, data, response);
+    end
+    $display("BENCH alarm assertion: %0d ALARMS reads, %0d events checked", alarm_reads, alarm_events_checked);
     $display("BENCH run %s: %0d receive windows, %0d transmit windows, %0d transmit multiframes, %0d AXI accesses, %0d commits",
              test_name, receive_windows, transmit_windows, transmit_model.multiframe + 1, axi.accesses, commit_count);
     $display("BENCH checks: %0d byte errors, %0d JC errors, %0d stream errors, %0d dropped words checked",
@@ -3342,6 +4256,11 @@ module gmp_port_tb;
       "drift":                                    return 8.0;
       "resets_minimum+resets_alone":              return 32.0;
       "startup":                                  return 40.0;
+      "identity+side_reset_slverr+marker_pairs+alarm_pairs": return 14.0;
+      "reset_loss":                               return 8.0;
+      "held_cnd_freeze":                          return 14.0;
+      "rx_jc_map_change":                         return 12.0;
+      "back_to_back_commit":                      return 14.0;
       default:                                    return 24.0;
     endcase
   endfunction
@@ -3402,6 +4321,15 @@ module gmp_port_tb;
         startup_requested = 1'b1;
         wait (startup_done);
       end
+      "identity+side_reset_slverr+marker_pairs+alarm_pairs", "alarm_pairs", "marker_pairs", "side_reset_slverr", "identity",
+      "reset_loss": begin
+        faults_requested = 1'b1;
+        wait (faults_done);
+      end
+      "held_cnd_freeze", "rx_jc_map_change", "back_to_back_commit": begin
+        open_requested = 1'b1;
+        wait (open_done);
+      end
       default:                                   bench_error($sformatf("unknown test %s", test_name));
     endcase
     verdict();
@@ -3419,12 +4347,31 @@ module gmp_port_tb;
     startup_done = 1'b1;
   end
 
+  // Runs of the release 1.3 review, each a process of its own too
+  bit faults_requested = 1'b0;
+  bit faults_done = 1'b0;
+
+  initial begin
+    wait (faults_requested);
+    run_side_faults();
+    faults_done = 1'b1;
+  end
+
+  bit open_requested = 1'b0;
+  bit open_done = 1'b0;
+
+  initial begin
+    wait (open_requested);
+    run_open_faults();
+    open_done = 1'b1;
+  end
+
   initial begin
     #(1.0);
     wait (watchdog_ns > 0.0);
     #(watchdog_ns);
     bench_error($sformatf("watchdog: run %s did not end within %0.0f ns", test_name, watchdog_ns));
-    verdict();
+    verdict(1'b0);
   end
 
 endmodule
diff --git a/tb/gmp_rx_driver.sv b/tb/gmp_rx_driver.sv
index 749507e..6bd17c1 100644
--- a/tb/gmp_rx_driver.sv
+++ b/tb/gmp_rx_driver.sv
@@ -19,6 +19,10 @@ module gmp_rx_driver
   logic [BUS_BITS-1:0] window;
   logic [SLICES-1:0]   starts;
   logic [SLICES-1:0]   late;
+  logic [BUS_BITS-1:0] previous_window;
+  logic [SLICES-1:0]   previous_starts;
+  logic [LANE_BITS-1:0] lane_window;
+  bit                  lane_start;
   bit                  send;
 
   initial begin
@@ -26,8 +30,11 @@ module gmp_rx_driver
     rx_valid = 1'b0;
     rx_frame_start = '0;
     late = '0;
+    previous_window = '0;
+    previous_starts = '0;
     for (int s = 0; s < SLICES; s++) begin
       receive_late_start[s] = 1'b0;
+      receive_lane_delay[s] = 1'b0;
     end
     forever begin
       @(posedge clock);
@@ -60,6 +67,18 @@ module gmp_rx_driver
             receive_late_start[s] = 1'b0;
           end
         end
+
+        // A delayed lane sends each of its windows one valid cycle late
+        for (int s = 0; s < SLICES; s++) begin
+          lane_window = window[LANE_BITS * s +: LANE_BITS];
+          lane_start = starts[s];
+          if (receive_lane_delay[s]) begin
+            window[LANE_BITS * s +: LANE_BITS] = previous_window[LANE_BITS * s +: LANE_BITS];
+            starts[s] = previous_starts[s];
+          end
+          previous_window[LANE_BITS * s +: LANE_BITS] = lane_window;
+          previous_starts[s] = lane_start;
+        end
         rx_data = window;
         rx_frame_start = starts;
         rx_valid = 1'b1;
diff --git a/model/gmp_model_pkg.sv b/model/gmp_model_pkg.sv
index 6c748f5..d816739 100644
--- a/model/gmp_model_pkg.sv
+++ b/model/gmp_model_pkg.sv
@@ -1865,6 +1865,17 @@ package gmp_model_pkg;
       startup = startup_time[t] >= previous_jc_time[t] - margin || phase[t] != PHASE_NORMAL;
       surely_startup = phase[t] != PHASE_NORMAL;
 
+      // A decision of a map-change hold sends Cm 0 and CnD 0 and leaves the
+      // values that an offset or freeze holds as they were, so the decision
+      // after the hold starts the hypotheses again
+      setting = settings[t][last_setting];
+      if ((setting.offset_enable || setting.freeze) && cm == 0 && cnd == 0 &&
+          $realtime < restart_time[t] + 3.0 * multiframe_ns) begin
+        unsure[t] = 1'b1;
+        hypotheses[t].delete();
+        return;
+      end
+
       // A decision that may have met a restart, or that follows an
       // unexplained one, only starts the hypotheses again
       if (unsure[t] || restart_to[t] >= $realtime - 3.0 * FRAME_CYCLES * cycle_ns ||
