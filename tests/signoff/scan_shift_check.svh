// Shift check shared by the scan benches. The bench declares CHAINS, tck, scan_in and
// scan_out, and holds the design in shift mode. +chains=FILE gives one line a chain:
// index, length in flops and output polarity (1 when the chain inverts its data).

  localparam int PATTERN_BITS = 96;
  localparam int MAX_CYCLES = 16384;

  int          expected_length [CHAINS];
  int          expected_invert [CHAINS];
  logic        sent [CHAINS][MAX_CYCLES];
  logic        seen [CHAINS][MAX_CYCLES];
  int          cycles;
  int          errors;

  task automatic read_expected();
    string path;
    int file;
    int chain;
    int length;
    int invert;
    int count = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains file");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", path);
      $fatal(1);
    end
    for (int i = 0; i < CHAINS; i++) expected_length[i] = -1;
    while ($fscanf(file, "%d %d %d", chain, length, invert) == 3) begin
      if (chain < 0 || chain >= CHAINS || length <= 0) begin
        $display("SCAN FAIL: bad line for chain %0d in %s", chain, path);
        $fatal(1);
      end
      expected_length[chain] = length;
      expected_invert[chain] = invert;
      count++;
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++) begin
      if (expected_length[i] < 0) begin
        $display("SCAN FAIL: %s gives no length for chain %0d", path, i);
        $fatal(1);
      end
    end
  endtask

  // Drive on the falling edge, sample what the rising edge shifted out on the next one
  initial begin
    int longest;
    int seed;
    longest = 0;
    seed = 1;
    errors = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_expected();
    foreach (expected_length[i]) if (expected_length[i] > longest) longest = expected_length[i];
    cycles = longest + PATTERN_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $fatal(1);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tck);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > 0) seen[chain][cycle - 1] = scan_out[chain];
        sent[chain][cycle] = $urandom() & 1;
        scan_in[chain] = sent[chain][cycle];
      end
    end
    @(negedge tck);
    for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycles - 1] = scan_out[chain];

    for (int chain = 0; chain < CHAINS; chain++) check_chain(chain);
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d chains failed", errors);
      $error("scan shift failed");
    end
    $finish;
  end

  // From an unknown start, the first known bit out after rising edge k means a chain of
  // k + 1 flops. Every bit from there on must be the bit sent k cycles earlier.
  task automatic check_chain(int chain);
    int first = -1;
    int length;
    int invert;
    int mismatches = 0;
    int first_mismatch = -1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (!$isunknown(seen[chain][cycle])) begin
        first = cycle;
        break;
      end
    end
    if (first < 0) begin
      $display("SCAN FAIL chain %0d: scan_out[%0d] stays unknown for %0d cycles", chain, chain, cycles);
      errors++;
      return;
    end
    length = first + 1;
    invert = seen[chain][first] ^ sent[chain][0];
    for (int cycle = first; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - first] ^ invert[0])) begin
        if (first_mismatch < 0) first_mismatch = cycle;
        mismatches++;
      end
    end
    $display("chain %0d length %0d inversion %0d, %0d bits checked, %0d mismatches",
             chain, length, invert, cycles - first, mismatches);
    if (length != expected_length[chain] || invert != expected_invert[chain] || mismatches != 0) begin
      $display("SCAN FAIL chain %0d: expected length %0d inversion %0d, shifted length %0d inversion %0d, first mismatch after %0d shifts",
               chain, expected_length[chain], expected_invert[chain], length, invert, first_mismatch + 1);
      errors++;
    end
  endtask
