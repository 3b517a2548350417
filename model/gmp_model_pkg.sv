// ----------------------------------------------------------------------------
// gmp_model_pkg.sv
// Reference model of the GMP port streams
// ----------------------------------------------------------------------------

package gmp_model_pkg;

  import gmp_pkg::SLICES;
  import gmp_pkg::SLOTS;
  import gmp_pkg::TRIBUTARIES;

  // --------------------------------------------------------------------------
  // Frame and mapping constants
  // --------------------------------------------------------------------------

  localparam int LANE_BYTES        = 10;
  localparam int LANE_BITS         = 8 * LANE_BYTES;
  localparam int BUS_BITS          = LANE_BITS * SLICES;
  localparam int ROW_CYCLES        = 381;
  localparam int ROWS              = 4;
  localparam int FRAMES            = 20;
  localparam int FRAME_CYCLES      = ROW_CYCLES * ROWS;
  localparam int MULTIFRAME_CYCLES = FRAME_CYCLES * FRAMES;
  localparam int BLOCK_BYTES       = 16;
  localparam int BLOCKS_PER_ROW    = 238;
  localparam int BLOCKS_PER_FRAME  = BLOCKS_PER_ROW * ROWS;
  localparam int SLOTS_PER_SLICE   = 20;
  localparam int POSITIONS         = 952;
  localparam int CM_MAX            = POSITIONS;
  localparam int START_FILL        = 8;
  localparam int STORE_WORDS       = 16;
  localparam int INTEGRAL_LIMIT    = 2047;
  localparam int HISTORY_DEPTH     = 8;

  // Arrays of queues are sized to a power of two: the simulator loses a
  // queue method call on an element of an array of any other size.
  localparam int QUEUE_ROWS        = 128;

  // Arrival times are kept for the latest ARRIVAL_DEPTH words of each
  // tributary, more than a dropped run of two multiframes at full rate.
  localparam int ARRIVAL_DEPTH     = 8192;

  // A word taken by the transmit side counts as held until its read is
  // published, three cycles before the first window of the next round, and
  // for this many clk_tx cycles more while it crosses a two-stage
  // synchronizer. A stream that stops keeps the reads of its last round
  // unpublished until the next round starts.
  localparam int HELD_CYCLES       = 8;

  // A start-up discard may be published up to a round and a synchronizer
  // after the word start that ends start-up
  localparam int DISCARD_UNSEEN_CYCLES = 64;

  // A clean start-up ends with 8 to 12 words held, the first of them taken
  localparam int START_HELD_MAX    = 12;

  // A word start lies before its first block leaves the port, and a word is
  // accepted after its first block has arrived; together within this many
  // clk_tx cycles
  localparam int START_MARGIN_CYCLES = 64;

  // Words that a stretch of unjudged positions may take
  localparam int UNKNOWN_WORDS = 1 << 20;

  // Largest distance of a filter decision from the received Cm
  localparam int FILTER_REACH = 34;

  // Frame 0 JC after a start: decided in frame 19 of the multiframe before,
  // repeated from the latest frame 0, or either near the 70-cycle limit
  localparam int FRAME0_DECIDED  = 0;
  localparam int FRAME0_REPEATED = 1;
  localparam int FRAME0_EITHER   = 2;

  // Frame 19 decisions are complete about 70 clk_tx cycles after the start
  // of frame 19; starts closer than these bounds to it are judged as either
  localparam int FRAME19_LOW_CYCLES  = 40;
  localparam int FRAME19_HIGH_CYCLES = 110;

  // Word phases of the transmit checker
  localparam int PHASE_NORMAL  = 0;
  localparam int PHASE_PENDING = 1;
  localparam int PHASE_STARTUP = 2;

  // Block modes of the transmit checker
  localparam int BLOCK_ZERO_EXPECTED = 0;
  localparam int BLOCK_HEADER        = 1;
  localparam int BLOCK_ZERO_WORD     = 2;
  localparam int BLOCK_DATA_WORD     = 3;
  localparam int BLOCK_SKIP          = 4;

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------

  int error_count = 0;
  int error_print_limit = 60;

  function automatic void bench_error(string text);
    error_count++;
    if (error_count <= error_print_limit) begin
      $display("BENCH ERROR at %0.3f ns: %s", $realtime, text);
    end
    if (error_count == error_print_limit) begin
      $display("BENCH ERROR further errors are counted but not printed");
    end
  endfunction

  // --------------------------------------------------------------------------
  // Justification control
  // --------------------------------------------------------------------------

  function automatic logic [7:0] crc8_jc(input logic [15:0] data);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h0D;
      end
    end
    return crc;
  endfunction

  function automatic logic [4:0] crc5_jc(input logic [10:0] data);
    logic [4:0] crc;
    logic       feedback;
    crc = 5'h00;
    for (int i = 10; i >= 0; i--) begin
      feedback = crc[4] ^ data[i];
      crc = {crc[3:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 5'h03;
      end
    end
    return crc;
  endfunction

  // JC1..JC6 as bytes 0..5, with optional CRC flips for error injection
  function automatic logic [47:0] jc_encode(input logic [13:0] field, input logic [10:0] cnd,
                                            input logic [7:0] crc8_flip, input logic [4:0] crc5_flip);
    logic [7:0] jc1;
    logic [7:0] jc2;
    logic [7:0] jc3;
    logic [7:0] jc4;
    logic [7:0] jc5;
    logic [7:0] jc6;
    jc1 = field[13:6];
    jc2 = {field[5:0], 2'b00};
    jc3 = crc8_jc({jc1, jc2}) ^ crc8_flip;
    jc4 = {2'b00, cnd[10:5]};
    jc5 = {3'b000, cnd[4:0]};
    jc6 = {3'b000, crc5_jc(cnd) ^ crc5_flip};
    return {jc1, jc2, jc3, jc4, jc5, jc6};
  endfunction

  function automatic logic [7:0] jc_byte(input logic [47:0] jc, input int index);
    return jc[47 - 8 * index -: 8];
  endfunction

  // --------------------------------------------------------------------------
  // GMP positions, rate generator and filter arithmetic
  // --------------------------------------------------------------------------

  function automatic bit data_position(input int position, input int cm);
    return ((position * cm) % POSITIONS) < cm;
  endfunction

  function automatic int words_through(input int position, input int cm);
    return (position * cm) / POSITIONS;
  endfunction

  function automatic logic [7:0] bit_reverse8(input logic [7:0] value);
    logic [7:0] reversed;
    for (int i = 0; i < 8; i++) begin
      reversed[i] = value[7 - i];
    end
    return reversed;
  endfunction

  function automatic bit corrupted_multiframe(input int counter, input int rate);
    return int'(bit_reverse8(counter[7:0])) < rate;
  endfunction

  function automatic int saturate(input int value, input int low, input int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic int floor_div64(input int value);
    return value >>> 6;
  endfunction

  function automatic int filter_cnd(input int u, input int size);
    return ((u & 63) * 16 * size) >> 6;
  endfunction

  // --------------------------------------------------------------------------
  // Client data
  // --------------------------------------------------------------------------

  // Every block starts with its word's serial number, tributary and block index
  function automatic logic [7:0] client_byte(input int tributary, input int unsigned serial,
                                             input int block, input int offset);
    logic [31:0] mix;
    case (offset)
      0:       return serial[31:24];
      1:       return serial[23:16];
      2:       return serial[15:8];
      3:       return serial[7:0];
      4:       return 8'(tributary);
      5:       return 8'(block);
      default: begin
        mix = serial * 32'h9E37_79B1 + 32'(tributary << 20) + 32'(block << 8) + 32'(offset * 16'h2D31);
        return mix[31:24] ^ mix[15:8];
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Impairment program
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic              offset_enable;
    logic              freeze;
    logic              corrupt_enable;
    logic signed [7:0] offset;
    logic [8:0]        rate;
    logic [13:0]       cm_mask;
    logic [7:0]        crc_mask;
  } impairment_t;

  function automatic logic [31:0] impairment_low(input impairment_t setting);
    logic [31:0] value;
    value = '0;
    value[0] = setting.offset_enable;
    value[1] = setting.freeze;
    value[2] = setting.corrupt_enable;
    value[15:8] = setting.offset;
    value[24:16] = setting.rate;
    return value;
  endfunction

  function automatic logic [31:0] impairment_high(input impairment_t setting);
    logic [31:0] value;
    value = '0;
    value[13:0] = setting.cm_mask;
    value[21:14] = setting.crc_mask;
    return value;
  endfunction

  function automatic impairment_t impairment_words(input logic [31:0] low, input logic [31:0] high);
    impairment_t setting;
    setting.offset_enable = low[0];
    setting.freeze = low[1];
    setting.corrupt_enable = low[2];
    setting.offset = low[15:8];
    setting.rate = low[24:16];
    setting.cm_mask = high[13:0];
    setting.crc_mask = high[21:14];
    return setting;
  endfunction

  // --------------------------------------------------------------------------
  // Slot map
  // --------------------------------------------------------------------------

  class gmp_map;
    int owner        [SLOTS];
    int rank         [SLOTS];
    int size         [TRIBUTARIES];
    int last_slot    [TRIBUTARIES];
    int jc_tributary [SLOTS];
    bit pass_through [TRIBUTARIES];

    function new();
      clear();
    endfunction

    function void clear();
      for (int g = 0; g < SLOTS; g++) begin
        owner[g] = -1;
      end
      for (int t = 0; t < TRIBUTARIES; t++) begin
        pass_through[t] = 1'b0;
      end
      derive();
    endfunction

    function void copy(gmp_map other);
      for (int g = 0; g < SLOTS; g++) begin
        owner[g] = other.owner[g];
      end
      for (int t = 0; t < TRIBUTARIES; t++) begin
        pass_through[t] = other.pass_through[t];
      end
      derive();
    endfunction

    // Block order of a word is (slot, slice) order
    function void derive();
      int g;
      int t;
      for (t = 0; t < TRIBUTARIES; t++) begin
        size[t] = 0;
        last_slot[t] = -1;
      end
      for (g = 0; g < SLOTS; g++) begin
        rank[g] = -1;
        jc_tributary[g] = -1;
      end
      for (int slot = 0; slot < SLOTS_PER_SLICE; slot++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          g = SLOTS_PER_SLICE * slice + slot;
          t = owner[g];
          if (t >= 0) begin
            rank[g] = size[t];
            size[t]++;
            last_slot[t] = g;
          end
        end
      end
      for (t = 0; t < TRIBUTARIES; t++) begin
        if (last_slot[t] >= 0) begin
          jc_tributary[last_slot[t]] = t;
        end
      end
    endfunction

    function bit same_slots(gmp_map other, int t);
      for (int g = 0; g < SLOTS; g++) begin
        if ((owner[g] == t) != (other.owner[g] == t)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function logic [31:0] slot_register(int g);
      if (owner[g] < 0) begin
        return 32'h0;
      end
      return 32'h80 | 32'(owner[g]);
    endfunction

    function int tributary_count();
      int count;
      count = 0;
      for (int t = 0; t < TRIBUTARIES; t++) begin
        if (size[t] > 0) begin
          count++;
        end
      end
      return count;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Mapper: receive stream source and model of the receive demapper
  // --------------------------------------------------------------------------

  class gmp_mapper;
    gmp_map map;
    gmp_map pending_map;
    int     switch_multiframe;

    // Stream position of the next window
    int multiframe;
    int frame;
    int row;
    int cycle;

    // Source state per tributary
    int          cm_current   [TRIBUTARIES];
    int unsigned word_base    [TRIBUTARIES];
    logic [13:0] jc_field     [TRIBUTARIES];
    logic [10:0] jc_cnd       [TRIBUTARIES];
    logic [7:0]  jc_crc8_flip [TRIBUTARIES];
    logic [4:0]  jc_crc5_flip [TRIBUTARIES];
    logic [47:0] jc_bytes     [TRIBUTARIES];

    // Test controls, read at each multiframe start
    int          plan_cm        [TRIBUTARIES];
    int          plan_cnd       [TRIBUTARIES];
    bit          plan_field_set [TRIBUTARIES];
    logic [13:0] plan_field     [TRIBUTARIES];
    logic [7:0]  plan_crc8_flip [TRIBUTARIES];
    logic [4:0]  plan_crc5_flip [TRIBUTARIES];
    int          omfi_offset    [SLICES];
    bit          blind_frame    [FRAMES];

    // Receive demapper of the port as the specification defines it
    int port_cm            [TRIBUTARIES];
    int port_cnd           [TRIBUTARIES];
    bit port_valid         [TRIBUTARIES];
    bit port_crc8_good     [TRIBUTARIES];
    bit port_crc5_good     [TRIBUTARIES];
    int port_from          ;
    int generation         [TRIBUTARIES];
    int crc8_errors        [TRIBUTARIES];
    int crc5_errors        [TRIBUTARIES];

    // Completed multiframes as the transmit side may see them
    int      history_count      [TRIBUTARIES];
    int      history_multiframe [TRIBUTARIES][HISTORY_DEPTH];
    int      history_cm         [TRIBUTARIES][HISTORY_DEPTH];
    int      history_cnd        [TRIBUTARIES][HISTORY_DEPTH];
    int      history_generation [TRIBUTARIES][HISTORY_DEPTH];
    realtime history_time       [TRIBUTARIES][HISTORY_DEPTH];

    // Word timing of recent multiframes
    realtime     start_time     [HISTORY_DEPTH];
    int unsigned timing_base    [TRIBUTARIES][HISTORY_DEPTH];
    int          timing_cm      [TRIBUTARIES][HISTORY_DEPTH];
    int          first_slot     [TRIBUTARIES];
    realtime     window_period;

    // First-block arrival of recent words
    int unsigned arrival_serial [TRIBUTARIES][ARRIVAL_DEPTH];
    realtime     arrival_at     [TRIBUTARIES][ARRIVAL_DEPTH];

    // Block cache per lane
    int          cache_block    [SLICES];
    int          cache_tributary[SLICES];
    bit          cache_data     [SLICES];
    int unsigned cache_serial [SLICES];
    int          cache_rank     [SLICES];

    function new();
      map = new();
      pending_map = new();
      switch_multiframe = -1;
      multiframe = -1;
      frame = 0;
      row = 0;
      cycle = 0;
      port_from = 0;
      window_period = 0.7092;
      for (int t = 0; t < TRIBUTARIES; t++) begin
        timing_cm[t] = '{default: 0};
        cm_current[t] = 0;
        word_base[t] = 0;
        jc_field[t] = '0;
        jc_cnd[t] = '0;
        jc_crc8_flip[t] = '0;
        jc_crc5_flip[t] = '0;
        jc_bytes[t] = jc_encode('0, '0, '0, '0);
        plan_cm[t] = 0;
        plan_cnd[t] = 0;
        plan_field_set[t] = 1'b0;
        plan_field[t] = '0;
        plan_crc8_flip[t] = '0;
        plan_crc5_flip[t] = '0;
        port_cm[t] = 0;
        port_cnd[t] = 0;
        port_valid[t] = 1'b0;
        port_crc8_good[t] = 1'b0;
        port_crc5_good[t] = 1'b0;
        generation[t] = 0;
        crc8_errors[t] = 0;
        crc5_errors[t] = 0;
        history_count[t] = 0;
        for (int k = 0; k < ARRIVAL_DEPTH; k++) begin
          arrival_serial[t][k] = 0;
          arrival_at[t][k] = 0.0;
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        omfi_offset[s] = 0;
        cache_block[s] = -1;
      end
      for (int f = 0; f < FRAMES; f++) begin
        blind_frame[f] = 1'b0;
      end
    endfunction

    // Start the stream at a frame other than 0 so that lock comes early
    function void set_start_frame(int start_frame);
      frame = start_frame;
    endfunction

    // Map taken by the receive side at the start of multiframe number at
    function void schedule_map(gmp_map next, int at);
      pending_map.copy(next);
      switch_multiframe = at;
    endfunction

    // Receive reset: state restarts, JCs are decoded from multiframe first_decoded
    function void port_reset(int first_decoded);
      port_from = first_decoded;
      for (int t = 0; t < TRIBUTARIES; t++) begin
        port_cm[t] = 0;
        port_cnd[t] = 0;
        port_valid[t] = 1'b0;
        port_crc8_good[t] = 1'b0;
        port_crc5_good[t] = 1'b0;
        generation[t]++;
        crc8_errors[t] = 0;
        crc5_errors[t] = 0;
      end
    endfunction

    function void push_history(int t);
      int slot;
      slot = history_count[t] % HISTORY_DEPTH;
      history_multiframe[t][slot] = multiframe;
      history_cm[t][slot] = port_valid[t] ? port_cm[t] : 0;
      history_cnd[t][slot] = port_cnd[t];
      history_generation[t][slot] = generation[t];
      history_time[t][slot] = $realtime;
      history_count[t]++;
    endfunction

    // Close the multiframe that ends, switch maps, then take the plan
    function void start_multiframe();
      bit good8;
      bit good5;
      bit decoded;
      bit touched;
      if (multiframe >= 0) begin
        for (int t = 0; t < TRIBUTARIES; t++) begin
          if (map.size[t] > 0) begin
            good8 = (jc_crc8_flip[t] == 0) && (int'(jc_field[t]) <= CM_MAX);
            good5 = (jc_crc5_flip[t] == 0);
            decoded = (multiframe >= port_from) && !blind_frame[map.last_slot[t] % SLOTS_PER_SLICE];
            if (decoded) begin
              if (good8) begin
                port_cm[t] = int'(jc_field[t]);
                port_valid[t] = 1'b1;
              end else begin
                crc8_errors[t]++;
              end
              if (good5) begin
                port_cnd[t] = int'(jc_cnd[t]);
              end else begin
                crc5_errors[t]++;
              end
              port_crc8_good[t] = good8;
              port_crc5_good[t] = good5;
              push_history(t);
            end
            word_base[t] += cm_current[t];
            if (good8) begin
              cm_current[t] = int'(jc_field[t]);
            end
          end else begin
            cm_current[t] = 0;
          end
        end
      end
      for (int f = 0; f < FRAMES; f++) begin
        blind_frame[f] = 1'b0;
      end
      multiframe++;
      start_time[multiframe % HISTORY_DEPTH] = $realtime;
      if (multiframe > 0) begin
        window_period = ($realtime - start_time[(multiframe - 1) % HISTORY_DEPTH]) / MULTIFRAME_CYCLES;
      end

      if (switch_multiframe == multiframe) begin
        for (int t = 0; t < TRIBUTARIES; t++) begin
          touched = !map.same_slots(pending_map, t);
          if (touched) begin
            cm_current[t] = 0;
            port_cm[t] = 0;
            port_cnd[t] = 0;
            port_valid[t] = 1'b0;
            generation[t]++;
          end
        end
        map.copy(pending_map);
        switch_multiframe = -1;
      end

      for (int t = 0; t < TRIBUTARIES; t++) begin
        if (map.size[t] > 0) begin
          jc_field[t] = plan_field_set[t] ? plan_field[t] : 14'(plan_cm[t]);
          jc_cnd[t] = 11'(plan_cnd[t] % (16 * map.size[t]));
          jc_crc8_flip[t] = plan_crc8_flip[t];
          jc_crc5_flip[t] = plan_crc5_flip[t];
          plan_field_set[t] = 1'b0;
          plan_crc8_flip[t] = '0;
          plan_crc5_flip[t] = '0;
          jc_bytes[t] = jc_encode(jc_field[t], jc_cnd[t], jc_crc8_flip[t], jc_crc5_flip[t]);
        end
        timing_base[t][multiframe % HISTORY_DEPTH] = word_base[t];
        timing_cm[t][multiframe % HISTORY_DEPTH] = cm_current[t];
        first_slot[t] = -1;
        for (int slot = 0; slot < SLOTS_PER_SLICE && first_slot[t] < 0; slot++) begin
          for (int slice = 0; slice < SLICES; slice++) begin
            if (map.owner[SLOTS_PER_SLICE * slice + slot] == t && first_slot[t] < 0) begin
              first_slot[t] = slot;
            end
          end
        end
      end
    endfunction

    // Time at which word number serial of tributary t was sent, or now when unknown
    function realtime word_time(int t, int unsigned serial);
      int entry;
      int k;
      int position;
      int number;
      int window;
      for (int m = multiframe; m >= 0 && m > multiframe - HISTORY_DEPTH + 1; m--) begin
        entry = m % HISTORY_DEPTH;
        if (timing_cm[t][entry] > 0 && serial > timing_base[t][entry] &&
            serial <= timing_base[t][entry] + timing_cm[t][entry]) begin
          k = int'(serial - timing_base[t][entry]);
          position = (k * POSITIONS + timing_cm[t][entry] - 1) / timing_cm[t][entry];
          number = (position - 1) * SLOTS_PER_SLICE + (first_slot[t] < 0 ? 0 : first_slot[t]);
          window = (number / BLOCKS_PER_FRAME) * FRAME_CYCLES + ((number % BLOCKS_PER_FRAME) / BLOCKS_PER_ROW) * ROW_CYCLES +
                   (2 + BLOCK_BYTES * ((number % BLOCKS_PER_FRAME) % BLOCKS_PER_ROW)) / LANE_BYTES;
          return start_time[entry] + window * window_period;
        end
      end
      return $realtime;
    endfunction

    // Time at which the first block of a recent word was sent
    function bit arrival(int t, int unsigned serial, output realtime moment);
      moment = 0.0;
      if (arrival_serial[t][serial % ARRIVAL_DEPTH] != serial) begin
        return 1'b0;
      end
      moment = arrival_at[t][serial % ARRIVAL_DEPTH];
      return 1'b1;
    endfunction

    function logic [7:0] overhead_byte(int slice, int column);
      int t;
      if (row == ROWS - 1) begin
        if (column == 1) begin
          return 8'((frame + omfi_offset[slice] + FRAMES) % FRAMES);
        end
        return 8'h00;
      end
      t = map.jc_tributary[SLOTS_PER_SLICE * slice + frame];
      if (t < 0) begin
        return 8'h00;
      end
      return column == 1 ? jc_byte(jc_bytes[t], row) : jc_byte(jc_bytes[t], 3 + row);
    endfunction

    function logic [7:0] payload_byte(int slice, int payload);
      int block;
      int offset;
      int number;
      int slot;
      int round;
      int g;
      int t;
      block = payload >> 4;
      offset = payload & 15;
      if (block != cache_block[slice]) begin
        cache_block[slice] = block;
        number = frame * BLOCKS_PER_FRAME + row * BLOCKS_PER_ROW + block;
        slot = number % SLOTS_PER_SLICE;
        round = number / SLOTS_PER_SLICE;
        g = SLOTS_PER_SLICE * slice + slot;
        t = map.owner[g];
        cache_tributary[slice] = t;
        cache_data[slice] = 1'b0;
        if (t >= 0) begin
          cache_data[slice] = data_position(round + 1, cm_current[t]);
          cache_serial[slice] = word_base[t] + words_through(round + 1, cm_current[t]);
          cache_rank[slice] = map.rank[g];
          if (cache_data[slice] && cache_rank[slice] == 0) begin
            arrival_serial[t][cache_serial[slice] % ARRIVAL_DEPTH] = cache_serial[slice];
            arrival_at[t][cache_serial[slice] % ARRIVAL_DEPTH] = $realtime;
          end
        end
      end
      if (!cache_data[slice]) begin
        return 8'h00;
      end
      return client_byte(cache_tributary[slice], cache_serial[slice], cache_rank[slice], offset);
    endfunction

    function void advance();
      cycle++;
      if (cycle == ROW_CYCLES) begin
        cycle = 0;
        row++;
        if (row == ROWS) begin
          row = 0;
          frame++;
          if (frame == FRAMES) begin
            frame = 0;
          end
        end
      end
    endfunction

    function void next_window(output logic [BUS_BITS-1:0] data, output logic [SLICES-1:0] frame_start);
      int column;
      if (frame == 0 && row == 0 && cycle == 0) begin
        start_multiframe();
      end
      if (cycle == 0) begin
        for (int s = 0; s < SLICES; s++) begin
          cache_block[s] = -1;
        end
      end
      data = '0;
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < LANE_BYTES; i++) begin
          column = LANE_BYTES * cycle + i;
          if (column < 2) begin
            data[LANE_BITS * s + 8 * i +: 8] = overhead_byte(s, column);
          end else begin
            data[LANE_BITS * s + 8 * i +: 8] = payload_byte(s, column - 2);
          end
        end
      end
      frame_start = (row == 0 && cycle == 0) ? {SLICES{1'b1}} : '0;
      advance();
    endfunction

    // Error counts including the JC of the current multiframe once it has
    // passed; in the frame of the JC itself either count may be read
    function bit jc_decoded_now(int t);
      return map.size[t] > 0 && multiframe >= port_from && !blind_frame[map.last_slot[t] % SLOTS_PER_SLICE];
    endfunction

    function void crc8_range(int t, output int low, output int high);
      bit bad;
      bad = jc_decoded_now(t) && !(jc_crc8_flip[t] == 0 && int'(jc_field[t]) <= CM_MAX);
      low = crc8_errors[t] + (bad && jc_passed(t) ? 1 : 0);
      high = crc8_errors[t] + (bad && (jc_passed(t) || frame == map.last_slot[t] % SLOTS_PER_SLICE) ? 1 : 0);
    endfunction

    function void crc5_range(int t, output int low, output int high);
      bit bad;
      bad = jc_decoded_now(t) && jc_crc5_flip[t] != 0;
      low = crc5_errors[t] + (bad && jc_passed(t) ? 1 : 0);
      high = crc5_errors[t] + (bad && (jc_passed(t) || frame == map.last_slot[t] % SLOTS_PER_SLICE) ? 1 : 0);
    endfunction

    // RX_JC as the port shows it at the current stream position
    function bit jc_passed(int t);
      return map.size[t] > 0 && frame > map.last_slot[t] % SLOTS_PER_SLICE && multiframe >= port_from;
    endfunction

    function int port_after_jc_cm(int t);
      if (jc_passed(t) && jc_crc8_flip[t] == 0 && int'(jc_field[t]) <= CM_MAX) begin
        return int'(jc_field[t]);
      end
      return port_valid[t] ? port_cm[t] : 0;
    endfunction

    function int port_after_jc_cnd(int t);
      if (jc_passed(t) && jc_crc5_flip[t] == 0) begin
        return int'(jc_cnd[t]);
      end
      return port_cnd[t];
    endfunction

    function bit jc_crc8_good(int t);
      if (jc_passed(t)) begin
        return jc_crc8_flip[t] == 0 && int'(jc_field[t]) <= CM_MAX;
      end
      return port_crc8_good[t];
    endfunction

    function bit jc_crc5_good(int t);
      if (jc_passed(t)) begin
        return jc_crc5_flip[t] == 0;
      end
      return port_crc5_good[t];
    endfunction

    // Words whose first block arrived from one time up to another
    function int arrivals_between(int t, realtime from, realtime to);
      int count;
      count = 0;
      for (int k = 0; k < ARRIVAL_DEPTH; k++) begin
        if (arrival_serial[t][k] != 0 && arrival_at[t][k] >= from && arrival_at[t][k] < to) begin
          count++;
        end
      end
      return count;
    endfunction

    // Oldest word whose first block arrived at or after a time, 0 if none
    function int unsigned first_arrival_from(int t, realtime from);
      int unsigned oldest;
      oldest = 0;
      for (int k = 0; k < ARRIVAL_DEPTH; k++) begin
        if (arrival_serial[t][k] != 0 && arrival_at[t][k] >= from && (oldest == 0 || arrival_serial[t][k] < oldest)) begin
          oldest = arrival_serial[t][k];
        end
      end
      return oldest;
    endfunction

    // Words after a given one whose first block arrived before a time
    function int newer_before(int t, int unsigned serial, realtime limit);
      realtime moment;
      int      count;
      count = 0;
      for (int unsigned next = serial + 1; arrival(t, next, moment) && moment < limit; next++) begin
        count++;
      end
      return count;
    endfunction

    // Multiframe that the next window belongs to
    function int next_multiframe();
      return (frame == 0 && row == 0 && cycle == 0) ? multiframe + 1 : multiframe;
    endfunction

    // Valid cycles until the next multiframe start
    function int cycles_to_multiframe();
      int done;
      done = frame * FRAME_CYCLES + row * ROW_CYCLES + cycle;
      return done == 0 ? 0 : MULTIFRAME_CYCLES - done;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Decision hypotheses of the transmit Cm
  // --------------------------------------------------------------------------

  typedef struct packed {
    int setting;
    bit impaired;
    int held_cm;
    int held_cnd;
    bit integral_any;
    int integral;
    int received;
    int fill;
  } hypothesis_t;

  // --------------------------------------------------------------------------
  // Checker: transmit stream demapper and rule checks
  // --------------------------------------------------------------------------

  class gmp_checker;
    gmp_mapper source;
    gmp_map    map;
    gmp_map    pending_map;
    int        switch_multiframe;
    realtime   cycle_ns;
    realtime   multiframe_ns;

    // Stream position of the next valid window
    int      multiframe;
    int      frame;
    int      row;
    int      cycle;
    realtime multiframe_time;

    // Distributor view per tributary
    int cm_current [TRIBUTARIES];
    int cm_next    [TRIBUTARIES];
    int cnd_next   [TRIBUTARIES];
    int sent_cm    [TRIBUTARIES];
    int sent_cnd   [TRIBUTARIES];

    // Word state per tributary
    int          word_block    [TRIBUTARIES];
    int unsigned word_serial [TRIBUTARIES];
    int          phase         [TRIBUTARIES];
    realtime     phase_until   [TRIBUTARIES];
    int unsigned last_serial [TRIBUTARIES];
    int          underflows    [TRIBUTARIES];
    int          gaps          [TRIBUTARIES];
    int          data_words    [TRIBUTARIES];
    int          zero_words    [TRIBUTARIES];
    int          restarts      [TRIBUTARIES];
    bit          no_zero       [TRIBUTARIES];
    bit          no_gap        [TRIBUTARIES];
    realtime     gap_times      [QUEUE_ROWS][$];
    int          gap_counts     [QUEUE_ROWS][$];
    realtime     zero_times     [QUEUE_ROWS][$];
    realtime     unsure_zero_times [QUEUE_ROWS][$];
    realtime     unsure_gap_times  [QUEUE_ROWS][$];
    int          unsure_gap_counts [QUEUE_ROWS][$];
    realtime     restart_time   [TRIBUTARIES];
    realtime     startup_time   [TRIBUTARIES];
    int          skip_until     [TRIBUTARIES];
    int          jc_skip        [SLOTS];
    int          forgive        [TRIBUTARIES];
    bit          cut_unknown    [TRIBUTARIES];
    int          trace_tributary;
    int          lost_words     [TRIBUTARIES];
    realtime     loss_start     [$];
    realtime     loss_end       [$];
    realtime     zero_only_from;
    realtime     zero_only_to;

    // A word in flight when a receive reset reaches the transmit side is
    // sent as zero bytes from that block on
    realtime     cut_from;
    realtime     cut_to;
    bit          word_cut       [TRIBUTARIES];
    int          cut_words;

    // First word taken after a restart. A discarding start-up takes one of
    // the 8th to 12th newest words accepted; a start-up without discard, under
    // an offset or freeze, takes the oldest word accepted from accept_from on.
    bit          discard_check  [TRIBUTARIES];
    bit          keep_check     [TRIBUTARIES];
    realtime     accept_from    [TRIBUTARIES];
    realtime     word_start_at  [TRIBUTARIES];
    int          held_extra     [TRIBUTARIES];
    int          first_checks   [TRIBUTARIES];
    int          first_errors;

    // Words taken from each store since its first word after a restart
    bit          store_known    [TRIBUTARIES];
    realtime     known_from     [TRIBUTARIES];
    realtime     taken_times    [QUEUE_ROWS][$];
    int          unpublished    [TRIBUTARIES];

    // Block state per lane
    int          lane_mode      [SLICES];
    int          lane_tributary [SLICES];
    int          lane_rank      [SLICES];
    int unsigned lane_header    [SLICES];
    bit          lane_reported  [SLICES];
    logic [7:0]  lane_jc        [SLICES][6];

    // Impairment staging pair and stored programs
    logic [31:0] staging_low;
    logic [31:0] staging_high;
    logic [31:0] program_low  [TRIBUTARIES];
    logic [31:0] program_high [TRIBUTARIES];

    // Decisions per tributary
    hypothesis_t hypotheses [QUEUE_ROWS][$];
    impairment_t settings   [QUEUE_ROWS][$];
    realtime     setting_time [QUEUE_ROWS][$];
    bit          unsure     [TRIBUTARIES];
    bit          loose      [TRIBUTARIES];
    int          unsure_from [TRIBUTARIES];
    realtime     restart_to [TRIBUTARIES];
    int          previous_cm  [TRIBUTARIES];
    int          previous_cnd [TRIBUTARIES];
    realtime     previous_jc_time [TRIBUTARIES];
    int          jc_count     [TRIBUTARIES];
    int          corrupted_count [TRIBUTARIES];
    int          spread_setting  [TRIBUTARIES];
    int          spread_base     [TRIBUTARIES];
    bit [255:0]  spread_phases   [TRIBUTARIES];
    int          decision_checks [TRIBUTARIES];

    // Row 3 window of each tributary's latest JC, and the multiframe of it
    realtime     jc_window_time [TRIBUTARIES];
    int          jc_window_multiframe [TRIBUTARIES];

    // Latest frame 0 JC of each lane, which a start repeats when it finds
    // the frame 0 decisions not made
    logic [7:0]  frame0_jc      [SLICES][6];
    int          frame0_multiframe [SLICES];
    int          frame0_tributary  [SLICES];
    int          frame0_cm      [SLICES];
    int          frame0_cnd     [SLICES];
    realtime     frame19_time;
    int          frame0_mode;

    // Multiframe ended by a start before its last window
    bit          cut_pending;
    int          cut_multiframe;
    int          cut_frame;
    int          cut_row;
    int          cut_cycle;
    realtime     cut_time;
    int          cut_starts;
    int          repeated_jcs;

    // Sent JC per tributary, for runs that judge single decisions
    realtime     jc_log_time  [QUEUE_ROWS][$];
    int          jc_log_cm    [QUEUE_ROWS][$];
    int          jc_log_cnd   [QUEUE_ROWS][$];

    // Totals
    longint byte_errors;
    int     jc_errors;
    int     stream_errors;
    int     drop_checks;

    function new(gmp_mapper source_model, realtime period);
      impairment_t none;
      source = source_model;
      cycle_ns = period;
      multiframe_ns = MULTIFRAME_CYCLES * period;
      map = new();
      pending_map = new();
      switch_multiframe = -1;
      multiframe = -1;
      frame = 0;
      row = 0;
      cycle = 0;
      none = '0;
      for (int t = 0; t < TRIBUTARIES; t++) begin
        cm_current[t] = -1;
        cm_next[t] = -1;
        cnd_next[t] = -1;
        sent_cm[t] = 0;
        sent_cnd[t] = 0;
        word_block[t] = 0;
        word_serial[t] = 0;
        phase[t] = PHASE_STARTUP;
        phase_until[t] = 0.0;
        restart_time[t] = 0.0;
        startup_time[t] = 0.0;
        skip_until[t] = -1;
        forgive[t] = 0;
        cut_unknown[t] = 1'b0;
        lost_words[t] = 0;
        last_serial[t] = 0;
        underflows[t] = 0;
        gaps[t] = 0;
        data_words[t] = 0;
        zero_words[t] = 0;
        restarts[t] = 0;
        no_zero[t] = 1'b0;
        no_gap[t] = 1'b0;
        store_known[t] = 1'b0;
        discard_check[t] = 1'b0;
        keep_check[t] = 1'b0;
        accept_from[t] = -1.0;
        word_start_at[t] = 0.0;
        known_from[t] = 0.0;
        first_checks[t] = 0;
        held_extra[t] = 0;
        unpublished[t] = 0;
        settings[t].push_back(none);
        setting_time[t].push_back(0.0);
        program_low[t] = '0;
        program_high[t] = '0;
        unsure[t] = 1'b1;
        loose[t] = 1'b0;
        unsure_from[t] = -2;
        restart_to[t] = 0.0;
        previous_cm[t] = -1;
        previous_cnd[t] = -1;
        previous_jc_time[t] = -1.0;
        jc_count[t] = 0;
        corrupted_count[t] = 0;
        spread_setting[t] = -1;
        spread_base[t] = 0;
        spread_phases[t] = '1;
        decision_checks[t] = 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        lane_mode[s] = BLOCK_ZERO_EXPECTED;
        lane_tributary[s] = -1;
        lane_reported[s] = 1'b0;
        frame0_multiframe[s] = -1;
      end
      for (int t = 0; t < TRIBUTARIES; t++) begin
        jc_window_time[t] = -1.0;
        jc_window_multiframe[t] = -1;
      end
      frame19_time = -1.0;
      frame0_mode = FRAME0_DECIDED;
      cut_pending = 1'b0;
      cut_starts = 0;
      repeated_jcs = 0;
      for (int g = 0; g < SLOTS; g++) begin
        jc_skip[g] = -1;
      end
      byte_errors = 0;
      jc_errors = 0;
      stream_errors = 0;
      drop_checks = 0;
      first_errors = 0;
      zero_only_from = -1.0;
      staging_low = '0;
      staging_high = '0;
      if (!$value$plusargs("trace_tributary=%d", trace_tributary)) begin
        trace_tributary = -1;
      end
      zero_only_to = -1.0;
      cut_from = -1.0;
      cut_to = -1.0;
      cut_words = 0;
      for (int t = 0; t < TRIBUTARIES; t++) begin
        word_cut[t] = 1'b0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Controls from the testbench
    // ------------------------------------------------------------------------

    function void schedule_map(gmp_map next, int at);
      pending_map.copy(next);
      switch_multiframe = at;
      for (int t = 0; t < TRIBUTARIES; t++) begin
        if (!map.same_slots(next, t)) begin
          unsure_from[t] = at - 1;
        end
      end
    endfunction

    // Store restart: zero words until the store has filled, then a new base.
    // A word in flight goes on in block order, as zero bytes from the block
    // that the receive reset reaches, so its block count is kept.
    function void restart(int t, realtime deadline);
      phase[t] = PHASE_PENDING;
      phase_until[t] = deadline;
      restarts[t]++;
      restart_time[t] = $realtime;
      restart_to[t] = deadline;
      startup_time[t] = deadline;
      hypotheses[t].delete();
      forget_store(t);
    endfunction

    function void forget_store(int t);
      store_known[t] = 1'b0;
      taken_times[t].delete();
      unpublished[t] = 0;
    endfunction

    // Reads of the round before are published at the first window of a round
    function void publish_round();
      for (int t = 0; t < TRIBUTARIES; t++) begin
        for (int k = 0; k < unpublished[t]; k++) begin
          taken_times[t].push_back($realtime);
        end
        unpublished[t] = 0;
        while (taken_times[t].size() > 4 * STORE_WORDS) begin
          void'(taken_times[t].pop_front());
        end
      end
    endfunction

    // Latest time at which the port restarts a tributary
    function void restart_by(int t, realtime moment);
      restart_to[t] = moment;
      startup_time[t] = moment;
    endfunction

    function void restart_all(realtime deadline);
      for (int t = 0; t < TRIBUTARIES; t++) begin
        restart(t, deadline);
      end
    endfunction

    // Transmit reset clears the transmit counters
    // The staging pair has no stated value after the reset, so a program
    // formed from it before both words are written again is an error.
    function void transmit_reset(realtime deadline);
      impairment_t none;
      none = '0;
      staging_low = 'x;
      staging_high = 'x;
      cut_pending = 1'b0;
      frame0_mode = FRAME0_DECIDED;
      for (int s = 0; s < SLICES; s++) begin
        frame0_multiframe[s] = -1;
      end
      for (int t = 0; t < TRIBUTARIES; t++) begin
        restart(t, deadline);
        underflows[t] = 0;
        zero_times[t].delete();
        unsure_zero_times[t].delete();
        settings[t].push_back(none);
        setting_time[t].push_back($realtime);
        program_low[t] = '0;
        program_high[t] = '0;
        spread_setting[t] = -1;
        spread_phases[t] = '1;
        cm_current[t] = -1;
        cm_next[t] = -1;
        sent_cm[t] = 0;
        sent_cnd[t] = 0;
        previous_cm[t] = -1;
        previous_jc_time[t] = -1.0;
        hypotheses[t].delete();
      end
    endfunction

    // Receive reset asserted: receive counters clear, words keep flowing as
    // counted underflows until the release restarts every store
    function void receive_reset();
      for (int t = 0; t < TRIBUTARIES; t++) begin
        gaps[t] = 0;
        gap_times[t].delete();
        gap_counts[t].delete();
        unsure_gap_times[t].delete();
        unsure_gap_counts[t].delete();
      end
    endfunction

    // Decisions that meet a receive reset are not judged, and until a full
    // multiframe after it the received Cm may be 0
    function void receive_reset_window(realtime from, realtime to);
      for (int t = 0; t < TRIBUTARIES; t++) begin
        restart_time[t] = from;
        restart_to[t] = to;
      end
    endfunction

    // Counts of overflow gaps and underflows with event times before a limit
    function int gaps_before(int t, realtime limit);
      int count;
      count = 0;
      for (int i = 0; i < gap_times[t].size(); i++) begin
        if (gap_times[t][i] < limit) begin
          count += gap_counts[t][i];
        end
      end
      return count;
    endfunction

    function int underflows_before(int t, realtime limit);
      int count;
      count = 0;
      for (int i = 0; i < zero_times[t].size(); i++) begin
        if (zero_times[t][i] < limit) begin
          count++;
        end
      end
      return count;
    endfunction

    // Events next to a restart that the port may or may not have counted
    function int unsure_underflows_before(int t, realtime limit);
      int count;
      count = 0;
      for (int i = 0; i < unsure_zero_times[t].size(); i++) begin
        if (unsure_zero_times[t][i] < limit) begin
          count++;
        end
      end
      return count;
    endfunction

    function int unsure_gaps_before(int t, realtime limit);
      int count;
      count = 0;
      for (int i = 0; i < unsure_gap_times[t].size(); i++) begin
        if (unsure_gap_times[t][i] < limit) begin
          count += unsure_gap_counts[t][i];
        end
      end
      return count;
    endfunction

    function void set_setting(int t, impairment_t setting);
      settings[t].push_back(setting);
      setting_time[t].push_back($realtime);
    endfunction

    // IMP_LOW and IMP_HIGH of every tributary write the staging pair byte
    // by byte. A write to IMP_HIGH stores the whole pair as the program.
    function void program_write(int t, bit high, logic [31:0] data, logic [3:0] strobe);
      impairment_t setting;
      for (int i = 0; i < 4; i++) begin
        if (strobe[i] && high) begin
          staging_high[8 * i +: 8] = data[8 * i +: 8];
        end else if (strobe[i]) begin
          staging_low[8 * i +: 8] = data[8 * i +: 8];
        end
      end
      if (!high) begin
        return;
      end
      if ($isunknown({staging_low, staging_high})) begin
        bench_error($sformatf("bench: program of tributary %0d formed from staging bytes written before the transmit reset", t));
      end
      setting = impairment_words(staging_low, staging_high);
      program_low[t] = impairment_low(setting);
      program_high[t] = impairment_high(setting);
      set_setting(t, setting);
    endfunction

    function impairment_t current_setting(int t);
      return settings[t][settings[t].size() - 1];
    endfunction

    // Stream loses its position, for example at a transmit reset
    function void stop();
      frame = 0;
      row = 0;
      cycle = 0;
      for (int t = 0; t < TRIBUTARIES; t++) begin
        word_block[t] = 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        lane_mode[s] = BLOCK_ZERO_EXPECTED;
      end
    endfunction

    // A start, a bad period or a count at its end ends the multiframe before
    // its last window. The word in progress and the one looked up ahead of
    // it may have been taken from the store without being sent, so two
    // missing words are not sure to count, and two more reads may have left
    // the store by the cut for the drop checks. The decisions of the cut frame
    // and of the frame after it may have been made without being sent, so
    // those tributaries are judged again from their next decision.
    function void cut_end();
      int f;
      if (at_multiframe_start()) begin
        return;
      end
      cut_pending = 1'b1;
      cut_multiframe = multiframe;
      cut_frame = frame;
      cut_row = row;
      cut_cycle = cycle;
      cut_time = $realtime;
      for (int t = 0; t < TRIBUTARIES; t++) begin
        if (map.size[t] > 0) begin
          forgive[t] += 2;
          if (store_known[t]) begin
            unpublished[t] += 2;
          end
          f = map.last_slot[t] % SLOTS_PER_SLICE;
          if (f == frame || f == (frame + 1) % FRAMES) begin
            unsure[t] = 1'b1;
            loose[t] = 1'b1;
          end
          spread_setting[t] = -1;
        end
      end
      stop();
    endfunction

    // First window of a multiframe after a cut (interface section 7). Each
    // tributary is distributed by the Cm of its latest JC sent before the
    // start. A JC counts as sent once its row 3 window has been sent.
    function void cut_start();
      int      f;
      realtime since_19;
      if (!cut_pending) begin
        frame0_mode = FRAME0_DECIDED;
        return;
      end
      cut_pending = 1'b0;
      cut_starts++;
      for (int t = 0; t < TRIBUTARIES; t++) begin
        if (map.size[t] == 0) begin
          continue;
        end
        if (jc_window_multiframe[t] != cut_multiframe) begin
          cm_next[t] = cm_current[t];
          if (cm_next[t] < 0) begin
            cut_unknown[t] = 1'b1;
          end
          if (trace_tributary == t) begin
            $display("BENCH trace %0.3f ns: tributary %0d keeps Cm %0d after the start that ended multiframe %0d in frame %0d row %0d cycle %0d",
                     $realtime, t, cm_current[t], cut_multiframe, cut_frame, cut_row, cut_cycle);
          end
        end
      end

      // Frame 0 carries the frame 19 decisions if they were complete
      since_19 = cut_frame == FRAMES - 1 ? $realtime - frame19_time : -1.0;
      if (since_19 >= FRAME19_HIGH_CYCLES * cycle_ns) begin
        frame0_mode = FRAME0_DECIDED;
      end else if (since_19 >= FRAME19_LOW_CYCLES * cycle_ns) begin
        frame0_mode = FRAME0_EITHER;
      end else begin
        frame0_mode = FRAME0_REPEATED;
      end
      for (int t = 0; t < TRIBUTARIES; t++) begin
        f = map.last_slot[t] % SLOTS_PER_SLICE;
        if (map.size[t] > 0 && f == 0 && frame0_mode == FRAME0_EITHER) begin
          unsure[t] = 1'b1;
          loose[t] = 1'b1;
        end
      end
    endfunction

    function bit in_loss_window(realtime moment);
      for (int i = 0; i < loss_start.size(); i++) begin
        if (moment >= loss_start[i] && moment <= loss_end[i]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit at_multiframe_start();
      return frame == 0 && row == 0 && cycle == 0;
    endfunction

    // ------------------------------------------------------------------------
    // Multiframe boundary
    // ------------------------------------------------------------------------

    function void start_multiframe();
      bit touched;
      multiframe++;
      multiframe_time = $realtime;
      for (int t = 0; t < TRIBUTARIES; t++) begin
        if (map.size[t] > 0 && word_block[t] != 0) begin
          bench_error($sformatf("tributary %0d ended a multiframe inside a word (block %0d of %0d)",
                                t, word_block[t], map.size[t]));
          word_block[t] = 0;
        end
      end
      if (switch_multiframe == multiframe) begin
        for (int t = 0; t < TRIBUTARIES; t++) begin
          touched = !map.same_slots(pending_map, t);
          if (touched && map.last_slot[t] >= 0) begin
            jc_skip[map.last_slot[t]] = multiframe;
          end
          if (touched) begin
            cm_next[t] = -1;
            previous_cm[t] = -1;
            previous_jc_time[t] = -1.0;
            if (pending_map.size[t] > 0) begin
              phase[t] = PHASE_STARTUP;
              phase_until[t] = 0.0;
              restarts[t]++;
            end
            restart_time[t] = $realtime;
            restart_to[t] = $realtime + multiframe_ns;
            startup_time[t] = restart_to[t];
            skip_until[t] = multiframe;
            word_block[t] = 0;
            hypotheses[t].delete();
            forget_store(t);
          end
        end
        map.copy(pending_map);
        switch_multiframe = -1;
      end
      for (int t = 0; t < TRIBUTARIES; t++) begin
        cm_current[t] = map.size[t] > 0 ? cm_next[t] : -1;
        cm_next[t] = -1;
        if (cut_unknown[t] && map.size[t] > 0 && cm_current[t] < 0) begin
          skip_until[t] = multiframe;
          forgive[t] = UNKNOWN_WORDS;
          forget_store(t);
        end
        cut_unknown[t] = 1'b0;
      end
    endfunction

    function void advance();
      cycle++;
      if (cycle == ROW_CYCLES) begin
        cycle = 0;
        row++;
        if (row == ROWS) begin
          row = 0;
          frame++;
          if (frame == FRAMES) begin
            frame = 0;
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Window check
    // ------------------------------------------------------------------------

    function void check_window(logic [BUS_BITS-1:0] data);
      int column;
      logic [7:0] value;
      if (at_multiframe_start()) begin
        start_multiframe();
      end
      if (frame == FRAMES - 1 && row == 0 && cycle == 0) begin
        frame19_time = $realtime;
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < LANE_BYTES; i++) begin
          column = LANE_BYTES * cycle + i;
          value = data[LANE_BITS * s + 8 * i +: 8];
          if (column < 2) begin
            check_overhead(s, column, value);
          end else begin
            check_payload(s, column - 2, value);
          end
        end
      end
      advance();
    endfunction

    function void check_overhead(int slice, int column, logic [7:0] value);
      if (row == ROWS - 1) begin
        if (column == 1 && value != 8'(frame)) begin
          stream_errors++;
          bench_error($sformatf("lane %0d OMFI is %0d in frame %0d", slice, value, frame));
        end
        if (column == 0 && value != 8'h00) begin
          stream_errors++;
          bench_error($sformatf("lane %0d row 4 column 15 is 0x%02x, not 0", slice, value));
        end
        return;
      end
      lane_jc[slice][column == 1 ? row : 3 + row] = value;
      if (row == 2 && column == 1) begin
        finish_jc(slice);
      end
    endfunction

    function void check_payload(int slice, int payload, logic [7:0] value);
      int block;
      int offset;
      int number;
      int slot;
      int round;
      int g;
      int t;
      logic [7:0] expected;
      block = payload >> 4;
      offset = payload & 15;
      if (offset == 0) begin
        number = frame * BLOCKS_PER_FRAME + row * BLOCKS_PER_ROW + block;
        slot = number % SLOTS_PER_SLICE;
        round = number / SLOTS_PER_SLICE;
        g = SLOTS_PER_SLICE * slice + slot;
        if (slice == 0 && slot == 0) begin
          publish_round();
        end
        t = map.owner[g];
        lane_tributary[slice] = t;
        lane_reported[slice] = 1'b0;
        lane_header[slice] = 0;
        lane_mode[slice] = BLOCK_ZERO_EXPECTED;
        if (t >= 0 && skip_until[t] >= multiframe) begin
          lane_mode[slice] = BLOCK_SKIP;
        end else if (t >= 0 && cm_current[t] >= 0) begin
          if (data_position(round + 1, cm_current[t])) begin
            lane_mode[slice] = BLOCK_HEADER;
            lane_rank[slice] = map.rank[g];
          end
        end
      end
      t = lane_tributary[slice];
      case (lane_mode[slice])
        BLOCK_SKIP: ;
        BLOCK_HEADER: begin
          lane_header[slice] = {lane_header[slice][23:0], value};
          if (offset == 3) begin
            lane_mode[slice] = lane_header[slice] == 0 ? BLOCK_ZERO_WORD : BLOCK_DATA_WORD;
          end
        end
        BLOCK_ZERO_WORD, BLOCK_ZERO_EXPECTED: begin
          if (value != 8'h00) begin
            byte_error(slice, t, offset, 8'h00, value);
          end
        end
        default: begin
          expected = client_byte(t, lane_header[slice], lane_rank[slice], offset);
          if (value != expected) begin
            byte_error(slice, t, offset, expected, value);
          end
        end
      endcase
      if (offset == 15 && (lane_mode[slice] == BLOCK_ZERO_WORD || lane_mode[slice] == BLOCK_DATA_WORD)) begin
        add_block(t, lane_rank[slice], lane_mode[slice] == BLOCK_ZERO_WORD ? 0 : lane_header[slice]);
      end
    endfunction

    function void byte_error(int slice, int t, int offset, logic [7:0] expected, logic [7:0] seen);
      string what;
      byte_errors++;
      if (!lane_reported[slice]) begin
        lane_reported[slice] = 1'b1;
        case (lane_mode[slice])
          BLOCK_ZERO_EXPECTED: what = t < 0 ? "unassigned slot" : (cm_current[t] < 0 ? "position before a known Cm" : "stuff position");
          BLOCK_ZERO_WORD:     what = "zero word";
          default:             what = $sformatf("data word %0d block %0d", lane_header[slice], lane_rank[slice]);
        endcase
        if (lane_mode[slice] == BLOCK_DATA_WORD) begin
          what = {what, $sformatf(", received near %0.3f ns", source.word_time(t, lane_header[slice]))};
        end
        bench_error($sformatf("transmit byte: multiframe %0d frame %0d row %0d cycle %0d lane %0d tributary %0d (%s) offset %0d: expected 0x%02x, seen 0x%02x",
                              multiframe, frame, row, cycle, slice, t, what, offset, expected, seen));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Words
    // ------------------------------------------------------------------------

    function void add_block(int t, int block, int unsigned serial);
      if (block != word_block[t]) begin
        bench_error($sformatf("tributary %0d block %0d arrived where block %0d was due", t, block, word_block[t]));
        word_block[t] = block;
      end
      if (block == 0) begin
        word_serial[t] = serial;
        word_start_at[t] = $realtime;
        word_cut[t] = 1'b0;
      end else if (serial == 0 && word_serial[t] != 0 && !word_cut[t] &&
                   $realtime >= cut_from && $realtime <= cut_to) begin
        word_cut[t] = 1'b1;
        cut_words++;
      end else if (word_cut[t] && serial != 0) begin
        bench_error($sformatf("tributary %0d word %0d carries data again in block %0d after its zero blocks", t, word_serial[t], block));
      end else if (!word_cut[t] && serial != word_serial[t]) begin
        bench_error($sformatf("tributary %0d word mixes serial %0d and %0d (block %0d)", t, word_serial[t], serial, block));
      end
      word_block[t] = block + 1;
      if (word_block[t] == map.size[t]) begin
        word_block[t] = 0;
        finish_word(t, word_serial[t]);
      end
    endfunction

    // Words taken from the store that the receive side may still count as
    // held at a given time
    function int held_at(int t, realtime moment);
      realtime limit;
      int      low;
      int      high;
      int      middle;
      limit = moment - HELD_CYCLES * cycle_ns;
      low = 0;
      high = taken_times[t].size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (taken_times[t][middle] < limit) begin
          low = middle + 1;
        end else begin
          high = middle;
        end
      end
      return taken_times[t].size() - low + unpublished[t];
    endfunction

    // A word may be dropped only when it finds the store full. Every word
    // accepted before it has left the port by now, so the words held when it
    // arrived are those that left the port after that time. Start-up
    // discards leave no trace in the stream, so a word that arrived before
    // start-up ended, or before the discards of its last rounds were
    // published, is not judged.

    function void check_drops(int t, int unsigned first, int unsigned last);
      realtime moment;
      int      held;
      for (int unsigned serial = first; serial <= last; serial++) begin
        if (!source.arrival(t, serial, moment)) begin
          bench_error($sformatf("tributary %0d dropped word %0d, whose arrival is no longer known", t, serial));
          return;
        end
        if (moment < known_from[t]) begin
          continue;
        end
        drop_checks++;
        held = held_at(t, moment);
        if (t == trace_tributary) begin
          $display("BENCH trace drop of word %0d received at %0.3f ns: %0d words taken since, %0d published reads, latest %0.3f ns",
                   serial, moment, held, taken_times[t].size(), taken_times[t].size() > 0 ? taken_times[t][taken_times[t].size() - 1] : 0.0);
          for (int k = 0; k < taken_times[t].size(); k++) begin
            $display("BENCH trace   read published at %0.3f ns", taken_times[t][k]);
          end
        end
        if (held < STORE_WORDS) begin
          bench_error($sformatf("tributary %0d dropped word %0d, received at %0.3f ns, while the store held at most %0d words",
                                t, serial, moment, held));
          return;
        end
      end
    endfunction

    function void finish_word(int t, int unsigned serial);
      if (t == trace_tributary) begin
        $display("BENCH trace %0.3f ns: tributary %0d word %0d phase %0d last %0d multiframe %0d",
                 $realtime, t, serial, phase[t], last_serial[t], multiframe);
      end
      if (phase[t] == PHASE_PENDING && $realtime > phase_until[t]) begin
        phase[t] = PHASE_STARTUP;
      end
      if (serial == 0) begin
        zero_words[t]++;
        case (phase[t])
          PHASE_NORMAL: begin
            underflows[t]++;
            zero_times[t].push_back($realtime);
            if (no_zero[t]) begin
              bench_error($sformatf("tributary %0d sent a zero word where none may be", t));
            end
          end
          PHASE_PENDING: begin
            if (no_zero[t]) begin
              bench_error($sformatf("tributary %0d sent a zero word where none may be", t));
            end
            phase[t] = PHASE_STARTUP;
            startup_time[t] = $realtime;
            if ($realtime < restart_time[t] + 300.0 * cycle_ns) begin
              unsure_zero_times[t].push_back($realtime);
            end
          end
          default: startup_time[t] = $realtime;
        endcase
        return;
      end
      data_words[t]++;

      // Whether a cut word counts as an underflow is not stated
      if (word_cut[t]) begin
        unsure_zero_times[t].push_back($realtime);
      end
      if ($realtime >= zero_only_from && $realtime <= zero_only_to && !word_cut[t]) begin
        bench_error($sformatf("tributary %0d sent data word %0d while only zero words may be sent", t, serial));
      end
      case (phase[t])
        PHASE_NORMAL: begin
          if (serial > last_serial[t] + 1) begin
            realtime dropped;
            int      missing;
            dropped = source.word_time(t, last_serial[t] + 1);
            missing = int'(serial - last_serial[t] - 1);
            if (store_known[t] && forgive[t] == 0 && !in_loss_window(dropped)) begin
              check_drops(t, last_serial[t] + 1, serial - 1);
            end
            if (forgive[t] > 0) begin
              unsure_gap_times[t].push_back(dropped);
              unsure_gap_counts[t].push_back(missing < forgive[t] ? missing : forgive[t]);
              missing -= missing < forgive[t] ? missing : forgive[t];
            end
            if (in_loss_window(dropped)) begin
              lost_words[t] += missing;
              missing = 0;
            end
            if (t == trace_tributary) begin
              $display("BENCH trace gap of %0d words from %0d, dropped near %0.3f ns", missing, last_serial[t] + 1, dropped);
            end
            if (missing > 0) begin
              gaps[t] += missing;
              gap_times[t].push_back(dropped);
              gap_counts[t].push_back(missing);
            end
            if (no_gap[t]) begin
              bench_error($sformatf("tributary %0d skipped from word %0d to %0d where none may be lost", t, last_serial[t], serial));
            end
          end else if (serial <= last_serial[t]) begin
            bench_error($sformatf("tributary %0d repeated or went back: word %0d after %0d", t, serial, last_serial[t]));
          end
        end
        PHASE_PENDING: begin
          if (serial <= last_serial[t]) begin
            bench_error($sformatf("tributary %0d repeated or went back: word %0d after %0d", t, serial, last_serial[t]));
          end else if (serial > last_serial[t] + 1) begin
            phase[t] = PHASE_NORMAL;
            if ($realtime < restart_time[t] + 300.0 * cycle_ns) begin
              unsure_gap_times[t].push_back(source.word_time(t, last_serial[t] + 1));
              unsure_gap_counts[t].push_back(int'(serial - last_serial[t] - 1));
            end
          end
        end
        default: begin
          if (serial <= last_serial[t]) begin
            bench_error($sformatf("tributary %0d sent old word %0d after a restart (last %0d)", t, serial, last_serial[t]));
          end
          phase[t] = PHASE_NORMAL;
          forget_store(t);
          store_known[t] = 1'b1;
          known_from[t] = word_start_at[t] + DISCARD_UNSEEN_CYCLES * cycle_ns;
          check_first_word(t, serial);
        end
      endcase
      if (store_known[t]) begin
        unpublished[t]++;
      end
      last_serial[t] = serial;
      forgive[t] = 0;
    endfunction

    // The words held when start-up ends are the first one taken and those
    // accepted after it. Near the word start a newer word may or may not
    // have been accepted yet, so the count lies between two arrival limits.
    function void check_first_word(int t, int unsigned serial);
      int          newer_low;
      int          newer_high;
      int unsigned oldest;
      if (discard_check[t]) begin
        discard_check[t] = 1'b0;
        first_checks[t]++;
        newer_high = source.newer_before(t, serial, word_start_at[t]);
        newer_low = source.newer_before(t, serial, word_start_at[t] - START_MARGIN_CYCLES * cycle_ns);
        if (newer_high < START_FILL - 1 || newer_low > START_HELD_MAX + held_extra[t] - 1) begin
          first_errors++;
          bench_error($sformatf("tributary %0d took word %0d first after its restart, with %0d to %0d newer words arrived by its start; 8 to %0d words held are due",
                                t, serial, newer_low, newer_high, START_HELD_MAX + held_extra[t]));
        end else if (held_extra[t] > 0) begin
          $display("BENCH tributary %0d took word %0d first after a receive gap, with %0d to %0d newer words arrived by its start; 8 to %0d words held are due",
                   t, serial, newer_low, newer_high, START_HELD_MAX + held_extra[t]);
        end
        held_extra[t] = 0;
      end
      if (keep_check[t]) begin
        keep_check[t] = 1'b0;
        first_checks[t]++;
        oldest = source.first_arrival_from(t, accept_from[t]);
        if (serial != oldest) begin
          first_errors++;
          bench_error($sformatf("tributary %0d took word %0d first after a start-up under offset or freeze, where nothing may be discarded; the oldest word accepted is %0d",
                                t, serial, oldest));
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Justification control
    // ------------------------------------------------------------------------

    function void finish_jc(int slice);
      int t;
      logic [7:0] jc [6];
      t = map.jc_tributary[SLOTS_PER_SLICE * slice + frame];
      for (int i = 0; i < 6; i++) begin
        jc[i] = lane_jc[slice][i];
      end
      if (t < 0 && jc_skip[SLOTS_PER_SLICE * slice + frame] == multiframe) begin
        return;
      end
      if (t < 0) begin
        for (int i = 0; i < 6; i++) begin
          if (jc[i] != 8'h00) begin
            jc_errors++;
            bench_error($sformatf("frame %0d lane %0d carries JC%0d = 0x%02x for no tributary", frame, slice, i + 1, jc[i]));
          end
        end
        return;
      end
      jc_window_time[t] = $realtime;
      jc_window_multiframe[t] = multiframe;
      if (frame == 0 && repeat_jc(slice, t, jc)) begin
        return;
      end
      decode_jc(t, jc);
      if (frame == 0) begin
        frame0_multiframe[slice] = multiframe;
        frame0_tributary[slice] = t;
        frame0_cm[slice] = cm_next[t];
        frame0_cnd[slice] = cnd_next[t];
        for (int i = 0; i < 6; i++) begin
          frame0_jc[slice][i] = jc[i];
        end
      end
    endfunction

    // A start that found the frame 0 decisions not made repeats the six JC
    // bytes of the latest frame 0 sent. Where the multiframe that it ended
    // sent no whole frame 0, the latest frame 0 carries a decision not yet
    // judged, which is then judged as one. A repeated JC is no decision.
    function bit repeat_jc(int slice, int t, logic [7:0] jc [6]);
      bit same;
      bit zero;
      if (frame0_mode == FRAME0_DECIDED || frame0_multiframe[slice] != multiframe - 1) begin
        return 1'b0;
      end
      same = frame0_tributary[slice] == t;
      zero = 1'b1;
      for (int i = 0; i < 6; i++) begin
        if (jc[i] != frame0_jc[slice][i]) begin
          same = 1'b0;
        end
        if (jc[i] != 8'h00) begin
          zero = 1'b0;
        end
      end
      if (frame0_mode == FRAME0_EITHER && !same) begin
        return 1'b0;
      end
      if (!same && !(zero && skip_until[t] >= multiframe - 1)) begin
        jc_errors++;
        bench_error($sformatf("frame 0 lane %0d of multiframe %0d carries JC %02x %02x %02x %02x %02x %02x for tributary %0d; the start found the frame 0 decisions not made, so it repeats the latest frame 0: %02x %02x %02x %02x %02x %02x",
                              slice, multiframe, jc[0], jc[1], jc[2], jc[3], jc[4], jc[5], t,
                              frame0_jc[slice][0], frame0_jc[slice][1], frame0_jc[slice][2],
                              frame0_jc[slice][3], frame0_jc[slice][4], frame0_jc[slice][5]));
      end
      repeated_jcs++;
      cm_next[t] = same ? frame0_cm[slice] : 0;
      cnd_next[t] = same ? frame0_cnd[slice] : 0;
      sent_cm[t] = cm_next[t];
      sent_cnd[t] = cnd_next[t];
      jc_log_time[t].push_back($realtime);
      jc_log_cm[t].push_back(cm_next[t]);
      jc_log_cnd[t].push_back(cnd_next[t]);
      frame0_multiframe[slice] = multiframe;
      return 1'b1;
    endfunction

    function int setting_before(int t, realtime limit);
      int index;
      index = 0;
      for (int p = 0; p < settings[t].size(); p++) begin
        if (setting_time[t][p] < limit) begin
          index = p;
        end
      end
      return index;
    endfunction

    function void decode_jc(int t, logic [7:0] jc [6]);
      logic [13:0] field;
      logic [13:0] trial;
      logic [7:0]  crc;
      logic [10:0] cnd;
      bit          plain;
      bit          corrupted;
      int          matched;
      int          cm;
      int          first_setting;
      int          last_setting;
      realtime     margin;
      impairment_t setting;

      field = {jc[0], jc[1][7:2]};
      crc = jc[2];
      cnd = {jc[3][5:0], jc[4][4:0]};
      jc_count[t]++;

      // Reserved bits and CRC-5
      if (jc[1][1:0] != 2'b00 || jc[3][7:6] != 2'b00 || jc[4][7:5] != 3'b000 || jc[5][7:5] != 3'b000) begin
        jc_errors++;
        bench_error($sformatf("tributary %0d JC reserved bits set: %02x %02x %02x %02x %02x %02x",
                              t, jc[0], jc[1], jc[2], jc[3], jc[4], jc[5]));
      end
      if (jc[5][4:0] != crc5_jc(cnd)) begin
        jc_errors++;
        bench_error($sformatf("tributary %0d JC6 CRC-5 is 0x%02x, expected 0x%02x for CnD %0d", t, jc[5][4:0], crc5_jc(cnd), cnd));
      end
      if (int'(cnd) >= 16 * map.size[t]) begin
        jc_errors++;
        bench_error($sformatf("tributary %0d CnD %0d is out of range for %0d slots", t, cnd, map.size[t]));
      end

      // Programs that may govern this decision
      margin = 2.0 * FRAME_CYCLES * cycle_ns;
      last_setting = setting_before(t, $realtime);
      first_setting = setting_before(t, multiframe_time - margin);

      // Corruption
      plain = crc8_jc({jc[0], jc[1]}) == crc;
      corrupted = 1'b0;
      matched = -1;
      cm = int'(field);
      if (!plain) begin
        for (int p = first_setting; p <= last_setting; p++) begin
          setting = settings[t][p];
          if (setting.corrupt_enable) begin
            trial = field ^ setting.cm_mask;
            if ((crc8_jc({trial, 2'b00}) ^ setting.crc_mask) == crc) begin
              matched = p;
              cm = int'(trial);
            end
          end
        end
        if (matched < 0) begin
          jc_errors++;
          bench_error($sformatf("tributary %0d JC3 0x%02x fails CRC-8 of field 0x%04x, and no programmed corruption explains it",
                                t, crc, field));
        end else begin
          corrupted = 1'b1;
          corrupted_count[t]++;
        end
      end
      if (cm > CM_MAX) begin
        jc_errors++;
        bench_error($sformatf("tributary %0d sends Cm %0d above %0d", t, cm, CM_MAX));
        cm = CM_MAX;
      end

      cm_next[t] = cm;
      cnd_next[t] = int'(cnd);
      sent_cm[t] = cm;
      sent_cnd[t] = int'(cnd);
      jc_log_time[t].push_back($realtime);
      jc_log_cm[t].push_back(cm);
      jc_log_cnd[t].push_back(int'(cnd));
      if (t == trace_tributary) begin
        $display("BENCH trace %0.3f ns: tributary %0d JC in multiframe %0d: Cm %0d CnD %0d corrupted %0d phase %0d hypotheses %0d",
                 $realtime, t, multiframe, cm, cnd, corrupted, phase[t], hypotheses[t].size());
      end
      check_spread(t, first_setting, last_setting, corrupted);
      check_decision(t, cm, int'(cnd), corrupted, matched, first_setting, last_setting);
      previous_cm[t] = cm;
      previous_cnd[t] = int'(cnd);
      previous_jc_time[t] = $realtime;
    endfunction

    // Corrupted multiframes follow the bit-reversed rate counter, which runs
    // on through program changes and clears only at a transmit reset
    function void check_spread(int t, int first_setting, int last_setting, bit corrupted);
      impairment_t setting;
      int index;
      if (first_setting != last_setting) begin
        return;
      end
      setting = settings[t][last_setting];
      if (!setting.corrupt_enable) begin
        return;
      end
      if (spread_setting[t] < 0) begin
        spread_setting[t] = last_setting;
        spread_base[t] = multiframe;
        spread_phases[t] = '1;
      end
      index = multiframe - spread_base[t];
      for (int c = 0; c < 256; c++) begin
        if (spread_phases[t][c] && corrupted_multiframe(c + index, int'(setting.rate)) != corrupted) begin
          spread_phases[t][c] = 1'b0;
        end
      end
      if (spread_phases[t] == '0) begin
        jc_errors++;
        bench_error($sformatf("tributary %0d (JC in frame %0d) corrupted multiframes do not follow the rate %0d sequence (multiframe %0d, corrupted %0d)",
                              t, frame, setting.rate, multiframe, corrupted));
        spread_phases[t] = '1;
        spread_base[t] = multiframe;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Decision rules
    // ------------------------------------------------------------------------

    function void add_hypothesis(ref hypothesis_t list [$], input hypothesis_t candidate);
      for (int i = 0; i < list.size(); i++) begin
        if (list[i].setting == candidate.setting && list[i].impaired == candidate.impaired &&
            list[i].held_cm == candidate.held_cm && list[i].held_cnd == candidate.held_cnd &&
            list[i].integral_any == candidate.integral_any && list[i].integral == candidate.integral &&
            list[i].fill == candidate.fill) begin
          if (candidate.received < list[i].received) begin
            list[i].received = candidate.received;
          end
          return;
        end
      end
      list.push_back(candidate);
    endfunction

    // Receive values that the decision may have used: entries of the current
    // generation completed before this JC, none older than the window start
    function int received_window(int t, realtime first_limit, output int cms [$], output int cnds [$], output int indexes [$]);
      int count;
      int slot;
      int lowest;
      count = source.history_count[t];
      lowest = -1;
      cms.delete();
      cnds.delete();
      indexes.delete();
      for (int i = (count > HISTORY_DEPTH ? count - HISTORY_DEPTH : 0); i < count; i++) begin
        slot = i % HISTORY_DEPTH;
        if (source.history_generation[t][slot] == source.generation[t] && source.history_time[t][slot] < first_limit) begin
          lowest = i;
        end
      end
      for (int i = (count > HISTORY_DEPTH ? count - HISTORY_DEPTH : 0); i < count; i++) begin
        slot = i % HISTORY_DEPTH;
        if (source.history_generation[t][slot] == source.generation[t] && source.history_time[t][slot] < $realtime && i >= lowest) begin
          cms.push_back(source.history_cm[t][slot]);
          cnds.push_back(source.history_cnd[t][slot]);
          indexes.push_back(i);
        end
      end
      return lowest;
    endfunction

    function void check_decision(int t, int cm, int cnd, bit corrupted, int matched, int first_setting, int last_setting);
      hypothesis_t next [$];
      hypothesis_t base;
      hypothesis_t made;
      impairment_t setting;
      int          cms [$];
      int          cnds [$];
      int          indexes [$];
      int          lowest;
      int          size;
      int          start;
      int          expected;
      int          held_cm;
      int          held_cnd;
      int          integral;
      int          integral_new;
      int          u;
      int          low;
      int          high;
      bit          impaired;
      realtime     margin;
      string       seen;
      bit          startup;
      bit          surely_startup;

      size = map.size[t];
      margin = 2.0 * FRAME_CYCLES * cycle_ns;
      // The decision lies up to two frames before its JC, so the first one
      // after a restart may use a multiframe completed before the latest
      lowest = received_window(t, previous_jc_time[t] < 0.0 ? $realtime - margin : previous_jc_time[t] - margin, cms, cnds, indexes);

      // A tributary without an accepted Cm since its restart has a received Cm of 0
      if ($realtime < restart_time[t] + 3.0 * multiframe_ns || cms.size() == 0) begin
        cms.push_back(0);
        cnds.push_back(0);
        indexes.push_back(-2);
        if (lowest < 0) begin
          lowest = -2;
        end
      end
      startup = startup_time[t] >= previous_jc_time[t] - margin || phase[t] != PHASE_NORMAL;
      surely_startup = phase[t] != PHASE_NORMAL;

      // A decision of a map-change hold sends Cm 0 and CnD 0 and leaves the
      // values that an offset or freeze holds as they were, so the decision
      // after the hold starts the hypotheses again
      setting = settings[t][last_setting];
      if ((setting.offset_enable || setting.freeze) && cm == 0 && cnd == 0 &&
          $realtime < restart_time[t] + 3.0 * multiframe_ns) begin
        unsure[t] = 1'b1;
        hypotheses[t].delete();
        return;
      end

      // A decision that may have met a restart, or that follows an
      // unexplained one, only starts the hypotheses again
      if (unsure[t] || restart_to[t] >= $realtime - 3.0 * FRAME_CYCLES * cycle_ns ||
          (multiframe >= unsure_from[t] && multiframe <= unsure_from[t] + 1)) begin

        // After unjudged positions a filter decision without impairment
        // still lies within the filter's reach of a received Cm
        if (loose[t] && !map.pass_through[t] && !corrupted && !settings[t][last_setting].offset_enable &&
            !settings[t][last_setting].freeze && !startup) begin
          bit near;
          near = 1'b0;
          for (int c = 0; c < cms.size(); c++) begin
            if (cm >= cms[c] - FILTER_REACH && cm <= cms[c] + FILTER_REACH) begin
              near = 1'b1;
            end
          end
          if (!near) begin
            jc_errors++;
            bench_error($sformatf("tributary %0d (%0d slots, filter) sent Cm %0d CnD %0d in multiframe %0d, beyond the filter's reach of every received Cm",
                                  t, size, cm, cnd, multiframe));
          end
        end
        loose[t] = 1'b0;
        unsure[t] = 1'b0;
        hypotheses[t].delete();
        setting = settings[t][last_setting];
        made.setting = last_setting;
        made.impaired = setting.offset_enable || setting.freeze;
        made.held_cm = 0;
        made.held_cnd = made.impaired ? cnd : 0;

        // The sent Cm carries the offset; a saturated one hides the held Cm
        if (made.impaired) begin
          made.held_cm = cm - (setting.offset_enable ? int'(setting.offset) : 0);
          if (setting.offset_enable && (cm == 0 || cm == CM_MAX)) begin
            unsure[t] = 1'b1;
          end
        end
        made.integral_any = 1'b1;
        made.integral = 0;
        made.received = -1;
        made.fill = -1;
        hypotheses[t].push_back(made);
        return;
      end

      // After a restart the integrator and the held values start from 0
      if (hypotheses[t].size() == 0) begin
        made.setting = first_setting;
        made.impaired = 1'b0;
        made.held_cm = 0;
        made.held_cnd = 0;
        made.integral_any = 1'b0;
        made.integral = 0;
        made.received = -1;
        made.fill = -1;
        hypotheses[t].push_back(made);
      end

      decision_checks[t]++;
      for (int h = 0; h < hypotheses[t].size(); h++) begin
        base = hypotheses[t][h];
        start = base.setting > first_setting ? base.setting : first_setting;
        for (int p = start; p <= last_setting; p++) begin
          setting = settings[t][p];
          if (corrupted && matched != p && !(setting.corrupt_enable && setting.cm_mask == settings[t][matched].cm_mask &&
                                             setting.crc_mask == settings[t][matched].crc_mask)) begin
            continue;
          end
          if (!corrupted && setting.corrupt_enable && setting.rate >= 256) begin
            continue;
          end
          impaired = setting.offset_enable || setting.freeze;
          made = base;
          made.setting = p;
          if (impaired) begin
            held_cm = base.impaired ? base.held_cm : previous_cm[t];
            held_cnd = base.impaired ? base.held_cnd : previous_cnd[t];
            if (held_cm < 0) begin
              continue;
            end
            expected = saturate(held_cm + (setting.offset_enable ? int'(setting.offset) : 0), 0, CM_MAX);
            if (cm == expected && cnd == held_cnd) begin
              made.impaired = 1'b1;
              made.held_cm = held_cm;
              made.held_cnd = held_cnd;
              made.fill = -1;
              add_hypothesis(next, made);
            end
            continue;
          end
          made.impaired = 1'b0;
          made.held_cm = 0;
          made.held_cnd = 0;
          made.fill = -1;
          if (base.impaired) begin
            made.integral_any = 1'b0;
            made.integral = 0;
          end
          for (int c = 0; c < cms.size(); c++) begin
            if (indexes[c] != -2 && indexes[c] < base.received) begin
              continue;
            end
            made.received = indexes[c] == -2 ? base.received : indexes[c];
            if (map.pass_through[t]) begin
              if (cm == cms[c] && cnd == cnds[c]) begin
                add_hypothesis(next, made);
              end
              continue;
            end

            // Start-up holds the integrator at 0 and sends the received Cm
            if (startup && cm == cms[c] && (cnd == cnds[c] || cnd == 0)) begin
              hypothesis_t held;
              held = made;
              held.integral_any = 1'b0;
              held.integral = 0;
              held.fill = -1;
              add_hypothesis(next, held);
            end
            if (surely_startup) begin
              continue;
            end
            if (!made.integral_any) begin
              integral = made.integral;
              for (int e = -START_FILL; e <= START_FILL; e++) begin
                integral_new = saturate(integral + e, -INTEGRAL_LIMIT, INTEGRAL_LIMIT);
                u = integral_new + 16 * e;
                if (saturate(cms[c] + floor_div64(u), 0, CM_MAX) == cm && filter_cnd(u, size) == cnd) begin
                  hypothesis_t grown;
                  grown = made;
                  grown.integral = integral_new;
                  grown.fill = e + START_FILL;
                  add_hypothesis(next, grown);
                end
              end
            end else begin
              low = (cm == 0) ? -INTEGRAL_LIMIT - 16 * START_FILL : 64 * (cm - cms[c]);
              high = (cm == CM_MAX) ? INTEGRAL_LIMIT + 16 * START_FILL : 64 * (cm - cms[c]) + 63;
              for (u = low; u <= high; u++) begin
                if (saturate(cms[c] + floor_div64(u), 0, CM_MAX) != cm || filter_cnd(u, size) != cnd) begin
                  continue;
                end
                for (int e = -START_FILL; e <= START_FILL; e++) begin
                  hypothesis_t grown;
                  integral_new = u - 16 * e;
                  if (integral_new < -INTEGRAL_LIMIT || integral_new > INTEGRAL_LIMIT) begin
                    continue;
                  end
                  grown = made;
                  grown.integral_any = 1'b0;
                  grown.integral = integral_new;
                  grown.fill = e + START_FILL;
                  add_hypothesis(next, grown);
                end
              end
            end
          end
        end
      end

      if (next.size() == 0) begin
        seen = "";
        for (int c = 0; c < cms.size(); c++) begin
          seen = {seen, $sformatf(" %0d/%0d", cms[c], cnds[c])};
        end
        jc_errors++;
        bench_error($sformatf("tributary %0d (%0d slots, %s%s) sent Cm %0d CnD %0d in multiframe %0d; no rule explains it (previous %0d/%0d, setting %0d..%0d offset_en %0d offset %0d freeze %0d, received Cm/CnD:%s)",
                              t, size, map.pass_through[t] ? "pass-through" : "filter", startup ? ", start-up" : "", cm, cnd, multiframe,
                              previous_cm[t], previous_cnd[t], first_setting, last_setting,
                              settings[t][last_setting].offset_enable, settings[t][last_setting].offset,
                              settings[t][last_setting].freeze, seen));
        unsure[t] = 1'b1;
        return;
      end
      if (next.size() > 4096) begin
        next = next[0:4095];
      end
      hypotheses[t] = next;
    endfunction

    // Fill samples that the latest decision may have taken, -1 where unknown
    function void decision_fills(int t, output int fills [$]);
      fills.delete();
      for (int h = 0; h < hypotheses[t].size(); h++) begin
        fills.push_back(hypotheses[t][h].fill);
      end
    endfunction
  endclass

endpackage
