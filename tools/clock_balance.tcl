# Routed clock tree balance, sourced by flow/clock_balance.tcl

# repair_clock_tree is laypnr's own command. Each round extracts the routed
# tree, evens out its leaves and routes the changed nets again, and is kept
# only where the skew falls and no timing check, slew or design rule gets
# worse. With -no_timing the data paths take no part in the choice.
proc balance_tree {} {
  global platform_dir
  repair_clock_tree -max_skew 0.12 -no_timing -rounds 3 \
    -extract_args "-ext_model_file $platform_dir/IHP_rcx_patterns.rules"
}

# Delay in front of the early tap
# Only where CLOCK_TAP_DELAY is set. Release 2.0 put most of the north
# strip's registers behind clock gates, and the north tap's whole subtree
# came out of the router 0.1 to 0.2 ns ahead of the others at the slow
# corner, which the rounds take up only partly, leaf by leaf. Each delay cell
# is tried in front of the tap with the earliest median arrival, followed by
# the rounds, and taken back again, as are the rounds alone. The choice with
# the smallest slow-corner spread is then made for good. A cell whose wires
# the router cannot finish clean is no choice: release 3.0's lower tap left
# its delay cell's pin between the rails and the trunk's via stack.
if {[info exists ::env(CLOCK_TAP_DELAY)] && $::env(CLOCK_TAP_DELAY) ne "" && $::env(CLOCK_TAP_DELAY) ne "0"} {
  set arrivals [tap_arrivals]
  set early [early_tap $arrivals]
  puts "clock_balance: as routed, [spread_text $arrivals]"
  dict for {tap sinks} $arrivals {
    puts [format "clock_balance: %-20s %5d sinks, slow %.3f to %.3f ns, median %.3f ns" $tap [llength $sinks] \
      {*}[arrival_figures $sinks 0]]
  }

  set best_cell ""
  set best_spread ""
  foreach cell {none sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1} {
    begin_trial
    if {$cell ne "none"} {
      delay_tap $early $cell
      set violations [router_violations]
      if {$violations > 0} {
        puts "clock_balance: trial $cell before $early dropped, its route left $violations router violations"
        end_trial -undo
        continue
      }
    }
    balance_tree
    set trial [tap_arrivals]
    lassign [arrival_figures [concat {*}[dict values $trial]] 0] earliest latest
    puts "clock_balance: trial $cell before $early and the rounds, [spread_text $trial]"
    dict for {tap sinks} $trial {
      puts [format "clock_balance:   %-20s slow %.3f to %.3f ns, median %.3f ns" $tap {*}[arrival_figures $sinks 0]]
    }
    if {$best_spread eq "" || $latest - $earliest < $best_spread} {
      set best_spread [expr {$latest - $earliest}]
      set best_cell $cell
    }
    end_trial -undo
  }

  if {$best_cell ne "none"} {
    set delay [delay_tap $early $best_cell]
    puts "clock_balance: [$delay getName] ($best_cell) put before $early"
  } else {
    puts "clock_balance: no delay cell before $early beats the rounds alone"
  }
}

balance_tree
