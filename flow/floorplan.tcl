# Floorplan: die, rows, tracks and the pad ring

source flow/common.tcl

read_libraries
read_verilog $netlist
link_design $design_top

# Die and rows
set core_right [expr {$die_width - $core_margin}]
set core_top   [expr {$die_height - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad rows
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $io_offset

# Pads
# Each side is spread evenly, with equal gaps between pads and half a gap at
# the corners, so no two pads abut and filler always stands between them.
set pad_width  80.0
set row_start  [expr {$io_offset + 180.0}]
foreach {row pads reversed die_length} [list \
    IO_NORTH $pads_north 0 $die_width \
    IO_SOUTH $pads_south 0 $die_width \
    IO_EAST  $pads_east  1 $die_height \
    IO_WEST  $pads_west  1 $die_height] {
  set row_length [expr {$die_length - 2 * $row_start}]
  if {$reversed} {
    set pads [lreverse $pads]
  }
  set count [llength $pads]
  set gap [expr {($row_length - $count * $pad_width) / $count}]
  set index 0
  foreach pad $pads {
    set location [expr {round($row_start + $gap / 2 + $index * ($pad_width + $gap))}]
    place_pad -row $row -location $location $pad
    incr index
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

# Supply nets
# The rules stay in the database, so later stages only rerun global_connect.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

connect_by_abutment

# Bond pads
place_bondpad -bond bondpad_70x70 -offset $bondpad_offset u_pad_*

remove_io_rows

# Pad placement for the integration notes, side by side in the order above
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set listing [open $layout_dir/pads.txt w]
puts $listing [format "%-6s %3s %-18s %-20s %10s %10s %s" side pad instance master x y orient]
foreach {side pads} [list north $pads_north east $pads_east south $pads_south west $pads_west] {
  set index 0
  foreach name $pads {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $listing [format "%-6s %3d %-18s %-20s %10.3f %10.3f %s" $side $index $name \
      [[$inst getMaster] getName] [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
    incr index
  }
}
close $listing

save_checkpoint floorplan
