-DFUNCTIONAL
+incdir+tb
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
rtl/sync2.v
rtl/reset_sync.v
rtl/clock_gate.v
rtl/clock_mux.v
rtl/spi_arm_latch.v
rtl/sram_2p1024x32.v
rtl/sram_1p512x32.v
rtl/sram_1p256x32.v
rtl/sine_rom.v
rtl/sine_lookup.v
rtl/front_multiplier.v
rtl/frame_timer.v
rtl/serial_rx.v
rtl/serial_tx.v
rtl/blanking.v
rtl/refgen.v
rtl/notch.v
rtl/frontend.v
rtl/rls_saturate.v
rtl/rls_mul.v
rtl/reciprocal.v
rtl/rls_lane.v
rtl/cov_store.v
rtl/rls_ctrl.v
rtl/rls_engine.v
rtl/spi_slave.v
rtl/spi_regs.v
rtl/mbist.v
rtl/init_seq.v
rtl/reset_ctrl.v
rtl/hoylake_core.v
rtl/hoylake_chip.v
tb/bench_pkg.sv
tb/spi_master.sv
tb/frame_monitor.sv
tb/frame_io.sv
tb/hoylake_tb.sv
