// Expected scan capture, from the RTL loaded with the shifted state
`timescale 1ns/1ps

module capture_rtl_tb;

  import scan_pattern_pkg::*;

  logic clk = 1'b0;
  wire  [CHAINS-1:0] scan_out;
  wire  adc_bclk, adc_fs, host_bclk, host_fs, spi_miso, bist_done, bist_fail;
  wire  [3:0] host_sd;

  hoylake_chip dut (
    .clk        (clk),
    .rst_n      (1'b1),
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
    .test_mode  (1'b1),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .bist_start (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // The generated map declares the state array and the tasks that load and
  // read it through the register of each scan flop.
  `include "capture_map.svh"

  int lengths [CHAINS];

  initial begin
    automatic logic [22:0] lfsr [CHAINS];
    automatic logic sent [CHAINS][$];
    automatic string expected_file = "capture.txt";
    automatic int cycles;
    automatic int longest = 0;
    automatic int known = 0;
    automatic int changed = 0;
    automatic logic loaded [CHAINS][LONGEST];
    automatic int file;

    if (!read_lengths(lengths)) begin
      $display("CAPTURE FAIL");
      $finish;
    end
    void'($value$plusargs("capture=%s", expected_file));
    foreach (lengths[chain])
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    cycles = shift_cycles(longest);

    // State after the shift: flop k of a chain holds the bit sent k + 1
    // cycles before the end.
    foreach (lfsr[chain]) begin
      lfsr[chain] = first_state(chain);
      for (int cycle = 0; cycle < cycles; cycle++)
        sent[chain].push_back(pattern_bit(cycle, lfsr[chain]));
      for (int flop = 0; flop < lengths[chain]; flop++)
        state[chain][flop] = sent[chain][cycles - 1 - flop];
    end

    loaded = state;
    #10 load_state();
    #10 clk = 1'b1;
    #10 read_state();
    clk = 1'b0;

    file = $fopen(expected_file, "w");
    foreach (lengths[chain]) begin
      for (int flop = 0; flop < lengths[chain]; flop++) begin
        $fdisplay(file, "%0d %0d %b %b", chain, flop, state[chain][flop], loaded[chain][flop]);
        known += !$isunknown(state[chain][flop]);
        changed += state[chain][flop] !== loaded[chain][flop];
      end
    end
    $fclose(file);
    $display("capture: the RTL gives %0d known bits after the capture clock, %0d changed by it",
             known, changed);
    $display("CAPTURE PASS");
    $finish;
  end

endmodule
