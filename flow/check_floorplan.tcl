# Checks of the placed design against the constraints and the floorplan and scan targets

source flow/common.tcl

set group $::env(CHECK_GROUP)
set report_file $layout_dir/check_$group.rpt
set results {}
set passed 0
set failed 0

proc record {name ok text} {
  global results passed failed
  if {$ok} {
    incr passed
    set state pass
  } else {
    incr failed
    set state FAIL
  }
  set line [format "%-4s  %-22s %s" $state $name $text]
  lappend results $line
  puts $line
}

proc note {name text} {
  global results
  set line [format "%-4s  %-22s %s" info $name $text]
  lappend results $line
  puts $line
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# True where two boxes share more than an edge
proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Lists at most a few names, then a count of the rest
proc some {names} {
  if {[llength $names] <= 4} {
    return [join $names {, }]
  }
  return "[join [lrange $names 0 3] {, }] and [expr {[llength $names] - 4}] more"
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# The pad instance whose pad pin carries a top-level port
# The y of a macro's edge that holds its signal pins
proc pin_edge_y {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      return [$box yMin]
    }
    return [$box yMax]
  }
  error "[plain_name $inst] has no signal pin"
}

proc pad_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return "NULL"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

if {$group eq "flow"} {
  open_checkpoint detail_place
  set block [ord::get_db_block]
  set area [$block getCoreArea]
  set core [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]

  # Constraints as placement reads them
  tee -quiet -variable messages "read_sdc $flow_sdc"
  set problems {}
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      lappend problems [string trim $line]
    }
  }
  record "sdc objects" [expr {[llength $problems] == 0}] \
    "[llength $problems] messages from reading [file tail $flow_sdc][expr {[llength $problems] ? ": [lindex $problems 0]" : ""}]"

  # Unconstrained endpoints
  # The timer also lists two kinds of endpoint that are bound: an output port
  # that is the source of a generated clock, and a pin whose only bound is a
  # set_max_delay from an unclocked input. These pass when the clock exists or
  # the pin has a finite setup slack.
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  tee -quiet -variable listing "check_setup -unconstrained_endpoints -verbose"
  set open_ends {}
  set bound 0
  foreach line [split $listing "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
      continue
    }
    if {[lsearch -exact $clock_sources $endpoint] >= 0} {
      incr bound
      continue
    }
    if {[string first / $endpoint] >= 0} {
      set object [get_pins -quiet $endpoint]
    } else {
      set object [get_ports -quiet $endpoint]
    }
    if {$object ne "" && [get_property $object slack_max] ne "INF"} {
      incr bound
      continue
    }
    lappend open_ends $endpoint
  }
  record "unconstrained ends" [expr {[llength $open_ends] == 0}] \
    "[llength $open_ends] unconstrained[expr {[llength $open_ends] ? ": [some $open_ends]" : ""}] ($bound more listed by the timer are clock outputs or set_max_delay ends)"

  # Macros
  set outside {}
  set off_grid {}
  set overlaps {}
  set on_rows {}
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set grid_x [lindex [$row getOrigin] 0]
  set grid_y [lindex $core 1]
  set manufacturing [[ord::get_db_tech] getManufacturingGrid]
  set gcell [expr {round($gcell_size * [$block getDbUnitsPerMicron])}]
  set pin_offset [expr {round($pin_edge_offset * [$block getDbUnitsPerMicron])}]
  set all_macros [macros]
  foreach inst $all_macros {
    set box [box_of $inst]
    lassign $box x0 y0 x1 y1
    lassign $core cx0 cy0 cx1 cy1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
      lappend outside [plain_name $inst]
    }
    lassign [$inst getLocation] x y
    if {($x - $grid_x) % $site_width || $x % $manufacturing || $y % $manufacturing
        || [pin_edge_y $inst] % $gcell != $pin_offset && [pin_edge_y $inst] % $gcell != $gcell - $pin_offset} {
      lappend off_grid [plain_name $inst]
    }
    foreach other $all_macros {
      if {$other ne $inst && [plain_name $inst] < [plain_name $other] && [boxes_overlap $box [box_of $other]]} {
        lappend overlaps "[plain_name $inst] and [plain_name $other]"
      }
    }
    foreach row [$block getRows] {
      if {[boxes_overlap $box [box_of $row]]} {
        lappend on_rows [plain_name $inst]
        break
      }
    }
  }
  set count [llength $all_macros]
  record "macros in core" [expr {[llength $outside] == 0}] \
    "[llength $outside] of $count outside the core[expr {[llength $outside] ? ": [some $outside]" : ""}]"
  record "macros on grid" [expr {[llength $off_grid] == 0}] \
    "[llength $off_grid] of $count off the site grid or with the pin edge not $pin_edge_offset um from a gcell line[expr {[llength $off_grid] ? ": [some $off_grid]" : ""}]"
  record "macro overlap" [expr {[llength $overlaps] == 0}] \
    "[llength $overlaps] overlapping pairs[expr {[llength $overlaps] ? ": [some $overlaps]" : ""}]"
  record "macros off rows" [expr {[llength $on_rows] == 0}] \
    "[llength $on_rows] of $count lie on a row[expr {[llength $on_rows] ? ": [some $on_rows]" : ""}]"

  # Supply pins on supply nets
  set loose {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[plain_name $inst]/[[$iterm getMTerm] getName]"
      }
    }
  }
  record "supply pins" [expr {[llength $loose] == 0}] \
    "[llength $loose] of $pins supply pins off a supply net[expr {[llength $loose] ? ": [some $loose]" : ""}]"

  # Grid reaches every cell and SRAM pin
  foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net} result] && $result == 1}]
    record "grid $net" $connected [expr {$connected ? "every shape and pin on $net reaches the grid" : "check_power_grid found unconnected shapes or pins on $net"}]
  }
}

if {$group eq "targets"} {

  # Utilization at the scan netlist
  open_checkpoint scan_swap
  set block [ord::get_db_block]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isCore]} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $cell_area / ([microns [$core dx]] * [microns [$core dy]])}]
  lassign [starting_utilization $utilization [microns [$core dx]] [microns [$core dy]]] ok text
  record "utilization" $ok "$text, at the scan netlist"
  ord::clear

  open_checkpoint detail_place
  set block [ord::get_db_block]

  # Core and die
  set core [$block getCoreArea]
  set die  [$block getDieArea]
  record "core square" [expr {[$core dx] == [$core dy]}] \
    [format "core %.2f x %.2f um" [microns [$core dx]] [microns [$core dy]]]
  set margins [list \
    [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$die xMax] - [$core xMax]}]] \
    [microns [expr {[$core yMin] - [$die yMin]}]] [microns [expr {[$die yMax] - [$core yMax]}]]]
  set margins_ok 1
  foreach margin $margins {
    if {abs($margin - 360.0) > 15.0} {
      set margins_ok 0
    }
  }
  record "die margin" $margins_ok \
    [format "die %.2f um, core to die %s um (west east south north), target 360 +- 15" \
      [microns [$die dx]] [join [lmap margin $margins {format %.2f $margin}] {, }]]

  # Routing layers
  set tech [ord::get_db_tech]
  set lowest  [$tech findRoutingLayer [$block getMinRoutingLayer]]
  set highest [$tech findRoutingLayer [$block getMaxRoutingLayer]]
  set placed_layers [expr {$lowest ne "NULL" && $highest ne "NULL" ? "[$lowest getName]-[$highest getName]" : "none"}]
  record "routing layers" [expr {$signal_layers eq "Metal1-TopMetal2" && $placed_layers eq "Metal1-TopMetal2"}] \
    "settings $signal_layers, placed design $placed_layers, target Metal1-TopMetal2"

  # Pad ring
  # Signal pads in the order of the pin table, read west to east on the north
  # and south sides and north to south on the east and west sides. A bus
  # must stand together, in either bit order.
  set plan_signals {
    north {clk rst_n spi_sclk spi_cs_n spi_mosi spi_miso}
    west  {adc_bclk adc_fs adc_sd[3:0] ref_sd}
    east  {host_bclk host_fs host_sd[3:0]}
    south {test_mode scan_en scan_in[5:0] scan_out[5:0] bist_start bist_done bist_fail}
  }
  set plan_supplies {
    north {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
    west  {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
    east  {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
    south {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
  }
  foreach side {north west east south} {
    set pads($side) {}
  }
  foreach inst [$block getInsts] {
    if {[lsearch {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER} [[$inst getMaster] getType]] < 0} {
      continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set distance [dict create \
      west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    set along [expr {$side eq "north" || $side eq "south" ? $x : -$y}]
    set port ""
    set pad_pin [$inst findITerm pad]
    if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL" && [llength [[$pad_pin getNet] getBTerms]] > 0} {
      set port [[lindex [[$pad_pin getNet] getBTerms] 0] getName]
    }
    lappend pads($side) [list $along $port [[$inst getMaster] getName]]
  }
  foreach side {north west east south} {
    set expected_order {}
    set expected_ports {}
    foreach entry [dict get $plan_signals $side] {
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> base high low]} {
        lappend expected_order $base
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend expected_ports "$base\[$bit\]"
        }
      } else {
        lappend expected_order $entry
        lappend expected_ports $entry
      }
    }
    set order {}
    set ports {}
    foreach {master count} [dict get $plan_supplies $side] {
      set supplies($master) 0
    }
    set others {}
    foreach pad [lsort -integer -index 0 $pads($side)] {
      lassign $pad along port master
      if {$port ne ""} {
        lappend ports $port
        regsub {\[\d+\]$} $port {} base
        if {[lindex $order end] ne $base} {
          lappend order $base
        }
      } elseif {[info exists supplies($master)]} {
        incr supplies($master)
      } else {
        lappend others $master
      }
    }
    record "pads $side" [expr {$order eq $expected_order && [lsort $ports] eq [lsort $expected_ports]}] \
      "[llength $ports] signal pads: [join $order {, }]"
    set supply_text {}
    set supply_ok [expr {[llength $others] == 0}]
    foreach {master count} [dict get $plan_supplies $side] {
      lappend supply_text "$supplies($master) [string map {sg13g2_IOPad {}} $master]"
      if {$supplies($master) != $count} {
        set supply_ok 0
      }
    }
    record "supply pads $side" $supply_ok \
      "[join $supply_text {, }][expr {[llength $others] ? ", other pads: [join $others {, }]" : ""}]"
  }

  # SRAMs
  # The side of an SRAM's signal pins, from their placed shapes
  proc pin_side {inst} {
    lassign [box_of $inst] x0 y0 x1 y1
    set sides {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [box_of $iterm] px0 py0 px1 py1
      if {$py0 == $y0} {
        set side down
      } elseif {$py1 == $y1} {
        set side up
      } else {
        set side other
      }
      if {[lsearch $sides $side] < 0} {
        lappend sides $side
      }
    }
    return [join [lsort $sides] +]
  }

  set banks {}
  set small {}
  foreach inst [macros] {
    if {[regexp {g_bank\[(\d+)\]} [plain_name $inst] -> bank]} {
      lassign [box_of $inst] x0 y0 x1 y1
      lappend banks [list $bank [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [pin_side $inst]]
    } else {
      lappend small $inst
    }
  }

  # Banks in the plan's table, rows from the top
  set plan_rows {{0 1 down} {4 5 up} {2 3 down} {6 7 up}}
  set placed_rows {}
  set misfaced {}
  set sorted [lsort -integer -decreasing -index 2 $banks]
  for {set row 0} {$row < 4} {incr row} {
    set pair [lsort -integer -index 1 [lrange $sorted [expr {2 * $row}] [expr {2 * $row + 1}]]]
    lappend placed_rows "[lindex $pair 0 0] [lindex $pair 1 0]"
    foreach bank $pair {
      if {[lindex $bank 3] ne [lindex $plan_rows $row 2]} {
        lappend misfaced "bank [lindex $bank 0] pins [lindex $bank 3]"
      }
    }
  }
  set positions_ok [expr {[llength $banks] == 8}]
  for {set row 0} {$row < 4 && $positions_ok} {incr row} {
    if {[lindex $placed_rows $row] ne [lrange [lindex $plan_rows $row] 0 1]} {
      set positions_ok 0
    }
  }
  record "bank positions" $positions_ok \
    "[llength $banks] banks, rows from the top (west east): [join $placed_rows {; }]"
  record "bank orientation" [expr {[llength $banks] == 8 && [llength $misfaced] == 0}] \
    [expr {[llength $misfaced] ? [some $misfaced] : "rows 1 and 3 face down, rows 2 and 4 face up"}]

  # Small SRAMs along the north strip, pins south
  set field_top 0
  foreach inst [macros] {
    if {[regexp {g_bank\[} [plain_name $inst]]} {
      set field_top [expr {max($field_top, [lindex [box_of $inst] 3])}]
    }
  }
  set strip {}
  set strip_ok [expr {[llength $small] == 3}]
  foreach inst $small {
    lassign [box_of $inst] x0 y0 x1 y1
    regexp {(u_\w+)\.u_ram} [plain_name $inst] -> unit
    lappend strip [list $x0 $unit [pin_side $inst]]
    if {$y0 < $field_top || [pin_side $inst] ne "down"} {
      set strip_ok 0
    }
  }
  set strip [lsort -integer -index 0 $strip]
  if {[lmap entry $strip {lindex $entry 1}] ne {u_blank u_ctrl u_refgen}} {
    set strip_ok 0
  }
  record "north strip" $strip_ok \
    "west to east: [join [lmap entry $strip {format "%s pins %s" [lindex $entry 1] [lindex $entry 2]}] {, }], above the bank field"

  # Keep-outs
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  set intruders {}
  set zones {}
  foreach inst [macros] {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend zones [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }
  foreach row [$block getRows] {
    foreach zone $zones {
      if {[boxes_overlap [box_of $row] $zone]} {
        lappend intruders "row [$row getName]"
        break
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    set box [box_of $inst]
    foreach zone $zones {
      if {[boxes_overlap $box $zone]} {
        lappend intruders [plain_name $inst]
        break
      }
    }
  }
  record "keep-outs" [expr {$macro_halo > 0 && [llength $intruders] == 0}] \
    "[llength $intruders] rows or cells within $macro_halo um of a macro[expr {[llength $intruders] ? ": [some $intruders]" : ""}]"

  # Scan chains
  # Scan inputs and scan output pads that a net reaches through buffers,
  # inverters and, from release 2.0, the AND gate that holds each scan output
  # low while test_mode is low
  set scan_out_pads {}
  for {set chain 0} {$chain < 64} {incr chain} {
    set pad [pad_of_port "scan_out\[$chain\]"]
    if {$pad eq "NULL"} {
      break
    }
    dict set scan_out_pads [plain_name $pad] $chain
  }
  proc scan_loads {net} {
    global scan_out_pads
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SCD" || [dict exists $scan_out_pads [plain_name $inst]]} {
            lappend found $iterm
          } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
                    || ([string match u_scan_out_hold* [plain_name $inst]] && [[$iterm getMTerm] getName] eq "A")} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
    return $found
  }

  set chain_count [dict size $scan_out_pads]
  set lengths {}
  set breaks {}
  set last_flops {}
  set on_chain [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pad [pad_of_port "scan_in\[$chain\]"]
    set net [expr {$pad eq "NULL" ? "NULL" : [pin_net $pad p2c]}]
    set length 0
    set last ""
    while {1} {
      if {$net eq "NULL"} {
        lappend breaks "chain $chain stops after $length flops"
        break
      }
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend breaks "chain $chain has [llength $loads] scan loads after $length flops"
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {[dict exists $scan_out_pads [plain_name $inst]]} {
        set end [dict get $scan_out_pads [plain_name $inst]]
        if {$end != $chain} {
          lappend breaks "chain $chain ends on scan_out\[$end\]"
        }
        break
      }
      if {[dict exists $on_chain $inst]} {
        lappend breaks "chain $chain meets [plain_name $inst] twice"
        break
      }
      dict set on_chain $inst $chain
      incr length
      set last [plain_name $inst]
      set net [pin_net $inst Q]
    }
    lappend lengths $length
    lappend last_flops $last
  }
  set balanced [expr {$chain_count > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
  record "scan chains" [expr {$chain_count == 6 && $balanced && [llength $breaks] == 0}] \
    "$chain_count chains of [join $lengths {, }] flops, target six within one[expr {[llength $breaks] ? ", [some $breaks]" : ""}]"

  set flops 0
  set missing {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_s?df} $master]} {
      continue
    }
    incr flops
    if {![dict exists $on_chain $inst]} {
      lappend missing [plain_name $inst]
    }
  }
  record "flops on chains" [expr {$flops > 0 && [llength $missing] == 0}] \
    "[expr {$flops - [llength $missing]}] of $flops flops on a chain[expr {[llength $missing] ? ", not: [some $missing]" : ""}]"

  set first_stages 0
  foreach inst [$block getInsts] {
    if {[string match $sync_first_stage [plain_name $inst]]} {
      incr first_stages
    }
  }
  set sync_ends {}
  foreach last $last_flops {
    if {[string match $sync_first_stage $last]} {
      lappend sync_ends $last
    }
  }
  record "chain ends" [expr {$first_stages > 0 && [llength $sync_ends] == 0}] \
    "[llength $sync_ends] chains end on one of $first_stages synchronizer first stages[expr {[llength $sync_ends] ? ": [some $sync_ends]" : ""}]"
}

set summary "$passed passed, $failed failed"
puts $summary
set report [open $report_file w]
puts $report [join [concat $results [list $summary]] "\n"]
close $report
if {$failed > 0 || $passed == 0} {
  exit 1
}
