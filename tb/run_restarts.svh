// Soft reset and BIST runs, included in hoylake_tb

  // After a datapath reset, output frames from the one after `stopped` carry
  // zeros until ten frames after the restart frame, which is the first frame
  // that starts after the initialization. It ends between `earliest` and
  // `latest`. From the restart frame on, the case runs again from its first
  // frame, for `count` frames.
  task automatic expect_restart(int stopped, realtime earliest, realtime latest, int count, output int restart);
    restart = restart_frame(earliest, latest);
    u_io.start_case(restart, count);
    u_io.set_checks(stopped + 1, restart + LATENCY - 1, CHECK_ZERO);
    note($sformatf("datapath stopped in frame %0d, restarts in frame %0d", stopped, restart));
  endtask

  // The datapath is released on the clk edge after the clearing write takes
  // effect, which is within six cycles of its 40th edge at `landed`.
  task automatic expect_soft_restart(int stopped, realtime landed, int count, output int restart);
    expect_restart(stopped, landed + cycles(INIT_CYCLES + 1), landed + cycles(INIT_CYCLES + WRITE_CYCLES + 1), count,
                   restart);
  endtask

  // From a datapath stop at `effect`, in frame `stopped`, host_sd is zero for
  // the rest of the frame and the frames after it are zero. A frame whose
  // data bits were all sent before the stop is judged whole.
  task automatic expect_stop(int stopped, realtime effect);
    if (effect < frame_done_of(stopped))
      u_io.set_checks(stopped, stopped, CHECK_NONE);
    u_io.set_checks(stopped + 1, stopped + 60, CHECK_ZERO);
    u_io.expect_quiet(effect, start_of(stopped + 1));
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

  // The run replays the blanking case by default, whose gaps close in its
  // first 32 frames. Both soft resets land in the blanking burst, two cycles
  // apart, so the restarts also show whether the blanking unit starts clean
  // from a reset in the middle of its burst.
  task automatic run_softreset();
    int base;
    int stopped;
    int restart;
    realtime landed;
    logic [31:0] data;

    if (!$test$plusargs("case="))
      case_name = "blanking";
    if (!u_io.load_case({cases_folder, "/", case_name}))
      return;
    arm_watchdog(90);
    u_io.pattern_on = 1;
    start_case_run(base);

    // FRAME_COUNT steps at frame_done
    read_sampled_at(frame_done_of(base + 4) - cycles(10) - 800.0, REG_FRAME_COUNT, data);
    if (data !== 32'd4)
      fail($sformatf("FRAME_COUNT is %0d just before frame_done of the fifth frame", data));
    read_sampled_at(frame_done_of(base + 5) + cycles(10), REG_FRAME_COUNT, data);
    if (data !== 32'd6)
      fail($sformatf("FRAME_COUNT is %0d just after frame_done of the sixth frame", data));

    // Soft reset set in the blanking burst, 40 cycles after frame_done, and
    // cleared 600 cycles before the next frame starts. That frame starts
    // inside the initialization and is ignored, and the one after is taken.
    stopped = base + 6;
    landed = frame_done_of(stopped) + cycles(40);
    write_landing(landed, REG_CTRL, SOFT_RESET);
    expect_stop(stopped, landed + cycles(WRITE_CYCLES));
    u_spi.expect_register(REG_STATUS, 32'h0, "during a soft reset");
    landed = start_of(stopped + 1) - cycles(600);
    write_landing(landed, REG_CTRL, 32'h0);
    expect_soft_restart(stopped, landed, RESTART_FRAMES, restart);

    // the registers keep their values, and INIT_DONE stays 0 until the end
    u_spi.expect_register(REG_CTRL, 32'h0, "after a soft reset");
    read_sampled_at(landed + cycles(INIT_CYCLES - 20) - 800.0, REG_STATUS, data);
    if (data !== 32'h0)
      fail($sformatf("STATUS is 0x%08h 20 cycles before the initialization ends", data));
    for (int n = 0; n < u_io.case_writes; n++)
      u_spi.expect_register(u_io.reg_words[2 * n][6:0], u_io.reg_words[2 * n + 1], "kept over a soft reset");

    wait_bit(restart + 3, 205);
    u_spi.expect_register(REG_FRAME_COUNT, 32'd4, "four frames after the restart");
    finish_restart(restart, RESTART_FRAMES);

    // Soft reset set in the blanking burst a channel later than the first,
    // and cleared so that the second frame after it starts 3 cycles after the
    // initialization has ended at the latest. That frame is taken.
    stopped = frame + 1;
    landed = frame_done_of(stopped) + cycles(42);
    write_landing(landed, REG_CTRL, SOFT_RESET);
    expect_stop(stopped, landed + cycles(WRITE_CYCLES));
    u_spi.expect_register(REG_STATUS, 32'h0, "during a soft reset");
    landed = start_of(stopped + 2) - cycles(INIT_CYCLES + WRITE_CYCLES + 4);
    write_landing(landed, REG_CTRL, 32'h0);
    expect_soft_restart(stopped, landed, RESTART_FRAMES, restart);
    read_sampled_at(landed + cycles(INIT_CYCLES + WRITE_CYCLES + 20), REG_STATUS, data);
    if (data !== 32'h1)
      fail($sformatf("STATUS is 0x%08h 20 cycles after the initialization has ended", data));
    finish_restart(restart, RESTART_FRAMES);
  endtask

  // Waits for bist_done to rise; the run's watchdog covers a BIST that never
  // ends. `started` is when the request reached the chip's pins, and the
  // start may take up to six cycles more to take effect.
  task automatic wait_bist(realtime started, output realtime finished);
    real length;
    wait (bist_done === 1'b1);
    finished = $realtime;
    length = (finished - started) / period_ns;
    if (length < BIST_MIN || length > BIST_MAX + WRITE_CYCLES)
      fail($sformatf("BIST took %0.1f cycles", length));
    else
      note($sformatf("BIST took %0.1f cycles", length));
    if (bist_fail !== 1'b0)
      fail("bist_fail is set after a run on good memories");
  endtask

  // The datapath is released on the clk edge after bist_done rises.
  task automatic expect_bist_restart(int stopped, realtime finished, int count, output int restart);
    expect_restart(stopped, finished + cycles(INIT_CYCLES + 0.5), finished + cycles(INIT_CYCLES + 1.5), count,
                   restart);
  endtask

  task automatic expect_bist_result(string what);
    u_spi.expect_register(REG_STATUS, 32'h8, what);
    u_spi.expect_register(REG_BIST_RESULT, 32'h0, what);
  endtask

  // bist_start high for three clk cycles, the least that the synchronizer
  // is sure to see, starting well away from a clk edge
  task automatic pulse_bist_start(output realtime rise);
    @(posedge clk);
    #(cycles(0.3));
    bist_start = 1'b1;
    rise = $realtime;
    #(cycles(3));
    bist_start = 1'b0;
  endtask

  // The first start lands just after frame_done, in the blanking burst, and
  // the case is then compared until its channels have been regressed for
  // some frames, because a covariance left at zero by the BIST would show
  // only then. The second start, from the pin, lands in the middle of a slot
  // while the chip is locked.
  task automatic run_bist();
    int base;
    int stopped;
    int restart;
    realtime started;
    realtime finished;
    realtime ignored;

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
    expect_stop(stopped, started + cycles(WRITE_CYCLES));
    u_spi.expect_register(REG_CTRL, 32'h0, "BIST_START reads 0");
    u_spi.expect_register(REG_STATUS, 32'h4, "during BIST");
    u_spi.write(REG_CTRL, BIST_START);
    pulse_bist_start(ignored);
    wait_bist(started, finished);
    expect_bist_restart(stopped, finished, ADAPTED_FRAMES, restart);
    expect_bist_result("after BIST from SPI");
    finish_restart(restart, ADAPTED_FRAMES);

    // from the pin, with a second request from SPI
    stopped = frame + 1;
    wait_bit(frame, 205);
    u_spi.expect_register(REG_STATUS, 32'hB, "before the second BIST");
    wait_until(start_of(stopped) + cycles(100 * CYCLES_PER_BIT + 5));
    pulse_bist_start(started);
    expect_stop(stopped, started + cycles(WRITE_CYCLES));
    wait_until(started + cycles(WRITE_CYCLES));
    if (bist_done !== 1'b0)
      fail("bist_done stays high after a new start");
    u_spi.write(REG_CTRL, BIST_START);
    u_spi.expect_register(REG_STATUS, 32'h4, "during the second BIST");
    wait_bist(started, finished);
    expect_bist_restart(stopped, finished, RESTART_FRAMES, restart);
    expect_bist_result("after BIST from the pin");
    finish_restart(restart, RESTART_FRAMES);
  endtask
