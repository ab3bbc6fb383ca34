// Shifts a pseudo-random pattern through every chain and checks the delayed output.
module scan_shift_check #(
  parameter int CHAINS = 8,
  parameter int MARGIN = 128
) (
  input  logic clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int expected [CHAINS];
  bit pattern [CHAINS][$];
  logic response [CHAINS][$];
  int cycles;
  int failed;

  // EXPECTED LENGTHS
  // One line a chain, "index length", from the layouts' chain files.
  task automatic read_lengths();
    string file_name;
    int file;
    int index;
    int length;
    int found;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", file_name);
    end
    found = 0;
    while ($fscanf(file, "%d %d", index, length) == 2) begin
      if (index < 0 || index >= CHAINS || length < 1) begin
        $fatal(1, "bad line in %s: %0d %0d", file_name, index, length);
      end
      expected[index] = length;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "%s lists %0d chains, the design has %0d", file_name, found, CHAINS);
    end
  endtask

  // DELAY SEARCH
  // The smallest delay at which the output follows the input, inverted once a flop.
  function automatic int measured_delay(int chain);
    for (int delay = 1; delay < cycles - MARGIN / 2; delay++) begin
      automatic bit match = 1;
      for (int t = delay; t < cycles && match; t++) begin
        if (response[chain][t] !== (pattern[chain][t - delay] ^ delay[0])) begin
          match = 0;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // SHIFT
  // The input changes and the output is sampled on the falling edge, half a period
  // away from the capturing edge.
  initial begin
    automatic int longest = 0;
    int seed [CHAINS];
    read_lengths();
    foreach (expected[chain]) begin
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
      seed[chain] = 32'h1D872B41 + 32'h9E3779B9 * chain;
    end
    cycles = longest + MARGIN;

    scan_in = '0;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain].push_back(scan_out[chain]);
        seed[chain] = seed[chain] ^ (seed[chain] << 13);
        seed[chain] = seed[chain] ^ (seed[chain] >> 17);
        seed[chain] = seed[chain] ^ (seed[chain] << 5);
        pattern[chain].push_back(seed[chain][7]);
        scan_in[chain] = seed[chain][7];
      end
    end

    // RESULTS
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int delay = measured_delay(chain);
      automatic int errors = 0;
      for (int t = expected[chain]; t < cycles; t++) begin
        if (response[chain][t] !== (pattern[chain][t - expected[chain]] ^ expected[chain][0])) begin
          errors++;
        end
      end
      if (errors == 0 && delay == expected[chain]) begin
        $display("chain %0d length %0d flops, output %s: PASS", chain, delay, delay[0] ? "inverted" : "true");
      end else begin
        failed++;
        if (delay < 0) begin
          $display("FAIL chain %0d: expected %0d flops, %0d of %0d bits wrong, no delay matches the output",
                   chain, expected[chain], errors, cycles - expected[chain]);
        end else begin
          $display("FAIL chain %0d: expected %0d flops, measured %0d, %0d of %0d bits wrong",
                   chain, expected[chain], delay, errors, cycles - expected[chain]);
        end
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
