-DFUNCTIONAL
rtl/rls_engine.v
rtl/rls_ctrl.v
rtl/rls_lane.v
rtl/rls_mul.v
rtl/rls_saturate.v
rtl/reciprocal.v
rtl/cov_store.v
rtl/sram_2p1024x32.v
rtl/sram_1p512x32.v
rtl/clock_gate.v
tb/unit/front_cells.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/unit/rls_engine_unit_tb.sv
