// ----------------------------------------------------------------------------
// scan_shift_run.svh
// Shift sequence and verdict of the scan shift bench
// ----------------------------------------------------------------------------

  bit sent     [CHAINS][CYCLES];
  bit received [CHAINS][CYCLES];
  int unsigned seed = 32'h1F2E3D4C;

  function automatic bit next_bit();
    seed = seed * 1103515245 + 12345;
    return seed[16];
  endfunction

  // Rising edge, new scan inputs, falling edge, then scan outputs sampled
  // just before the next rising edge.
  initial begin
    int failures;
    clk_scan = 1'b0;
    #5;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      clk_scan = 1'b1;
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = next_bit();
        scan_in[chain]     = sent[chain][cycle];
      end
      #4;
      clk_scan = 1'b0;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[port_of[chain]];
      end
      #1;
    end

    // Each chain against its own length and inversion, and on a miss the
    // delay and sense that the output shows, if any.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int seen_delay;
      int seen_sense;
      errors = 0;
      for (int bit_index = 0; bit_index + delay_of[chain] < CYCLES; bit_index++) begin
        if (received[chain][bit_index + delay_of[chain]] != (sent[chain][bit_index] ^ inverts[chain])) begin
          errors++;
        end
      end
      if (errors == 0) begin
        $display("PASS  chain %0d: %0d flops, %0d bits out at scan_out[%0d] after %0d cycles, %0s",
                 chain, length_of[chain], CYCLES - delay_of[chain], port_of[chain], delay_of[chain],
                 inverts[chain] ? "inverted" : "true");
        continue;
      end
      seen_delay = -1;
      seen_sense = 0;
      for (int delay = 0; delay + BITS <= CYCLES && seen_delay < 0; delay++) begin
        for (int sense = 0; sense < 2 && seen_delay < 0; sense++) begin
          int misses;
          misses = 0;
          for (int bit_index = 0; bit_index < BITS; bit_index++) begin
            if (received[chain][bit_index + delay] != (sent[chain][bit_index] ^ sense[0])) begin
              misses++;
            end
          end
          if (misses == 0) begin
            seen_delay = delay;
            seen_sense = sense;
          end
        end
      end
      failures++;
      $display("FAIL  chain %0d: %0d of %0d bits wrong at scan_out[%0d] for %0d flops; %0s",
               chain, errors, CYCLES - delay_of[chain], port_of[chain], length_of[chain],
               seen_delay < 0 ? "the pattern does not arrive at any delay"
                              : $sformatf("the pattern arrives after %0d cycles %s", seen_delay, seen_sense ? "inverted" : "true"));
      $display("gmp_port_own:scan_shift_chain%0d %0d bits wrong of %0d at scan_out[%0d]",
               chain, errors, CYCLES - delay_of[chain], port_of[chain]);
    end
    if (failures != 0) begin
      $display("scan_shift: FAIL (%0d chains)", failures);
      $fatal(1, "scan shift failed");
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end
