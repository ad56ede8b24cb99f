// Frame timer alone, with a fault after reset that each of its checks must catch
`timescale 1ns/1ps

module frame_timer_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  wire        adc_bclk, host_bclk, adc_fs, host_fs, capture, launch;
  wire  [3:0] slot;
  wire  [4:0] slot_bit;
  string      fault;
  int         cycle = 0;

  frame_timer dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_bclk  (adc_bclk),
    .host_bclk (host_bclk),
    .adc_fs    (adc_fs),
    .host_fs   (host_fs),
    .capture   (capture),
    .launch    (launch),
    .slot      (slot),
    .slot_bit  (slot_bit)
  );

  always #5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Waits for a falling edge in the given phase, so that a force lands between rising edges
  task automatic wait_phase(input logic [4:0] phase);
    do @(negedge clk); while (dut.phase !== phase);
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";

    // Reset as the chip bench gives it
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;

    // Two whole frames in step
    repeat (2 * 265 * 25) @(negedge clk);

    // One cycle out of step
    case (fault)
      "none": ;
      "phase": begin
        wait_phase(5'd5);
        force dut.phase = 5'd20;
      end
      "capture": begin
        wait_phase(5'd3);
        force dut.capture = 1'b1;
      end
      "launch": begin
        wait_phase(5'd7);
        force dut.launch = 1'b1;
      end
      default:
        $fatal(1, "unknown fault %s", fault);
    endcase
    if (fault != "none") begin
      $display("fault %s at cycle %0d", fault, cycle);
      @(negedge clk);
      release dut.phase;
      release dut.capture;
      release dut.launch;
    end

    // One more frame after the fault
    repeat (265 * 25) @(negedge clk);
    $display("frame timer run %s ends at cycle %0d", fault, cycle);
    $finish;
  end

endmodule
