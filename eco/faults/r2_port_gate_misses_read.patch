deliberate test bug: the SPI port registers' clock gate misses reads (release 2.0)
The gate opens on writes alone, so rd_hold never loads and a read returns a stale
word, which the bench's register runs see at the pins.
For patch -p1 at the project's root.

--- a/release2/rtl/spi_regs.v
+++ b/release2/rtl/spi_regs.v
@@ -150,7 +150,7 @@
 
     clock_gate u_gate_port (
         .clk_in  (clk),
-        .enable  (port_load | ~sys_rst_n),
+        .enable  (wr_pulse | ~sys_rst_n),
         .test_en (scan_en),
         .clk_out (port_clk)
     );
