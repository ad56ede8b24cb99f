// Frame and bit count of the serial ports, and the checks on their waveforms
`timescale 1ns/1ps

module frame_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       adc_bclk,
  input  logic       adc_fs,
  input  logic       host_bclk,
  input  logic       host_fs,
  input  logic [3:0] host_sd,
  input  logic       spi_miso,
  input  logic [5:0] scan_out,
  input  logic       bist_done,
  input  logic       bist_fail,
  output int         frame,
  output int         bit_index,
  output realtime    frame_start
);

  import bench_pkg::*;

  // The first bit period after every release of rst_n must be bit 264, so the
  // count restarts there and the frame number goes on from before the reset.
  bit released = 0;
  bit first_period = 0;
  bit sync_seen = 0;

  initial begin
    frame = -1;
    bit_index = 0;
    frame_start = 0.0;
  end

  always @(posedge rst_n) begin
    released = 1;
    first_period = 1;
  end

  always @(negedge rst_n)
    first_period = 1;

  // bit count
  always @(posedge adc_bclk) begin
    if (released && rst_n) begin
      if (first_period) begin
        first_period = 0;
        bit_index = BITS_PER_FRAME - 1;
      end else if (sync_seen) begin
        frame++;
        bit_index = 0;
        frame_start = $realtime;
      end else begin
        bit_index++;
      end
      sync_seen = 0;
    end
  end

  always @(negedge adc_bclk) begin
    if (released && rst_n) begin
      sync_seen = adc_fs;
      if (adc_fs && bit_index != BITS_PER_FRAME - 1)
        fail($sformatf("frame sync high in bit %0d of frame %0d", bit_index, frame));
      if (!adc_fs && bit_index == BITS_PER_FRAME - 1)
        fail($sformatf("frame sync low in bit 264 of frame %0d", frame));
    end
  end

  // host_sd is low in bits 192 to 264
  always @(negedge host_bclk) begin
    if (released && rst_n && bit_index >= FRAME_DONE_BIT && host_sd !== 4'b0000)
      fail($sformatf("host_sd is %b in bit %0d of frame %0d", host_sd, bit_index, frame));
  end

  // Bit clock waveform, judged from the times of its edges so that no check
  // runs in every clk cycle. Frame sync and host_sd may change only at a
  // rising edge, in the same time step.
  realtime third_edge = 0.0;
  realtime rise_time = -1.0;
  realtime fall_time = -1.0;
  bit      running = 0;
  int      unknown_reports = 0;

  function automatic bit lasts(realtime length, int count);
    return length > cycles(count - 0.01) && length < cycles(count + 0.01);
  endfunction

  // The first rise is on the third rising clk edge after rst_n rises. A
  // release in the time step of a clk edge is not judged, because the order
  // of the two is then up to the simulator.
  bit judge_first = 0;

  always @(posedge rst_n) begin
    real phase;
    running = 0;
    phase = ($realtime / period_ns) - 0.5;
    phase = phase - $floor(phase);
    judge_first = phase > 0.001 && phase < 0.999;
    repeat (3) @(posedge clk);
    third_edge = $realtime;
    #(cycles(1));
    if (rst_n && !running)
      fail("no bit clock on the third clk edge after reset release");
  end

  always @(posedge adc_bclk) begin
    if (released && rst_n) begin
      if (!running) begin
        running = 1;
        if (judge_first && $realtime != third_edge)
          fail($sformatf("first bit clock edge %0.2f cycles after the third clk edge after reset release",
                         ($realtime - third_edge) / period_ns));
      end else if (!lasts($realtime - fall_time, 12)) begin
        fail($sformatf("bit clock low for %0.2f cycles before bit %0d", ($realtime - fall_time) / period_ns,
                       bit_index));
      end
      rise_time = $realtime;
      #(1.0);
      check_sides();
    end
  end

  always @(negedge adc_bclk) begin
    if (released && rst_n && running) begin
      if (!lasts($realtime - rise_time, 13))
        fail($sformatf("bit clock high for %0.2f cycles in bit %0d", ($realtime - rise_time) / period_ns,
                       bit_index));
      fall_time = $realtime;
      #(1.0);
      check_sides();
    end
  end

  always @(adc_fs or host_sd) begin
    realtime changed;
    changed = $realtime;
    #(0.001);
    if (released && rst_n && running && changed != rise_time)
      fail($sformatf("adc_fs or host_sd changed away from a rising bit clock edge in bit %0d", bit_index));
  end

  function automatic void check_sides();
    if (host_bclk !== adc_bclk || host_fs !== adc_fs)
      fail($sformatf("host bit clock or frame sync differs from the ADC side (%b%b against %b%b)",
                     host_bclk, host_fs, adc_bclk, adc_fs));
    check_known();
  endfunction

  // no unknown output after reset (four-state simulators)
  function automatic void check_known();
    if (released && $isunknown({adc_bclk, adc_fs, host_bclk, host_fs, host_sd, spi_miso, bist_done, bist_fail})
        && unknown_reports < 5) begin
      unknown_reports++;
      fail($sformatf("unknown output: bclk %b fs %b host %b%b sd %b miso %b bist %b%b",
                     adc_bclk, adc_fs, host_bclk, host_fs, host_sd, spi_miso, bist_done, bist_fail));
    end
  endfunction

  always @(spi_miso or bist_done or bist_fail)
    check_known();

  // Every output is low while rst_n is low. The check waits a moment after
  // each change, so that outputs falling in one time step are seen together.
  int low_reports = 0;

  always @(negedge rst_n or adc_bclk or adc_fs or host_bclk or host_fs or host_sd or spi_miso or scan_out
           or bist_done or bist_fail) begin
    #(0.001);
    if (!rst_n && {adc_bclk, adc_fs, host_bclk, host_fs, host_sd, spi_miso, scan_out, bist_done, bist_fail} !== '0
        && low_reports < 5) begin
      low_reports++;
      fail($sformatf("output high with rst_n low: bclk %b fs %b host %b%b sd %b miso %b scan %b bist %b%b",
                     adc_bclk, adc_fs, host_bclk, host_fs, host_sd, spi_miso, scan_out, bist_done, bist_fail));
    end
  end

endmodule
