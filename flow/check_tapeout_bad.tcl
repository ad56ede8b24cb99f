# Bad inputs for the tapeout checks, from the final database and the mode constraints

source flow/common.tcl

# Late leaves
# A leaf buffer of the clock tree becomes a delay cell no wider than itself,
# and its two nets are routed again. Its flops then arrive late at both
# corners. With stages of 2 the buffer that drives the leaf becomes one as
# well: one narrow delay cell left the SPI tree's spread under the bound, at
# 0.198 ns in the compact outline and 0.177 ns in release 2.0's layout.
proc delay_leaf {leaf database {stages 1}} {
  global layout_dir signal_layers
  set cells [list $leaf]
  if {$stages > 1} {
    set driver [[[$leaf findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} {
      lappend cells [$driver getInst]
    }
  }
  set_routing_layers -signal $signal_layers
  global_route -start_incremental
  set names {}
  foreach cell $cells {
    set delay_cell sg13g2_dlygate4sd3_1
    if {[[$cell getMaster] getWidth] < [[[ord::get_db] findMaster $delay_cell] getWidth]} {
      set delay_cell sg13g2_dlygate4sd1_1
    }
    set nets [list [[$cell findITerm A] getNet] [[$cell findITerm X] getNet]]
    $cell swapMaster [[ord::get_db] findMaster $delay_cell]
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    lappend names "[$cell getName] is $delay_cell"
  }
  global_route -end_incremental
  detailed_route -output_drc $layout_dir/$database.drc.rpt
  set drc [open $layout_dir/$database.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
  puts "$database: [join $names {, }], $violations router violations"
  write_db $layout_dir/$database.odb
  ord::clear
}

# clk: the first size-4 leaf by name
open_checkpoint final
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_4"} {
    lappend names [$inst getName]
  }
}
delay_leaf [$block findInst [lindex [lsort $names] 0]] bad_late_leaf

# spi_sclk: the first leaf below the clock mux, going down the first buffer
# of each net
open_checkpoint final
set block [ord::get_db_block]
set net [[[$block findInst u_core.u_spiclk.u_cell] findITerm X] getNet]
set leaf ""
while {$leaf eq ""} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set leaf [[$net getFirstOutput] getInst]
      break
    }
    if {$next eq "" && [string match clkbuf_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      set next [[[$iterm getInst] findITerm X] getNet]
    }
  }
  if {$leaf eq "" && $next eq ""} {
    error "no leaf buffer below the clock mux"
  }
  set net $next
}
delay_leaf $leaf bad_late_spi_leaf 2

# Crowded
# 3,000 more buffers of size 16 at the middle of the core, unconnected,
# which add about two points of utilization.
open_checkpoint final
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
for {set index 0} {$index < 3000} {incr index} {
  set inst [odb::dbInst_create $block $buffer bad_crowd_$index]
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  $inst setPlacementStatus PLACED
}
puts "bad_crowded: 3000 sg13g2_buf_16 added"
write_db $layout_dir/bad_crowded.odb

# Constraints
# Each mode's constraints with a clock-path slew limit on clk that the tree
# breaks and one that it meets, and func with a misspelt command.
foreach mode {func shift bist} {
  foreach {name limit} {tight 0.15 loose 1.5} {
    set output [open $layout_dir/bad_${mode}_$name.sdc w]
    puts $output "source [file normalize constraints/hoylake_$mode.sdc]"
    puts $output "set_max_transition $limit -clock_path \[get_clocks clk\]"
    close $output
  }
}
set output [open $layout_dir/bad_func_misspelt.sdc w]
puts $output "source [file normalize constraints/hoylake_func.sdc]"
puts $output "set_max_transitions 0.15 -clock_path \[get_clocks clk\]"
close $output
puts "constraints: bad_<mode>_tight.sdc, bad_<mode>_loose.sdc, bad_func_misspelt.sdc"
