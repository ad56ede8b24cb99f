# Slew and load of test_mode's tree on the final database, with the pin free
#
# Every sign-off mode holds test_mode by case analysis, so no mode times the
# edge that reaches the scan output gates and the bypass muxes when a tester
# sets the pin. The flow's constraints leave it free, with the routed
# parasitics of the slow and fast corners.

source flow/corners.tcl
open_corners final

set spef_dir $layout_dir/spef
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef_dir/final_func_$corner.spef
}

set block [ord::get_db_block]
set pending [list [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]]
set nets {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend nets $net
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

set worst 0.0
foreach net $nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins $name]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      puts [format "test_mode: %-40s slew %.3f ns" $name $slew]
    }
  }
}
puts [format "test_mode: %d nets, worst slew %.3f ns" [llength $nets] $worst]
foreach net $nets {
  puts [format "test_mode: net %-12s %.1f fF" [$net getName] [expr {[get_property [get_nets [$net getName]] capacitance] * 1000.0}]]
}
