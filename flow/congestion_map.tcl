# Routing congestion map of a placed DEF, from the global router

source flow/settings.tcl

set_thread_count $threads

# Libraries
read_lef $tech_lef
read_lef $cell_lef
read_lef $io_lef
read_lef $bondpad_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(CONGESTION_DEF)

# Tracks
set block [ord::get_db_block]
if {[llength [$block getTrackGrids]] == 0} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Global route
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_global_routing_layer_adjustment TopMetal2 0.15

# The map is wanted most when the route overflows, so the router keeps going
# where the flow's own run would stop.
set start [clock seconds]
global_route -allow_congestion -verbose
puts "congestion: global route took [expr {[clock seconds] - $start}] s"

# Net demand
# The router books blocked tracks and the layer adjustments as usage, so an
# SRAM reads as nearly full though nets take few of its tracks. The signal nets
# are then removed and the route is run again for what is blocked alone. Each
# gcell gets its free tracks as capacity and the nets' tracks as usage.
set tech [ord::get_db_tech]
set layers {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend layers [$tech findLayer $name]
}
set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
foreach layer $layers {
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set routed($layer,$x,$y) [$grid getUsage $layer $x $y]
    }
  }
}

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}
puts "congestion: route without signal nets, for the blocked tracks"
global_route -allow_congestion

set grid [$block getGCellGrid]
set over 0
set worst 0.0
foreach layer $layers {
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set blocked [$grid getUsage $layer $x $y]
      set free [expr {max(0.0, [$grid getCapacity $layer $x $y] - $blocked)}]
      set demand [expr {max(0.0, $routed($layer,$x,$y) - $blocked)}]
      $grid setCapacity $layer $x $y $free
      $grid setUsage $layer $x $y $demand
      if {$demand > $free} {
        incr over
      }
      if {$free > 0 && $demand / $free > $worst} {
        set worst [expr {$demand / $free}]
      }
    }
  }
}
puts [format "congestion: %d gcell layers over their free tracks, highest use %.0f%%" $over [expr {100 * $worst}]]

# Picture
# save_image writes nothing when openroad itself starts with -gui and the
# offscreen platform, so the script runs without it and opens the GUI here,
# which runs the picture commands once it is up.
proc save_congestion_map {path} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  save_image -width 1600 $path
}
file delete $::env(CONGESTION_PNG)
gui::show "save_congestion_map $::env(CONGESTION_PNG)" false
if {![file exists $::env(CONGESTION_PNG)]} {
  error "no congestion map written to $::env(CONGESTION_PNG)"
}
puts "congestion: map in $::env(CONGESTION_PNG)"
