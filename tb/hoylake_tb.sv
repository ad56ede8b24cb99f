// Hoylake-ARF chip testbench, driven and judged at the pins
`timescale 1ns/1ps

module hoylake_tb;

  import bench_pkg::*;

  localparam real RESET_NS = 100.0;
  // Output frames compared after a restart: enough to measure the latency
  // over the first 16, and for the workload case to be regressed from output
  // frame 51 on.
  localparam int  RESTART_FRAMES = 32;
  localparam int  ADAPTED_FRAMES = 60;

  // pins
  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [5:0] scan_in = 6'b000000;
  logic       bist_start = 1'b0;
  wire        spi_sclk;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        adc_bclk;
  wire        adc_fs;
  wire [3:0]  adc_sd;
  wire        ref_sd;
  wire        host_bclk;
  wire        host_fs;
  wire [3:0]  host_sd;
  wire [5:0]  scan_out;
  wire        bist_done;
  wire        bist_fail;

  int      frame;
  int      bit_index;
  realtime frame_start;

  hoylake_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .adc_bclk   (adc_bclk),
    .adc_fs     (adc_fs),
    .adc_sd     (adc_sd),
    .ref_sd     (ref_sd),
    .host_bclk  (host_bclk),
    .host_fs    (host_fs),
    .host_sd    (host_sd),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  spi_master u_spi (
    .rst_n (rst_n),
    .sclk  (spi_sclk),
    .cs_n  (spi_cs_n),
    .mosi  (spi_mosi),
    .miso  (spi_miso)
  );

  frame_monitor u_monitor (
    .clk         (clk),
    .rst_n       (rst_n),
    .adc_bclk    (adc_bclk),
    .adc_fs      (adc_fs),
    .host_bclk   (host_bclk),
    .host_fs     (host_fs),
    .host_sd     (host_sd),
    .spi_miso    (spi_miso),
    .scan_out    (scan_out),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .frame       (frame),
    .bit_index   (bit_index),
    .frame_start (frame_start)
  );

  frame_io u_io (
    .rst_n     (rst_n),
    .adc_bclk  (adc_bclk),
    .host_bclk (host_bclk),
    .host_sd   (host_sd),
    .frame     (frame),
    .bit_index (bit_index),
    .adc_sd    (adc_sd),
    .ref_sd    (ref_sd)
  );

  string test = "workload";
  string cases_folder = "tests/cases";
  string case_name = "workload";

  // Timing helpers

  // returns a little after the start of bit b of frame f
  task automatic wait_bit(int f, int b);
    while (frame < f || (frame == f && bit_index < b)) begin
      @(posedge adc_bclk);
      #(1.0);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Start time of frame f, counted on from the frame under way.
  function automatic realtime start_of(int f);
    return frame_start + (f - frame) * cycles(CYCLES_PER_FRAME);
  endfunction

  function automatic realtime frame_done_of(int f);
    return start_of(f) + cycles(FRAME_DONE_CYCLE);
  endfunction

  task automatic wait_until(realtime moment);
    if (moment < $realtime)
      fail($sformatf("the run was to act at %0.1f ns and got there late", moment));
    else
      #(moment - $realtime);
  endtask

  // Transfers placed in time. The edge e of a transfer comes 50 + 100 (e - 1)
  // ns after spi_cs_n falls, and the master waits 1 ps before it lowers
  // spi_cs_n.
  task automatic check_placed(realtime cs_fall);
    if (u_spi.cs_fall_time < cs_fall - 0.01 || u_spi.cs_fall_time > cs_fall + 0.01)
      fail($sformatf("a transfer meant to start at %0.1f ns started at %0.1f ns", cs_fall, u_spi.cs_fall_time));
  endtask

  // write whose 40th edge comes at `landing`
  task automatic write_landing(realtime landing, logic [6:0] address, logic [31:0] data);
    wait_until(landing - 3950.001);
    u_spi.write(address, data);
    check_placed(landing - 3950.0);
  endtask

  // read that samples the register between edges 8 and 16, from `window` on
  task automatic read_sampled_at(realtime window, logic [6:0] address, output logic [31:0] data);
    wait_until(window - 750.001);
    u_spi.read(address, data);
    check_placed(window - 750.0);
  endtask

  // The first frame that starts after the initialization, which ends between
  // `earliest` and `latest`. Both must fall in one frame, or the frame that
  // the chip restarts on cannot be known from the pins.
  function automatic int restart_frame(realtime earliest, realtime latest);
    int f;
    f = frame + 1;
    while (start_of(f) <= earliest)
      f++;
    if (start_of(f) <= latest)
      fail($sformatf("frame %0d starts inside the window in which the initialization ends", f));
    return f;
  endfunction

  // Resets

  // Expectations from before a reset no longer hold, including the frame
  // that it cuts short. The first whole frame after rst_n starts 25 cycles
  // after the release, before the initialization ends, so the chip takes in
  // the one after it.
  task automatic reset_pulse(real length_ns, output int base);
    u_io.set_checks(frame, frame + u_io.MAX_FRAMES, CHECK_NONE);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    base = frame + 2;
  endtask

  // A short time with rst_n high first, so that gate-level runs start from
  // their random state with a running clock.
  task automatic power_on_reset(output int base);
    #(cycles(3.3));
    reset_pulse(RESET_NS, base);
  endtask

  // Register writes of the case, or a read of ID when it has none, start at
  // the first time allowed after rst_n. The configuration is copied at the
  // first frame's frame_done, so they must land before it.
  task automatic write_case_registers(int base);
    if (u_io.case_writes == 0)
      u_spi.expect_register(REG_ID, ID_VALUE, "first transfer after reset");
    for (int n = 0; n < u_io.case_writes; n++)
      u_spi.write(u_io.reg_words[2 * n][6:0], u_io.reg_words[2 * n + 1]);
    if (frame > base || (frame == base && bit_index >= FRAME_DONE_BIT - 2))
      fail("the case's register writes end after frame_done of its first frame");
    for (int n = 0; n < u_io.case_writes; n++)
      u_spi.expect_register(u_io.reg_words[2 * n][6:0], u_io.reg_words[2 * n + 1], "case register");
  endtask

  task automatic expect_status_bit(int position, logic value, string what);
    logic [31:0] data;
    u_spi.read(REG_STATUS, data);
    if (data[position] !== value || data[31:6] != 0)
      fail($sformatf("%s: STATUS is 0x%08h, bit %0d should be %b", what, data, position, value));
  endtask

  // Latency from the pins: for each channel the lag at which the input of the
  // first 16 frames taken in comes out again.
  task automatic check_latency(int base, output int latency);
    int lag;
    latency = 0;
    for (int c = 0; c < channel_count; c++) begin
      lag = u_io.measure_lag(c, base, base + 15);
      if (lag != LATENCY)
        fail($sformatf("channel %0d leaves %0d frames after its input (negative: not found or not unique)",
                       c, lag));
      if (lag > latency)
        latency = lag;
    end
  endtask

  // Runs

  task automatic run_case(string name);
    int base;
    int last;
    int latency;
    logic [31:0] data;
    logic [31:0] lanes;
    logic [31:0] update_cycles;
    logic [31:0] frame_cycles;

    if (!u_io.load_case({cases_folder, "/", name}))
      return;
    arm_watchdog(u_io.case_frames + 20);
    if (u_io.case_checked < 32)
      fail("the case is too short to measure the latency");
    if (name == "blanking")
      check_blanking_case();

    power_on_reset(base);
    u_io.start_case(base, u_io.case_checked);
    write_case_registers(base);
    last = base + u_io.case_checked - 1;

    if (name == "stimstop" || name == "stimstop1hz")
      follow_lock(base, last);
    wait_bit(last, FRAME_DONE_BIT + 1);
    u_io.check_received(base, last);
    check_latency(base, latency);

    u_spi.read(REG_STATUS, data);
    if (data[OVERRUN] !== 1'b0)
      fail($sformatf("OVERRUN is set after the case (STATUS 0x%08h)", data));

    if (name == "workload") begin
      u_spi.read(REG_CONFIG, lanes);
      u_spi.read(REG_UPDATE_CYCLES, update_cycles);
      u_spi.read(REG_FRAME_CYCLES, frame_cycles);
      if (update_cycles == 0)
        fail("UPDATE_CYCLES is 0, so no full channel update was measured");

      // Most of the case's later frames update all 32 channels, which run
      // back to back, so the longest frame holds 32 full updates.
      if (frame_cycles < 32 * update_cycles)
        fail($sformatf("FRAME_CYCLES %0d is below 32 full updates of %0d cycles", frame_cycles, update_cycles));
      $display("FIGURE update_cycles %0d", update_cycles);
      $display("FIGURE lanes %0d", lanes[3:0]);
      $display("FIGURE frame_cycles %0d", frame_cycles);
      $display("FIGURE latency_frames %0d", latency);
    end
  endtask

  // The blanking case must hold what its run claims to cover.
  task automatic check_blanking_case();
    int run;
    bit gap8 = 0;
    bit gap9 = 0;
    bit start_gap = 0;
    bit high_code = 0;
    bit low_code = 0;
    bit flagged = 0;
    logic [23:0] word;
    bit bad;
    for (int c = 0; c < channel_count; c++) begin
      run = 0;
      for (int f = 0; f < u_io.case_frames; f++) begin
        word = u_io.stim_words[f * 40 + c];
        bad = word == 24'h7FFFFF || word == 24'h800000 || u_io.stim_words[f * 40 + 33][0];
        high_code |= word == 24'h7FFFFF;
        low_code |= word == 24'h800000;
        flagged |= u_io.stim_words[f * 40 + 33][0];
        if (bad) begin
          run++;
          if (f == 0)
            start_gap = 1;
        end else begin
          gap8 |= run == 8;
          gap9 |= run == 9;
          run = 0;
        end
      end
    end
    if (!(gap8 && gap9 && start_gap && high_code && low_code && flagged))
      fail($sformatf("blanking case lacks a part: gap of 8 %b, of 9 %b, at start-up %b, codes %b%b, flag %b",
                     gap8, gap9, start_gap, high_code, low_code, flagged));
  endtask

  // Reads LOCKED late in every frame. While it reads 0, the nine frames up to
  // this one are not regressed, so their good samples must come out
  // unchanged. The stop of the stimulation must also be seen.
  task automatic follow_lock(int base, int last);
    logic [31:0] data;
    bit locked_before = 0;
    bit unlocked_after = 0;
    int next = base;
    for (int f = base; f + LATENCY <= last; f++) begin
      wait_bit(f, 205);
      u_spi.read(REG_STATUS, data);
      if (data[LOCKED] === 1'b1) begin
        locked_before = 1;
        next = f + 1;
      end else begin
        if (locked_before)
          unlocked_after = 1;
        if (next < f - 8)
          next = f - 8;
        for (int n = next; n <= f; n++)
          check_unchanged(n);
        next = f + 1;
      end
    end
    if (!(locked_before && unlocked_after))
      fail($sformatf("LOCKED never rose and fell in this case (rose %b, fell %b)", locked_before, unlocked_after));
  endtask

  // compares once the output frame is in
  task automatic check_unchanged(int n);
    fork
      begin
        wait_bit(n + LATENCY, FRAME_DONE_BIT);
        for (int c = 0; c < channel_count; c++)
          if (u_io.good_sample(n, c) && u_io.seen[(n + LATENCY) * 32 + c] !== u_io.sent[n * 40 + c])
            fail($sformatf("frame %0d channel %0d was not regressed yet changed (%06h to %06h)", n, c,
                           u_io.sent[n * 40 + c], u_io.seen[(n + LATENCY) * 32 + c]));
      end
    join_none
  endtask

  `include "run_registers.svh"
  `include "run_resets.svh"
  `include "run_restarts.svh"

  // Watchdog and end of run

  task automatic arm_watchdog(int frames);
    fork
      begin
        #(frames * cycles(CYCLES_PER_FRAME));
        fail($sformatf("watchdog: the run did not end within %0d frames", frames));
        finish_run();
      end
    join_none
  endtask

  task automatic finish_run();
    if (errors == 0 && u_io.bad_frames == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d output frames wrong", errors, u_io.bad_frames);
      $error("test %s failed", test);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("case=%s", case_name));
    $display("test %s, clk period %0.3f ns", test, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    case (test)
      "registers": run_registers();
      "resets":    run_resets();
      "softreset": run_softreset();
      "bist":      run_bist();
      default:     run_case(test);
    endcase
    finish_run();
  end

endmodule
