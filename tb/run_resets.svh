// Reset run, included in hoylake_tb

  // rst_n low while a transfer starts: the slave must ignore all of it, and
  // take the transfer that follows at the first allowed time
  task automatic transfer_across_release(real lead_ns, int edges_before_release, string what);
    logic [47:0] sampled;
    rst_n = 1'b0;
    fork
      u_spi.transfer(u_spi.write_bits(REG_NOTCH_MU, 32'd11), 40, lead_ns, 100.0, 1, sampled);
      begin
        #(RESET_NS);
        if (edges_before_release > 0)
          wait (u_spi.edge_count >= edges_before_release);
        rst_n = 1'b1;
      end
    join
    u_spi.expect_register(REG_NOTCH_MU, NOTCH_MU_RESET, what);
  endtask

  // rst_n pulse starting `count` clk cycles after the given edge of a transfer
  task automatic reset_after_edge(int spi_edge, int count);
    wait (u_spi.busy);
    wait (u_spi.edge_count == spi_edge);
    repeat (count) @(posedge clk);
    #(cycles(0.3));
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  // A reset in any cycle of the write handshake loses the write, and the
  // next write, at the first allowed time, is taken alone.
  task automatic reset_in_write(int count);
    fork
      u_spi.write(REG_NOTCH_MU, 32'd9);
      reset_after_edge(40, count);
    join
    u_spi.write(REG_LOCK_MIN, 32'd1000 + count);
    u_spi.expect_register(REG_NOTCH_MU, NOTCH_MU_RESET, $sformatf("rst_n %0d cycles after a write", count));
    u_spi.expect_register(REG_LOCK_MIN, 32'd1000 + count, $sformatf("write after rst_n in cycle %0d", count));
  endtask

  // the same for the read request, which crosses at edge 8
  task automatic reset_in_read(int count);
    logic [47:0] sampled;
    u_spi.write(REG_STIM_FREQ, 32'h00C0FFEE);
    fork
      u_spi.transfer(u_spi.read_bits(REG_STIM_FREQ), 48, 50.0, 100.0, 0, sampled);
      reset_after_edge(8, count);
    join
    u_spi.expect_register(REG_STIM_FREQ, STIM_FREQ_RESET, $sformatf("rst_n %0d cycles into a read", count));
    check_write(REG_STIM_FREQ, 32'd5000 + count, 32'd5000 + count);
  endtask

  // spi_cs_n rising as spi_sclk falls after the 40th edge, or in any cycle
  // after that, keeps the write
  task automatic cs_after_write(int count);
    logic [47:0] sampled;
    u_spi.transfer(u_spi.write_bits(REG_NOTCH_MU, count + 1), 40, 50.0, 50.0 + count * period_ns, 0, sampled);
    u_spi.expect_register(REG_NOTCH_MU, count + 1, $sformatf("spi_cs_n high %0d cycles after spi_sclk fell", count));
  endtask

  task automatic run_resets();
    int base;
    int latency;
    logic [47:0] sampled;

    if (!u_io.load_case({cases_folder, "/", case_name}))
      return;
    arm_watchdog(100);
    u_io.pattern_on = 1;

    // power-up reset at its minimum length
    power_on_reset(base);
    u_io.start_case(base, 12);
    write_case_registers(base);

    // rst_n alone in mid-traffic, then the case again from its first frame
    wait_bit(base + 6, 100);
    reset_pulse(RESET_NS, base);
    u_io.start_case(base, 12);
    write_case_registers(base);
    wait_bit(base + 11, FRAME_DONE_BIT + 1);
    u_io.check_received(0, base + 11);
    u_io.stop_stimulus(frame + 1);

    // transfers that began before rst_n rose
    transfer_across_release(50.0, 10, "write across the release of rst_n");
    transfer_across_release(50.0, 39, "write released before its last edge");
    transfer_across_release(200.0, 0, "write whose edges all follow the release");
    rst_n = 1'b0;
    u_spi.transfer(u_spi.write_bits(REG_NOTCH_MU, 32'd12), 40, 50.0, 100.0, 1, sampled);
    rst_n = 1'b1;
    u_spi.expect_register(REG_NOTCH_MU, NOTCH_MU_RESET, "write inside a long reset");

    // rst_n in each clk cycle of the crossings to the core clock
    for (int count = 0; count < 8; count++)
      reset_in_write(count);
    for (int count = 0; count < 8; count++)
      reset_in_read(count);

    // spi_cs_n high alone for its minimum time, then a transfer at once
    u_spi.transfer(u_spi.write_bits(REG_NOTCH_MU, 32'd13), 20, 50.0, 100.0, 0, sampled);
    u_spi.expect_register(REG_NOTCH_MU, NOTCH_MU_RESET, "after spi_cs_n rose at edge 20");
    for (int count = 0; count < 7; count++)
      cs_after_write(count);

    // All resets together at their minimum length in mid-traffic: the soft
    // reset is set, and rst_n falls as spi_cs_n rises in the middle of a write.
    u_spi.write(REG_CTRL, SOFT_RESET);
    u_io.expect_quiet(u_spi.edge_time + cycles(WRITE_CYCLES), start_of(frame + 1));
    fork
      u_spi.transfer(u_spi.write_bits(REG_NOTCH_MU, 32'd13), 20, 50.0, 50.0, 0, sampled);
      begin
        wait (u_spi.busy);
        wait (u_spi.edge_count == 20);
        #(50.0);
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        base = frame + 2;
      end
    join
    u_io.start_case(base, RESTART_FRAMES);
    write_case_registers(base);
    u_spi.expect_register(REG_CTRL, 32'h0, "after all resets together");
    if (u_io.case_writes == 0)
      u_spi.expect_register(REG_NOTCH_MU, NOTCH_MU_RESET, "after all resets together");
    wait_bit(base + RESTART_FRAMES - 1, FRAME_DONE_BIT + 1);
    u_io.check_received(0, base + RESTART_FRAMES - 1);
    check_latency(base, latency);
  endtask
