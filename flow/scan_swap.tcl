# Scan flops: every plain flop becomes its scan twin
#
# This runs before the power grid, because the stock scan_replace crashes on
# a design that has one.

source flow/common.tcl
open_checkpoint macros

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
  error "the scan_en pad drives no net"
}

# Swap
# The scan twin has two pins more, which swapMaster refuses, so each flop is
# made anew under its own name, place and nets. Until the chains are stitched
# after global placement, each flop shifts its own output, so placement sees
# no scan wiring.
set plain_flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_plain_flops [[$inst getMaster] getName]] >= 0} {
    lappend plain_flops $inst
  }
}
set swapped 0
foreach inst $plain_flops {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  set location [$inst getLocation]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  if {$status ne "NONE"} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  set q [$inst findITerm Q]
  set q_net [$q getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "[$inst getName].scan_q"]
    $q connect $q_net
  }
  [$inst findITerm SCD] connect $q_net
  incr swapped
}
puts "scan: $swapped flops swapped to $scan_flop"

# Clock gates
# The gates' test enables come from the RTL, and each must reach scan_en,
# directly or through buffers that synthesis put in.
proc driven_by {net root} {
  while {$net ne "NULL" && $net ne $root} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$net eq $root}]
}

set gates 0
set loose {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  incr gates
  if {![driven_by [[$inst findITerm SCE] getNet] $scan_enable]} {
    lappend loose [$inst getName]
  }
}
puts "scan: $gates clock gates, [llength $loose] with SCE off scan_en"
if {[llength $loose] > 0} {
  error "clock gates with SCE off scan_en: [join $loose {, }]"
}

# Utilization
# The core is sized on this figure: standard cells and SRAMs of the scan
# netlist over the core area, pads and their fillers left out.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "utilization: cells %.0f um2, SRAMs %.0f um2, core %.0f um2, %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

save_checkpoint scan_swap
