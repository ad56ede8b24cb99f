// Soft reset and BIST runs, included in hoylake_tb

  // After a datapath reset ends, output frames from the one after `stopped`
  // carry zeros until ten frames after the restart frame, and from there the
  // case again from its first frame, for `count` frames in all.
  task automatic expect_restart(int stopped, realtime released, int count, output int restart);
    restart = restart_frame(released, released + cycles(1100));
    u_io.start_case(restart, count);
    u_io.set_checks(stopped + 1, restart + LATENCY - 1, CHECK_ZERO);
    note($sformatf("datapath stopped in frame %0d, restarts in frame %0d", stopped, restart));
  endtask

  task automatic finish_restart(int restart, int count);
    int latency;
    wait_bit(restart + count - 1, FRAME_DONE_BIT + 1);
    u_io.check_received(0, restart + count - 1);
    check_latency(restart, latency);
  endtask

  task automatic start_case_run(output int base);
    power_on_reset(base);
    u_io.start_case(base, u_io.case_checked);
    write_case_registers(base);
  endtask

  task automatic run_softreset();
    int base;
    int stopped;
    int restart;
    realtime released;
    logic [31:0] count;

    if (!u_io.load_case({cases_folder, "/", case_name}))
      return;
    arm_watchdog(60);
    u_io.pattern_on = 1;
    start_case_run(base);

    wait_bit(base + 5, 205);
    u_spi.expect_register(REG_FRAME_COUNT, 32'd6, "after six frames");

    // soft reset at its minimum length, one write to set and one to clear
    wait_bit(base + 6, 30);
    u_spi.write(REG_CTRL, SOFT_RESET);
    stopped = frame;
    u_io.set_checks(stopped, stopped, CHECK_NONE);
    u_io.set_checks(stopped + 1, stopped + 60, CHECK_ZERO);
    u_spi.write(REG_CTRL, 32'h0);
    released = u_spi.edge_time;
    expect_restart(stopped, released, RESTART_FRAMES, restart);

    // the first transfer after it falls in the initialization
    u_spi.expect_register(REG_STATUS, 32'h0, "first transfer after a soft reset");
    u_spi.expect_register(REG_CTRL, 32'h0, "after a soft reset");
    for (int n = 0; n < u_io.case_writes; n++)
      u_spi.expect_register(u_io.reg_words[2 * n][6:0], u_io.reg_words[2 * n + 1], "kept over a soft reset");

    wait_bit(restart + 3, 205);
    u_spi.expect_register(REG_FRAME_COUNT, 32'd4, "four frames after the restart");
    finish_restart(restart, RESTART_FRAMES);
  endtask

  // bist_done, from a run started at `started`; returns when it rises
  task automatic wait_bist(realtime started, output realtime finished);
    int waited;
    waited = 0;
    while (bist_done !== 1'b1 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    finished = $realtime;
    if (bist_done !== 1'b1)
      fail("bist_done did not rise within 20,000 cycles");
    else if (finished - started < cycles(10240) || finished - started > cycles(10700))
      fail($sformatf("BIST took %0.0f cycles", (finished - started) / period_ns));
    else
      note($sformatf("BIST took %0.0f cycles", (finished - started) / period_ns));
    if (bist_fail !== 1'b0)
      fail("bist_fail is set after a run on good memories");
  endtask

  task automatic expect_bist_result(string what);
    logic [31:0] data;
    u_spi.read(REG_STATUS, data);
    if (data[BIST_BUSY] !== 1'b0 || data[BIST_DONE] !== 1'b1 || data[BIST_FAIL] !== 1'b0)
      fail($sformatf("%s: STATUS is 0x%08h", what, data));
    u_spi.expect_register(REG_BIST_RESULT, 32'h0, what);
  endtask

  task automatic pulse_bist_start();
    bist_start = 1'b1;
    wait_cycles(10);
    bist_start = 1'b0;
  endtask

  // The start lands just after frame_done, in the blanking burst, and the
  // run then ends near the middle of a frame, so the restart frame is clear.
  // After the first run the case is compared until its channels have been
  // regressed for some frames, because a covariance left at zero by the
  // BIST would show only then.
  task automatic run_bist();
    int base;
    int stopped;
    int restart;
    realtime started;
    realtime finished;

    if (!u_io.load_case({cases_folder, "/", case_name}))
      return;
    arm_watchdog(30 + ADAPTED_FRAMES + RESTART_FRAMES);
    u_io.pattern_on = 1;
    start_case_run(base);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b and bist_fail %b before any run", bist_done, bist_fail));

    // from SPI, with a second request from each side while it runs
    wait_bit(base + 6, FRAME_DONE_BIT - 16);
    u_spi.write(REG_CTRL, BIST_START);
    started = u_spi.edge_time;
    stopped = frame;
    u_io.set_checks(stopped + 1, stopped + 60, CHECK_ZERO);
    u_spi.expect_register(REG_CTRL, 32'h0, "BIST_START reads 0");
    expect_status_bit(BIST_BUSY, 1'b1, "during BIST");
    u_spi.write(REG_CTRL, BIST_START);
    pulse_bist_start();
    wait_bist(started, finished);
    expect_restart(stopped, finished, ADAPTED_FRAMES, restart);
    expect_bist_result("after BIST from SPI");
    finish_restart(restart, ADAPTED_FRAMES);

    // from the pin, with a second request from SPI
    wait_bit(frame + 1, FRAME_DONE_BIT + 4);
    pulse_bist_start();
    started = $realtime - cycles(10);
    stopped = frame;
    u_io.set_checks(stopped + 1, stopped + 60, CHECK_ZERO);
    if (bist_done !== 1'b0)
      fail("bist_done stays high after a new start");
    u_spi.write(REG_CTRL, BIST_START);
    expect_status_bit(BIST_DONE, 1'b0, "during the second BIST");
    wait_bist(started, finished);
    expect_restart(stopped, finished, RESTART_FRAMES, restart);
    expect_bist_result("after BIST from the pin");
    finish_restart(restart, RESTART_FRAMES);
  endtask
