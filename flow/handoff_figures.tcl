# Pin edges, delays and port timing of the final database for the integration notes

source flow/corners.tcl

set figures_file $layout_dir/handoff_figures.txt
set figures {}

proc figure {line} {
  global figures
  lappend figures $line
  puts $line
}

# Layout and parasitics
# The routed timing of mode func extracted these, with capacitance scaled by
# 1.12 at the slow corner and 0.88 at the fast one.
foreach corner {slow fast} {
  set spef($corner) $layout_dir/spef/final_func_$corner.spef
  if {![file exists $spef($corner)]} {
    error "figures: $spef($corner) is missing"
  }
}
open_corners final
foreach corner {slow fast} {
  read_spef -corner $corner $spef($corner)
}
set ::clock_tree_built 1
read_sdc constraints/hoylake_func.sdc
set_propagated_clock [all_clocks]

set core_period [get_property [get_clocks clk] period]
set bit_period  [expr {25 * $core_period}]

# Worst slack over the paths that a report_checks call finds
proc worst_of {corner delay args} {
  tee -quiet -variable text "report_checks -scenes $corner -path_delay $delay -format end -digits 3 $args"
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "figures: no $delay path at $corner for $args"
  }
  return $worst
}

# Port timing under the func constraints
# Each input's slack is turned into a window at the pin. Input delays count
# from the clock's edge at its own pin, so a setup slack moves the latest
# valid time later and a hold slack lets the data change that much before
# the edge.
set receive_ports {adc_sd[*] ref_sd}
set transmit_ports {adc_fs host_fs host_sd[*]}
set spi_inputs {spi_mosi spi_cs_n}
foreach corner {slow fast} {
  set setup [worst_of $corner max -from [get_ports $receive_ports]]
  set hold  [worst_of $corner min -from [get_ports $receive_ports]]
  figure [format "%s receive setup slack %.3f ns" $corner $setup]
  figure [format "%s receive hold slack %.3f ns" $corner $hold]
  figure [format "%s receive data valid by %.3f ns after the bit clock rises at its pin" \
    $corner [expr {0.45 * $bit_period + $setup}]]
  figure [format "%s receive data may change %.3f ns after the bit clock rises at its pin" \
    $corner [expr {-$hold}]]

  figure [format "%s transmit setup slack %.3f ns" $corner [worst_of $corner max -to [get_ports $transmit_ports]]]
  figure [format "%s transmit hold slack %.3f ns" $corner [worst_of $corner min -to [get_ports $transmit_ports]]]

  set setup [worst_of $corner max -from [get_ports $spi_inputs]]
  set hold  [worst_of $corner min -from [get_ports $spi_inputs]]
  figure [format "%s spi input setup slack %.3f ns" $corner $setup]
  figure [format "%s spi input hold slack %.3f ns" $corner $hold]
  figure [format "%s spi input setup before spi_sclk rises %.3f ns" $corner [expr {100.0 - 45.0 - $setup}]]
  figure [format "%s spi input hold after spi_sclk rises %.3f ns" $corner [expr {-$hold}]]
  figure [format "%s spi_miso setup slack %.3f ns" $corner [worst_of $corner max -to [get_ports spi_miso]]]
  figure [format "%s spi_miso hold slack %.3f ns" $corner [worst_of $corner min -to [get_ports spi_miso]]]
}

# Delays and edges at the pins
# At the libraries' own delays, with the derates of the timing checks set to
# one. Slews are 10 to 90% in the I/O library.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Earliest and latest arrival of one edge at a port, less the launching
# clock edge's own time
proc arrival {port corner clock clock_edge pin_edge offset} {
  tee -quiet -variable text "report_arrival -scene $corner -digits 4 [get_ports $port]"
  set pattern [format {^\(%s %s\) r (\S+):(\S+) f (\S+):(\S+)$} $clock [string map {^ \\^} $clock_edge]]
  foreach line [split [string trim $text] \n] {
    if {[regexp $pattern [string trim $line] -> rise_min rise_max fall_min fall_max]} {
      set low  [set ${pin_edge}_min]
      set high [set ${pin_edge}_max]
      if {[string is double -strict $low] && [string is double -strict $high]} {
        return [list [expr {$low - $offset}] [expr {$high - $offset}]]
      }
    }
  }
  error "figures: no $pin_edge arrival from $clock $clock_edge at $port, $corner corner"
}

proc edges {port corner} {
  tee -quiet -variable text "report_slews -scenes $corner -digits 4 [get_ports $port]"
  if {![regexp {\^ \S+:(\S+) v \S+:(\S+)\s*$} $text -> rise fall]} {
    error "figures: unread slew at $port: $text"
  }
  return [list $rise $fall]
}

proc load {port corner} {
  tee -quiet -variable text "report_net -scene $corner -digits 3 [get_full_name [get_ports $port]]"
  if {![regexp {Total capacitance: ([0-9.]+)} $text -> total]} {
    error "figures: unread load at $port"
  }
  return $total
}

set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
foreach corner {slow fast} {
  set slowest {0 {}}
  foreach port $outputs {
    lassign [edges $port $corner] rise fall
    figure [format "%s %s edge rise %.3f ns" $corner $port $rise]
    figure [format "%s %s edge fall %.3f ns" $corner $port $fall]
    figure [format "%s %s load %.2f pF" $corner $port [load $port $corner]]
    foreach value [list $rise $fall] {
      if {$value > [lindex $slowest 0]} {
        set slowest [list $value $port]
      }
    }
  }
  figure [format "%s slowest output edge %.3f ns at %s" $corner {*}$slowest]

  # Bit clocks from clk at its pin, and the data that goes with each
  foreach {bit_clock data} {adc_bclk {adc_fs} host_bclk {host_fs host_sd[0] host_sd[1] host_sd[2] host_sd[3]}} {
    lassign [arrival $bit_clock $corner $bit_clock ^ rise 0.0] rise_min rise_max
    lassign [arrival $bit_clock $corner $bit_clock v fall [expr {13 * $core_period}]] fall_min fall_max
    figure [format "%s %s rises %.3f to %.3f ns after clk" $corner $bit_clock $rise_min $rise_max]
    figure [format "%s %s falls %.3f to %.3f ns after clk" $corner $bit_clock $fall_min $fall_max]
    figure [format "%s %s high for %.3f ns" $corner $bit_clock \
      [expr {13 * $core_period + $fall_max - $rise_max}]]
    set early ""
    set late ""
    foreach port $data {
      foreach edge {rise fall} {
        lassign [arrival $port $corner clk ^ $edge 0.0] low high
        if {$early eq "" || $low < $early} {
          set early $low
        }
        if {$late eq "" || $high > $late} {
          set late $high
        }
      }
    }
    figure [format "%s %s data changes %.3f to %.3f ns after %s rises" $corner $bit_clock \
      [expr {$early - $rise_max}] [expr {$late - $rise_min}] $bit_clock]
  }

  set early ""
  set late ""
  foreach edge {rise fall} {
    lassign [arrival spi_miso $corner spi_sclk ^ $edge 0.0] low high
    if {$early eq "" || $low < $early} {
      set early $low
    }
    if {$late eq "" || $high > $late} {
      set late $high
    }
  }
  figure [format "%s spi_miso changes %.3f to %.3f ns after spi_sclk rises" $corner $early $late]
}

set output [open $figures_file w]
puts $output [join $figures \n]
close $output
puts "figures: [llength $figures] figures from $layout_dir/final.odb in $figures_file"
