`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 256;  // bits checked at each scan output
  localparam int HALF_PERIOD = 25;  // shift clock of 50 ns

  // PORTS
  // Shift mode: scan_en and test_mode high, resets held inactive, functional inputs low

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [3:0]   hit_ready;
  logic         seed_ready;
  logic [31:0]  trg_data;
  logic         trg_valid;
  logic [127:0] evo_data;
  logic [7:0]   evo_side;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;

  puffin_tof dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .hit0_data      (32'd0),
    .hit0_valid     (1'b0),
    .hit0_ready     (hit_ready[0]),
    .hit1_data      (32'd0),
    .hit1_valid     (1'b0),
    .hit1_ready     (hit_ready[1]),
    .hit2_data      (32'd0),
    .hit2_valid     (1'b0),
    .hit2_ready     (hit_ready[2]),
    .hit3_data      (32'd0),
    .hit3_valid     (1'b0),
    .hit3_ready     (hit_ready[3]),
    .seed_data      (64'd0),
    .seed_valid     (1'b0),
    .seed_ready     (seed_ready),
    .trg_data       (trg_data),
    .trg_valid      (trg_valid),
    .evi_data       (128'd0),
    .evi_side       (8'd0),
    .evo_data       (evo_data),
    .evo_side       (evo_side),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks run in phase, which shift allows because no chain mixes them
  always #HALF_PERIOD clk = ~clk;
  always #HALF_PERIOD ring_clk = ~ring_clk;

  // CHAIN LENGTHS

  int length [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FLUSH FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // SHIFT AND COMPARE
  // At every falling edge the scan outputs are sampled first, then the next bit
  // goes onto each scan input. A chain of n flip-flops must therefore show, at
  // falling edge j, the bit that went in at falling edge j - n. Each chain gets its
  // own pseudo-random sequence, so a swapped or shortened chain cannot match.

  bit sent [CHAINS][];
  bit seen [CHAINS][];
  logic [31:0] lfsr [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  function automatic logic [31:0] step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    int cycles;
    int failed;

    wait (longest > 0);
    cycles = longest + PATTERN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
      lfsr[chain] = 32'h1 + 32'h9E37_79B9 * (chain + 1);
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][edge_index] = scan_out[chain];
        if (edge_index >= length[chain] && edge_index < length[chain] + PATTERN &&
            scan_out[chain] !== sent[chain][edge_index - length[chain]]) begin
          if (errors[chain] == 0)
            first_error[chain] = edge_index;
          errors[chain]++;
        end
        lfsr[chain] = step(lfsr[chain]);
        sent[chain][edge_index] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // A failing chain is searched for the delay that its output does follow
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("chain %0d: %0d flip-flops, %0d bits out after exactly %0d shifts", chain, length[chain],
                 PATTERN, length[chain]);
      end else begin
        int found;
        int matched;
        failed++;
        found = -1;
        for (int delay = 1; delay < cycles - PATTERN / 2 && found < 0; delay++) begin
          matched = 1;
          for (int index = delay; index < cycles && matched; index++)
            if (seen[chain][index] !== sent[chain][index - delay])
              matched = 0;
          if (matched)
            found = delay;
        end
        if (found > 0)
          $display("chain %0d: %0d of %0d bits wrong, first at shift %0d; the output follows scan_in[%0d] after %0d shifts, not %0d",
                   chain, errors[chain], PATTERN, first_error[chain], chain, found, length[chain]);
        else
          $display("chain %0d: %0d of %0d bits wrong, first at shift %0d; the output follows scan_in[%0d] at no delay",
                   chain, errors[chain], PATTERN, first_error[chain], chain);
      end
    end

    if (failed > 0) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN FLUSH PASS: %0d chains, %0d shifts", CHAINS, cycles);
    $finish;
  end

endmodule
