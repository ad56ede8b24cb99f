# Liberty timing model of the chip at one corner

source flow/common.tcl

set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set handoff_dir $build_dir/handoff

# Libraries of the corner
# Only this corner is loaded. With several corners in one session, the fast
# model takes the slow corner's clock-to-output delays.
switch $corner {
  slow {
    set cell_lib $cell_lib_slow
    set io_lib   $io_lib_slow
    set sram_libs $sram_libs_slow
  }
  typical {
    set cell_lib $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    set io_lib   $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    set sram_libs {}
    foreach master $sram_masters {
      lappend sram_libs $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
    }
  }
  fast {
    set cell_lib $cell_lib_fast
    set io_lib   $io_lib_fast
    set sram_libs $sram_libs_fast
  }
  default {
    error "unknown corner $corner"
  }
}
foreach lib [concat [list $cell_lib $io_lib] $sram_libs] {
  read_liberty $lib
}
read_db $layout_dir/final.odb
read_spef $handoff_dir/${design_top}_$corner.spef

# Constraints without driving cells
# The constraints are read from a copy without set_driving_cell, because one
# that names the slow library stops the typical and fast sessions, which have
# no such library.
set sdc_dir $handoff_dir/model_sdc_$corner
file mkdir $sdc_dir
set dropped 0
foreach source [glob [file dirname $sdc]/*.sdc] {
  set input [open $source]
  set output [open $sdc_dir/[file tail $source] w]
  set skip 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      set skip 1
      incr dropped
    }
    if {!$skip} {
      puts $output $line
    }
    if {$skip && ![regexp {\\$} $line]} {
      set skip 0
    }
  }
  close $input
  close $output
}
puts "model: $dropped set_driving_cell commands left out"

set ::clock_tree_built 1
read_sdc $sdc_dir/[file tail $sdc]
set_propagated_clock [all_clocks]

set model $handoff_dir/${design_top}_$corner.lib
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $model

# I/O supply
# The model gives IOVDD the core voltage. We take it from the I/O library.
set input [open $io_lib]
regexp {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} [read $input] -> io_voltage
close $input
set input [open $model]
set text [read $input]
close $input
regsub {voltage_map\("IOVDD", [0-9.]+\)} $text "voltage_map(\"IOVDD\", $io_voltage)" text
set output [open $model w]
puts -nonewline $output $text
close $output
puts "model: $corner, IOVDD $io_voltage V"
