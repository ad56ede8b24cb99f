// Memory BIST on the final netlist, with a stuck data bit on one SRAM
`timescale 1ns/1ps

module bist_tb;

  import bench_pkg::*;

  localparam real RESET_NS = 100.0;
  localparam int  SRAM_COUNT = 11;

  // pins
  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [5:0] scan_in = 6'b000000;
  logic       bist_start = 1'b0;
  logic [3:0] adc_sd = 4'b0000;
  logic       ref_sd = 1'b0;
  wire        spi_sclk;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        adc_bclk;
  wire        adc_fs;
  wire        host_bclk;
  wire        host_fs;
  wire [3:0]  host_sd;
  wire [5:0]  scan_out;
  wire        bist_done;
  wire        bist_fail;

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

  string test = "good";

  // Stuck data bit
  // The force replaces a macro's read port with the model's own read
  // register with one bit held, so the bit is picked at run time and the
  // array itself stays as the model keeps it.
  int          fault_sram = -1;
  int          fault_bit = 0;
  int          fault_value = 0;
  logic [31:0] fault_mask = '0;
  logic [31:0] fault_ones = '0;

  task automatic inject_fault();
    if (fault_sram < 0)
      return;
    if (fault_sram >= SRAM_COUNT || fault_bit < 0 || fault_bit > 31) begin
      fail($sformatf("no SRAM %0d or no bit %0d to hold", fault_sram, fault_bit));
      return;
    end
    fault_mask = 32'd1 << fault_bit;
    fault_ones = fault_value != 0 ? fault_mask : '0;
    note($sformatf("SRAM %0d read data bit %0d stuck at %0d", fault_sram, fault_bit, fault_value != 0));
    case (fault_sram)
      0: force dut.\u_core.u_rls.u_cov.g_bank[0].u_bank.u_macro .A_DOUT =
           dut.\u_core.u_rls.u_cov.g_bank[0].u_bank.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_a_r & ~fault_mask | fault_ones;
      1: force dut.\u_core.u_rls.u_cov.g_bank[1].u_bank.u_macro .A_DOUT =
           dut.\u_core.u_rls.u_cov.g_bank[1].u_bank.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_a_r & ~fault_mask | fault_ones;
      2: force dut.\u_core.u_rls.u_cov.g_bank[2].u_bank.u_macro .A_DOUT =
           dut.\u_core.u_rls.u_cov.g_bank[2].u_bank.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_a_r & ~fault_mask | fault_ones;
      3: force dut.\u_core.u_rls.u_cov.g_bank[3].u_bank.u_macro .A_DOUT =
           dut.\u_core.u_rls.u_cov.g_bank[3].u_bank.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_a_r & ~fault_mask | fault_ones;
      4: force dut.\u_core.u_rls.u_cov.g_bank[4].u_bank.u_macro .A_DOUT =
           dut.\u_core.u_rls.u_cov.g_bank[4].u_bank.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_a_r & ~fault_mask | fault_ones;
      5: force dut.\u_core.u_rls.u_cov.g_bank[5].u_bank.u_macro .A_DOUT =
           dut.\u_core.u_rls.u_cov.g_bank[5].u_bank.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_a_r & ~fault_mask | fault_ones;
      6: force dut.\u_core.u_rls.u_cov.g_bank[6].u_bank.u_macro .A_DOUT =
           dut.\u_core.u_rls.u_cov.g_bank[6].u_bank.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_a_r & ~fault_mask | fault_ones;
      7: force dut.\u_core.u_rls.u_cov.g_bank[7].u_bank.u_macro .A_DOUT =
           dut.\u_core.u_rls.u_cov.g_bank[7].u_bank.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_a_r & ~fault_mask | fault_ones;
      8: force dut.\u_core.u_front.u_blank.u_ram.u_macro .A_DOUT =
           dut.\u_core.u_front.u_blank.u_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r & ~fault_mask | fault_ones;
      9: force dut.\u_core.u_rls.u_ctrl.u_ram.u_macro .A_DOUT =
           dut.\u_core.u_rls.u_ctrl.u_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r & ~fault_mask | fault_ones;
      10: force dut.\u_core.u_front.u_refgen.u_ram.u_macro .A_DOUT =
            dut.\u_core.u_front.u_refgen.u_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r & ~fault_mask | fault_ones;
    endcase
  endtask

  // Cycle count
  longint cycle = 0;

  always @(posedge clk)
    cycle++;

  task automatic power_on_reset();
    #(cycles(3.3));
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  // bist_fail is watched for the whole run, so a rise that falls again before
  // bist_done is seen too.
  bit fail_expected = 0;
  bit fail_seen = 0;

  always @(posedge bist_fail) begin
    fail_seen = 1;
    if (!fail_expected)
      fail("bist_fail rose in a run that expects no fault");
  end

  // Waits for bist_done with a watchdog and returns the clk edges from the
  // request to its rise.
  task automatic wait_bist(longint requested, string how, output longint length);
    while (bist_done !== 1'b1 && cycle - requested < 2 * BIST_MAX)
      @(posedge clk or posedge bist_done);
    length = cycle - requested;
    if (bist_done !== 1'b1) begin
      fail($sformatf("watchdog: bist_done is %b %0d cycles after the start from %s", bist_done, length, how));
      finish_run();
    end
    $display("FIGURE bist_cycles_%s %0d", how, length);
    if (length < BIST_MIN || length > BIST_MAX + WRITE_CYCLES)
      fail($sformatf("BIST from %s took %0d cycles, expected %0d to %0d", how, length, BIST_MIN,
                     BIST_MAX + WRITE_CYCLES));
  endtask

  // Result at the pins and over SPI
  task automatic check_result(string how);
    logic [31:0] status;
    logic [31:0] result;
    logic [10:0] expected;

    expected = fault_sram >= 0 && fail_expected ? 11'd1 << fault_sram : 11'd0;
    @(posedge clk);
    if (bist_fail !== (expected != 0))
      fail($sformatf("bist_fail is %b after the run from %s", bist_fail, how));
    if (fail_expected && !fail_seen)
      fail($sformatf("bist_fail never rose in the run from %s", how));
    u_spi.read(REG_STATUS, status);
    if (status[BIST_BUSY] !== 1'b0 || status[BIST_DONE] !== 1'b1 || status[BIST_FAIL] !== (expected != 0))
      fail($sformatf("STATUS is 0x%08h after the run from %s", status, how));
    u_spi.read(REG_BIST_RESULT, result);
    $display("BIST_RESULT 0x%03h after the run from %s", result, how);
    if (result !== {21'd0, expected})
      fail($sformatf("BIST_RESULT is 0x%08h after the run from %s, expected 0x%08h", result, how, expected));
  endtask

  // three clk cycles, away from a clk edge
  task automatic run_from_pin(output longint length);
    @(posedge clk);
    #(cycles(0.3));
    bist_start = 1'b1;
    fork
      begin
        #(cycles(3));
        bist_start = 1'b0;
      end
    join_none
    wait_bist(cycle, "pin", length);
    check_result("pin");
  endtask

  // The run is counted from the write's 40th edge, and has begun well before
  // spi_cs_n rises.
  longint edge40_cycle = 0;

  always @(u_spi.edge_count)
    if (u_spi.edge_count == 40)
      edge40_cycle = cycle;

  task automatic run_from_spi(output longint length);
    longint landed;
    logic [31:0] status;

    u_spi.write(REG_CTRL, BIST_START);
    landed = edge40_cycle;
    if (bist_done !== 1'b0)
      fail("bist_done did not fall at a start from CTRL.BIST_START");
    u_spi.read(REG_STATUS, status);
    if (status[BIST_BUSY] !== 1'b1)
      fail($sformatf("STATUS is 0x%08h during a run started from SPI", status));
    wait_bist(landed, "spi", length);
    check_result("spi");
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("test %s failed", test);
    end
    $finish;
  endtask

  initial begin
    longint length;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("fault_sram=%d", fault_sram));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    $display("test %s, clk period %0.3f ns", test, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    inject_fault();
    power_on_reset();
    @(posedge clk);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b and bist_fail %b after reset", bist_done, bist_fail));
    u_spi.expect_register(REG_ID, ID_VALUE, "first transfer after reset");
    u_spi.expect_register(REG_BIST_RESULT, 32'h0, "after reset");

    if (test == "good") begin
      run_from_pin(length);
      run_from_spi(length);
    end else if (test == "fault" && fault_sram >= 0) begin
      fail_expected = 1;
      run_from_pin(length);
    end else begin
      fail($sformatf("no test %s with SRAM %0d", test, fault_sram));
    end
    finish_run();
  end

endmodule
