# Slow nets of the built tree

# A net of the tree builder's is slow where one buffer drives a far group of loads, or a single
# outlier, over a long wire. Each such net tries two kinds of fix: the driver moved toward its
# loads, or a copy of the driver on the same input net that takes the far group. Neither adds a
# stage, so the tree keeps its balance. Of the fixes that bring the net, its copy and the net
# above within tree_slew_target (ps, set by post_cts.tcl), the one that moves the loads' arrival
# least is kept, else the one with the lowest slew.

# Name an instance pin as the timer does
proc iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Worst slew in ps over the pins of a net, at any corner
proc net_worst_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [iterm_name $iterm]]
    if { $pin == {} } {
      continue
    }
    set worst [expr { max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  }
  return $worst
}

# The driving pin of a net
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

# Slow nets driven by the tree builder's buffers
proc slow_tree_nets { target } {
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver [net_driver $net]
    if { $driver == {} || ![string match clkbuf_* [[$driver getInst] getName]]
         || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    if { [net_worst_slew $net] > $target } {
      lappend slow $net
    }
  }
  return $slow
}

# Split the loads of a net in two: those that stay near the driver, and the far group around the
# load farthest from it
proc far_group { net driver_x driver_y } {
  set loads {}
  set seed {}
  set seed_distance -1
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
    set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    if { $distance > $seed_distance } {
      set seed_distance $distance
      set seed [list $x $y]
    }
  }
  lassign $seed center_x center_y
  set far {}
  for {set pass 0} {$pass < 6} {incr pass} {
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign $load iterm x y
      if { abs($x - $center_x) + abs($y - $center_y) < abs($x - $driver_x) + abs($y - $driver_y) } {
        lappend far $load
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
      }
    }
    if { [llength $far] == 0 } {
      break
    }
    set center_x [expr { $sum_x / [llength $far] }]
    set center_y [expr { $sum_y / [llength $far] }]
  }
  if { [llength $far] == 0 || [llength $far] == [llength $loads] } {
    return {}
  }
  set iterms {}
  foreach load $far {
    lappend iterms [lindex $load 0]
  }
  return [list [expr { round($center_x) }] [expr { round($center_y) }] $iterms]
}

# Centre of a net's loads
proc load_center { net } {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    incr count
  }
  return [list [expr { round($sum_x / $count) }] [expr { round($sum_y / $count) }]]
}

# Connect a pin to a net. The tree builder marks its buffers and nets dont_touch, so the marks are
# lifted for the move and set again.
proc move_iterm { iterm net } {
  set inst [$iterm getInst]
  set objects [list $inst $net]
  if { [$iterm getNet] != "NULL" } {
    lappend objects [$iterm getNet]
  }
  set kept {}
  foreach object $objects {
    lappend kept [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $objects mark $kept {
    $object setDoNotTouch $mark
  }
}

# Apply one trial to a slow net and return what undoes it
set ::tree_copies 0
proc apply_tree_trial { entry kind fraction } {
  lassign $entry net driver above driver_x driver_y
  set inst [$driver getInst]
  if { $kind == "move" } {
    lassign [load_center $net] center_x center_y
    $inst setLocation {*}[clear_of_macros [expr { round($driver_x + $fraction * ($center_x - $driver_x)) }] \
      [expr { round($driver_y + $fraction * ($center_y - $driver_y)) }]]
    return [list move $inst]
  }
  set group [lindex $entry 7]
  if { $group == {} } {
    return {}
  }
  lassign $group center_x center_y iterms
  set block [ord::get_db_block]
  set prefix [expr { [string match clkbuf_leaf* [$inst getName]] ? "clkbuf_leaf_copy" : "clkbuf_copy" }]
  set copy [odb::dbInst_create $block [$inst getMaster] "${prefix}_$::tree_copies"]
  set output [odb::dbNet_create $block "clknet_copy_$::tree_copies"]
  incr ::tree_copies
  $output setSigType CLOCK
  move_iterm [$copy findITerm A] $above
  [$copy findITerm Y] connect $output
  $copy setDoNotTouch [$inst isDoNotTouch]
  $output setDoNotTouch [$net isDoNotTouch]
  foreach iterm $iterms {
    move_iterm $iterm $output
  }
  $copy setLocation {*}[clear_of_macros [expr { round($driver_x + $fraction * ($center_x - $driver_x)) }] \
    [expr { round($driver_y + $fraction * ($center_y - $driver_y)) }]]
  $copy setPlacementStatus PLACED
  return [list copy $copy $output $iterms $net]
}

# Undo a trial
proc undo_tree_trial { entry undo } {
  lassign $entry net driver above driver_x driver_y
  if { $undo == {} } {
    return
  }
  if { [lindex $undo 0] == "move" } {
    [lindex $undo 1] setLocation $driver_x $driver_y
    return
  }
  lassign $undo kind copy output iterms
  foreach iterm $iterms {
    move_iterm $iterm $net
  }
  $copy setDoNotTouch 0
  $output setDoNotTouch 0
  odb::dbInst_destroy $copy
  odb::dbNet_destroy $output
}

# Worst slew of a trial, and the largest change in arrival at the net's loads
proc score_tree_trial { entry undo } {
  lassign $entry net driver above driver_x driver_y arrivals
  set worst [expr { max([net_worst_slew $net], [net_worst_slew $above]) }]
  if { $undo != {} && [lindex $undo 0] == "copy" } {
    set worst [expr { max($worst, [net_worst_slew [lindex $undo 2]]) }]
  }
  set moved 0.0
  dict for {name arrival} $arrivals {
    set moved [expr { max($moved, abs([get_property [get_pins $name] arrival_max_rise] - $arrival)) }]
  }
  return [list $worst $moved]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tree_trials {{move 0.5} {move 1.0} {copy 1.0} {copy 0.6} {copy 0.35}}
for {set pass 0} {$pass < 3} {incr pass} {
  set entries {}
  foreach net [slow_tree_nets $tree_slew_target] {
    set driver [net_driver $net]
    set above [[[$driver getInst] findITerm A] getNet]
    if { $above == "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set arrivals {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        set name [iterm_name $iterm]
        dict set arrivals $name [get_property [get_pins $name] arrival_max_rise]
      }
    }
    lappend entries [list $net $driver $above $driver_x $driver_y $arrivals [net_worst_slew $net] \
      [far_group $net $driver_x $driver_y]]
  }
  puts "tree_slew: pass $pass, [llength $entries] tree nets over $tree_slew_target ps"
  if { [llength $entries] == 0 } {
    break
  }

  # Try each fix on every slow net at once
  set scores {}
  foreach trial $tree_trials {
    set undos {}
    foreach entry $entries {
      lappend undos [apply_tree_trial $entry {*}$trial]
    }
    estimate_parasitics -placement
    foreach entry $entries undo $undos {
      if { $undo != {} } {
        dict lappend scores [[lindex $entry 0] getName] [list {*}[score_tree_trial $entry $undo] $trial]
      }
    }
    foreach entry [lreverse $entries] undo [lreverse $undos] {
      undo_tree_trial $entry $undo
    }
  }

  # Keep the trial within the target that moves arrivals least, else the one with the lowest slew
  foreach entry $entries {
    set name [[lindex $entry 0] getName]
    if { ![dict exists $scores $name] } {
      continue
    }
    set best {}
    foreach score [dict get $scores $name] {
      lassign $score worst moved
      set key [expr { $worst <= $tree_slew_target ? $moved : 1000.0 + $worst }]
      if { $best == {} || $key < [lindex $best 0] } {
        set best [list $key {*}$score]
      }
    }
    lassign $best key worst moved trial
    if { $worst >= [lindex $entry 6] } {
      puts [format "tree_slew: %s stays at %.1f ps" $name [lindex $entry 6]]
      continue
    }
    apply_tree_trial $entry {*}$trial
    puts [format "tree_slew: %s %s %.2f, %.1f ps to %.1f ps, loads' arrival moved %.1f ps" $name {*}$trial \
      [lindex $entry 6] $worst $moved]
  }
  estimate_parasitics -placement
}
