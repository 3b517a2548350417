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

  // Offset and freeze enables of each decision
  input  logic                    decision_valid,
  input  logic [6:0]              decision_tributary,
  input  logic                    decision_impaired,
  input  logic                    decision_received,

  // Word state look-up stage
  input  logic                    block_parity_3,
  output logic [TRIBUTARIES-1:0]  word_read_3,
  output logic [TRIBUTARIES-1:0]  word_older_3,

  // Pointer publication stage
  input  logic                    round_start_6,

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
  logic [2:0]             publish   [TRIBUTARIES];
  logic [PENDING_BITS-1:0] underflow_pending [TRIBUTARIES];
  logic [TRIBUTARIES-1:0] seen;
  logic [TRIBUTARIES-1:0] empty;
  logic [TRIBUTARIES-1:0] start_ready;
  logic [TRIBUTARIES-1:0] in_column;
  logic [TRIBUTARIES-1:0] word_start;
  logic [TRIBUTARIES-1:0] flushing;
  logic                   receive_reset_previous;
  logic [TRIBUTARIES-1:0] impaired;

  // Offset or freeze as the last decision read them, off after a restart
  logic [TRIBUTARIES-1:0] impaired_next;

  always_comb begin
    impaired_next = impaired & ~restart_tributaries;
    if (decision_valid && int'(decision_tributary) < TRIBUTARIES) begin
      impaired_next[decision_tributary] = decision_impaired;
    end
    if (reset || receive_reset) begin
      impaired_next = '0;
    end
  end

  always_ff @(posedge clock) begin
    impaired <= impaired_next;
  end

  // Received values used by the last decision, off after a restart
  // Start-up ends only while this flag is set. A decision made in start-up
  // without received values sends Cm 0, so a start-up that ended in the
  // multiframe before it would take no word in the next one while the
  // receive side fills the store. An offset or freeze sets the Cm itself
  // and counts as set.
  logic [TRIBUTARIES-1:0] received;
  logic [TRIBUTARIES-1:0] received_next;

  always_comb begin
    received_next = received & ~restart_tributaries;
    if (decision_valid && int'(decision_tributary) < TRIBUTARIES) begin
      received_next[decision_tributary] = decision_received || decision_impaired;
    end
    if (reset || receive_reset) begin
      received_next = '0;
    end
  end

  always_ff @(posedge clock) begin
    received <= received_next;
  end

  // Fill tests, one cycle ahead of the decision
  // Start-up discards only from 9 words, so that a data word still finds 8
  // at a low Cm. Nothing underflows in start-up, so the empty test there
  // holds the discard test, switched with the restart that begins start-up
  // and with the offset or freeze enable, under which nothing is discarded.
  // A fill above 16 is a write pointer that the receive side has not yet
  // restarted, and is never discarded from. In the cycle of a restart the
  // tests take the cleared read pointer, since they serve the next cycle.
  always_ff @(posedge clock) begin
    for (int t = 0; t < TRIBUTARIES; t++) begin
      logic [POINTER_BITS-1:0] read_next;
      logic [POINTER_BITS-1:0] fill;
      logic                    starting;
      read_next = restart_tributaries[t] ? '0 : read_pointer_next[t];
      fill      = gray_to_binary(write_pointer_gray_sync[t]) - read_next;
      starting  = (startup[t] || restart_tributaries[t] || (receive_reset_previous && !receive_reset)) && !impaired_next[t];
      if (reset) begin
        empty[t]       <= 1'b1;
        start_ready[t] <= 1'b0;
      end else begin
        empty[t]       <= starting ? (fill > POINTER_BITS'(START_FILL) && fill <= POINTER_BITS'(STORE_WORDS))
                                   : (fill == '0);
        start_ready[t] <= (fill >= POINTER_BITS'(START_FILL)) && received_next[t];
      end
    end
  end

  // Round tags
  // A round that a multiframe start cuts short can be shorter than the pipe
  // to the publication stage, so the next round can move a pointer while the
  // round before the short one still awaits publication. Moves are therefore
  // kept by round count modulo 3, and the tag travels down the pipe.
  function automatic logic [1:0] tag_after(input logic [1:0] tag);
    return (tag == 2'd2) ? 2'd0 : tag + 2'd1;
  endfunction

  function automatic logic [1:0] tag_before(input logic [1:0] tag);
    return (tag == 2'd0) ? 2'd2 : tag - 2'd1;
  endfunction

  logic [1:0] move_tag;
  logic [1:0] tag_pipe [3:6];
  logic [1:0] publish_tag;

  assign move_tag    = round_start_2 ? tag_after(tag_pipe[3]) : tag_pipe[3];
  assign publish_tag = tag_before(tag_pipe[6]);

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int i = 3; i <= 6; i++) begin
        tag_pipe[i] <= '0;
      end
    end else begin
      tag_pipe[3] <= move_tag;
      for (int i = 4; i <= 6; i++) begin
        tag_pipe[i] <= tag_pipe[i-1];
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
        logic discard;

        staying   = startup[t] && !start_ready[t];
        reading   = 1'b0;
        underflow = 1'b0;

        // Start-up ends only at a data word, so that the decisions before the
        // first word taken from the store still see start-up.
        if (word_start[t] && !held[t] && data_word[t]) begin
          if (receive_reset) begin
            underflow = !startup[t];
          end else begin
            reading    = startup[t] ? start_ready[t] : !empty[t];
            underflow  = !startup[t] && empty[t];
            startup[t] <= staying;
          end
        end

        // Start-up discard: a word start that takes no word drops the oldest
        // word while more than 8 are held, so the store never fills before the
        // first received Cm. An offset or freeze keeps the store as the user
        // set it.
        discard = word_start[t] && startup[t] && empty[t] && !impaired[t] && !reading;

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
          if (reading || discard) begin
            read_pointer_next[t] <= read_pointer_next[t] + 1'b1;
            publish[t][move_tag] <= 1'b1;
          end
          if (round_start_6 && publish[t][publish_tag]) begin
            read_pointer_gray[t]    <= binary_to_gray(gray_to_binary(read_pointer_gray[t]) + 1'b1);
            publish[t][publish_tag] <= 1'b0;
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

  // Checks armed by the reset
  // A random start state sets a one-bit flag as often as not, so the checks wait
  // for a 32-bit key that only the reset writes.
  localparam logic [31:0] ARMED_KEY = 32'h6A09_E667;

  logic [31:0]             armed;
  logic [TRIBUTARIES-1:0]  moved;
  logic [TRIBUTARIES-1:0]  disturbed;
  logic [2:0]              round_disturbed [TRIBUTARIES];
  logic [POINTER_BITS-1:0] round_pointer [TRIBUTARIES][3];
  logic [POINTER_BITS-1:0] previous      [TRIBUTARIES];
  logic                    published;
  logic [1:0]              published_tag;
  logic                    round_seen;
  logic [2:0]              tag_parity;
  logic [6:4]              parity_check;

  always_ff @(posedge clock) begin
    if (reset) begin
      armed <= ARMED_KEY;
    end
  end

  // Pointer moves at most once a round, and the published pointer equals the
  // pointer that the round started with once that round's start reaches the
  // publication stage. A move shows one cycle after its word start. A round
  // cut short by a multiframe start can be shorter than the pipe, so the
  // pointer at the round start is kept for each round tag.
  always_ff @(posedge clock) begin
    published     <= round_start_6;
    published_tag <= tag_pipe[6];
    round_seen    <= round_start_2;
    if (round_start_2) begin
      tag_parity[move_tag] <= block_parity_2;
    end
    if (reset) begin
      parity_check <= '0;
    end else begin
      parity_check <= {parity_check[5:4], block_parity_3};
    end

    // Tags follow the round starts down the pipe
    if (armed == ARMED_KEY && round_start_6) begin
      assert (parity_check[6] == tag_parity[tag_pipe[6]])
        else $error("round tag %0d at the publication stage is not the tag of that round", tag_pipe[6]);
    end

    for (int t = 0; t < TRIBUTARIES; t++) begin
      logic restarting;
      restarting = reset || receive_reset || restart_tributaries[t];
      previous[t] <= read_pointer_next[t];
      if (round_start_2) begin
        round_pointer[t][move_tag] <= read_pointer_next[t];
        disturbed[t]               <= restarting;
      end else if (restarting) begin
        disturbed[t] <= 1'b1;
      end
      if (restarting) begin
        round_disturbed[t] <= '1;
      end else if (round_start_2) begin
        round_disturbed[t][move_tag] <= 1'b0;
      end
      if (round_seen) begin
        moved[t] <= 1'b0;
      end
      if (read_pointer_next[t] != previous[t]) begin
        if (armed == ARMED_KEY && !restarting && !disturbed[t]) begin
          assert ((!moved[t] || round_seen) && read_pointer_next[t] == previous[t] + 1'b1)
            else $error("read pointer %0d moved twice in a round or by more than one", t);
        end
        moved[t] <= 1'b1;
      end
      if (armed == ARMED_KEY && published && !round_disturbed[t][published_tag] && !restarting) begin
        assert (read_pointer_gray[t] == binary_to_gray(round_pointer[t][published_tag]))
          else $error("published read pointer %0d differs from the pointer at the round start", t);
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TRIBUTARIES; t++) begin
      pending_waiting[t] = (underflow_pending[t] != '0);
    end
  end

endmodule
