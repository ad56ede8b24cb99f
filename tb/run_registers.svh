// Register run, included in hoylake_tb

  task automatic check_write(logic [6:0] address, logic [31:0] data, logic [31:0] expected);
    u_spi.write(address, data);
    u_spi.expect_register(address, expected, $sformatf("after writing 0x%08h", data));
  endtask

  task automatic restore_configuration();
    u_spi.write(REG_RLS_SHIFT, RLS_SHIFT_RESET);
    u_spi.write(REG_STIM_FREQ, STIM_FREQ_RESET);
    u_spi.write(REG_PLL_GAIN, PLL_GAIN_RESET);
    u_spi.write(REG_LOCK_MIN, LOCK_MIN_RESET);
    u_spi.write(REG_NOTCH_MU, NOTCH_MU_RESET);
  endtask

  task automatic expect_configuration(string what);
    u_spi.expect_register(REG_CTRL, 32'h0, what);
    u_spi.expect_register(REG_RLS_SHIFT, RLS_SHIFT_RESET, what);
    u_spi.expect_register(REG_STIM_FREQ, STIM_FREQ_RESET, what);
    u_spi.expect_register(REG_PLL_GAIN, PLL_GAIN_RESET, what);
    u_spi.expect_register(REG_LOCK_MIN, LOCK_MIN_RESET, what);
    u_spi.expect_register(REG_NOTCH_MU, NOTCH_MU_RESET, what);
  endtask

  // Pattern traffic runs throughout with no stimulation current, so nothing
  // locks and every output frame from the tenth on must carry its input,
  // until the lock test at the end lets the chip lock.
  task automatic run_registers();
    int base;
    int start;
    int after;
    logic [31:0] data;
    logic [31:0] lanes;
    logic [31:0] count;
    logic [47:0] sampled;
    logic [6:0]  unlisted [9];
    int          cut_edges [4];

    arm_watchdog(60);
    u_io.pattern_on = 1;
    power_on_reset(base);
    u_io.set_checks(base, base + LATENCY - 1, CHECK_ZERO);
    u_io.set_checks(base + LATENCY, base + 200, CHECK_THROUGH);

    // reset values, counters first so that no frame_done has passed yet
    u_spi.expect_register(REG_STATUS, 32'h0, "first transfer after reset, during the initialization");
    u_spi.expect_register(REG_FRAME_COUNT, 32'h0, "before the first frame taken in");
    u_spi.expect_register(REG_FRAME_CYCLES, 32'h0, "reset value");
    u_spi.expect_register(REG_UPDATE_CYCLES, 32'h0, "reset value");
    u_spi.expect_register(REG_ID, ID_VALUE, "reset value");
    u_spi.read(REG_CONFIG, lanes);
    if (lanes < 4 || lanes > 6)
      fail($sformatf("CONFIG is 0x%08h, not a lane count from 4 to 6", lanes));
    expect_configuration("reset value");
    u_spi.expect_register(REG_BIST_RESULT, 32'h0, "reset value");
    u_spi.expect_register(REG_STATUS, 32'h1, "after the initialization");

    // read and write
    check_write(REG_STIM_FREQ, 32'hA5A5A5A5, 32'hA5A5A5A5);
    check_write(REG_STIM_FREQ, 32'h5A5A5A5A, 32'h5A5A5A5A);
    check_write(REG_PLL_GAIN, 32'h00001F1F, 32'h00001F1F);
    check_write(REG_PLL_GAIN, 32'h00000A15, 32'h00000A15);
    check_write(REG_LOCK_MIN, 32'h00FFFFFF, 32'h00FFFFFF);
    check_write(REG_LOCK_MIN, 32'h00123456, 32'h00123456);
    check_write(REG_NOTCH_MU, 32'd15, 32'd15);
    check_write(REG_NOTCH_MU, 32'd0, 32'd0);

    // RLS_SHIFT is held to 8 to 14
    check_write(REG_RLS_SHIFT, 32'd8, 32'd8);
    check_write(REG_RLS_SHIFT, 32'd14, 32'd14);
    check_write(REG_RLS_SHIFT, 32'd11, 32'd11);
    check_write(REG_RLS_SHIFT, 32'd0, 32'd8);
    check_write(REG_RLS_SHIFT, 32'd7, 32'd8);
    check_write(REG_RLS_SHIFT, 32'd15, 32'd14);
    check_write(REG_RLS_SHIFT, 32'h00000109, 32'd14);
    check_write(REG_RLS_SHIFT, 32'h80000008, 32'd14);
    check_write(REG_RLS_SHIFT, 32'hFFFFFFFF, 32'd14);

    // bits outside the fields read 0
    check_write(REG_PLL_GAIN, 32'hFFFFFFFF, 32'h00001F1F);
    check_write(REG_LOCK_MIN, 32'hFFFFFFFF, 32'h00FFFFFF);
    check_write(REG_NOTCH_MU, 32'hFFFFFFFF, 32'h0000000F);
    check_write(REG_CTRL, 32'hFFFFFFFC, 32'h0);
    restore_configuration();

    // read-only registers ignore writes
    check_write(REG_ID, 32'h00000000, ID_VALUE);
    check_write(REG_CONFIG, 32'hFFFFFFFF, lanes);
    check_write(REG_BIST_RESULT, 32'hFFFFFFFF, 32'h0);
    check_write(REG_STATUS, 32'hFFFFFFFF, 32'h1);
    u_spi.read(REG_FRAME_COUNT, count);
    u_spi.write(REG_FRAME_COUNT, 32'h0);
    u_spi.read(REG_FRAME_COUNT, data);
    if (data < count || count == 0)
      fail($sformatf("FRAME_COUNT went from %0d to %0d across a write", count, data));

    // a write clears UPDATE_CYCLES and FRAME_CYCLES; the write and the read
    // fall between the end of one frame's channels and the next frame_done
    start = frame + 1;
    wait_bit(start, 1);
    u_spi.write(REG_FRAME_CYCLES, 32'hFFFFFFFF);
    u_spi.expect_register(REG_FRAME_CYCLES, 32'h0, "after a write");
    u_spi.write(REG_UPDATE_CYCLES, 32'hFFFFFFFF);
    u_spi.expect_register(REG_UPDATE_CYCLES, 32'h0, "after a write");
    wait_bit(start + 1, 1);
    // no channel is active, and each takes 24 cycles for y and e
    u_spi.read(REG_FRAME_CYCLES, data);
    if (data < 32 * 24)
      fail($sformatf("FRAME_CYCLES is %0d after a frame of inactive channels", data));

    // unlisted addresses read 0 and change nothing
    unlisted = '{7'h0D, 7'h0E, 7'h0F, 7'h10, 7'h22, 7'h42, 7'h44, 7'h4B, 7'h7F};
    foreach (unlisted[n])
      check_write(unlisted[n], 32'hFFFFFFFF, 32'h0);
    expect_configuration("after writes to unlisted addresses");

    // transfers cut short write nothing, and the next one is taken
    cut_edges = '{1, 8, 20, 39};
    foreach (cut_edges[n]) begin
      u_spi.transfer(u_spi.write_bits(REG_NOTCH_MU, 32'd9), cut_edges[n], 50.0, 100.0, 0, sampled);
      u_spi.expect_register(REG_NOTCH_MU, NOTCH_MU_RESET, $sformatf("after a write cut at edge %0d", cut_edges[n]));
    end
    u_spi.transfer(u_spi.read_bits(REG_ID), 30, 50.0, 100.0, 0, sampled);
    u_spi.expect_register(REG_ID, ID_VALUE, "after a read cut at edge 30");

    // bits after the 40th are ignored
    u_spi.transfer({1'b0, REG_NOTCH_MU, 32'd9, 8'hFF}, 48, 50.0, 100.0, 0, sampled);
    u_spi.expect_register(REG_NOTCH_MU, 32'd9, "after a write of 48 edges");
    u_spi.write(REG_NOTCH_MU, NOTCH_MU_RESET);

    // A configuration write acts at the next frame_done. With no current the
    // lock test passes only when LOCK_MIN is 0, so LOCKED must rise at the
    // 16th frame_done after the write, and fall at the 4th after LOCK_MIN
    // is back at its reset value. Output frames stop carrying their input
    // once the first locked frame is regressed.
    start = frame + 1;
    u_io.set_checks(start + 15 + LATENCY, base + 200, CHECK_NONE);
    wait_bit(start, 2);
    u_spi.write(REG_LOCK_MIN, 32'h0);
    for (int f = start; f <= start + 16; f++) begin
      wait_bit(f, 205);
      expect_status_bit(LOCKED, f >= start + 15, $sformatf("frame %0d after LOCK_MIN = 0", f - start));
      if (f == start + 2)
        u_spi.read(REG_FRAME_COUNT, count);
      if (f == start + 6) begin
        u_spi.read(REG_FRAME_COUNT, data);
        if (data != count + 4)
          fail($sformatf("FRAME_COUNT went from %0d to %0d in four frames", count, data));
      end
    end
    after = frame + 1;
    wait_bit(after, 2);
    u_spi.write(REG_LOCK_MIN, LOCK_MIN_RESET);
    for (int f = after; f <= after + 4; f++) begin
      wait_bit(f, 205);
      expect_status_bit(LOCKED, f < after + 3, $sformatf("frame %0d after LOCK_MIN is restored", f - after));
    end

    wait_bit(start + 14 + LATENCY, FRAME_DONE_BIT + 1);
    u_io.check_received(base, start + 14 + LATENCY);
  endtask
