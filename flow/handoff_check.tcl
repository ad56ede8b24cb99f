# Checks of the hand-off views: tclsh flow/handoff_check.tcl DIR TOP VIEW...

lassign $argv handoff_dir design_top
set views [lrange $argv 2 end]
set failures {}
set delay_names {}

proc read_file {name {limit -1}} {
  set input [open $name]
  if {$limit < 0} {
    set text [read $input]
  } else {
    set text [read $input $limit]
  }
  close $input
  return $text
}

# Every view
foreach view $views {
  if {![file exists $view]} {
    lappend failures "$view is missing"
  } elseif {[file size $view] == 0} {
    lappend failures "$view is empty"
  } else {
    puts [format "%12d  %s" [file size $view] $view]
  }
}

# Corners
# Each SPEF carries its corner's capacitance scale, and each model its own
# voltages and temperature.
set corners {
  slow    1.12 1.08 3.0 125
  typical 1    1.2  3.3 25
  fast    0.88 1.32 3.6 -40
}
foreach {corner scale voltage io_voltage temperature} $corners {
  set spef $handoff_dir/${design_top}_$corner.spef
  if {[file exists $spef]} {
    if {![regexp -line {^\*C_UNIT (\S+) PF$} [read_file $spef 4096] -> found] || $found != $scale} {
      lappend failures "$spef: capacitance unit is not $scale PF"
    }
  }
  set model $handoff_dir/${design_top}_$corner.lib
  if {![file exists $model]} {
    continue
  }
  set text [read_file $model]
  foreach {name expected pattern} [list \
    voltage $voltage {nom_voltage : ([-0-9.]+);} \
    temperature $temperature {nom_temperature : ([-0-9.]+);} \
    IOVDD $io_voltage {voltage_map\("IOVDD", ([-0-9.]+)\)}] {
    if {![regexp $pattern $text -> found] || $found != $expected} {
      lappend failures "$model: $name is [expr {[info exists found] ? $found : {not given}}], not $expected"
    }
    unset -nocomplain found
  }

  # Delays that must fall from corner to corner: the slowest clock-to-output
  # arc, and the period and tree delay of each clock, from the first entry of
  # each table
  set type ""
  set table ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set type ""
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\(\w+\) \{} $line -> table]} {
    } elseif {[regexp {values\("([-0-9.]+)[,"]} $line -> value]} {
      switch -- $type,$table {
        rising_edge,cell_rise {
          set name "clock to output"
          if {[info exists delay($corner,$name)] && $delay($corner,$name) >= $value} {
            continue
          }
        }
        minimum_period,rise_constraint {
          set name "minimum period of $pin"
        }
        max_clock_tree_path,cell_rise {
          set name "clock tree delay of $pin"
        }
        default {
          continue
        }
      }
      set delay($corner,$name) $value
      dict set delay_names $name 1
    }
  }
  if {![info exists "delay($corner,clock to output)"]} {
    lappend failures "$model: no clock-to-output arc"
  }
}

# A model written with another corner loaded carries some of that corner's
# delays.
foreach name [dict keys $delay_names] {
  set values {}
  foreach corner {slow typical fast} {
    lappend values [expr {[info exists delay($corner,$name)] ? $delay($corner,$name) : "none"}]
  }
  puts "$name: [join $values {, }] ns"
  lassign $values slow typical fast
  if {"none" in $values} {
    lappend failures "$name is not in every model"
  } elseif {!($slow > $typical && $typical > $fast)} {
    lappend failures "$name does not fall from slow to typical to fast"
  }
}

# Constraints as written with propagated clocks
foreach view $views {
  if {[string match ${handoff_dir}/${design_top}_*.sdc $view] && [file exists $view]} {
    if {![regexp -line {^set_propagated_clock } [read_file $view]]} {
      lappend failures "$view sets no propagated clock"
    }
  }
}

foreach failure $failures {
  puts "handoff: $failure"
}
if {[llength $failures] > 0} {
  puts "handoff: [llength $failures] failed"
  exit 1
}
puts "handoff: [llength $views] views checked"
