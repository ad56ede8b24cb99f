// Scan shift through every chain of the final netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS   = 50.0;
  localparam int  CHAINS      = 6;
  localparam int  RUN_LENGTH  = 128;
  localparam int  PRBS_TAIL   = 128;
  localparam int  MIN_COMPARED = 64;

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             test_mode = 1'b1;
  logic             scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire              adc_bclk, adc_fs, host_bclk, host_fs, spi_miso, bist_done, bist_fail;
  wire  [3:0]       host_sd;

  hoylake_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .adc_bclk   (adc_bclk),
    .adc_fs     (adc_fs),
    .adc_sd     (4'b0000),
    .ref_sd     (1'b0),
    .host_bclk  (host_bclk),
    .host_fs    (host_fs),
    .host_sd    (host_sd),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  int   lengths [CHAINS];
  int   cycles;
  logic sent     [CHAINS][$];
  logic received [CHAINS][$];

  // Chain lengths
  // Each must come from the chain list, so a missing one stops the run.
  task automatic read_lengths();
    int chain_count;
    if (!$value$plusargs("chain_count=%d", chain_count) || chain_count != CHAINS) begin
      $error("the chain list gives %0d chains, the netlist has %0d scan ports", chain_count, CHAINS);
      $display("SCAN FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name = $sformatf("chain_length%0d=%%d", chain);
      if (!$value$plusargs(name, lengths[chain]) || lengths[chain] < 1) begin
        $error("no length for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
    end
  endtask

  // Pattern
  // A PRBS-23 fills each chain, then runs of ones and zeros and more PRBS
  // follow. Each chain starts the sequence from its own state, so two chains
  // crossed over show up too.
  function automatic logic pattern_bit(int chain, int cycle, int fill, inout logic [22:0] lfsr);
    if (cycle >= fill && cycle < fill + RUN_LENGTH)
      return 1'b1;
    if (cycle >= fill + RUN_LENGTH && cycle < fill + 2 * RUN_LENGTH)
      return 1'b0;
    lfsr = {lfsr[21:0], lfsr[22] ^ lfsr[17]};
    return lfsr[0];
  endfunction

  // Delay at which a chain gives back its input, or -1
  function automatic int matching_delay(int chain, int source);
    for (int delay = 1; delay <= cycles - MIN_COMPARED; delay++) begin
      bit same = 1;
      for (int cycle = delay; cycle < cycles && same; cycle++)
        same = received[chain][cycle] === sent[source][cycle - delay];
      if (same)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    automatic logic [22:0] lfsr [CHAINS];
    automatic int longest = 0;
    automatic int failures = 0;

    read_lengths();
    foreach (lengths[chain])
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    cycles = longest + 2 * RUN_LENGTH + PRBS_TAIL;
    foreach (lfsr[chain])
      lfsr[chain] = 23'h5a5a5 + 23'h1f3d7 * (chain + 1);
    $display("scan: %0d shift cycles at %0.1f ns", cycles, PERIOD_NS);

    // Shift
    // The input changes and the output is sampled at the falling clk edge,
    // so the output in cycle n is the last flop after rising edge n - 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain].push_back(scan_out[chain]);
        sent[chain].push_back(pattern_bit(chain, cycle, longest, lfsr[chain]));
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
    end

    // Compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      automatic int first = -1;
      for (int cycle = lengths[chain]; cycle < cycles; cycle++) begin
        if (received[chain][cycle] !== sent[chain][cycle - lengths[chain]]) begin
          mismatches++;
          if (first < 0)
            first = cycle;
        end
      end
      $display("scan: chain %0d length %0d, %0d bits compared, %0d wrong",
               chain, lengths[chain], cycles - lengths[chain], mismatches);
      if (mismatches > 0) begin
        automatic int delay = matching_delay(chain, chain);
        failures++;
        $error("chain %0d: first wrong bit in cycle %0d, got %b, expected %b", chain, first,
               received[chain][first], sent[chain][first - lengths[chain]]);
        if (delay > 0)
          $display("scan: chain %0d gives back its input after %0d cycles, not %0d",
                   chain, delay, lengths[chain]);
        for (int source = 0; source < CHAINS; source++) begin
          if (source != chain && (delay = matching_delay(chain, source)) > 0)
            $display("scan: chain %0d gives back scan_in[%0d] after %0d cycles", chain, source, delay);
        end
      end
    end

    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
