# Timing repair after the clock tree

# Find the net at the top of a chain of clock buffers
proc tree_root_net { net } {
  for {set level 0} {$level < 32} {incr level} {
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == {} || ![string match BUF* [[$driver getMaster] getName]] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Collect the leaf buffers of each ungated register tree. Leaves of the tree that feeds the clock
# gates are left out, since they arrive a gate and a subtree earlier than the flops.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_leaf* [$inst getName]] } {
    continue
  }
  set gates 0
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if { [string match ICG* [[[$load getInst] getMaster] getName]] } {
      incr gates
    }
  }
  if { $gates == 0 } {
    dict lappend leaves [[tree_root_net [[$inst findITerm A] getNet]] getName] $inst
  }
}

# Give each SRAM clock pin a leaf buffer of its own beside the nearest leaf of the tree that its
# net now feeds, driven from the same net, since the pin's 25 fF on a shared leaf would make the
# flops on that leaf late (review item R10)
set count 0
foreach pin $::macro_clock_pins {
  lassign $pin macro net_name
  if { ![dict exists $leaves $net_name] } {
    utl::error FLW 952 "post_cts: no leaf of the tree from $net_name for [$macro getName]"
  }
  set iterm [$macro findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set nearest {}
  set best 0
  foreach leaf [dict get $leaves $net_name] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $nearest == {} || $distance < $best } {
      set nearest $leaf
      set best $distance
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] "macro_clock_buffer_$count"]
  set output [odb::dbNet_create $block "macro_clock_$count"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  lassign [$nearest getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  puts [format "post_cts: %s beside %s, %.1f um from the pin" [$macro getName] [$nearest getName] \
    [expr { $best / double([$block getDbUnitsPerMicron]) }]]
  incr count
}
puts "post_cts: $count macro clock buffers added"

# Reread the constraints, so that port budgets count from the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold, then legalize what moved
repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement

# Repair hold once more on the legalized placement. The combined pass stalls on some scan inputs
# (RSZ-0064) that a pass of its own then clears.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
