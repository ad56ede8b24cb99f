// Unknown outputs of the final netlist after reset, in four states
`timescale 1ns/1ps

module xcheck_tb;

  localparam real RESET_NS    = 100.0;
  localparam int  INIT_CYCLES = 1100;
  localparam int  FRAME_CYCLES = 265 * 25;
  localparam int  CONTROLS    = 8;

  // The first frame taken in is the second whole one after the release, and
  // its samples leave ten frames later, so 13 frames reach processed output.
  real        period_ns = 9.434;
  int         frames = 13;
  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic [3:0] adc_sd = 4'b0000;
  logic       ref_sd = 1'b0;
  wire        adc_bclk, adc_fs, host_bclk, host_fs, spi_miso, bist_done, bist_fail;
  wire  [3:0] host_sd;
  wire  [5:0] scan_out;

  hoylake_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .adc_bclk   (adc_bclk),
    .adc_fs     (adc_fs),
    .adc_sd     (adc_sd),
    .ref_sd     (ref_sd),
    .host_bclk  (host_bclk),
    .host_fs    (host_fs),
    .host_sd    (host_sd),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (6'b000000),
    .scan_out   (scan_out),
    .bist_start (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // Control outputs
  string names [CONTROLS] = '{"adc_bclk", "adc_fs", "host_bclk", "host_fs", "spi_miso",
                              "bist_done", "bist_fail", "scan_out"};
  wire [5:0] controls [CONTROLS] = '{{5'b0, adc_bclk}, {5'b0, adc_fs}, {5'b0, host_bclk},
                                     {5'b0, host_fs}, {5'b0, spi_miso}, {5'b0, bist_done},
                                     {5'b0, bist_fail}, scan_out};

  always #(period_ns / 2) clk = ~clk;

  // ADC data
  // Fresh pseudo-random bits after every rising bit clock edge. The
  // reference port stays at 0 (no current, no flags), so every sample
  // passes through and leaves ten frames after it came in.
  logic [22:0] lfsr = 23'h3b1f2;
  always @(posedge adc_bclk) begin
    repeat (4)
      lfsr = {lfsr[21:0], lfsr[22] ^ lfsr[17]};
    adc_sd <= lfsr[3:0];
  end

  // Samples
  // Every falling clk edge from the first one after rst_n falls is a sample.
  bit      judging = 0;
  int      samples = 0;
  realtime first_sample = 0;
  int      unknown [CONTROLS];
  realtime first_unknown [CONTROLS];
  int      host_unknown = 0;
  int      host_high = 0;
  realtime host_first_high = 0;
  realtime host_first = 0;
  realtime host_last = 0;

  always @(negedge clk) begin
    if (judging) begin
      if (samples == 0)
        first_sample = $realtime;
      samples++;
      for (int output_index = 0; output_index < CONTROLS; output_index++) begin
        if ($isunknown(controls[output_index])) begin
          if (unknown[output_index] == 0)
            first_unknown[output_index] = $realtime;
          unknown[output_index]++;
        end
      end
      if ($isunknown(host_sd)) begin
        if (host_unknown == 0)
          host_first = $realtime;
        host_unknown++;
        host_last = $realtime;
      end else if (host_sd != 4'b0000) begin
        if (host_high == 0)
          host_first_high = $realtime;
        host_high++;
      end
    end
  end

  initial begin
    automatic int failures = 0;
    automatic realtime release_time;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("frames=%d", frames));

    // Reset
    // Three cycles from the unknown start with the clock running, then rst_n
    // low for the shortest reset that the specification allows.
    repeat (3) @(posedge clk);
    #(period_ns / 4) rst_n = 1'b0;
    @(negedge clk) judging = 1;
    #(RESET_NS - period_ns / 4);
    rst_n = 1'b1;
    release_time = $realtime;
    $display("xcheck: rst_n low for %0.1f ns, released at %0.1f ns", RESET_NS, release_time);

    // Initialization and frames
    repeat (INIT_CYCLES + frames * FRAME_CYCLES) @(posedge clk);

    $display("xcheck: %0d samples from %0.1f ns to %0.1f ns", samples, first_sample, $realtime);
    for (int output_index = 0; output_index < CONTROLS; output_index++) begin
      if (unknown[output_index] > 0) begin
        failures++;
        $error("%s unknown in %0d samples, first at %0.1f ns", names[output_index],
               unknown[output_index], first_unknown[output_index]);
      end else begin
        $display("xcheck: %s known in every sample", names[output_index]);
      end
    end
    if (host_unknown > 0)
      $display("xcheck: host_sd unknown in %0d samples, from %0.1f ns to %0.1f ns",
               host_unknown, host_first, host_last);
    else
      $display("xcheck: host_sd known in every sample");
    $display("xcheck: host_sd not zero in %0d samples, first at %0.1f ns", host_high, host_first_high);
    $display("xcheck: last sample adc_fs %b host_fs %b host_sd %b scan_out %b bist_done %b",
             adc_fs, host_fs, host_sd, scan_out, bist_done);

    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
