# Final database and the views for sign-off

source flow/common.tcl
open_checkpoint clock_balance

# Fill
# Decap and fill went in before routing. Any gap that the router's repairs
# opened since then gets plain fill only.
filler_placement -prefix FILL_ {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Names
# The netlist reader of the equivalence and structure checks refuses a net
# that has the name of an instance, so such a net stops the stage.
set block [ord::get_db_block]
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
puts "names: [llength $clashes] nets named like an instance"
if {[llength $clashes] > 0} {
  error "nets named like an instance: [lrange $clashes 0 9]"
}

puts "antenna: [check_antennas -report_file $layout_dir/final.antenna.rpt] nets over the limit"

# The database and DEF are written before any extraction, which would drop
# the router's patches.
save_checkpoint final
