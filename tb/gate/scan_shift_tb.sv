// Scan shift and capture through every chain of the final netlist
`timescale 1ns/1ps

module scan_shift_tb;

  import scan_pattern_pkg::*;

  localparam real PERIOD_NS    = 50.0;
  localparam int  MIN_COMPARED = 64;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               adc_bclk, adc_fs, host_bclk, host_fs, spi_miso, bist_done, bist_fail;
  wire  [3:0]        host_sd;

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
  int   failures = 0;
  logic sent     [CHAINS][$];
  logic received [CHAINS][$];

  task automatic clock_cycle();
    #(PERIOD_NS / 2) clk = 1'b1;
    #(PERIOD_NS / 2) clk = 1'b0;
  endtask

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

  task automatic compare_shift();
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
  endtask

  // Capture
  // The expected state after one capture clock comes from the RTL, loaded
  // with the state that the shift leaves, as lines of chain, position from
  // scan_in, value after and value before. Bits that the RTL leaves unknown
  // are not compared.
  task automatic capture(string expected_file);
    logic expected [CHAINS][$];
    int   file;
    int   chain, position;
    logic value, loaded;
    int   longest = 0;

    foreach (lengths[index]) begin
      longest = lengths[index] > longest ? lengths[index] : longest;
      for (int bit_index = 0; bit_index < lengths[index]; bit_index++)
        expected[index].push_back(1'bx);
    end
    file = $fopen(expected_file, "r");
    if (file == 0) begin
      $error("cannot read %s", expected_file);
      failures++;
      return;
    end
    while ($fscanf(file, "%d %d %b %b\n", chain, position, value, loaded) == 4)
      expected[chain][position] = value;
    $fclose(file);

    scan_en = 1'b0;
    clock_cycle();
    scan_en = 1'b1;

    // Shift out: the last flop first
    for (int chain = 0; chain < CHAINS; chain++)
      received[chain].delete();
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        received[chain].push_back(scan_out[chain]);
      scan_in = '0;
      clock_cycle();
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int compared = 0;
      automatic int mismatches = 0;
      for (int cycle = 0; cycle < lengths[chain]; cycle++) begin
        automatic int flop = lengths[chain] - 1 - cycle;
        if ($isunknown(expected[chain][flop]))
          continue;
        compared++;
        if (received[chain][cycle] !== expected[chain][flop]) begin
          if (mismatches == 0)
            $error("capture: chain %0d flop %0d got %b, expected %b", chain, flop,
                   received[chain][cycle], expected[chain][flop]);
          mismatches++;
        end
      end
      $display("capture: chain %0d, %0d of %0d flops compared, %0d wrong",
               chain, compared, lengths[chain], mismatches);
      if (mismatches > 0 || compared == 0)
        failures++;
    end
  endtask

  initial begin
    automatic logic [22:0] lfsr [CHAINS];
    automatic int longest = 0;
    automatic string expected_file;

    if (!read_lengths(lengths)) begin
      $display("SCAN FAIL");
      $finish;
    end
    foreach (lengths[chain])
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    cycles = shift_cycles(longest);
    foreach (lfsr[chain])
      lfsr[chain] = first_state(chain);
    $display("scan: %0d shift cycles at %0.1f ns", cycles, PERIOD_NS);

    // Shift
    // The input changes and the output is sampled at the falling clk edge,
    // so the output in cycle n is the last flop after rising edge n - 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain].push_back(scan_out[chain]);
        sent[chain].push_back(pattern_bit(cycle, lfsr[chain]));
        scan_in[chain] = sent[chain][cycle];
      end
      clock_cycle();
    end
    compare_shift();

    if ($value$plusargs("capture=%s", expected_file))
      capture(expected_file);
    else
      $display("capture: not run");

    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
