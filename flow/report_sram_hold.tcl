# Hold on every input pin of the north SRAMs, the worse of the two corners

source flow/corners.tcl

set stage $::env(REPORT_STAGE)
open_corners $stage
restore_via_resistance

# The final database is timed on the extracted wires of the func report,
# the others on their global routes.
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_sdc $::env(REPORT_SDC)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    set spef $layout_dir/spef/final_func_$corner.spef
    if {![file exists $spef]} {
      error "$spef is missing: run the func report of the final database first"
    }
    read_spef -corner $corner $spef
  }
} else {
  read_tree_timing
  estimate_parasitics -global_routing
}

# Input pins
set bank_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $bank_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if {[string match *CLK* $name]} {
      continue
    }
    set pin [get_pins "[$inst getName]/$name"]
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    lappend pins [list [get_full_name $pin] $slack]
  }
}
if {[llength $pins] == 0} {
  error "no timed input pin on the north SRAMs"
}

set pins [lsort -real -index 1 $pins]
puts [format "sram_hold: %s, %d timed input pins of the north SRAMs, worst hold %.3f ns" \
  $stage [llength $pins] [lindex $pins 0 1]]
foreach entry [lrange $pins 0 9] {
  puts [format "sram_hold:   %-60s %.3f ns" {*}$entry]
}
report_checks -path_delay min -to [get_pins [lindex $pins 0 0]] -scenes fast \
  -format full_clock_expanded -digits 3
