-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
rtl/frontend.v
rtl/frame_timer.v
rtl/serial_rx.v
rtl/serial_tx.v
rtl/blanking.v
rtl/refgen.v
rtl/notch.v
rtl/front_multiplier.v
rtl/sine_lookup.v
rtl/sine_rom.v
rtl/clock_gate.v
rtl/sram_1p256x32.v
tb/unit/front_cells.v
tb/unit/front_tb.sv
