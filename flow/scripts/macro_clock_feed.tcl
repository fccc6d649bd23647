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
# block, and the procedures pin_arrival, macro_error, nearest_pin and distance_to_net.

set feed_reach 150.0
set feed_sizes {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}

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

# Tap a feed on a net at its pin nearest the macro's buffer, and relay the feed's output to the
# buffer
proc tap_feed { repeater net buffer } {
  lassign [$buffer getLocation] buffer_x buffer_y
  set pin [nearest_pin $net $buffer_x $buffer_y]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
  lassign [$inst getLocation] x y
  set input [$repeater findITerm A]
  $input disconnect
  $input connect $net
  $repeater setLocation $x $y
  relay_feed $repeater $buffer
}

# Drive a buffer from a feed through repeaters at most 40 um apart. A feed that drove the whole
# wire alone left its buffer's input at up to 113.6 ps of slew at SS on the placement estimate.
set ::feed_relays {}
proc relay_feed { feed buffer } {
  drop_relay $feed
  set input [$buffer findITerm A]
  $input disconnect
  lassign [$feed getLocation] feed_x feed_y
  lassign [$buffer getLocation] buffer_x buffer_y
  set prefix [expr { [string match port_* [$feed getName]] ? "port_clock" : "macro_clock" }]
  set first $::clock_repeaters
  set end [relay_clock [[$feed findITerm Y] getNet] $feed_x $feed_y $buffer_x $buffer_y \
    [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $prefix]
  $input connect $end
  set created {}
  for {set index $first} {$index < $::clock_repeaters} {incr index} {
    set block [ord::get_db_block]
    lappend created [$block findInst "${prefix}_repeater_$index"] [$block findNet "${prefix}_relay_$index"]
  }
  dict set ::feed_relays [$feed getName] $created
}

# Take out the repeaters behind a feed, and hand the feed's own net back to the buffer
proc drop_relay { feed } {
  if { ![dict exists $::feed_relays [$feed getName]] } {
    return
  }
  set relay [dict get $::feed_relays [$feed getName]]
  dict unset ::feed_relays [$feed getName]
  if { [llength $relay] == 0 } {
    return
  }
  set end [lindex $relay end]
  set loads {}
  foreach iterm [$end getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  foreach {inst net} $relay {
    odb::dbInst_destroy $inst
  }
  foreach {inst net} $relay {
    odb::dbNet_destroy $net
  }
  foreach iterm $loads {
    $iterm connect [[$feed findITerm Y] getNet]
  }
}

# The cells from a feed to its buffer
proc feed_stages { feed buffer } {
  set stages [list $feed $buffer]
  if { [dict exists $::feed_relays [$feed getName]] } {
    foreach {inst net} [dict get $::feed_relays [$feed getName]] {
      lappend stages $inst
    }
  }
  return $stages
}

# Give each macro still outside its tolerance a feed, and list the nets within the feed's reach
# with their arrival at the pin nearest the macro. The direct tap's delay from its nearest pin to
# the macro pin is the first guide to the delay through the feed.
set feeds {}
set feed_candidates {}
set feed_through {}
set feed_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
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
  foreach size $feed_sizes {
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
