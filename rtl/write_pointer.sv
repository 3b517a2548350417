// ----------------------------------------------------------------------------
// write_pointer.sv
// Receive word acceptance, store addresses and write pointers
// ----------------------------------------------------------------------------

module write_pointer import gmp_pkg::*; (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   transmit_reset,
  input  logic                   run,
  input  logic                   run_start,
  input  logic [TRIBUTARIES-1:0] first_block,
  input  logic [TRIBUTARIES-1:0] data_flag,
  input  logic [TRIBUTARIES-1:0] held,
  input  logic [TRIBUTARIES-1:0] store_cleared,
  input  logic [4:0]             read_pointer_gray_sync [TRIBUTARIES],
  input  logic                   round_end,
  input  logic                   block_event     [SLICES],
  input  logic [6:0]             block_tributary [SLICES],
  output logic                   write_event     [SLICES],
  output logic [3:0]             write_address   [SLICES],
  output logic [4:0]             write_pointer_gray [TRIBUTARIES],
  output logic [TRIBUTARIES-1:0] overflow
);

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [POINTER_BITS-1:0] binary_to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Gray successor: with even parity bit 0 changes, else the bit left of the
  // lowest one, and the last code returns to zero.
  function automatic logic [POINTER_BITS-1:0] gray_following(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] result;
    logic                    parity;
    logic                    below_clear;
    parity      = ^gray;
    below_clear = 1'b1;
    result      = gray;
    result[0]   = gray[0] ^ !parity;
    for (int i = 1; i < POINTER_BITS; i++) begin
      result[i]   = gray[i] ^ (parity && gray[i - 1] && below_clear);
      below_clear = below_clear && !gray[i - 1];
    end
    if (parity && gray[POINTER_BITS - 1] && below_clear) begin
      result[POINTER_BITS - 1] = 1'b0;
    end
    return result;
  endfunction

  logic                    run_decision;
  logic [POINTER_BITS-1:0] next_word [TRIBUTARIES];
  logic [TRIBUTARIES-1:0]  accepted;
  logic [TRIBUTARIES-1:0]  full;
  logic [TRIBUTARIES-1:0]  take;
  logic [TRIBUTARIES-1:0]  word_open;
  logic [TRIBUTARIES-1:0]  complete;
  logic [4:0]              round_end_stage;
  logic                    round_closed;
  logic                    round_written;

  // Round end at the decision stage, and one cycle after its last block has
  // been written into the macro
  assign round_closed  = round_end_stage[0];
  assign round_written = round_end_stage[4];

  always_ff @(posedge clock) begin
    if (reset) begin
      run_decision    <= 1'b0;
      round_end_stage <= '0;
    end else begin
      run_decision    <= run;
      round_end_stage <= {round_end_stage[3:0], round_end};
    end
  end

  // ==========================================================================
  // Word decision
  // ==========================================================================

  for (genvar t = 0; t < TRIBUTARIES; t++) begin : tributary
    logic                    hold;
    logic                    clear;
    logic [POINTER_BITS-1:0] fill;
    logic [POINTER_BITS-1:0] published;
    logic                    behind;

    assign hold         = transmit_reset || held[t];
    assign clear        = transmit_reset || store_cleared[t];
    assign fill         = next_word[t] - gray_to_binary(read_pointer_gray_sync[t]);
    assign published    = gray_to_binary(write_pointer_gray[t]);
    assign behind       = write_pointer_gray[t] != binary_to_gray(next_word[t]);
    assign take[t]      = run_decision && data_flag[t] && !full[t] && !hold;
    assign word_open[t] = first_block[t] ? take[t] : accepted[t] && run_decision;

    // Sixteen words or more outstanding is a full store.
    always_ff @(posedge clock) begin
      full[t] <= fill >= POINTER_BITS'(STORE_WORDS);
    end

    // Clear empties the store, so the pair restarts together. A hold alone
    // only stops new words, and words already accepted are still published.
    // A stop of the demapper abandons the open word, which is then neither
    // written further nor published, and the next run start rewinds to the
    // published pointer.
    always_ff @(posedge clock) begin
      if (reset || clear) begin
        next_word[t] <= '0;
        accepted[t]  <= 1'b0;
        complete[t]  <= 1'b0;
        overflow[t]  <= 1'b0;
      end else begin
        overflow[t] <= first_block[t] && run_decision && data_flag[t] && full[t] && !hold;
        if (round_closed) begin
          complete[t] <= accepted[t] && run_decision;
        end
        if (run_start) begin
          next_word[t] <= published;
          accepted[t]  <= 1'b0;
        end else if (first_block[t]) begin
          accepted[t] <= take[t];
          if (take[t]) begin
            next_word[t] <= next_word[t] + 1'b1;
          end
        end else if (round_closed || !run_decision) begin
          accepted[t] <= 1'b0;
        end
      end
    end

    // Every word accepted in a round is published one cycle after the round's
    // last block was written into the macro. The published pointer is kept
    // in Gray code and never passes the local pointer.
    always_ff @(posedge clock) begin
      if (reset || clear) begin
        write_pointer_gray[t] <= '0;
      end else if (round_written && complete[t] && behind) begin
        write_pointer_gray[t] <= gray_following(write_pointer_gray[t]);
      end
    end
  end

  // ==========================================================================
  // Block look-up
  // ==========================================================================

  // A word's first block and any block of it in the same cycle take the
  // decision of that cycle.
  always_ff @(posedge clock) begin
    logic       first;
    logic       open;
    logic [3:0] word;
    for (int s = 0; s < SLICES; s++) begin
      first = 1'b0;
      open  = 1'b0;
      word  = '0;
      for (int t = 0; t < TRIBUTARIES; t++) begin
        if (block_tributary[s] == 7'(t)) begin
          first = first_block[t];
          open  = word_open[t];
          word  = next_word[t][3:0];
        end
      end
      if (reset) begin
        write_event[s] <= 1'b0;
      end else begin
        write_event[s] <= block_event[s] && open;
      end
      write_address[s] <= first ? word : word - 4'd1;
    end
  end

endmodule
