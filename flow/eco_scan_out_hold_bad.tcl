# Bad input of the release 1.2 ECO: chain 0's last flop with its reset tied
# off, which the ECO must refuse

source flow/common.tcl

read_db $layout_dir/start.odb
set block [ord::get_db_block]

set chain_list [open $layout_dir/scan_chains.txt]
set last ""
while {[gets $chain_list line] >= 0} {
  if {[regexp {^chain 1 } $line]} {
    break
  }
  if {![regexp {^chain } $line] && [string trim $line] ne ""} {
    set last [string trim $line]
  }
}
close $chain_list

set flop [$block findInst $last]
set low [$block findNet spare_0_low]
$low setDoNotTouch 0
set reset [$flop findITerm RESET_B]
$reset disconnect
$reset connect $low
$low setDoNotTouch 1
puts "bad input: $last has RESET_B on spare_0_low"

set bad_dir $::env(BAD_BUILD)/layout
file mkdir $bad_dir
write_db $bad_dir/start.odb
file copy -force $layout_dir/scan_chains.txt $bad_dir/scan_chains.txt
