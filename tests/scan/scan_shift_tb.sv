// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 20;
  localparam int MAX_STEPS = 8192;
  localparam real PERIOD_NS = 10.0;
  localparam real NOC_OFFSET_NS = 2.5;

  logic              core_clk = 1'b0;
  logic              noc_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs stay unknown, so that only the scan path can carry known data
  melksham_attn dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'bx),
    .noc_clk      (noc_clk),
    .noc_rst_n    (1'bx),
    .scan_en      (1'b1),
    .tc_in_valid  (1'bx),
    .tc_in_ready  (),
    .tc_in_data   ({256{1'bx}}),
    .tc_out_valid (),
    .tc_out_ready (1'bx),
    .tc_out_data  (),
    .noc_kv_valid (1'bx),
    .noc_kv_ready (),
    .noc_kv_data  ({64{1'bx}}),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int  length [CHAINS];
  int  parity [CHAINS];
  bit  listed [CHAINS];
  int  steps;
  bit  pattern [CHAINS][MAX_STEPS];
  logic seen [CHAINS][MAX_STEPS];
  int  noc_step = 0;
  int  core_step = 0;
  bit  running = 1'b0;

  // Read the expected length and parity of every chain
  initial begin
    string path;
    int    file, chain, chain_length, chain_parity, longest;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    longest = 0;
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_parity) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 0) $fatal(1, "%s: bad line for chain %0d", path, chain);
      length[chain] = chain_length;
      parity[chain] = chain_parity;
      listed[chain] = chain_length > 0;
      if (chain_length > longest) longest = chain_length;
    end
    $fclose(file);

    // Shift twice the longest chain and some more, so that every chain compares more bits than it holds
    steps = 2 * longest + 64;
    if (steps > MAX_STEPS) $fatal(1, "longest chain %0d needs more than %0d steps", longest, MAX_STEPS);
    $display("shifting %0d cycles at %0.1f ns, longest chain %0d", steps, PERIOD_NS, longest);

    // Give each chain its own pseudo-random sequence
    for (int c = 0; c < CHAINS; c++) begin
      logic [31:0] state;
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (c + 1));
      for (int step = 0; step < steps; step++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[c][step] = state[0];
      end
      scan_in[c] = pattern[c][0];
    end
    running = 1'b1;
  end

  // Keep the edges of the two clocks apart, so that a chain mixing them shows a wrong length
  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(NOC_OFFSET_NS);
    forever #(PERIOD_NS / 2) noc_clk = ~noc_clk;
  end

  // Sample scan_out and drive the next bit on the falling edge
  always @(negedge noc_clk) begin
    if (running && noc_step < steps) begin
      seen[0][noc_step] = scan_out[0];
      noc_step++;
      if (noc_step < steps) scan_in[0] = pattern[0][noc_step];
    end
  end

  always @(negedge core_clk) begin
    if (running && core_step < steps) begin
      for (int c = 1; c < CHAINS; c++) seen[c][core_step] = scan_out[c];
      core_step++;
      if (core_step < steps) begin
        for (int c = 1; c < CHAINS; c++) scan_in[c] = pattern[c][core_step];
      end
      if (core_step % 500 == 0) $display("[%0t ns] %0d of %0d shift cycles", $time / 1000, core_step, steps);
    end
  end

  // Delay of scan_out behind scan_in at which the whole sequence matches, or -1
  function automatic int find_delay(int c, int bit_parity);
    for (int delay = 1; delay < steps - 16; delay++) begin
      bit match = 1'b1;
      for (int step = delay - 1; step < steps && match; step++) begin
        if (seen[c][step] !== (pattern[c][step - delay + 1] ^ bit_parity[0])) match = 1'b0;
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  // Compare every chain
  initial begin
    automatic int failures = 0;
    wait (running && noc_step == steps && core_step == steps);
    for (int c = 0; c < CHAINS; c++) begin
      automatic int early = 0, unknown = 0, wrong = 0, first_error = -1, compared = 0;
      automatic string clock_name = c == 0 ? "noc_clk" : "core_clk";
      if (!listed[c]) begin
        $display("CHAIN %0d FAIL not in the chain list", c);
        failures++;
        continue;
      end

      // Known data before the first bit arrives means a shorter path
      for (int step = 0; step < length[c] - 1 && step < steps; step++) begin
        if (!$isunknown(seen[c][step])) early++;
      end

      for (int step = length[c] - 1; step < steps; step++) begin
        automatic logic expected = pattern[c][step - length[c] + 1] ^ parity[c][0];
        compared++;
        if ($isunknown(seen[c][step])) unknown++;
        else if (seen[c][step] !== expected) wrong++;
        if (seen[c][step] !== expected && first_error < 0) first_error = step;
      end

      if (early == 0 && unknown == 0 && wrong == 0 && compared > length[c]) begin
        $display("CHAIN %0d PASS %s length %0d parity %s, %0d bits compared", c, clock_name, length[c],
                 parity[c] ? "odd, scan_out inverted" : "even, scan_out true", compared);
      end
      else begin
        automatic int same = find_delay(c, parity[c]);
        automatic int flipped = find_delay(c, !parity[c]);
        $display("CHAIN %0d FAIL %s length %0d parity %s: %0d known bits before the first, %0d unknown and %0d wrong of %0d compared, first at cycle %0d",
                 c, clock_name, length[c], parity[c] ? "odd, scan_out inverted" : "even, scan_out true", early, unknown, wrong, compared, first_error);
        if (same > 0) $display("CHAIN %0d the sequence comes out after %0d cycles with the expected parity", c, same);
        else if (flipped > 0) $display("CHAIN %0d the sequence comes out after %0d cycles with the other parity", c, flipped);
        else $display("CHAIN %0d the sequence comes out at no delay", c);
        failures++;
      end
    end
    if (failures) begin
      $display("SHIFT FAIL %0d chains", failures);
      $error("scan shift failed");
    end
    else $display("SHIFT PASS");
    $finish;
  end

endmodule
