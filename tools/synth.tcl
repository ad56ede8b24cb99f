# gatesyn script for the chip, with the kit and settings of the layout flow

source flow/settings.tcl

set top     $design_top
set out_dir $synth_dir
file mkdir $out_dir

set_thread_count $threads

# Libraries
# The standard cells come first because the first library sets the units.
read_liberty $cell_lib_slow
read_liberty $io_lib_slow
foreach lib $sram_libs_slow {
  read_liberty $lib
}
read_lef -tech $tech_lef
read_lef $cell_lef
read_lef $io_lef
foreach lef $sram_lefs {
  read_lef $lef
}

# Cells kept out of the netlist
# Flops are mapped to sg13g2_dfrbp_1 only, which the scan step swaps for its
# twin sg13g2_sdfrbp_1. Clock gates come from the RTL wrappers alone.
set_dont_use $synth_dont_use

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Design
# The lane count may be set for a trial; the design's default is four.
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  read_rtl -parameter LANES=$::env(LANES)
}
read_rtl -top $top -include rtl {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $flow_sdc

synthesize -effort $synth_effort

# Reports
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
report_design_area > $out_dir/area.rpt

write_netlist $out_dir/$top.v

# Cell counts for the floorplan
# Pads and SRAMs are counted apart, and the logic count leaves out buffers
# and tie cells, which placement rebuilds anyway.
array set count {std 0 logic 0 flops 0 buffers 0 ties 0 macros 0 pads 0}
array set area  {std 0.0 logic 0.0 flops 0.0 macros 0.0 pads 0.0}
set usage [open $out_dir/cell_usage.rpt]
while {[gets $usage line] >= 0} {
  if {![regexp {^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$} $line -> n a cell]} {
    continue
  }
  if {[string match RM_IHPSG13_* $cell]} {
    incr count(macros) $n
    set area(macros) [expr {$area(macros) + $a}]
  } elseif {[string match sg13g2_IOPad* $cell]} {
    incr count(pads) $n
    set area(pads) [expr {$area(pads) + $a}]
  } elseif {[string match sg13g2_* $cell]} {
    incr count(std) $n
    set area(std) [expr {$area(std) + $a}]
    if {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
      incr count(buffers) $n
    } elseif {[regexp {^sg13g2_tie} $cell]} {
      incr count(ties) $n
    } else {
      incr count(logic) $n
      set area(logic) [expr {$area(logic) + $a}]
    }
    if {[regexp {^sg13g2_s?df} $cell]} {
      incr count(flops) $n
      set area(flops) [expr {$area(flops) + $a}]
    }
  }
}
close $usage

set summary [open $out_dir/summary.rpt w]
puts $summary [format "%-36s %8s %14s" item count "area (um2)"]
puts $summary [format "%-36s %8d %14.1f" "standard cells" $count(std) $area(std)]
puts $summary [format "%-36s %8d %14.1f" "logic cells (no buffers, no ties)" $count(logic) $area(logic)]
puts $summary [format "%-36s %8d %14s" "buffers" $count(buffers) ""]
puts $summary [format "%-36s %8d %14s" "tie cells" $count(ties) ""]
puts $summary [format "%-36s %8d %14.1f" "flip-flops" $count(flops) $area(flops)]
puts $summary [format "%-36s %8d %14.1f" "SRAM macros" $count(macros) $area(macros)]
puts $summary [format "%-36s %8d %14.1f" "pads" $count(pads) $area(pads)]
close $summary
