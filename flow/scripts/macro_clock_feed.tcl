# SRAM clock feeds, sourced by post_cts.tcl once each macro's buffer has its best tap within reach.
#
# Macros along the core's top edge sit where every ungated tree net within reach arrives late:
# on the closure pass's tree their buffers, at the fastest size, still clocked five of them 45 to
# 90 ps after their target. A tap farther away on an earlier net can't drive the macro's buffer
# directly, since the long wire then spoils the arrival that the tap promised. Such a macro gets
# a feed buffer at the earlier net, which drives the long wire to the macro's buffer. The feed is
# kept only where it brings the macro nearer its target than the best direct tap.
#
# Uses from post_cts.tcl: macro_buffers, results, targets (slow corner), corner_targets, tree_nets,
# block, and the procedures pin_arrival, macro_error, nearest_pin and distance_to_net, and from
# clock_feed.tcl tap_feed, drop_relay and feed_stages.

set feed_reach 150.0
# A feed's input loads the tree net that it taps, and the relay's repeaters drive the long wire,
# so a feed is at most a BUFx8 (0.82 fF at its input, against 2.26 fF for BUFx12f to BUFx24)
set feed_sizes {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8}
set feed_buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}

# Measure each fed macro's arrival, and keep its best feed setting so far
proc measure_feeds { feeds corner_targets feed_results } {
  estimate_parasitics -placement
  dict for {name feed} $feeds {
    lassign $feed repeater buffer
    set arrival [pin_arrival $name/clk]
    set error [macro_error $name $corner_targets]
    if { [stage_slew [feed_stages $repeater $buffer]] > $::clock_slew_target } {
      set error [expr { $error + 1000.0 }]
    }
    if { ![dict exists $feed_results $name] || $error < [lindex [dict get $feed_results $name] 0] } {
      dict set feed_results $name [list $error [[$repeater findITerm A] getNet] \
        [$repeater getLocation] [$repeater getMaster] [$buffer getMaster] $arrival]
    }
  }
  return $feed_results
}

# Give each macro still outside its tolerance a feed, and list the nets within the feed's reach
# with their arrival at the pin nearest the macro. The direct tap's delay from its nearest pin to
# the macro pin is the first guide to the delay through the feed.
set feeds {}
set feed_candidates {}
set feed_through {}
set feed_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
dict for {name entry} $macro_buffers {
  lassign [dict get $results $name] error net master arrival
  if { $error <= $::macro_clock_tolerance } {
    continue
  }
  lassign $entry buffer root
  lassign [$buffer getLocation] buffer_x buffer_y
  set through [expr { $arrival - [pin_arrival [nearest_pin $net $buffer_x $buffer_y]] }]
  set target [dict get $targets $name]
  set ranked {}
  foreach candidate [dict get $tree_nets $root] {
    if { [distance_to_net $candidate $buffer_x $buffer_y] > $feed_reach } {
      continue
    }
    lappend ranked [list [pin_arrival [nearest_pin $candidate $buffer_x $buffer_y]] $candidate]
  }
  if { [llength $ranked] == 0 } {
    continue
  }
  set index [dict size $feeds]
  set repeater [odb::dbInst_create $block $feed_master "macro_clock_feed_$index"]
  set output [odb::dbNet_create $block "macro_clock_fed_$index"]
  $output setSigType CLOCK
  [$repeater findITerm Y] connect $output
  $buffer swapMaster $master
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $output
  $repeater setPlacementStatus PLACED
  dict set feeds $name [list $repeater $buffer $net]
  dict set feed_candidates $name $ranked
  dict set feed_through $name $through
}
puts "post_cts: [dict size $feeds] SRAM clock buffers outside the tolerance try a feed"

# Try twelve nets of every fed macro at once. Each round takes the untried net whose arrival and
# the delay through the feed last measured come nearest the target, then measures that delay
# again, since it grows with the feed's wire.
set feed_results {}
for {set round 0} {$round < 12} {incr round} {
  set tapped {}
  dict for {name feed} $feeds {
    set target [dict get $targets $name]
    set through [dict get $feed_through $name]
    set best {}
    set index 0
    foreach candidate [dict get $feed_candidates $name] {
      set error [expr { abs([lindex $candidate 0] + $through - $target) }]
      if { $best == {} || $error < [lindex $best 0] } {
        set best [list $error $index]
      }
      incr index
    }
    if { $best != {} } {
      set index [lindex $best 1]
      lassign [lindex [dict get $feed_candidates $name] $index] tap_arrival net
      dict set feed_candidates $name [lreplace [dict get $feed_candidates $name] $index $index]
      tap_feed [lindex $feed 0] $net [lindex $feed 1]
      dict set tapped $name $tap_arrival
    }
  }
  set feed_results [measure_feeds $feeds $corner_targets $feed_results]
  dict for {name tap_arrival} $tapped {
    dict set feed_through $name [expr { [pin_arrival $name/clk] - $tap_arrival }]
  }
}
dict for {name feed} $feeds {
  lassign $feed repeater buffer
  lassign [dict get $feed_results $name] error net location
  tap_feed $repeater $net $buffer
}
foreach stage {0 1} {
  foreach size [expr { $stage == 0 ? $feed_sizes : $feed_buffer_sizes }] {
    set size_master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    if { $size_master == "NULL" } {
      continue
    }
    dict for {name feed} $feeds {
      [lindex $feed $stage] swapMaster $size_master
    }
    set feed_results [measure_feeds $feeds $corner_targets $feed_results]
  }
  dict for {name feed} $feeds {
    [lindex $feed $stage] swapMaster [lindex [dict get $feed_results $name] [expr { 3 + $stage }]]
  }
}

# Keep a feed where it beats the best direct tap; else take it out and restore the direct tap
set kept 0
dict for {name feed} $feeds {
  lassign $feed repeater buffer
  lassign [dict get $feed_results $name] error net location repeater_master buffer_master
  set input [$buffer findITerm A]
  if { $error < [lindex [dict get $results $name] 0] } {
    tap_feed $repeater $net $buffer
    $repeater swapMaster $repeater_master
    $buffer swapMaster $buffer_master
    incr kept
  } else {
    lassign [dict get $results $name] direct_error direct_net direct_master
    drop_relay $repeater
    set fed [[$repeater findITerm Y] getNet]
    $input disconnect
    $input connect $direct_net
    $buffer swapMaster $direct_master
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $fed
  }
}
puts "post_cts: $kept SRAM clock buffers kept a feed"
