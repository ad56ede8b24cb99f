# Hoylake-ARF layout settings, by stage

# Kit
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef    $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef    $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set io_lef      $kit_dir/sg13g2_io/lef/sg13g2_io.lef
set bondpad_lef $platform_dir/lef/bondpad_70x70.lef

set sram_masters {
  RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
set sram_lefs {}
set sram_libs_slow {}
set sram_libs_fast {}
foreach master $sram_masters {
  lappend sram_lefs      $kit_dir/sg13g2_sram/lef/$master.lef
  lappend sram_libs_slow $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  lappend sram_libs_fast $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

set cell_lib_slow $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib_fast $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set io_lib_slow   $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set io_lib_fast   $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

set rc_script $platform_dir/setRC.tcl

# Build
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
} else {
  set build_dir build
}
set design_top  hoylake_chip
set synth_dir   $build_dir/synth
set layout_dir  $build_dir/layout
set netlist     $synth_dir/$design_top.v

if {[info exists ::env(FLOW_SDC)]} {
  set flow_sdc $::env(FLOW_SDC)
} else {
  set flow_sdc constraints/hoylake_flow.sdc
}

# Runs repeat only at a fixed thread count.
set threads 4

# Synthesis
set synth_effort medium
set synth_dont_use {
  sg13g2_IOPad*
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_dfrbpq_*
  sg13g2_sdf*
  sg13g2_dlygate*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_antennanp
  sg13g2_decap_*
  sg13g2_fill_*
}

# Layout
set layout_dont_use {
  sg13g2_IOPad*
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_antennanp
}

# Floorplan
# The core is sized for 53% utilization of the scan netlist. Each side of the
# die adds the seal ring and bond pad (140), the I/O cells (180) and the gap
# that holds the core ring (42.88). Both numbers are whole multiples of the
# row height and the site width, so the rows fill the core exactly. They do
# so only on a step of 30.24 um (63 sites, 8 rows).
set core_side   2540.16
set core_margin 362.88
set core_step   30.24

set core_width  $core_side
set core_height $core_side

# Release 3.0's compact outline (doc/release_3_0_plan.rst). The square core
# is the 30.24 um step of 75, the largest below 9.0 mm2 of die. The tall one
# trades 17.76 um of width for 30.24 um of height in the north channel.
set compact_outline [expr {[info exists ::env(COMPACT_OUTLINE)] && $::env(COMPACT_OUTLINE) ni {"" 0}}]
if {$compact_outline} {
  switch $::env(COMPACT_OUTLINE) {
    square  { set core_width 2268.00; set core_height 2268.00 }
    tall    { set core_width 2250.24; set core_height 2298.24 }
    default { error "COMPACT_OUTLINE is square or tall, not $::env(COMPACT_OUTLINE)" }
  }
}
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set io_offset   140.0
set bondpad_offset {5.0 -70.0}
set site        CoreSite

# Pads
# North and south run west to east, east and west run north to south.
set pads_north {
  u_pad_vdd_n0 u_pad_clk u_pad_rst_n u_pad_iovdd_n u_pad_spi_sclk u_pad_vss_n0
  u_pad_spi_cs_n u_pad_iovss_n u_pad_spi_mosi u_pad_spi_miso u_pad_vdd_n1
}
set pads_west {
  u_pad_vss_w0 u_pad_adc_bclk u_pad_adc_fs u_pad_iovdd_w u_pad_adc_sd0 u_pad_adc_sd1
  u_pad_vdd_w0 u_pad_adc_sd2 u_pad_adc_sd3 u_pad_iovss_w u_pad_ref_sd u_pad_vss_w1
}
set pads_east {
  u_pad_vss_e0 u_pad_host_bclk u_pad_host_fs u_pad_iovdd_e u_pad_host_sd0 u_pad_vdd_e0
  u_pad_host_sd1 u_pad_iovss_e u_pad_host_sd2 u_pad_host_sd3 u_pad_vss_e1
}
set pads_south {
  u_pad_vdd_s0 u_pad_test_mode u_pad_scan_en u_pad_scan_in0 u_pad_scan_in1 u_pad_scan_in2
  u_pad_iovdd_s u_pad_scan_in3 u_pad_scan_in4 u_pad_scan_in5 u_pad_vss_s0
  u_pad_scan_out0 u_pad_scan_out1 u_pad_scan_out2 u_pad_iovss_s u_pad_scan_out3
  u_pad_scan_out4 u_pad_scan_out5 u_pad_bist_start u_pad_bist_done u_pad_bist_fail u_pad_vdd_s1
}
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# Tracks
# Metal1 to Metal5 take the cells' grid in both directions: the 0.48 um site
# in x and a ninth of the 3.78 um row in y.
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal1-TopMetal2

# Clock nets above the leaves route on Metal4 and Metal5, whose 0.63 and
# 0.68 ohm/um are a quarter of Metal2's. Spread over Metal2 to Metal5 as the
# signals are, the tree's routes were up to 0.2 ns faster than its estimate,
# and unevenly so (run 011). The estimates take Metal4, the one of the two
# with more capacitance.
set clock_layers   Metal4-Metal5
set clock_rc_layer Metal4

# Macros
# Core coordinates of the bank field, from the south-west corner of the core.
# The north channel takes what is left above row 1 and must not fall below
# north_channel. Each macro's pin edge is then moved to just outside a line
# of the global router's grid, whose gcells are 7.2 um squares (15 Metal2
# tracks) from the die origin: 0.5 um, deeper than the pins' 0.26 um, so
# that the pins lie in the gcell outside the macro.
set gcell_size     7.2
set pin_edge_offset 0.5
set macro_halo     10.0
set field_west     500.0
set spine_width    160.0
set south_strip    160.0
set lane_channel   180.0
set upper_lane_channel $lane_channel
set bank_gap       20.0
set north_channel  120.0

# The compact outline takes its height from the south strip, which held 2%
# of the cells, and from the north channel. The strips beside the field
# share what its width leaves. With the spine and the upper lane channel as
# before, one gcell edge overflowed where they meet, on the spine's edge at
# bank 5 or in the channel beside it, so each is a gcell wider, taken from
# the south strip and the east strip (run 051).
if {$compact_outline} {
  set field_west    [expr {$core_width == 2268.00 ? 365.0 : 356.0}]
  set south_strip   32.8
  set north_channel 110.0
  set spine_width   167.2
  set upper_lane_channel 187.2
}

# Power grid
set ring_width      10.0
set ring_spacing    5.0
set ring_offset     4.0
set rail_width      0.44
set tm1_width       4.0
set tm1_pitch       60.0
set tm1_offset      20.0
set tm2_width       4.0
set tm2_pitch       60.0
set tm2_offset      20.0
set sram_m5_width   2.0
set sram_m5_pitch   40.0
set sram_m5_offset  10.0

# Scan
set scan_chains        6
set scan_flop          sg13g2_sdfrbp_1
set scan_plain_flops   {sg13g2_dfrbp_1}
set scan_strips        4
set sync_first_stage   {*sync.stage1*}
set scan_enable_fanout 8
set scan_enable_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Placement
set place_density 0.60

# Repair
# Setup is repaired to a margin after the tree and at global route. Repaired
# only to zero, run 012 kept an 8 ns multiplier path in refgen on a weak
# a21oi_1 with five loads, and ended 0.2 ns short of run 011's routed slack.
set setup_margin       0.3
set route_setup_margin 0.3
set route_hold_margin  0.1
