# Scan chains: six balanced chains, stitched by location after global placement

source flow/common.tcl
open_checkpoint global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pad_net {pad pin} {
  set net [[[ord::get_db_block] findInst $pad] findITerm $pin]
  return [$net getNet]
}

# Removes buffers and inverters left driving nothing, back along their inputs
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|tie)} $master]} {
      return
    }
    set input_net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "only $flop_count scan flops"
}

# Splits a list into parts whose sizes differ by one at most
proc split_even {items parts} {
  set result {}
  set count [llength $items]
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set size [expr {$count / $parts + ($part < $count % $parts ? 1 : 0)}]
    lappend result [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $result
}

# Chain order
# The die is cut into one band per chain, west to east, with equal flop
# counts. Each band is cut again into an even number of strips, which the
# chain runs up and down in turn, so it starts and ends on the south side next
# to the scan pads.
set bands [split_even [lsort -integer -index 1 $flops] $scan_chains]
set chains {}
foreach band $bands {
  set order {}
  set strip_index 0
  foreach strip [split_even [lsort -integer -index 1 $band] $scan_strips] {
    if {$strip_index % 2 == 0} {
      set strip [lsort -integer -index 2 $strip]
    } else {
      set strip [lsort -integer -decreasing -index 2 $strip]
    }
    foreach entry $strip {
      lappend order [lindex $entry 0]
    }
    incr strip_index
  }

  # A chain must not end on a synchronizer, whose first stage would then
  # drive the scan output as well.
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $sync_first_stage [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "a scan chain holds only synchronizer flops"
  }
  if {$index != $last} {
    set moved [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $moved]]
  }
  lappend chains $order
}

# Stitch
set report [open $layout_dir/scan_chains.txt w]
set chain_index 0
foreach order $chains {
  set previous [pad_net u_pad_scan_in$chain_index p2c]
  if {$previous eq "NULL"} {
    error "scan_in$chain_index has no net"
  }
  puts $report "chain $chain_index [llength $order] scan_in\[$chain_index\] scan_out\[$chain_index\]"
  foreach inst $order {
    set scd [$inst findITerm SCD]
    set old [$scd getNet]
    $scd disconnect
    remove_dangling $old
    $scd connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    puts $report "  [$inst getName]"
  }
  set out [[$block findInst u_pad_scan_out$chain_index] findITerm c2p]
  set old [$out getNet]
  $out disconnect
  remove_dangling $old
  $out connect $previous
  incr chain_index
}
close $report

set lengths {}
foreach order $chains {
  lappend lengths [llength $order]
}
puts "scan: $flop_count flops in $scan_chains chains of [join $lengths {, }]"

global_connect
save_checkpoint scan_stitch
