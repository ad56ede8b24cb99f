# Read-back of the abstract and timing models of the hand-off views

source flow/settings.tcl
set_thread_count $threads

if {[info exists ::env(HANDOFF_DIR)]} {
  set handoff_dir $::env(HANDOFF_DIR)
} else {
  set handoff_dir $build_dir/handoff
}
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "readback: FAIL $text"
}

# Directions of the models in LEF's words. A three-state output is an
# output in LEF.
proc lef_direction {liberty_direction} {
  switch -- $liberty_direction {
    input    { return INPUT }
    output   { return OUTPUT }
    tristate { return OUTPUT }
    bidirect { return INOUT }
    default  { return [string toupper $liberty_direction] }
  }
}

read_lef $tech_lef

# Abstract
set abstract $handoff_dir/$design_top.lef
set signal_pins {}
if {[catch {read_lef $abstract} message]} {
  fail "[file tail $abstract] did not read: $message"
} else {
  set db [ord::get_db]
  set microns [[$db getTech] getDbUnitsPerMicron]
  set masters {}
  foreach lib [$db getLibs] {
    set masters [concat $masters [$lib getMasters]]
  }
  if {[llength $masters] != 1} {
    fail "[file tail $abstract] holds [llength $masters] cells, not one"
  }
  foreach master $masters {
    set supply 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] in {POWER GROUND}} {
        incr supply
      } else {
        dict set signal_pins [$terminal getName] [$terminal getIoType]
      }
    }
    set signal [dict size $signal_pins]
    puts [format "readback: abstract cell %s, %.3f x %.3f um, %d pins (%d signal, %d supply)" \
      [$master getName] [expr {double([$master getWidth]) / $microns}] \
      [expr {double([$master getHeight]) / $microns}] [expr {$signal + $supply}] $signal $supply]
    if {[$master getName] ne $design_top} {
      fail "the abstract's cell is [$master getName], not $design_top"
    }
    if {$signal == 0 || $supply == 0} {
      fail "the abstract has $signal signal and $supply supply pins"
    }
  }
}

# Models by corner
# The typical and fast models hold the same cell as the slow one, which the
# reader only warns about. Each model's library is told apart by name.
set libraries {}
foreach corner {slow typical fast} {
  set model $handoff_dir/${design_top}_$corner.lib
  if {[catch {read_liberty $model} message]} {
    fail "[file tail $model] did not read: $message"
    continue
  }

  set new_libraries {}
  foreach library [get_libs *] {
    if {[get_name $library] ni $libraries} {
      lappend new_libraries [get_name $library]
    }
  }
  set libraries [concat $libraries $new_libraries]
  if {[llength $new_libraries] != 1} {
    fail "[file tail $model] gave [llength $new_libraries] libraries, not one"
    continue
  }
  set library [lindex $new_libraries 0]
  if {$library ne "${design_top}_$corner"} {
    fail "[file tail $model] gave library $library, not ${design_top}_$corner"
  }

  set cells [get_lib_cells -quiet $library/*]
  if {[llength $cells] != 1} {
    fail "library $library holds [llength $cells] cells, not one"
    continue
  }
  set cell [get_name [lindex $cells 0]]
  set pins {}
  foreach pin [get_lib_pins -quiet $library/$cell/*] {
    dict set pins [get_name $pin] [lef_direction [get_property $pin direction]]
  }
  puts "readback: model $corner, library $library, cell $cell, [dict size $pins] pins"
  if {$cell ne $design_top} {
    fail "library $library holds cell $cell, not $design_top"
  }

  # Pins against the abstract
  if {[dict size $signal_pins] == 0} {
    fail "the pins of $library were not compared, for want of the abstract's"
    continue
  }
  set mismatches {}
  dict for {name direction} $signal_pins {
    if {![dict exists $pins $name]} {
      lappend mismatches "$name missing"
    } elseif {[dict get $pins $name] ne $direction} {
      lappend mismatches "$name [dict get $pins $name], abstract $direction"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $signal_pins $name]} {
      lappend mismatches "$name not in the abstract"
    }
  }
  if {[llength $mismatches] == 0} {
    puts "readback: model $corner, pins match the abstract's [dict size $signal_pins] signal pins by name and direction"
  } else {
    fail "model $corner, [llength $mismatches] pins differ from the abstract: [join [lrange $mismatches 0 9] {; }]"
  }
}

if {[llength $failures] > 0} {
  puts "readback: FAIL in $handoff_dir, faults found: [llength $failures]"
  exit 1
}
puts "readback: PASS"
