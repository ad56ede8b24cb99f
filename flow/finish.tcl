# Final database and the views for sign-off

source flow/common.tcl
open_checkpoint detail_route

# Fill
# Decap and fill went in before routing. Any gap that the router's repairs
# opened since then gets plain fill only.
filler_placement -prefix FILL_ {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

puts "antenna: [check_antennas -report_file $layout_dir/final.antenna.rpt] nets over the limit"
puts "wiring: [check_wiring] faults"

# The database and DEF are written before any extraction, which would drop
# the router's patches.
save_checkpoint final
