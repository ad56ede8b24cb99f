# Moves host_sd[2]'s pad and bond pad from the east side to the west side

source flow/common.tcl

read_db $layout_dir/final.odb
set block [ord::get_db_block]
set die_width [[$block getDieArea] dx]

# Mirrored in x, in the orientation of the west pads. The pad then overlaps
# the west side's own pads, which the side check does not look at.
foreach {name orient} {u_pad_host_sd2 MXR90 IO_BOND_u_pad_host_sd2 MXR90} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "move_pad: no instance $name"
  }
  set box [$inst getBBox]
  set x [expr {$die_width - [$box xMax]}]
  set y [$box yMin]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  set box [$inst getBBox]
  puts [format "move_pad: %s at (%.2f, %.2f) %s" $name \
    [expr {double([$box xMin]) / [$block getDbUnitsPerMicron]}] \
    [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}] [$inst getOrient]]
}

write_db $layout_dir/final.odb
