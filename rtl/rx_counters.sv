// ----------------------------------------------------------------------------
// rx_counters.sv
// Receive overflow counts flushed into state memory
// ----------------------------------------------------------------------------

module rx_counters import gmp_pkg::*; (
  input  logic                   clock,
  input  logic                   reset,
  input  logic [TRIBUTARIES-1:0] overflow,
  output logic                   counter_enable,
  output logic                   counter_write_enable,
  output logic [6:0]             counter_address,
  output logic [63:0]            counter_write_data,
  input  logic [63:0]            counter_read_data,
  input  logic                   access_request,
  input  logic [6:0]             access_row,
  output logic                   access_valid,
  output logic [15:0]            access_data,
  output logic                   cleared
);

  // ==========================================================================
  // Pending counts
  // ==========================================================================

  // Each tributary is flushed every 4 x TRIBUTARIES cycles, in which it can
  // see at most one overflow a round, so four bits never saturate.
  logic [3:0] pending [TRIBUTARIES];
  logic [6:0] flush_index;
  logic [1:0] flush_phase;
  logic       flush_take;

  assign flush_take = cleared && flush_phase == 2'd0;

  always_ff @(posedge clock) begin
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (reset) begin
        pending[t] <= '0;
      end else if (flush_take && flush_index == 7'(t)) begin
        pending[t] <= 4'(overflow[t]);
      end else if (overflow[t] && pending[t] != 4'hF) begin
        pending[t] <= pending[t] + 4'd1;
      end
    end
  end

  // Bits above the count
  logic unused_counter_bits;

  assign unused_counter_bits = ^counter_read_data[63:16];

  // ==========================================================================
  // Flush cadence
  // ==========================================================================

  // Phase 0 reads the row, phase 3 writes it back, phases 1 and 2 are free
  // for register reads.
  logic [3:0]  flush_amount;
  logic [3:0]  flush_pending;
  logic [6:0]  flush_row;
  logic [6:0]  clear_row;
  logic        access_start;
  logic        access_busy;
  logic [2:0]  access_flight;
  logic [15:0] counter_write_count;

  always_comb begin
    flush_pending = '0;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (flush_index == 7'(t)) begin
        flush_pending = pending[t];
      end
    end
  end

  assign access_start = cleared && access_request && !access_busy
                     && (flush_phase == 2'd1 || flush_phase == 2'd2);

  always_ff @(posedge clock) begin
    if (reset) begin
      cleared              <= 1'b0;
      clear_row            <= '0;
      flush_index          <= '0;
      flush_phase          <= '0;
      flush_amount         <= '0;
      flush_row            <= '0;
      counter_enable       <= 1'b0;
      counter_write_enable <= 1'b0;
      counter_address      <= '0;
      access_busy          <= 1'b0;
      access_flight        <= '0;
      access_valid         <= 1'b0;
    end else begin
      counter_enable       <= 1'b0;
      counter_write_enable <= 1'b0;

      if (!cleared) begin
        counter_enable       <= 1'b1;
        counter_write_enable <= 1'b1;
        counter_address      <= clear_row;
        counter_write_count  <= '0;
        clear_row            <= clear_row + 7'd1;
        cleared              <= clear_row == 7'd127;
      end else begin
        flush_phase <= flush_phase + 2'd1;
        if (flush_take) begin
          flush_amount <= flush_pending;
          flush_row    <= flush_index;
          flush_index  <= (flush_index == 7'(TRIBUTARIES - 1)) ? '0 : flush_index + 7'd1;
          if (flush_pending != '0) begin
            counter_enable  <= 1'b1;
            counter_address <= flush_index;
          end
        end else if (flush_phase == 2'd3 && flush_amount != '0) begin
          counter_enable       <= 1'b1;
          counter_write_enable <= 1'b1;
          counter_address      <= flush_row;
          counter_write_count  <= counter_read_data[15:0] + 16'(flush_amount);
        end else if (access_start) begin
          counter_enable  <= 1'b1;
          counter_address <= access_row;
        end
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
        access_data <= counter_read_data[15:0];
      end
    end
  end

  assign counter_write_data = 64'(counter_write_count);

endmodule
