// Clock gate pulse counters for the gate-duty check

package gate_duty_pkg;

  // Open while the chip's rst_n is high after its first assertion
  bit window = 1'b0;
  int unsigned probes = 0;

endpackage

// One per clock_gate instance
module gate_duty_probe (
  input clk_out
);

  import gate_duty_pkg::*;

  longint unsigned pulses = 0;
  longint unsigned unknown = 0;

  initial probes++;

  // An edge into X or Z is counted apart, because it is neither a pulse nor
  // a closed gate.
  always @(posedge clk_out)
    if (window) begin
      if (clk_out === 1'b1)
        pulses++;
      else
        unknown++;
    end

  final
    $display("gate-duty gate %m %0d unknown %0d", pulses, unknown);

endmodule

// One in the chip, on its clk and rst_n pins
module gate_duty_clock (
  input clk,
  input rst_n
);

  import gate_duty_pkg::*;

  longint unsigned cycles = 0;
  bit reset_seen = 1'b0;

  // The pin rises from X at time 0, which is no end of a reset.
  always @(negedge rst_n) begin
    window = 1'b0;
    reset_seen = 1'b1;
  end

  always @(posedge rst_n)
    if (reset_seen && rst_n === 1'b1)
      window = 1'b1;

  always @(posedge clk)
    if (window)
      cycles++;

  final
    $display("gate-duty clock %m %0d probes %0d", cycles, probes);

endmodule
