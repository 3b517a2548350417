// ----------------------------------------------------------------------------
// tx_state_control.sv
// Transmit state memories, counter flush and register access
// ----------------------------------------------------------------------------

module tx_state_control import gmp_pkg::*, tx_state_pkg::*; (
  input  logic                    clock,
  input  logic                    reset,
  output logic                    ready,

  // Transmit state memory
  output logic                    state_enable,
  output logic                    state_write_enable,
  output logic [6:0]              state_address,
  output logic [63:0]             state_write_data,
  input  logic [63:0]             state_read_data,

  // Impairment program memory
  output logic                    program_enable,
  output logic                    program_write_enable,
  output logic [6:0]              program_address,
  output logic [63:0]             program_write_data,
  input  logic [63:0]             program_read_data,

  // Decisions
  input  logic                    decision_request,
  input  logic [6:0]              decision_tributary,
  output logic                    decision_grant,
  input  logic                    decision_write,
  input  logic [63:0]             decision_write_data,
  input  logic                    decision_held,
  output logic                    decision_finished,

  // Underflow flush
  output logic [6:0]              pending_tributary,
  input  logic [PENDING_BITS-1:0] pending_count,
  input  logic [TRIBUTARIES-1:0]  pending_waiting,
  output logic                    flush_done,

  // Register access
  input  logic                    access_request,
  input  logic                    access_write,
  input  logic [10:2]             access_address,
  input  logic [ACCESS_WRITE_BITS-1:0] access_write_data,
  input  logic [3:0]              access_write_strobe,
  output logic                    access_done,
  output logic [TRANSMIT_READ_BITS-1:0] access_read_data,

  // Cm of the latest decisions
  input  logic [TRIBUTARIES-1:0]  held,
  input  logic [SLICES-1:0]       staged_valid,
  input  logic [6:0]              staged_tributary [SLICES],
  input  logic [CM_BITS-1:0]      staged_cm        [SLICES],
  input  logic [SLICES-1:0]       sent_valid,
  input  logic [6:0]              sent_tributary   [SLICES],
  input  logic [CM_BITS-1:0]      sent_cm          [SLICES],
  input  logic [CM_BITS-1:0]      cm_sent [TRIBUTARIES]);

  typedef enum logic [2:0] {
    SWEEP,
    IDLE,
    DECISION,
    FLUSH_WAIT,
    FLUSH_TAKE,
    FLUSH_WRITE,
    ACCESS_WAIT,
    ACCESS_DATA
  } phase_t;

  phase_t                   phase;
  logic [6:0]               row;
  logic [1:0]               wait_count;
  logic [6:0]               flush_tributary;
  logic [6:0]               flush_following;
  logic                     flush_candidate;
  logic                     flush_advance;
  logic [PENDING_BITS-1:0]  flush_amount;
  logic                     prefer_flush;
  logic [6:0]               decision_row;
  logic [31:0]              staged_low;
  logic [31:0]              staged_high;
  logic [31:0]              write_word;
  logic [31:0]              written_low;
  logic [31:0]              written_high;
  logic [63:0]              state_write_row;
  logic [63:0]              program_write_row;

  // Access decode
  logic                     access_open;
  logic                     access_status;
  logic                     access_high;
  logic [6:0]               access_tributary;
  logic                     access_mapped;
  logic                     access_status_latched;
  logic                     access_high_latched;
  logic [6:0]               access_tributary_latched;
  logic                     access_reading;
  logic [CM_BITS-1:0]       access_cm;
  logic                     access_in_lane;
  logic [CM_BITS-1:0]       access_lane_cm;
  logic                     access_held;
  logic [PENDING_BITS-1:0]  access_pending;

  assign access_open      = access_request && !access_done;
  assign access_status    = access_address[10];
  assign access_tributary = access_address[9:3];
  assign access_high      = access_address[2];
  assign access_mapped    = access_tributary < 7'(TRIBUTARIES);

  // Arbitration
  logic grant_decision;
  logic grant_access;
  logic grant_flush;

  assign grant_decision  = (phase == IDLE) && decision_request;
  assign grant_access    = (phase == IDLE) && !decision_request && access_open && !(prefer_flush && flush_candidate);
  assign grant_flush     = (phase == IDLE) && !decision_request && !grant_access && flush_candidate;
  assign decision_grant  = grant_decision;
  assign flush_advance   = (phase == FLUSH_WRITE) || (phase == IDLE && !grant_decision && !grant_access && !grant_flush);

  assign pending_tributary = access_reading ? access_tributary_latched : flush_tributary;

  // Staging words after the strobed bytes of a write
  assign write_word = 32'(access_write_data);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      written_low[8*i +: 8]  = access_write_strobe[i] ? write_word[8*i +: 8] : staged_low[8*i +: 8];
      written_high[8*i +: 8] = access_write_strobe[i] ? write_word[8*i +: 8] : staged_high[8*i +: 8];
    end
  end

  // Cm of the decision whose row is read
  // A decision writes its row a frame before its JC goes out, but cm_sent
  // takes the Cm only at the third JC row of that frame. A read takes the Cm
  // from the lane that still stages or sends it, registered beside the
  // cm_sent selection so that the wide path keeps its length.
  logic [SLICES-1:0]  staged_match;
  logic [SLICES-1:0]  sent_match;
  logic [CM_BITS-1:0] staged_value;
  logic [CM_BITS-1:0] sent_value;

  always_comb begin
    staged_value = '0;
    sent_value   = '0;
    for (int s = 0; s < SLICES; s++) begin
      staged_match[s] = staged_valid[s] && staged_tributary[s] == access_tributary_latched;
      sent_match[s]   = sent_valid[s] && sent_tributary[s] == access_tributary_latched;
      staged_value    = staged_value | (staged_match[s] ? staged_cm[s] : '0);
      sent_value      = sent_value | (sent_match[s] ? sent_cm[s] : '0);
    end
  end

  assign flush_done        = (phase == FLUSH_TAKE);
  assign decision_finished = (phase == DECISION) && decision_write;
  assign ready             = (phase != SWEEP);

  // Flush scan, the candidate taken a cycle ahead
  always_ff @(posedge clock) begin
    if (reset) begin
      flush_tributary <= '0;
      flush_following <= 7'd1;
      flush_candidate <= 1'b0;
    end else if (flush_advance) begin
      flush_tributary <= flush_following;
      flush_following <= (flush_following == 7'(TRIBUTARIES - 1)) ? '0 : flush_following + 1'b1;
      flush_candidate <= pending_waiting[flush_following];
    end else begin
      flush_candidate <= pending_waiting[flush_tributary];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      phase                    <= SWEEP;
      row                      <= '0;
      wait_count               <= '0;
      prefer_flush             <= 1'b0;
      decision_row             <= '0;
      staged_low               <= '0;
      staged_high              <= '0;
      flush_amount             <= '0;
      access_done              <= 1'b0;
      access_read_data         <= '0;
      access_status_latched    <= 1'b0;
      access_high_latched      <= 1'b0;
      access_tributary_latched <= '0;
      access_reading           <= 1'b0;
      access_cm                <= '0;
      access_in_lane           <= 1'b0;
      access_lane_cm           <= '0;
      access_held              <= 1'b0;
      access_pending           <= '0;
      state_enable             <= 1'b0;
      state_write_enable       <= 1'b0;
      state_address            <= '0;
      state_write_row          <= '0;
      program_enable           <= 1'b0;
      program_write_enable     <= 1'b0;
      program_address          <= '0;
      program_write_row        <= '0;
    end else begin
      state_enable         <= 1'b0;
      state_write_enable   <= 1'b0;
      program_enable       <= 1'b0;
      program_write_enable <= 1'b0;
      if (!access_request) begin
        access_done <= 1'b0;
      end

      case (phase)

        // Clear both memories after reset
        SWEEP: begin
          state_enable         <= 1'b1;
          state_write_enable   <= 1'b1;
          state_address        <= row;
          state_write_row      <= '0;
          program_enable       <= 1'b1;
          program_write_enable <= 1'b1;
          program_address      <= row;
          program_write_row    <= '0;
          row                  <= row + 1'b1;
          if (row == '1) begin
            phase <= IDLE;
          end
        end

        IDLE: begin
          if (grant_decision) begin
            state_enable    <= 1'b1;
            state_address   <= decision_tributary;
            program_enable  <= 1'b1;
            program_address <= decision_tributary;
            decision_row    <= decision_tributary;
            phase           <= DECISION;
          end else if (grant_access) begin
            prefer_flush             <= 1'b1;
            access_status_latched    <= access_status;
            access_high_latched      <= access_high;
            access_tributary_latched <= access_tributary;
            if (!access_mapped) begin
              access_read_data <= '0;
              access_done      <= 1'b1;
            end else if (access_write) begin
              if (!access_status && !access_high) begin
                staged_low <= written_low & LOW_FIELDS;
              end else if (!access_status) begin
                staged_high          <= written_high & HIGH_FIELDS;
                program_enable       <= 1'b1;
                program_write_enable <= 1'b1;
                program_address      <= access_tributary;
                program_write_row    <= {written_high & HIGH_FIELDS, staged_low};
              end
              access_done <= 1'b1;
            end else begin
              state_enable    <= access_status;
              state_address   <= access_tributary;
              program_enable  <= !access_status;
              program_address <= access_tributary;
              access_reading  <= 1'b1;
              wait_count      <= '0;
              phase           <= ACCESS_WAIT;
            end
          end else if (grant_flush) begin
            prefer_flush   <= 1'b0;
            state_enable   <= 1'b1;
            state_address  <= flush_tributary;
            wait_count     <= '0;
            phase          <= FLUSH_WAIT;
          end
        end

        // Decision in flight, memories held until its row is written
        // A decision of a map-change hold sends CnD 0, while the row's CnD
        // field keeps the held CnD of an offset or freeze, so the row marks
        // it for the TX_JC read.
        DECISION: begin
          if (decision_write) begin
            state_enable       <= 1'b1;
            state_write_enable <= 1'b1;
            state_address      <= decision_row;
            state_write_row    <= decision_write_data;
            state_write_row[HOLD_DECISION] <= decision_held;
            phase              <= IDLE;
          end
        end

        FLUSH_WAIT: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 2'd1) begin
            phase <= FLUSH_TAKE;
          end
        end

        // Pending count taken and restarted in the same cycle
        FLUSH_TAKE: begin
          flush_amount <= pending_count;
          phase        <= FLUSH_WRITE;
        end

        FLUSH_WRITE: begin
          state_enable       <= 1'b1;
          state_write_enable <= 1'b1;
          state_address      <= flush_tributary;
          state_write_row    <= state_read_data;
          state_write_row[UNDERFLOW_LOW +: 16] <= state_read_data[UNDERFLOW_LOW +: 16] + 16'(flush_amount);
          phase              <= IDLE;
        end

        // Counter and Cm taken while the row is read
        ACCESS_WAIT: begin
          access_cm        <= cm_sent[access_tributary_latched];
          access_in_lane   <= |{staged_match, sent_match};
          access_lane_cm   <= (|staged_match) ? staged_value : sent_value;
          access_held      <= held[access_tributary_latched];
          access_pending   <= pending_count;
          wait_count       <= wait_count + 1'b1;
          if (wait_count == 2'd1) begin
            phase <= ACCESS_DATA;
          end
        end

        ACCESS_DATA: begin
          if (access_status_latched && access_high_latched) begin
            access_read_data <= TRANSMIT_READ_BITS'(16'(state_read_data[UNDERFLOW_LOW +: 16] + 16'(access_pending)));
          end else if (access_status_latched) begin
            // A held tributary, and one whose latest decision was made in a
            // hold, shows the Cm 0 and CnD 0 that those decisions send.
            access_read_data <= {state_read_data[FILL_LOW +: POINTER_BITS],
                                 (access_held || state_read_data[HOLD_DECISION]) ? CND_BITS'(0) : state_read_data[CND_SENT_LOW +: CND_BITS],
                                 access_held ? CM_BITS'(0) : access_in_lane ? access_lane_cm : access_cm};
          end else if (access_high_latched) begin
            access_read_data <= TRANSMIT_READ_BITS'(program_read_data[63:32] & HIGH_FIELDS);
          end else begin
            access_read_data <= TRANSMIT_READ_BITS'(program_read_data[31:0] & LOW_FIELDS);
          end
          access_done    <= 1'b1;
          access_reading <= 1'b0;
          phase          <= IDLE;
        end

        default: phase <= IDLE;
      endcase
    end
  end

  assign state_write_data   = state_write_row & STATE_ROW_FIELDS;
  assign program_write_data = program_write_row & PROGRAM_FIELDS;

endmodule
