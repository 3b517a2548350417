// ----------------------------------------------------------------------------
// justification_decode.sv
// Received justification control checks and history
// ----------------------------------------------------------------------------

module justification_decode import gmp_pkg::*; (
  input  logic                   clock,
  input  logic                   reset,
  input  jc_bytes_t              overhead       [SLICES],
  input  logic [SLICES-1:0]      overhead_ready,
  input  logic [4:0]             overhead_frame [SLICES],
  input  logic                   run,
  input  logic                   bank,
  output logic [6:0]             overhead_slot,
  output logic                   overhead_busy,
  input  logic                   walking,
  input  logic                   overhead_assigned,
  input  logic [6:0]             overhead_tributary,
  input  logic                   switch_now,
  input  logic [TRIBUTARIES-1:0] touched,
  output logic [CM_BITS-1:0]     cm_next [TRIBUTARIES],
  output logic                   history_enable,
  output logic                   history_write_enable,
  output logic [6:0]             history_address,
  output logic [63:0]            history_write_data,
  input  logic [63:0]            history_read_data,
  input  logic                   access_request,
  input  logic [6:0]             access_row,
  output logic                   access_valid,
  output logic [54:0]            access_data,
  output logic                   context_write_enable,
  output logic [6:0]             context_write_address,
  output logic [63:0]            context_write_data,
  output logic [7:0]             context_write_byte_enable,
  output logic                   cleared
);

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    SCAN,
    READ,
    WAIT_OUTPUT,
    WAIT_DATA,
    MERGE
  } step_t;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // x^8 + x^3 + x^2 + 1 over JC1 and JC2, JC1 bit 7 first
  function automatic logic [7:0] crc8(input logic [15:0] bits);
    logic [7:0] remainder;
    logic       feedback;
    remainder = '0;
    for (int i = 15; i >= 0; i--) begin
      feedback  = remainder[7] ^ bits[i];
      remainder = {remainder[6:0], 1'b0} ^ (feedback ? 8'h0D : 8'h00);
    end
    return remainder;
  endfunction

  // x^5 + x + 1 over CnD, bit 10 first
  function automatic logic [4:0] crc5(input logic [10:0] bits);
    logic [4:0] remainder;
    logic       feedback;
    remainder = '0;
    for (int i = 10; i >= 0; i--) begin
      feedback  = remainder[4] ^ bits[i];
      remainder = {remainder[3:0], 1'b0} ^ (feedback ? 5'h03 : 5'h00);
    end
    return remainder;
  endfunction

  // ==========================================================================
  // Event queue
  // ==========================================================================

  // The overhead of a slot belongs to its tributary only where the slot is
  // the tributary's last in (slot, slice) order, so the later slots are
  // scanned for the same tributary first.
  logic [SLICES-1:0] pending;
  step_t             step;
  logic [1:0]        slice;
  logic              probe_last;
  logic              pick;
  logic [1:0]        pick_slice;
  logic [6:0]        tributary;

  always_comb begin
    pick_slice = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (pending[s]) begin
        pick_slice = 2'(s);
      end
    end
  end

  assign pick          = cleared && !walking && step == IDLE && |pending;
  assign overhead_busy = step == LOOKUP || step == SCAN;
  assign probe_last    = overhead_slot == 7'(SLOTS - 1);

  always_ff @(posedge clock) begin
    if (reset) begin
      pending <= '0;
      step    <= IDLE;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (overhead_ready[s] && run) begin
          pending[s] <= 1'b1;
        end else if (pick && pick_slice == 2'(s)) begin
          pending[s] <= 1'b0;
        end
      end

      case (step)
        IDLE: begin
          if (pick) begin
            step <= LOOKUP;
          end
        end
        LOOKUP: begin
          if (!overhead_assigned) begin
            step <= IDLE;
          end else if (probe_last) begin
            step <= READ;
          end else begin
            step <= SCAN;
          end
        end
        SCAN: begin
          if (overhead_assigned && overhead_tributary == tributary) begin
            step <= IDLE;
          end else if (probe_last) begin
            step <= READ;
          end
        end
        MERGE: begin
          step <= IDLE;
        end
        default: begin
          step <= step_t'(step + 3'd1);
        end
      endcase
    end
  end

  // Probe position, g = 20 slice + slot, stepped in (slot, slice) order
  always_ff @(posedge clock) begin
    if (pick) begin
      slice         <= pick_slice;
      overhead_slot <= 7'(SLOTS_PER_SLICE) * 7'(pick_slice) + 7'(overhead_frame[pick_slice]);
    end else if (step == LOOKUP || step == SCAN) begin
      if (overhead_slot >= 7'(SLOTS_PER_SLICE * (SLICES - 1))) begin
        overhead_slot <= overhead_slot - 7'(SLOTS_PER_SLICE * (SLICES - 1) - 1);
      end else begin
        overhead_slot <= overhead_slot + 7'(SLOTS_PER_SLICE);
      end
    end
    if (step == LOOKUP) begin
      tributary <= overhead_tributary;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  jc_bytes_t           jc;
  logic [CM_FIELD_BITS-1:0] cm_field;
  logic [10:0]         cnd_field;
  logic                cm_good;
  logic                cnd_good;
  logic [CM_BITS-1:0]  cm_received;
  logic [CND_BITS-1:0] cnd_received;

  assign jc        = overhead[slice];
  assign cm_field  = {jc.jc1, jc.jc2[7:2]};
  assign cnd_field = {jc.jc4, jc.jc5};

  always_ff @(posedge clock) begin
    if (step == LOOKUP) begin
      cm_good      <= crc8({jc.jc1, jc.jc2}) == jc.jc3 && cm_field <= CM_FIELD_BITS'(CM_MAX);
      cnd_good     <= crc5(cnd_field) == jc.jc6;
      cm_received  <= cm_field[CM_BITS-1:0];
      cnd_received <= cnd_field;
    end
  end

  // ==========================================================================
  // History merge
  // ==========================================================================

  // A tributary's history is forgotten at a map change, its counts are not.
  logic [TRIBUTARIES-1:0] history_valid;
  logic                   history_kept;
  logic [CM_BITS-1:0]     cm_kept;
  logic [CND_BITS-1:0]    cnd_kept;
  logic [CM_BITS-1:0]     cm_applied;
  logic [CND_BITS-1:0]    cnd_applied;
  logic [31:0]            record;
  logic [15:0]            crc8_errors;
  logic [15:0]            crc5_errors;

  always_ff @(posedge clock) begin
    if (step == READ) begin
      history_kept <= 1'b0;
      for (int t = 0; t < TRIBUTARIES; t++) begin
        if (tributary == 7'(t)) begin
          history_kept <= history_valid[t];
        end
      end
    end
  end

  assign cm_kept     = history_kept ? history_read_data[9:0] : '0;
  assign cnd_kept    = history_kept ? history_read_data[20:10] : '0;
  assign cm_applied  = cm_good ? cm_received : cm_kept;
  assign cnd_applied = cnd_good ? cnd_received : cnd_kept;
  assign record      = {8'h00, 1'b1, cnd_good, cm_good, cnd_applied, cm_applied};
  assign crc8_errors = history_read_data[47:32] + 16'(!cm_good);
  assign crc5_errors = history_read_data[63:48] + 16'(!cnd_good);

  // Bits between the record and the counts
  logic unused_history_bits;

  assign unused_history_bits = ^history_read_data[31:23];

  always_ff @(posedge clock) begin
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (reset || (switch_now && touched[t])) begin
        cm_next[t]       <= '0;
        history_valid[t] <= 1'b0;
      end else if (step == MERGE && tributary == 7'(t)) begin
        cm_next[t]       <= cm_applied;
        history_valid[t] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Context write
  // ==========================================================================

  logic [31:0] context_record;
  logic        context_write_low;
  logic        context_write_high;

  always_ff @(posedge clock) begin
    if (reset) begin
      context_write_enable  <= 1'b0;
      context_write_address <= '0;
      context_write_low     <= 1'b0;
      context_write_high    <= 1'b0;
    end else begin
      context_write_enable <= step == MERGE;
      if (step == MERGE) begin
        context_write_address <= {bank, tributary[6:1]};
        context_write_low     <= !tributary[0];
        context_write_high    <= tributary[0];
        context_record        <= record;
      end
    end
  end

  assign context_write_data = {2{context_record}} & CONTEXT_ROW_BITS;

  // Byte enables of the written half
  // A byte that holds no record bit is never written, so it gets no enable.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      context_write_byte_enable[i]     = context_write_low && CONTEXT_RECORD_BITS[8*i +: 8] != '0;
      context_write_byte_enable[i + 4] = context_write_high && CONTEXT_RECORD_BITS[8*i +: 8] != '0;
    end
  end

  // ==========================================================================
  // History memory port
  // ==========================================================================

  logic [6:0]  clear_row;
  logic        engine_port;
  logic        access_start;
  logic        access_busy;
  logic [2:0]  access_flight;
  logic [63:0] history_write_row;
  logic        access_kept;

  assign engine_port  = !cleared || step == READ || step == MERGE;
  assign access_start = access_request && !access_busy && !engine_port;

  always_ff @(posedge clock) begin
    if (reset) begin
      cleared              <= 1'b0;
      clear_row            <= '0;
      history_enable       <= 1'b0;
      history_write_enable <= 1'b0;
      history_address      <= '0;
      access_busy          <= 1'b0;
      access_flight        <= '0;
      access_valid         <= 1'b0;
    end else begin
      history_enable       <= 1'b0;
      history_write_enable <= 1'b0;
      if (!cleared) begin
        history_enable       <= 1'b1;
        history_write_enable <= 1'b1;
        history_address      <= clear_row;
        history_write_row    <= '0;
        clear_row            <= clear_row + 7'd1;
        cleared              <= clear_row == 7'd127;
      end else if (step == READ) begin
        history_enable  <= 1'b1;
        history_address <= tributary;
      end else if (step == MERGE) begin
        history_enable       <= 1'b1;
        history_write_enable <= 1'b1;
        history_address      <= tributary;
        history_write_row    <= {crc5_errors, crc8_errors, record};
      end else if (access_start) begin
        history_enable  <= 1'b1;
        history_address <= access_row;
      end

      // Register read in flight
      access_flight <= {access_flight[1:0], access_start};
      access_valid  <= access_flight[2];
      if (access_start) begin
        access_busy <= 1'b1;
      end else if (access_flight[2]) begin
        access_busy <= 1'b0;
      end
      if (access_flight[2]) begin
        access_data <= {history_read_data[63:32], history_read_data[22:21], access_kept ? history_read_data[20:0] : 21'd0};
      end
    end
  end

  // History flag of the read row
  // A map change forgets the history but leaves the row, so a read of a
  // forgotten row shows Cm 0 and CnD 0. The flag is taken in the cycle that
  // the macro reads the row, which no merge write can meet, so the read
  // returns the row and its flag from the same side of a merge or switch.
  logic [127:0] history_valid_rows;

  assign history_valid_rows = 128'(history_valid);

  always_ff @(posedge clock) begin
    if (reset) begin
      access_kept <= 1'b0;
    end else if (access_flight[0]) begin
      access_kept <= history_valid_rows[history_address];
    end
  end

  assign history_write_data = history_write_row & HISTORY_ROW_BITS;

endmodule
