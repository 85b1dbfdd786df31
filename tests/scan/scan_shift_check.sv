// Scan shift checker

module scan_shift_check #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int WINDOW = 256;
  localparam int MAX_CYCLES = 16384;

  int expected_length [CHAINS];
  bit expected_inverting [CHAINS];
  bit stimulus [CHAINS][MAX_CYCLES];
  bit response [CHAINS][MAX_CYCLES];

  initial begin
    string table_file;
    int file;
    int fields;
    int chain;
    int length;
    int inverting;
    int chains_read;
    int longest;
    int cycles;
    int failed;
    int gate_errors;

    scan_en = 1'b0;
    scan_in = '0;
    failed = 0;
    gate_errors = 0;

    // Read the expected chains
    for (int b = 0; b < CHAINS; b++)
      expected_length[b] = -1;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE");
      $finish;
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot read %s", table_file);
      $finish;
    end
    chains_read = 0;
    longest = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d\n", chain, length, inverting);
      if (fields != 3 || chain < 0 || chain >= CHAINS || length < 1) begin
        $display("SCAN SHIFT FAIL: unread line %0d of %s", chains_read + 1, table_file);
        $finish;
      end
      expected_length[chain] = length;
      expected_inverting[chain] = inverting[0];
      if (length > longest)
        longest = length;
      chains_read++;
    end
    $fclose(file);
    for (int b = 0; b < CHAINS; b++) begin
      if (expected_length[b] < 0) begin
        $display("SCAN SHIFT FAIL: chain %0d is missing from %s", b, table_file);
        $finish;
      end
    end
    cycles = longest + WINDOW;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: %0d shift cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $display("Scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Check that scan_out stays low while scan_en is low
    repeat (4) begin
      @(negedge clk);
      for (int b = 0; b < CHAINS; b++)
        scan_in[b] = 1'($urandom);
      @(posedge clk);
      #1;
      if (scan_out != '0)
        gate_errors++;
    end
    if (gate_errors != 0) begin
      $display("Scan shift: scan_out was not 0 with scan_en low in %0d of 4 cycles", gate_errors);
      failed++;
    end

    // Shift random bits into every chain
    for (int n = 0; n <= cycles; n++) begin
      @(negedge clk);
      if (n > 0) begin
        for (int b = 0; b < CHAINS; b++)
          response[b][n - 1] = scan_out[b];
      end
      if (n < cycles) begin
        for (int b = 0; b < CHAINS; b++) begin
          stimulus[b][n] = 1'($urandom);
          scan_in[b] = stimulus[b][n];
        end
        scan_en = 1'b1;
      end
      if (n % 1000 == 0)
        $display("Scan shift: cycle %0d of %0d", n, cycles);
    end

    // Compare each chain with its expected length and inversion
    for (int b = 0; b < CHAINS; b++) begin
      int errors;
      int found_length;
      bit found_inverting;
      int ones;

      errors = 0;
      for (int n = expected_length[b] - 1; n < cycles; n++) begin
        if (response[b][n] != (stimulus[b][n - expected_length[b] + 1] ^ expected_inverting[b]))
          errors++;
      end
      if (errors == 0) begin
        $display("Scan shift: chain %0d passes, %0d flops, inverting %0d, %0d bits compared",
                 b, expected_length[b], expected_inverting[b], cycles - expected_length[b] + 1);
        continue;
      end
      failed++;

      // Find the length and inversion that the chain shows instead
      found_length = 0;
      found_inverting = 1'b0;
      for (int d = 1; d <= longest + 1 && found_length == 0; d++) begin
        for (int p = 0; p < 2 && found_length == 0; p++) begin
          bit match;
          match = 1'b1;
          for (int n = cycles - WINDOW; n < cycles && match; n++)
            match = response[b][n] == (stimulus[b][n - d + 1] ^ p[0]);
          if (match) begin
            found_length = d;
            found_inverting = p[0];
          end
        end
      end
      ones = 0;
      for (int n = cycles - WINDOW; n < cycles; n++)
        ones += int'(response[b][n]);
      if (found_length != 0)
        $display("Scan shift: chain %0d FAILS, %0d of %0d bits wrong, it shifts as %0d flops inverting %0d, expected %0d inverting %0d",
                 b, errors, cycles - expected_length[b] + 1, found_length, found_inverting,
                 expected_length[b], expected_inverting[b]);
      else
        $display("Scan shift: chain %0d FAILS, %0d of %0d bits wrong, it matches no length (%0d ones in the last %0d bits)",
                 b, errors, cycles - expected_length[b] + 1, ones, WINDOW);
    end

    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d checks", failed, CHAINS + 1);
    $finish;
  end

endmodule
