// Hoylake-ARF chip: hoylake_core inside its 56-pad ring

module hoylake_chip #(
  parameter LANES = 4
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       adc_bclk,
  output wire       adc_fs,
  input  wire [3:0] adc_sd,
  input  wire       ref_sd,
  output wire       host_bclk,
  output wire       host_fs,
  output wire [3:0] host_sd,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [5:0] scan_in,
  output wire [5:0] scan_out,
  input  wire       bist_start,
  output wire       bist_done,
  output wire       bist_fail
);

  // core side of the pads
  wire       core_clk;
  wire       core_rst_n;
  wire       core_spi_sclk;
  wire       core_spi_cs_n;
  wire       core_spi_mosi;
  wire       core_spi_miso;
  wire       core_adc_bclk;
  wire       core_adc_fs;
  wire [3:0] core_adc_sd;
  wire       core_ref_sd;
  wire       core_host_bclk;
  wire       core_host_fs;
  wire [3:0] core_host_sd;
  wire       core_test_mode;
  wire       core_scan_en;
  wire [5:0] core_scan_in;
  wire [5:0] core_scan_out;
  wire       core_bist_start;
  wire       core_bist_done;
  wire       core_bist_fail;

  hoylake_core #(
    .LANES (LANES)
  ) u_core (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .spi_sclk   (core_spi_sclk),
    .spi_cs_n   (core_spi_cs_n),
    .spi_mosi   (core_spi_mosi),
    .adc_sd     (core_adc_sd),
    .ref_sd     (core_ref_sd),
    .test_mode  (core_test_mode),
    .scan_en    (core_scan_en),
    .scan_in    (core_scan_in),
    .bist_start (core_bist_start),
    .spi_miso   (core_spi_miso),
    .adc_bclk   (core_adc_bclk),
    .adc_fs     (core_adc_fs),
    .host_bclk  (core_host_bclk),
    .host_fs    (core_host_fs),
    .host_sd    (core_host_sd),
    .scan_out   (core_scan_out),
    .bist_done  (core_bist_done),
    .bist_fail  (core_bist_fail)
  );

  // Every pad is kept. Supply pads have no signal pins, and a scan port that the
  // RTL does not read yet must still get its pad for the stitching step.

  // input pads
  (* keep *) sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  (* keep *) sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  (* keep *) sg13g2_IOPadIn u_pad_adc_sd0 (.pad(adc_sd[0]), .p2c(core_adc_sd[0]));
  (* keep *) sg13g2_IOPadIn u_pad_adc_sd1 (.pad(adc_sd[1]), .p2c(core_adc_sd[1]));
  (* keep *) sg13g2_IOPadIn u_pad_adc_sd2 (.pad(adc_sd[2]), .p2c(core_adc_sd[2]));
  (* keep *) sg13g2_IOPadIn u_pad_adc_sd3 (.pad(adc_sd[3]), .p2c(core_adc_sd[3]));
  (* keep *) sg13g2_IOPadIn u_pad_ref_sd (.pad(ref_sd), .p2c(core_ref_sd));
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in2 (.pad(scan_in[2]), .p2c(core_scan_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in3 (.pad(scan_in[3]), .p2c(core_scan_in[3]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in4 (.pad(scan_in[4]), .p2c(core_scan_in[4]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in5 (.pad(scan_in[5]), .p2c(core_scan_in[5]));
  (* keep *) sg13g2_IOPadIn u_pad_bist_start (.pad(bist_start), .p2c(core_bist_start));

  // output pads
  (* keep *) sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
  (* keep *) sg13g2_IOPadOut16mA u_pad_adc_bclk (.pad(adc_bclk), .c2p(core_adc_bclk));
  (* keep *) sg13g2_IOPadOut16mA u_pad_adc_fs (.pad(adc_fs), .c2p(core_adc_fs));
  (* keep *) sg13g2_IOPadOut16mA u_pad_host_bclk (.pad(host_bclk), .c2p(core_host_bclk));
  (* keep *) sg13g2_IOPadOut16mA u_pad_host_fs (.pad(host_fs), .c2p(core_host_fs));
  (* keep *) sg13g2_IOPadOut16mA u_pad_host_sd0 (.pad(host_sd[0]), .c2p(core_host_sd[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_host_sd1 (.pad(host_sd[1]), .c2p(core_host_sd[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_host_sd2 (.pad(host_sd[2]), .c2p(core_host_sd[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_host_sd3 (.pad(host_sd[3]), .c2p(core_host_sd[3]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out2 (.pad(scan_out[2]), .c2p(core_scan_out[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out3 (.pad(scan_out[3]), .c2p(core_scan_out[3]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out4 (.pad(scan_out[4]), .c2p(core_scan_out[4]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out5 (.pad(scan_out[5]), .c2p(core_scan_out[5]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bist_done (.pad(bist_done), .c2p(core_bist_done));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bist_fail (.pad(bist_fail), .c2p(core_bist_fail));

  // supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();

endmodule
