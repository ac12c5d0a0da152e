// ----------------------------------------------------------------------------
// scan_shift_tb.sv: shift through every scan chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = `SCAN_CHAINS;
  localparam real PERIOD = 10.0;
  localparam int  MARGIN = 64;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Only the clocks and the scan ports are driven. The other inputs float,
  // which is harmless to every flop and clock gate while scan_en is 1.
  `SCAN_DUT u_dut (
    .clk      (clk),
`ifdef SCAN_CFG_CLK
    .cfg_clk  (clk),
`endif
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // --------------------------------------------------------------------------
  // Expected chains
  // --------------------------------------------------------------------------

  int length     [CHAINS];
  int inversions [CHAINS];
  bit listed     [CHAINS];

  task automatic read_chains(output int longest);
    string path;
    int    file;
    int    code;
    int    chain;
    int    chain_length;
    int    chain_inversions;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan: no chain file given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open %s", path);
    end
    longest = 0;
    forever begin
      code = $fscanf(file, "%d %d %d\n", chain, chain_length, chain_inversions);
      if (code == -1) begin
        break;
      end
      if (code != 3) begin
        $fatal(1, "scan: unreadable line in %s", path);
      end
      if (chain < 0 || chain >= CHAINS || listed[chain] || chain_length < 1) begin
        $fatal(1, "scan: chain %0d is out of range, listed twice or empty in %s", chain, path);
      end
      listed[chain]     = 1'b1;
      length[chain]     = chain_length;
      inversions[chain] = chain_inversions;
      if (chain_length > longest) begin
        longest = chain_length;
      end
    end
    $fclose(file);
    foreach (listed[chain]) begin
      if (!listed[chain]) begin
        $fatal(1, "scan: chain %0d is missing from %s", chain, path);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // One 32-bit Galois LFSR a chain, each from its own seed
  function automatic logic [31:0] step(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'hA3000000 : 32'h0);
  endfunction

  initial begin
    int          longest;
    int          cycles;
    int          seed;
    int          failed;
    logic [31:0] state      [CHAINS];
    bit          sent       [CHAINS][$];
    int          compared   [CHAINS];
    int          mismatches [CHAINS];
    logic        expected;

    read_chains(longest);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    foreach (state[chain]) begin
      state[chain] = 32'h9E3779B9 * (seed + chain + 1);
    end

    // Each chain is filled and then compared over more bits than it holds,
    // so a stretch of the pattern longer than the chain passes every flop
    cycles = 2 * longest + MARGIN;
    #(PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ inversions[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4) begin
              $error("scan: chain %0d bit %0d: scan_out %b, expected %b", chain,
                     cycle - length[chain], scan_out[chain], expected);
            end
          end
        end
        state[chain] = step(state[chain]);
        sent[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
      end
      #(PERIOD / 4) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    // Verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, length %0d, inversions %0d, %0d bits compared, %0d mismatches",
               chain, length[chain], inversions[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < length[chain] + MARGIN) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan: %0d of %0d chains FAILED", failed, CHAINS);
    end
    $display("scan: all %0d chains passed after %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
