// Gate-duty probes in the chip and in every clock gate

bind hoylake_chip gate_duty_clock u_duty_clock (
  .clk   (clk),
  .rst_n (rst_n)
);

bind clock_gate gate_duty_probe u_duty_probe (
  .clk_out (clk_out)
);
