// ----------------------------------------------------------------------------
// tx_read_pointer.sv
// Read pointers, start-up and underflows per tributary
// ----------------------------------------------------------------------------

module tx_read_pointer import gmp_pkg::*, tx_state_pkg::*; (
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    receive_reset,

  // Word decision stage
  input  logic                    block_start_2,
  input  logic                    round_start_2,
  input  logic                    block_parity_2,
  input  logic [6:0]              slot_tributary_2 [SLICES],
  input  logic [SLICES-1:0]       slot_assigned_2,
  input  logic [TRIBUTARIES-1:0]  data_word,
  input  logic [TRIBUTARIES-1:0]  held,
  input  logic [TRIBUTARIES-1:0]  restart_tributaries,

  // Word state look-up stage
  input  logic                    block_parity_3,
  output logic [TRIBUTARIES-1:0]  word_read_3,
  output logic [TRIBUTARIES-1:0]  word_older_3,

  // Pointer publication stage
  input  logic                    round_start_6,
  input  logic                    block_parity_6,

  // Pointers
  input  logic [POINTER_BITS-1:0] write_pointer_gray_sync [TRIBUTARIES],
  output logic [POINTER_BITS-1:0] read_pointer_gray       [TRIBUTARIES],
  output logic [POINTER_BITS-1:0] read_pointer_next       [TRIBUTARIES],
  output logic [TRIBUTARIES-1:0]  startup,

  // Underflow flush
  input  logic [6:0]              pending_tributary,
  output logic [PENDING_BITS-1:0] pending_count,
  output logic [TRIBUTARIES-1:0]  pending_waiting,
  input  logic                    flush_done);

  localparam logic [PENDING_BITS-1:0] PENDING_LIMIT = '1;

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [POINTER_BITS-1:0] binary_to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [1:0]             word_read [TRIBUTARIES];
  logic [TRIBUTARIES-1:0] newest;
  logic [1:0]             publish   [TRIBUTARIES];
  logic [PENDING_BITS-1:0] underflow_pending [TRIBUTARIES];
  logic [TRIBUTARIES-1:0] seen;
  logic [TRIBUTARIES-1:0] empty;
  logic [TRIBUTARIES-1:0] start_ready;
  logic [TRIBUTARIES-1:0] in_column;
  logic [TRIBUTARIES-1:0] word_start;
  logic [TRIBUTARIES-1:0] flushing;
  logic                   receive_reset_previous;

  // Fill tests, one cycle ahead of the decision
  always_ff @(posedge clock) begin
    for (int t = 0; t < TRIBUTARIES; t++) begin
      logic [POINTER_BITS-1:0] fill;
      fill = gray_to_binary(write_pointer_gray_sync[t]) - read_pointer_next[t];
      if (reset) begin
        empty[t]       <= 1'b1;
        start_ready[t] <= 1'b0;
      end else begin
        empty[t]       <= (fill == '0);
        start_ready[t] <= (fill >= POINTER_BITS'(START_FILL));
      end
    end
  end

  // First block of each word
  always_comb begin
    in_column = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (slot_assigned_2[s]) begin
        in_column = in_column | (TRIBUTARIES'(1) << slot_tributary_2[s]);
      end
    end
    word_start = in_column & ({TRIBUTARIES{round_start_2}} | ~seen);
    flushing   = flush_done ? (TRIBUTARIES'(1) << pending_tributary) : '0;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      seen <= '0;
    end else if (block_start_2) begin
      seen <= (round_start_2 ? '0 : seen) | in_column;
    end
  end

  // Word decision
  always_ff @(posedge clock) begin
    if (reset) begin
      receive_reset_previous <= 1'b0;
      startup                <= '1;
      newest                 <= '0;
      for (int t = 0; t < TRIBUTARIES; t++) begin
        read_pointer_next[t] <= '0;
        read_pointer_gray[t] <= '0;
        word_read[t]         <= '0;
        publish[t]           <= '0;
        underflow_pending[t] <= '0;
      end
    end else begin
      receive_reset_previous <= receive_reset;
      for (int t = 0; t < TRIBUTARIES; t++) begin
        logic staying;
        logic reading;
        logic underflow;

        staying   = startup[t] && !start_ready[t];
        reading   = 1'b0;
        underflow = 1'b0;

        // Start-up ends only at a data word, so that the decisions before the
        // first word taken from the store still see start-up.
        if (word_start[t] && !held[t] && data_word[t]) begin
          if (receive_reset) begin
            underflow = !startup[t];
          end else begin
            reading    = !staying && !empty[t];
            underflow  = !staying && empty[t];
            startup[t] <= staying;
          end
        end

        if (word_start[t]) begin
          word_read[t][block_parity_2] <= reading;
          newest[t]                    <= block_parity_2;
        end

        // Store restart, words in flight end as zeros
        if (receive_reset || restart_tributaries[t]) begin
          read_pointer_next[t] <= '0;
          read_pointer_gray[t] <= '0;
          publish[t]           <= '0;
          word_read[t]         <= '0;
          if (restart_tributaries[t]) begin
            startup[t] <= 1'b1;
          end
        end else begin
          if (reading) begin
            read_pointer_next[t]       <= read_pointer_next[t] + 1'b1;
            publish[t][block_parity_2] <= 1'b1;
          end
          if (round_start_6 && publish[t][!block_parity_6]) begin
            read_pointer_gray[t]        <= binary_to_gray(gray_to_binary(read_pointer_gray[t]) + 1'b1);
            publish[t][!block_parity_6] <= 1'b0;
          end
        end

        // Receive reset release
        if (receive_reset_previous && !receive_reset) begin
          startup[t] <= 1'b1;
        end

        // Underflows awaiting a flush, restarted as the flush takes them
        if (flushing[t]) begin
          underflow_pending[t] <= PENDING_BITS'(underflow);
        end else if (underflow && underflow_pending[t] != PENDING_LIMIT) begin
          underflow_pending[t] <= underflow_pending[t] + 1'b1;
        end
      end
    end
  end

  // Word state of each block
  always_comb begin
    for (int t = 0; t < TRIBUTARIES; t++) begin
      word_read_3[t]  = word_read[t][block_parity_3];
      word_older_3[t] = (newest[t] != block_parity_3) && word_read[t][!block_parity_3];
    end
  end

  assign pending_count = (int'(pending_tributary) < TRIBUTARIES) ? underflow_pending[pending_tributary] : '0;

  always_comb begin
    for (int t = 0; t < TRIBUTARIES; t++) begin
      pending_waiting[t] = (underflow_pending[t] != '0);
    end
  end

endmodule
