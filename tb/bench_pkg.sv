// Shared settings, register map and error count of the Hoylake-ARF testbench
`timescale 1ns/1ps

package bench_pkg;

  // clk period from +period_ns, set by the bench top before the first edge
  real period_ns = 9.434;

  // register addresses
  localparam logic [6:0] REG_ID            = 7'h00;
  localparam logic [6:0] REG_CONFIG        = 7'h01;
  localparam logic [6:0] REG_CTRL          = 7'h02;
  localparam logic [6:0] REG_STATUS        = 7'h03;
  localparam logic [6:0] REG_RLS_SHIFT     = 7'h04;
  localparam logic [6:0] REG_STIM_FREQ     = 7'h05;
  localparam logic [6:0] REG_PLL_GAIN      = 7'h06;
  localparam logic [6:0] REG_LOCK_MIN      = 7'h07;
  localparam logic [6:0] REG_NOTCH_MU      = 7'h08;
  localparam logic [6:0] REG_BIST_RESULT   = 7'h09;
  localparam logic [6:0] REG_UPDATE_CYCLES = 7'h0A;
  localparam logic [6:0] REG_FRAME_CYCLES  = 7'h0B;
  localparam logic [6:0] REG_FRAME_COUNT   = 7'h0C;

  // reset values
  localparam logic [31:0] ID_VALUE        = 32'h484C4131;
  localparam logic [31:0] RLS_SHIFT_RESET = 32'd12;
  localparam logic [31:0] STIM_FREQ_RESET = 32'd2684355;
  localparam logic [31:0] PLL_GAIN_RESET  = 32'h00001E18;
  localparam logic [31:0] LOCK_MIN_RESET  = 32'd131072;
  localparam logic [31:0] NOTCH_MU_RESET  = 32'd6;

  // STATUS bits
  localparam int INIT_DONE = 0;
  localparam int LOCKED    = 1;
  localparam int BIST_BUSY = 2;
  localparam int BIST_DONE = 3;
  localparam int BIST_FAIL = 4;
  localparam int OVERRUN   = 5;

  // CTRL bits
  localparam logic [31:0] SOFT_RESET = 32'h1;
  localparam logic [31:0] BIST_START = 32'h2;

  // frame geometry
  localparam int CYCLES_PER_BIT   = 25;
  localparam int BITS_PER_FRAME   = 265;
  localparam int CYCLES_PER_FRAME = CYCLES_PER_BIT * BITS_PER_FRAME;
  localparam int FRAME_DONE_BIT   = 192;
  localparam int FRAME_DONE_CYCLE = 4788;
  localparam int LATENCY          = 10;

  // Initialization, counted from the datapath's release, and the cycles
  // within which an SPI write takes effect after its 40th edge
  localparam int INIT_CYCLES  = 1027;
  localparam int WRITE_CYCLES = 6;

  // BIST run length in cycles
  localparam int BIST_MIN = 10240;
  localparam int BIST_MAX = 10300;

  // Loop bounds that Verilator must not unroll. As constants, the channel and
  // lag loops of the checks were unrolled into every caller, and the bench
  // took minutes to compile.
  int channel_count = 32;
  int lag_limit = 15;

  // how an output frame is judged
  typedef enum int {CHECK_NONE, CHECK_ZERO, CHECK_MODEL, CHECK_THROUGH} check_t;

  // Only the first errors are printed in full, so a broken datapath does not
  // bury the report.
  int errors = 0;
  int printed = 0;

  function automatic void fail(string message);
    errors++;
    if (printed < 40) begin
      $display("[%0.1f ns] ERROR %s", $realtime, message);
      printed++;
      if (printed == 40)
        $display("further errors are counted but not printed");
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic realtime cycles(real count);
    return count * period_ns;
  endfunction

endpackage
