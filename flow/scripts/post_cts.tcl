# Timing repair after the clock tree

source [file join [file dirname [file normalize [info script]]] clock_timing.tcl]

# Measure the Manhattan distance from a point to the nearest cell on a net, in um
proc distance_to_net { net x y } {
  set best {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] cell_x cell_y
    set distance [expr { abs($cell_x - $x) + abs($cell_y - $y) }]
    if { $best == {} || $distance < $best } {
      set best $distance
    }
  }
  return [expr { $best / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Late arrival at a pin, in ps
proc pin_arrival { name } {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Name the output pin that drives a net
proc tapped_driver_pin { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return {}
}

# Find the pin of a net nearest a point, where a new tap would join it
proc nearest_pin { net x y } {
  set best {}
  set nearest {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] cell_x cell_y
    set distance [expr { abs($cell_x - $x) + abs($cell_y - $y) }]
    if { $best == {} || $distance < $best } {
      set best $distance
      set nearest "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $nearest
}

# Feed buffers and their repeaters, which the port groups and the SRAM clocks share
source [file join [file dirname [file normalize [info script]]] clock_feed.tcl]

# Mean late arrival at the clock pins of an SRAM's registers
proc macro_register_mean { macro_name } {
  set sum 0.0
  set pins [macro_registers $macro_name]
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# A macro's worst distance from its target over the corners, plus the spread of its offsets
# between the corners beyond macro_spread_limit. The extraction widens that spread: on release
# 1.1's third clone bank 1's macro 3, its buffer on a tree net through a long input wire, read
# 8.1 ps later at FF than at SS here and 11.3 ps on the routed wires, and the timing ECO, which
# moves both corners together, then could not bring both within revision A's tolerance less the
# routing margin (8 - 2.5 ps, both ways, so at most 11 ps apart). The macros fed through a buffer
# of their own read within 2 ps of each other at both corners. A setting whose spread exceeds
# 6 ps here ranks behind one as far from the target with a narrower spread, which sends such a
# macro to a feed.
set ::macro_spread_limit 6.0
proc macro_error { name corner_targets } {
  set worst 0.0
  set arrivals [corner_arrivals [get_pins $name/clk]]
  if { [dict size $arrivals] != [dict size [dict get $corner_targets $name]] } {
    utl::error FLW 956 "post_cts: no rising clock arrival at $name/clk at every corner ($arrivals)"
  }
  set offsets {}
  dict for {corner arrival} $arrivals {
    set offset [expr { $arrival - [dict get $corner_targets $name $corner] }]
    set worst [expr { max($worst, abs($offset)) }]
    lappend offsets $offset
  }
  set spread [expr { [tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets] }]
  return [expr { $worst + max(0.0, $spread - $::macro_spread_limit) }]
}

# Read the SRAM clock offset and its tolerance from the skew check, which holds them for both
set script_dir [file dirname [file normalize [info script]]]
set skew_check [file join [file dirname $script_dir] checks check_macro_skew.py]
lassign [exec python3 $skew_check --print-target] ::macro_clock_offset ::macro_clock_tolerance
puts "post_cts: SRAM clock target $::macro_clock_offset ps from the registers' mean, within $::macro_clock_tolerance ps"

# Hold every clock pin that this script touches to 62 ps on the placement estimate, which leaves
# room under the constraints' 75 ps for the routed wires
set ::clock_slew_target 62.0

# Worst slew in ps at any corner over the nets at the inputs and outputs of some cells
proc stage_slew { insts } {
  set worst 0.0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$iterm getSigType] != "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        set pin [get_pins -quiet "[[$other getInst] getName]/[[$other getMTerm] getName]"]
        if { $pin != {} } {
          set worst [expr { max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
        }
      }
    }
  }
  return $worst
}

# Fix the tree builder's slow nets before anything taps them
set tree_slew_target $::clock_slew_target
source [file join $script_dir tree_slew.tcl]

# Collect the buffered nets of each ungated register tree. Nets that feed clock gates are left
# out, since the gates arrive a gate and a subtree earlier than the flops.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tree_nets {}
set leaves {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set gates 0
  foreach load [$net getITerms] {
    if { [string match ICG* [[[$load getInst] getMaster] getName]] } {
      incr gates
    }
  }
  if { $gates > 0 } {
    continue
  }
  set root [[tree_root_net [[$inst findITerm A] getNet]] getName]
  dict lappend tree_nets $root $net
  if { [string match clkbuf_leaf* [$inst getName]] } {
    dict lappend leaves $root $inst
  }
}

set ::clock_repeaters 0

# Drive a pin from a net through repeaters spaced at most 40 um apart on the straight line
# between them, and return the net that reaches the pin
proc relay_clock { source x0 y0 x1 y1 master prefix } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set length [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / double($units) }]
  set stages [expr { int(ceil($length / 40.0)) - 1 }]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr { double($stage) / ($stages + 1) }]
    set repeater [odb::dbInst_create $block $master "${prefix}_repeater_$::clock_repeaters"]
    set relayed [odb::dbNet_create $block "${prefix}_relay_$::clock_repeaters"]
    $relayed setSigType CLOCK
    [$repeater findITerm A] connect $source
    [$repeater findITerm Y] connect $relayed
    $repeater setLocation {*}[clear_of_macros [expr { round($x0 + $fraction * ($x1 - $x0)) }] \
      [expr { round($y0 + $fraction * ($y1 - $y0)) }]]
    $repeater setPlacementStatus PLACED
    set source $relayed
    incr ::clock_repeaters
  }
  return $source
}

# Name the clock port behind a net, back through clock buffers and clock gates
proc clock_source_port { net } {
  for {set level 0} {$level < 48} {incr level} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == {} } {
      return {}
    }
    set master [[$driver getMaster] getName]
    if { [string match BUF* $master] } {
      set net [[$driver findITerm A] getNet]
    } elseif { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return {}
    }
    if { $net == "NULL" } {
      return {}
    }
  }
  return {}
}

# The clock gate that a net hangs behind, if any
proc leaf_gate { net } {
  foreach iterm [[tree_root_net $net] getITerms] {
    if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      return [[$iterm getInst] getName]
    }
  }
  return {}
}

# Register clock pins on a net, spares left out
proc leaf_registers { net } {
  set registers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [[$iterm getMTerm] getName] != "CLK" } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match spare_* [$inst getName]] } {
      continue
    }
    if { [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]] } {
      lappend registers $inst
    }
  }
  return $registers
}

# Collect the leaves of every register tree, gated or not: nets that a clock buffer or a clock
# gate drives and that clock registers
set spare_leaves {}
set ungated_leaves {}
set leaf_limit 0
foreach net [$block getNets] {
  set driver {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == {} || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]] } {
    continue
  }
  set registers [leaf_registers $net]
  if { [llength $registers] == 0 } {
    continue
  }
  set locations {}
  foreach inst $registers {
    lappend locations [$inst getLocation]
  }
  dict lappend spare_leaves [clock_source_port $net] [list $net $locations]
  if { [leaf_gate $net] == {} } {
    dict lappend ungated_leaves [clock_source_port $net] [list $net $locations]
  }
  set leaf_limit [expr { max($leaf_limit, [llength [$net getITerms]] - 1) }]
}

# The leaves of a port's trees by the distance from a point to their nearest register, in um
proc leaves_by_distance { leaves port x y } {
  set ranked {}
  foreach entry [dict get $leaves $port] {
    lassign $entry net locations
    set best {}
    foreach location $locations {
      lassign $location cell_x cell_y
      set distance [expr { abs($cell_x - $x) + abs($cell_y - $y) }]
      if { $best == {} || $distance < $best } {
        set best $distance
      }
    }
    lappend ranked [list $net [expr { $best / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
  }
  return [lsort -real -index 1 $ranked]
}

# Hang each spare flop on the nearest ungated leaf of its clock, so that it is clocked with the
# registers around it and a metal-only change can use it on either side of them. A leaf takes a
# spare whose nearest register on it is within 20 um, at most three spares, and never more sinks
# than the tree builder gave any leaf. A leaf of spares alone once got its buffer between two
# abutting macros, where legalization failed (DPL-0036), so the spares are held off the tree
# while it is built. Leaves behind a clock gate are left out: on release 1.1's third clone the
# sign-off equivalence check left the next state of all 101 undecided spare flops undecided,
# each behind a clock gate, while it decided every spare flop on the ungated clock (run record
# Release 1.1, third clone). A change that needs a lane's gated clock takes the gate's enable
# into the spare flop's scan multiplexer or a spare gate instead.
set spare_reach 20.0
set spare_choices {}
foreach entry $::spare_clock_pins {
  lassign $entry inst net_name
  set port [clock_source_port [$block findNet $net_name]]
  if { ![dict exists $ungated_leaves $port] } {
    utl::error FLW 955 "post_cts: no ungated register leaf of clock $port for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict set spare_choices [$inst getName] [list $port [leaves_by_distance $ungated_leaves $port $x $y]]
}

# Read each leaf's registers and their mean before the spares join. A spare is aimed at the
# mean of every register of its clock, so that it ends well inside their range.
set ::leaf_means {}
set sum 0.0
set count 0
dict for {port entries} $spare_leaves {
  foreach entry $entries {
    set net [lindex $entry 0]
    set arrivals [lmap inst [leaf_registers $net] { pin_arrival [$inst getName]/CLK }]
    dict set ::leaf_means [$net getName] [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    set sum [expr { $sum + [tcl::mathop::+ {*}$arrivals] }]
    incr count [llength $arrivals]
  }
}
set ::core_mean [expr { $sum / $count }]
puts [format "post_cts: %d registers on %d leaves, mean arrival %.1f ps" $count [dict size $::leaf_means] \
  $::core_mean]

# Take the leaf with room within reach that no earlier round found too slow, nearest the mean
# first, each micron of hookup counting as half a picosecond
proc hang_spare { inst choices excluded spares_on limit reach } {
  set near {}
  foreach choice $choices {
    lassign $choice net distance
    if { $distance > $reach } {
      break
    }
    lappend near [list $net $distance \
      [expr { abs([dict get $::leaf_means [$net getName]] - $::core_mean) + 0.5 * $distance }]]
  }
  foreach choice [lsort -real -index 2 $near] {
    lassign $choice net distance
    set name [$net getName]
    if { [dict exists $excluded [$inst getName] $name] } {
      continue
    }
    if { [dict exists $spares_on $name] && [llength [dict get $spares_on $name]] >= 3 } {
      continue
    }
    if { [llength [$net getITerms]] > $limit } {
      continue
    }
    [$inst findITerm CLK] connect $net
    return [list $net $distance]
  }
  return {}
}

# Read each leaf's slew before the spares join, so that a leaf is judged by what they add
set base_slew {}
dict for {port entries} $spare_leaves {
  foreach entry $entries {
    set net [lindex $entry 0]
    dict set base_slew [$net getName] [net_worst_slew $net]
  }
}

set excluded {}
set waiting {}
foreach entry $::spare_clock_pins {
  lappend waiting [lindex $entry 0]
}
set spares_on {}
set hookup {}
set far_spares {}
for {set round 1} {$round <= 4 && [llength $waiting] > 0} {incr round} {
  set touched {}
  foreach inst $waiting {
    set hung [hang_spare $inst [lindex [dict get $spare_choices [$inst getName]] 1] $excluded $spares_on \
      $leaf_limit $spare_reach]
    if { $hung == {} } {
      lappend far_spares $inst
      continue
    }
    lassign $hung net distance
    dict lappend spares_on [$net getName] [list $inst $distance]
    dict set hookup [$inst getName] [list $net $distance]
    dict set touched [$net getName] $net
  }

  # Take the farthest spare off a leaf that the spares made too slow, and try it elsewhere
  estimate_parasitics -placement
  set waiting {}
  dict for {name net} $touched {
    if { [net_worst_slew $net] <= max($::clock_slew_target, [dict get $base_slew $name] + 1.0) } {
      continue
    }
    set farthest [lindex [lsort -real -decreasing -index 1 [dict get $spares_on $name]] 0]
    lassign $farthest inst distance
    [$inst findITerm CLK] disconnect
    dict set excluded [$inst getName] $name 1
    dict set spares_on $name [lsearch -all -inline -not -exact [dict get $spares_on $name] $farthest]
    dict unset hookup [$inst getName]
    lappend waiting $inst
  }
  puts "post_cts: spare hookup round $round, [llength $waiting] spares taken off slow leaves"
}
set far_spares [concat $far_spares $waiting]
puts "post_cts: [dict size $hookup] spare flops on existing leaves, [llength $far_spares] with no leaf\
  register within $spare_reach um"

# A spare with no leaf register within reach stands in a channel between SRAMs or at the core's
# edge, up to 130 um from any register. Hung on an existing leaf it would stretch it by that much
# (197 um and 714.7 ps on the first closure pass). Each group of such spares within 30 um gets a
# buffer beside a nearby leaf's buffer, on that leaf's own input net, as the tree builder splits
# a leaf, so that the spares sit at the leaf's level of the tree and arrive with the registers.
# The new buffer drives the long wire, and its input adds under 1.2 fF to the input net, so the
# leaf's registers barely move. A BUFx24 copy of the leaf's buffer there, or one placed part of
# the way to the group, moved them by up to 15 ps on a trial tree. Of the three leaves whose
# buffers stand nearest and two sizes, the setting within the slew target is kept whose spares
# arrive nearest the registers' mean while moving the leaf's registers least. Every group
# tries each setting at once, so that the estimate runs once a setting.
proc leaf_register_arrivals { net } {
  set arrivals {}
  foreach inst [leaf_registers $net] {
    dict set arrivals [$inst getName]/CLK [pin_arrival [$inst getName]/CLK]
  }
  return $arrivals
}
proc mean_of { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Build a copy of a leaf's buffer for a group, a fraction of the way from the buffer to the group
proc copy_leaf { leaf members center fraction index master } {
  set block [ord::get_db_block]
  set driver [[net_driver $leaf] getInst]
  lassign [$driver getLocation] driver_x driver_y
  lassign $center center_x center_y
  set copy [odb::dbInst_create $block $master "clkbuf_leaf_spare_$index"]
  set output [odb::dbNet_create $block "clknet_leaf_spare_$index"]
  $output setSigType CLOCK
  move_iterm [$copy findITerm A] [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $output
  $copy setLocation {*}[clear_of_macros [expr { round($driver_x + $fraction * ($center_x - $driver_x)) }] \
    [expr { round($driver_y + $fraction * ($center_y - $driver_y)) }]]
  $copy setPlacementStatus PLACED
  foreach inst $members {
    [$inst findITerm CLK] connect $output
  }
  return $copy
}
proc remove_copy { copy members } {
  foreach inst $members {
    [$inst findITerm CLK] disconnect
  }
  set above [[$copy findITerm A] getNet]
  set kept [$above isDoNotTouch]
  $above setDoNotTouch 0
  [$copy findITerm A] disconnect
  $above setDoNotTouch $kept
  set output [[$copy findITerm Y] getNet]
  [$copy findITerm Y] disconnect
  odb::dbInst_destroy $copy
  odb::dbNet_destroy $output
}

# Group the far spares and rank the buffered leaves by the distance from their buffer
set far_groups {}
set group_reach [expr { 30 * $units }]
while { [llength $far_spares] > 0 } {
  set seed [lindex $far_spares 0]
  lassign [$seed getLocation] seed_x seed_y
  set port [lindex [dict get $spare_choices [$seed getName]] 0]
  set members {}
  set rest {}
  foreach inst $far_spares {
    lassign [$inst getLocation] x y
    if { [llength $members] < 8 && [lindex [dict get $spare_choices [$inst getName]] 0] == $port
         && abs($x - $seed_x) + abs($y - $seed_y) <= $group_reach } {
      lappend members $inst
    } else {
      lappend rest $inst
    }
  }
  set far_spares $rest
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr { $sum_x / [llength $members] }]
  set center_y [expr { $sum_y / [llength $members] }]
  set ranked {}
  foreach entry [dict get $ungated_leaves $port] {
    set leaf [lindex $entry 0]
    set driver [net_driver $leaf]
    if { $driver == {} || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend ranked [list $leaf [expr { (abs($x - $center_x) + abs($y - $center_y)) / double($units) }]]
  }
  set ranked [lrange [lsort -real -index 1 $ranked] 0 2]
  if { [llength $ranked] == 0 } {
    utl::error FLW 958 "post_cts: no buffered leaf for the spares at [$seed getName]"
  }
  lappend far_groups [list $members [list $center_x $center_y] $ranked]
}

# Read each candidate leaf's registers before any copy joins
set leaf_before {}
foreach group $far_groups {
  foreach choice [lindex $group 2] {
    set leaf [lindex $choice 0]
    if { ![dict exists $leaf_before [$leaf getName]] } {
      dict set leaf_before [$leaf getName] [leaf_register_arrivals $leaf]
    }
  }
}

# Try each setting on every group at once
set settings {}
foreach size {BUFx6f BUFx8} {
  foreach choice {0 1 2} {
    lappend settings [list $choice 0.0 [[ord::get_db] findMaster ${size}_ASAP7_75t_L]]
  }
}
set best_settings {}
foreach setting $settings {
  lassign $setting choice fraction master
  set trials {}
  set index 0
  foreach group $far_groups {
    lassign $group members center ranked
    if { $choice < [llength $ranked] } {
      set leaf [lindex $ranked $choice 0]
      set before [dict get $leaf_before [$leaf getName]]
      lappend trials [list $index $leaf $before [copy_leaf $leaf $members $center $fraction $index $master]]
    }
    incr index
  }
  estimate_parasitics -placement
  foreach trial $trials {
    lassign $trial index leaf before copy
    set members [lindex $far_groups $index 0]
    set output [[$copy findITerm Y] getNet]
    set slew [expr { max([net_worst_slew [[$copy findITerm A] getNet]], [net_worst_slew $output]) }]
    set moved 0.0
    dict for {pin arrival} $before {
      set moved [expr { max($moved, abs([pin_arrival $pin] - $arrival)) }]
    }
    set error [expr { [mean_of [lmap inst $members { pin_arrival [$inst getName]/CLK }]] - $::core_mean }]
    set rank [expr { abs($error) + $moved + ($slew > $::clock_slew_target ? 1000.0 + $slew : 0.0) }]
    if { ![dict exists $best_settings $index] || $rank < [lindex [dict get $best_settings $index] 0] } {
      dict set best_settings $index [list $rank $setting $error $slew $moved]
    }
  }
  foreach trial [lreverse $trials] {
    lassign $trial index leaf before copy
    remove_copy $copy [lindex $far_groups $index 0]
  }
}

# A group may take a branch instead: a BUFx8 at the pin nearest the group of a net of the ungated
# register tree above the leaves, and BUFx8 repeaters at most 40 um apart from there to the group.
# Branches that started beside a nearby leaf's buffer or one of its drivers up the tree ran from
# the core's centre when the leaf's upper levels stood there: on release 1.1's fourth clone 28 of
# 70 groups started at the tree's root buffer, and the groups arrived from 130 ps before to
# 148 ps after the registers' mean, while the nearby leaves' registers moved by 17 to 27 ps. A
# tap on any net of the tree spreads the taps over the tree and starts each branch at an arrival
# of its own (the tree's nets arrive from under 50 to about 450 ps at SS on release 1.1's third
# clone). Each round every group tries the untried net whose arrival at its pin nearest the
# group, plus the branch's delay, comes nearest the registers' mean. That delay is a fixed part
# and a part a micron, fitted over every branch measured so far, plus what the group's own last
# branch read beyond the fit; a trial with 150 um of reach and a fixed 0.6 ps a micron left 30 of
# 70 groups more than 35 ps from the mean. A net takes at most three groups in a round and in the
# end, so that its own loads move little. The branch that brings a group's spares nearest the
# mean within the slew target is kept where it beats the buffer beside the leaf.
proc nearest_iterm_location { net x y } {
  set best {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] cell_x cell_y
    set distance [expr { abs($cell_x - $x) + abs($cell_y - $y) }]
    if { $best == {} || $distance < [lindex $best 0] } {
      set best [list $distance $cell_x $cell_y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $best
}
proc build_branch { net members center index } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  lassign $center center_x center_y
  lassign [nearest_iterm_location $net $center_x $center_y] distance pin_x pin_y
  set head [odb::dbInst_create $block $master "clkbuf_leaf_spare_$index"]
  set output [odb::dbNet_create $block "clknet_leaf_spare_$index"]
  $output setSigType CLOCK
  move_iterm [$head findITerm A] $net
  [$head findITerm Y] connect $output
  lassign [clear_of_macros $pin_x $pin_y] head_x head_y
  $head setLocation $head_x $head_y
  $head setPlacementStatus PLACED
  set end [relay_clock $output $head_x $head_y $center_x $center_y $master spare_clock]
  foreach inst $members {
    [$inst findITerm CLK] connect $end
  }
  return $head
}
proc branch_nets { head } {
  set nets {}
  set net [[$head findITerm Y] getNet]
  while { $net != "NULL" } {
    lappend nets $net
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && [string match spare_clock_repeater_* [[$iterm getInst] getName]] } {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return $nets
}
proc remove_branch { head members } {
  set repeaters {}
  foreach net [branch_nets $head] {
    set driver [net_driver $net]
    if { [$driver getInst] != $head } {
      lappend repeaters [$driver getInst]
    }
  }
  remove_copy $head $members
  foreach repeater $repeaters {
    set input [[$repeater findITerm A] getNet]
    [$repeater findITerm A] disconnect
    set output [[$repeater findITerm Y] getNet]
    [$repeater findITerm Y] disconnect
    odb::dbInst_destroy $repeater
    if { $output != "NULL" } {
      odb::dbNet_destroy $output
    }
  }
}

set branched {}
set tap_candidates {}
set tap_tried {}
set tap_residual {}
set tap_samples {}
set tap_results {}
set tap_offset 25.0
set tap_per_um 0.6
set tap_share 3
set index 0
foreach group $far_groups {
  lassign $group members center ranked
  dict set branched $index {}
  dict set tap_tried $index {}
  dict set tap_residual $index 0.0
  lassign $center center_x center_y
  set root [[tree_root_net [lindex $ranked 0 0]] getName]
  set candidates {}
  if { [dict exists $tree_nets $root] } {
    foreach net [dict get $tree_nets $root] {
      set driver [net_driver $net]
      if { $driver == {} || [string match clkbuf_leaf* [[$driver getInst] getName]] } {
        continue
      }
      lassign [nearest_iterm_location $net $center_x $center_y] distance
      lappend candidates [list $net [expr { $distance / double($units) }]]
    }
  }
  dict set tap_candidates $index $candidates
  incr index
}
estimate_parasitics -placement
proc tap_arrival { net center } {
  lassign $center center_x center_y
  return [pin_arrival [lindex [nearest_iterm_location $net $center_x $center_y] 3]]
}
set tap_arrivals {}
dict for {index candidates} $tap_candidates {
  set center [lindex $far_groups $index 1]
  foreach candidate $candidates {
    dict set tap_arrivals $index [[lindex $candidate 0] getName] [tap_arrival [lindex $candidate 0] $center]
  }
}
# Least-squares line through the measured branch delays against their length
proc fit_taps { samples offset per_um } {
  set count [llength $samples]
  if { $count < 3 } {
    return [list $offset $per_um]
  }
  set sum_x 0.0
  set sum_y 0.0
  set sum_xx 0.0
  set sum_xy 0.0
  foreach sample $samples {
    lassign $sample x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    set sum_xx [expr { $sum_xx + $x * $x }]
    set sum_xy [expr { $sum_xy + $x * $y }]
  }
  set spread [expr { $count * $sum_xx - $sum_x * $sum_x }]
  if { $spread <= 0.0 } {
    return [list $offset $per_um]
  }
  set per_um [expr { min(2.0, max(0.1, ($count * $sum_xy - $sum_x * $sum_y) / $spread)) }]
  return [list [expr { ($sum_y - $per_um * $sum_x) / $count }] $per_um]
}
for {set round 0} {$round < 12} {incr round} {
  set trials {}
  set taken {}
  dict for {index candidates} $tap_candidates {
    lassign [lindex $far_groups $index] members center ranked
    set best {}
    foreach candidate $candidates {
      lassign $candidate net distance
      set name [$net getName]
      if { [dict exists $tap_tried $index $name] || ([dict exists $taken $name] && [dict get $taken $name] >= $tap_share) } {
        continue
      }
      set predicted [expr { [dict get $tap_arrivals $index $name] + $tap_offset + $tap_per_um * $distance \
        + [dict get $tap_residual $index] }]
      set error [expr { abs($predicted - $::core_mean) }]
      if { $best == {} || $error < [lindex $best 0] } {
        set best [list $error $net $distance]
      }
    }
    if { $best == {} } {
      continue
    }
    lassign $best error net distance
    dict set tap_tried $index [$net getName] 1
    dict incr taken [$net getName]
    lappend trials [list $index $net $distance [build_branch $net $members $center $index]]
  }
  if { [llength $trials] == 0 } {
    break
  }
  estimate_parasitics -placement
  set through {}
  foreach trial $trials {
    lassign $trial index net distance head
    set members [lindex $far_groups $index 0]
    set slew [net_worst_slew [[$head findITerm A] getNet]]
    foreach branch_net [branch_nets $head] {
      set slew [expr { max($slew, [net_worst_slew $branch_net]) }]
    }
    set arrival [mean_of [lmap inst $members { pin_arrival [$inst getName]/CLK }]]
    set error [expr { $arrival - $::core_mean }]
    set delay [expr { $arrival - [dict get $tap_arrivals $index [$net getName]] }]
    lappend tap_samples [list $distance $delay]
    dict set through $index [list $distance $delay]
    set rank [expr { abs($error) + ($slew > $::clock_slew_target ? 1000.0 + $slew : 0.0) }]
    dict lappend tap_results $index [list $rank [$net getName] $error $slew $distance]
  }
  lassign [fit_taps $tap_samples $tap_offset $tap_per_um] tap_offset tap_per_um
  dict for {index sample} $through {
    lassign $sample distance delay
    dict set tap_residual $index [expr { $delay - $tap_offset - $tap_per_um * $distance }]
  }
  foreach trial [lreverse $trials] {
    lassign $trial index net distance head
    remove_branch $head [lindex $far_groups $index 0]
  }
  puts [format "post_cts: spare branch round %d, %d groups tried a tap, branch delay %.1f ps + %.2f ps/um" \
    $round [llength $trials] $tap_offset $tap_per_um]
}
# Give each group its best branch, the groups with the best branches first, at most tap_share
# groups a net
set order {}
dict for {index results} $tap_results {
  set results [lsort -real -index 0 $results]
  dict set tap_results $index $results
  lappend order [list [lindex $results 0 0] $index]
}
set shared {}
foreach entry [lsort -real -index 0 $order] {
  set index [lindex $entry 1]
  foreach result [dict get $tap_results $index] {
    set name [lindex $result 1]
    if { [dict exists $shared $name] && [dict get $shared $name] >= $tap_share } {
      continue
    }
    dict incr shared $name
    dict set branched $index $result
    break
  }
}

# Keep each group's best setting or branch
set copy_failures 0
set relayed 0
set index 0
set kept_copies {}
set kept_how {}
foreach group $far_groups {
  lassign $group members center ranked
  lassign [dict get $best_settings $index] rank setting error slew moved
  lassign $setting choice fraction master
  lassign [lindex $ranked $choice] leaf distance
  set branch [dict get $branched $index]
  if { $branch != {} && [lindex $branch 0] < $rank } {
    lassign $branch rank net_name error slew
    lassign [lindex $ranked 0] leaf distance
    set copy [build_branch [$block findNet $net_name] $members $center $index]
    set how [list branch $net_name]
    incr relayed
  } else {
    set copy [copy_leaf $leaf $members $center $fraction $index $master]
    set how [list copy $leaf $fraction $master]
  }
  lappend kept_copies [list $index $leaf $copy $members $distance]
  dict set kept_how $index $how
  incr index
}

# Correct the groups in the tree as it now stands. Each group was measured while the other groups
# tried other branches, and all of them together move the tree: on release 1.1's fifth clone 23
# of 70 groups ended more than 35 ps from the registers' mean before the tree moved, up to
# 151.6 ps, and an early spare flop then needed hold buffers at its scan input. Up to six rounds take every group more than
# 15 ps from the registers' mean as they now arrive onto its next untried net, with the branch
# delay fitted as above plus the group's own last reading beyond it; each group then keeps the
# setting that came nearest the mean.
proc core_register_mean { leaves } {
  set sum 0.0
  set count 0
  dict for {port entries} $leaves {
    foreach entry $entries {
      foreach inst [leaf_registers [lindex $entry 0]] {
        set sum [expr { $sum + [pin_arrival [$inst getName]/CLK] }]
        incr count
      }
    }
  }
  return [expr { $sum / $count }]
}
proc build_how { how members center index } {
  if { [lindex $how 0] == "branch" } {
    return [build_branch [[ord::get_db_block] findNet [lindex $how 1]] $members $center $index]
  }
  lassign $how kind leaf fraction master
  return [copy_leaf $leaf $members $center $fraction $index $master]
}
set fix_best {}
set fix_tried {}
for {set fix 0} {$fix < 7} {incr fix} {
  estimate_parasitics -placement
  set mean [core_register_mean $spare_leaves]
  set redo {}
  set used {}
  foreach kept $kept_copies {
    lassign $kept index leaf copy members distance
    dict incr used [[[$copy findITerm A] getNet] getName]
  }
  set position 0
  foreach kept $kept_copies {
    lassign $kept index leaf copy members distance
    set how [dict get $kept_how $index]
    set arrival [mean_of [lmap inst $members { pin_arrival [$inst getName]/CLK }]]
    set error [expr { $arrival - $mean }]
    set slew [net_worst_slew [[$copy findITerm A] getNet]]
    foreach net [branch_nets $copy] {
      set slew [expr { max($slew, [net_worst_slew $net]) }]
    }
    set cost [expr { abs($error) + ($slew > $::clock_slew_target ? 1000.0 + $slew : 0.0) }]
    if { ![dict exists $fix_best $index] || $cost < [lindex [dict get $fix_best $index] 0] } {
      dict set fix_best $index [list $cost $how $error]
    }
    if { $fix == 6 || $cost <= 15.0 || ![dict exists $tap_candidates $index] } {
      incr position
      continue
    }
    set residual 0.0
    if { [lindex $how 0] == "branch" } {
      set name [lindex $how 1]
      dict set fix_tried $index $name 1
      foreach candidate [dict get $tap_candidates $index] {
        if { [[lindex $candidate 0] getName] == $name } {
          set residual [expr { $arrival - [dict get $tap_arrivals $index $name] - $tap_offset \
            - $tap_per_um * [lindex $candidate 1] }]
        }
      }
    }
    set best {}
    foreach candidate [dict get $tap_candidates $index] {
      lassign $candidate net candidate_distance
      set name [$net getName]
      if { [dict exists $fix_tried $index $name] || ([dict exists $used $name] && [dict get $used $name] >= $tap_share) } {
        continue
      }
      set predicted [expr { [dict get $tap_arrivals $index $name] + $tap_offset \
        + $tap_per_um * $candidate_distance + $residual }]
      if { $best == {} || abs($predicted - $mean) < [lindex $best 0] } {
        set best [list [expr { abs($predicted - $mean) }] $name]
      }
    }
    if { $best != {} } {
      lappend redo [list $position [lindex $best 1]]
      dict set fix_tried $index [lindex $best 1] 1
      dict incr used [lindex $best 1]
    }
    incr position
  }
  if { [llength $redo] == 0 } {
    break
  }
  foreach entry $redo {
    lassign $entry position name
    lassign [lindex $kept_copies $position] index leaf copy members distance
    lassign [lindex $far_groups $index] group_members center
    remove_branch $copy $members
    set how [list branch $name]
    set copy [build_how $how $members $center $index]
    dict set kept_how $index $how
    lset kept_copies $position [list $index $leaf $copy $members $distance]
  }
  puts [format "post_cts: spare correction round %d, %d groups more than 15 ps from the registers' mean\
    (%.1f ps) tried another net" $fix [llength $redo] $mean]
}
# Give each group the setting that came nearest
set restored 0
set position 0
foreach kept $kept_copies {
  lassign $kept index leaf copy members distance
  set best [lindex [dict get $fix_best $index] 1]
  if { $best != [dict get $kept_how $index] } {
    lassign [lindex $far_groups $index] group_members center
    remove_branch $copy $members
    set copy [build_how $best $members $center $index]
    dict set kept_how $index $best
    lset kept_copies $position [list $index $leaf $copy $members $distance]
    incr restored
  }
  incr position
}
puts "post_cts: $restored spare groups went back to a setting that came nearer the mean"
estimate_parasitics -placement
foreach kept $kept_copies {
  lassign $kept index leaf copy members distance
  set output [[lindex $members 0] findITerm CLK]
  set output [$output getNet]
  set slew [net_worst_slew [[$copy findITerm A] getNet]]
  foreach net [branch_nets $copy] {
    set slew [expr { max($slew, [net_worst_slew $net]) }]
  }
  set moved 0.0
  dict for {pin arrival} [dict get $leaf_before [$leaf getName]] {
    set moved [expr { max($moved, abs([pin_arrival $pin] - $arrival)) }]
  }
  set error [expr { [mean_of [lmap inst $members { pin_arrival [$inst getName]/CLK }]] - $::core_mean }]
  if { $slew > $::clock_slew_target } {
    incr copy_failures
  }
  foreach inst $members {
    dict set hookup [$inst getName] [list $output $distance]
  }
  dict set spares_on [$output getName] [lmap inst $members { list $inst $distance }]
  puts [format "post_cts: %d spares on %s beside %s %.1f um away%s: %+.1f ps from the registers'\
    mean, slew %.1f ps, the leaf's registers moved %.1f ps" [llength $members] [[$copy getMaster] getName] \
    [[[net_driver $leaf] getInst] getName] $distance \
    [expr { $output != [[$copy findITerm Y] getNet] ? " with repeaters from [[[net_driver [[$copy findITerm A] getNet]] getInst] getName]" : "" }] $error $slew $moved]
}
puts "post_cts: [llength $far_groups] leaf buffers for spares, $relayed with repeaters,\
  $copy_failures over the slew target"

# Report the hookup
set gated 0
set farthest 0.0
set on_leaves 0
dict for {name entry} $hookup {
  lassign $entry net distance
  if { [leaf_gate $net] != {} } {
    incr gated
  }
  if { ![string match clknet_leaf_spare_* [$net getName]] && ![string match spare_clock_relay_* [$net getName]] } {
    incr on_leaves
    set farthest [expr { max($farthest, $distance) }]
  }
}
puts "post_cts: [dict size $hookup] spare flops, $on_leaves on existing leaves (farthest [format %.1f $farthest] um\
  from a register of the leaf), the rest on [llength $far_groups] buffers beside leaves, $gated behind a clock gate"
if { $gated > 0 } {
  utl::error FLW 982 "post_cts: $gated spare flops hang behind a clock gate"
}

# Reorder the scan chains by clock leaf, in a scope of its own so that its variables leave
# this script's alone
proc reorder_scan_chains { script } {
  source $script
}
reorder_scan_chains [file join $script_dir scan_reorder.tcl]

# Reread the constraints, so that port budgets count from the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# Move port registers whose leaf is far from the clock's mean arrival to a nearby ungated leaf
# closer to it, since sign-off holds every port register to the mean at every corner
set port_groups {
  est {est_tvalid est_tready est_tdata[*] est_tuser[*] est_tlast slot_strobe}
  cov {cov_tvalid cov_tready cov_tdata[*] cov_tuser[*] cov_tlast}
  apb {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr}
  scan {scan_in[*] scan_out[*]}
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set arrivals {}
set clock_means {}
set corner_times {}
dict for {clock pins} $latencies {
  set sum 0.0
  dict for {pin corners} $pins {
    set late [sta::time_sta_ui [tcl::mathfunc::max {*}[dict values $corners]]]
    set iterm [sta::sta_to_db_pin $pin]
    dict set arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [list $clock $late]
    set sum [expr { $sum + $late }]
    dict for {corner time} $corners {
      dict lappend corner_times [list $clock $corner] [sta::time_sta_ui $time]
    }
  }
  dict set clock_means $clock [expr { $sum / [dict size $pins] }]
}
set ::port_corner_means {}
dict for {key times} $corner_times {
  dict set ::port_corner_means {*}$key [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

# Take each leaf's arrival as the mean of its registers
set leaf_arrival {}
dict for {root insts} $leaves {
  foreach leaf $insts {
    set sum 0.0
    set count 0
    foreach load [[[$leaf findITerm Y] getNet] getITerms] {
      set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
      if { [dict exists $arrivals $name] } {
        set sum [expr { $sum + [lindex [dict get $arrivals $name] 1] }]
        incr count
      }
    }
    if { $count > 0 } {
      dict set leaf_arrival [$leaf getName] [list $root [expr { $sum / $count }]]
    }
  }
}

set port_margin 20.0
set moved 0
set visited {}
set stranded {}

# Keep every leaf within the largest load that the tree builder gave any leaf. Uncapped, the
# second closure pass moved so many registers onto some leaves that one BUFx24 drove 47 sinks
# up to 24.9 um away, and 72 clock pins missed the 60 ps clock slew limit at TT.
proc leaf_sinks { leaf } {
  return [expr { [llength [[[$leaf findITerm Y] getNet] getITerms]] - 1 }]
}
set leaf_limit 0
dict for {root insts} $leaves {
  foreach leaf $insts {
    set leaf_limit [expr { max($leaf_limit, [leaf_sinks $leaf]) }]
  }
}
puts "post_cts: port registers move only onto leaves with fewer than $leaf_limit sinks"
foreach {group patterns} $port_groups {
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  set cells {}
  if { [llength $inputs] } {
    set cells [concat $cells [get_fanout -from $inputs -endpoints_only -only_cells]]
  }
  if { [llength $outputs] } {
    set cells [concat $cells [get_fanin -to $outputs -startpoints_only -only_cells]]
  }
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      set clock_iterm [sta::sta_to_db_pin $pin]
      set inst [$clock_iterm getInst]
      set name "[$inst getName]/[[$clock_iterm getMTerm] getName]"
      if { ![dict exists $arrivals $name] || [dict exists $visited $name] } {
        continue
      }
      dict set visited $name 1
      lassign [dict get $arrivals $name] clock arrival
      set mean [dict get $clock_means $clock]
      if { abs($arrival - $mean) <= $port_margin } {
        continue
      }
      set driver [tapped_driver_pin [$clock_iterm getNet]]
      set current [lindex [split $driver /] 0]
      if { ![dict exists $leaf_arrival $current] } {
        continue
      }
      lassign [$inst getLocation] cell_x cell_y
      set root [lindex [dict get $leaf_arrival $current] 0]
      set best {}
      set best_error [expr { abs($arrival - $mean) - 5.0 }]
      foreach leaf [dict get $leaves $root] {
        if { ![dict exists $leaf_arrival [$leaf getName]] } {
          continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        if { (abs($leaf_x - $cell_x) + abs($leaf_y - $cell_y)) / double($units) > 25.0 } {
          continue
        }
        if { [leaf_sinks $leaf] >= $leaf_limit } {
          continue
        }
        set error [expr { abs([lindex [dict get $leaf_arrival [$leaf getName]] 1] - $mean) }]
        if { $error < $best_error } {
          set best $leaf
          set best_error $error
        }
      }
      if { $best == {} } {
        puts [format "post_cts: %s %s is %+.1f ps from the mean, no nearer leaf within 25 um" $group \
          $name [expr { $arrival - $mean }]]
        lappend stranded [list $inst $clock_iterm $root $clock $pin]
        continue
      }
      $clock_iterm disconnect
      $clock_iterm connect [[$best findITerm Y] getNet]
      puts [format "post_cts: %s %s moved from %s (%+.1f ps) to %s (%+.1f ps)" $group $name $current \
        [expr { $arrival - $mean }] [$best getName] \
        [expr { [lindex [dict get $leaf_arrival [$best getName]] 1] - $mean }]]
      incr moved
    }
  }
}
puts "post_cts: $moved port registers moved to other leaves"

# Give the port registers that no leaf within reach brings nearer the mean a clock buffer of their
# own, one for each group within 20 um, fed from the tree net whose arrival puts the group nearest
# the mean. On the third closure pass the export registers behind cov_tready stood among gated
# leaves, and every ungated leaf within 60 um hung from the far end of one long trunk net: they
# were +22 ps from the mean in this step's estimate, and sign-off of the second closure pass read
# 61.2 ps at SS, where it allows 44.4. The feed sits at the tap and drives the wire to the group's
# buffer at the group's centre through repeaters, so the trunk gains one buffer input and no long
# wire. Each setting is measured on the estimate, as the SRAM feeds are, and kept only where it
# brings the group nearer the mean than its leaf did.
#
# The group's distance from the mean is read at each corner against that corner's mean, and the
# larger one counts, because a tap on an earlier net adds cells and removes wire, which the fast
# corner weighs differently. Each register is taken as the mean is: midway between its early and
# late arrival. (The fourth closure pass compared the late arrival, 5% of the latency later, and
# so aimed its groups about 20 ps early.)
proc port_group_errors { members clock } {
  set times {}
  foreach member $members {
    set pin [lindex $member 4]
    get_property $pin arrival_max_rise
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { ![dict exists $found $clock] } {
      utl::error FLW 957 "post_cts: no rising $clock arrival at [get_full_name $pin]"
    }
    dict for {corner time} [dict get $found $clock] {
      dict lappend times $corner [sta::time_sta_ui $time]
    }
  }
  set errors {}
  dict for {corner values} $times {
    dict set errors $corner [expr { [tcl::mathop::+ {*}$values] / [llength $values]
      - [dict get $::port_corner_means $clock $corner] }]
  }
  return $errors
}

proc port_group_error { members clock } {
  set worst 0.0
  dict for {corner error} [port_group_errors $members $clock] {
    if { abs($error) > abs($worst) } {
      set worst $error
    }
  }
  return $worst
}

# Rank a setting by the group's error, with every setting over the slew target on any pin from
# the tap to the registers behind every setting within it
proc port_group_rank { members clock feed buffer } {
  set rank [expr { abs([port_group_error $members $clock]) }]
  if { [stage_slew [concat [feed_stages $feed $buffer] $::port_delays]] > $::clock_slew_target } {
    set rank [expr { $rank + 1000.0 }]
  }
  return $rank
}

# Put one more delay buffer in front of the group's buffer, or take the last one out
proc add_port_delay { buffer } {
  set block [ord::get_db_block]
  set name "port_clock_delay_$::port_delays_made"
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set delayed [odb::dbNet_create $block "${name}_out"]
  $delayed setSigType CLOCK
  set input [$buffer findITerm A]
  set source [$input getNet]
  $input disconnect
  [$delay findITerm A] connect $source
  [$delay findITerm Y] connect $delayed
  $input connect $delayed
  $delay setLocation {*}[$buffer getLocation]
  $delay setPlacementStatus PLACED
  lappend ::port_delays $delay
  incr ::port_delays_made
}

proc remove_port_delay { buffer } {
  set delay [lindex $::port_delays end]
  set ::port_delays [lrange $::port_delays 0 end-1]
  set source [[$delay findITerm A] getNet]
  set delayed [[$delay findITerm Y] getNet]
  set input [$buffer findITerm A]
  $input disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delayed
  $input connect $source
}

# Fit a straight line to {x y} pairs by least squares, with the given slope while every x is the same
proc fit_line { points slope } {
  set count [llength $points]
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr { $sum_x + [lindex $point 0] }]
    set sum_y [expr { $sum_y + [lindex $point 1] }]
  }
  set mean_x [expr { $sum_x / $count }]
  set mean_y [expr { $sum_y / $count }]
  set sxx 0.0
  set sxy 0.0
  foreach point $points {
    set dx [expr { [lindex $point 0] - $mean_x }]
    set sxx [expr { $sxx + $dx * $dx }]
    set sxy [expr { $sxy + $dx * ([lindex $point 1] - $mean_y) }]
  }
  if { $sxx > 100.0 } {
    set slope [expr { $sxy / $sxx }]
  }
  return [list [expr { $mean_y - $slope * $mean_x }] $slope]
}

# Give the feed 160 um of reach, so that a group hung from the far end of a late trunk can tap an
# earlier net. Within 80 um the export registers of the slew trials found no tap that brought
# them nearer than +29.9 ps at SS.
set port_reach 160.0
set port_group_reach [expr { 20 * $units }]
set port_groups_built 0
set ::port_delays_made 0
while { [llength $stranded] > 0 } {
  set ::port_delays {}
  lassign [lindex $stranded 0] seed seed_iterm root clock
  lassign [$seed getLocation] seed_x seed_y
  set members {}
  set rest {}
  foreach entry $stranded {
    lassign $entry inst iterm entry_root entry_clock
    lassign [$inst getLocation] x y
    if { $entry_root == $root && [llength $members] < 16
         && abs($x - $seed_x) + abs($y - $seed_y) <= $port_group_reach } {
      lappend members $entry
    } else {
      lappend rest $entry
    }
  }
  set stranded $rest
  set leaf_nets {}
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member inst iterm
    dict set leaf_nets [lindex $member 0] [$iterm getNet]
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr { $sum_x / [llength $members] }]
  set center_y [expr { $sum_y / [llength $members] }]
  set start_error [port_group_error $members $clock]

  set index $port_groups_built
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] "port_clock_buffer_$index"]
  set output [odb::dbNet_create $block "port_clock_$index"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $buffer setLocation $center_x $center_y
  $buffer setPlacementStatus PLACED
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] "port_clock_feed_$index"]
  set fed [odb::dbNet_create $block "port_clock_fed_$index"]
  $fed setSigType CLOCK
  [$feed findITerm Y] connect $fed
  [$buffer findITerm A] connect $fed
  $feed setPlacementStatus PLACED
  foreach member $members {
    set iterm [lindex $member 1]
    $iterm disconnect
    $iterm connect $output
  }

  # Try the nearest net first, then rank the rest by the arrival at their pin nearest the group
  # plus the delay from the tap to the group, fitted to the tries as a straight line over the
  # distance (0.8 ps per um of relayed wire until two distances are tried). Stop at the first tap
  # within 5 ps at every corner, since each try times the whole block again.
  set ranked {}
  foreach net [dict get $tree_nets $root] {
    set distance [distance_to_net $net $center_x $center_y]
    if { $distance <= $port_reach } {
      lappend ranked [list [pin_arrival [nearest_pin $net $center_x $center_y]] $net $distance]
    }
  }
  set ranked [lsort -real -index 2 $ranked]
  set candidates $ranked
  set late_corner [lindex [lsort -real -stride 2 -index 1 -decreasing [dict get $::port_corner_means $clock]] 0]
  set late_mean [dict get $::port_corner_means $clock $late_corner]
  set tried {}
  set best {}
  for {set round 0} {$round < 12 && [llength $ranked] > 0
                     && ($best == {} || [lindex $best 3] > 5.0)} {incr round} {
    set pick 0
    if { [llength $tried] > 0 } {
      lassign [fit_line $tried 0.8] intercept slope
      set pick_error {}
      set position 0
      foreach candidate $ranked {
        lassign $candidate arrival net distance
        set through [expr { $intercept + $slope * $distance }]
        set error [expr { abs($arrival + $through - $late_mean) }]
        if { $pick_error == {} || $error < $pick_error } {
          set pick_error $error
          set pick $position
        }
        incr position
      }
    }
    lassign [lindex $ranked $pick] tap_arrival net distance
    set ranked [lreplace $ranked $pick $pick]
    tap_feed $feed $net $buffer
    estimate_parasitics -placement
    set late_error [dict get [port_group_errors $members $clock] $late_corner]
    set rank [port_group_rank $members $clock $feed $buffer]
    lappend tried [list $distance [expr { $late_error + $late_mean - $tap_arrival }] $net \
      [port_group_error $members $clock] $rank]
    if { $best == {} || $rank < [lindex $best 3] } {
      set best [list [port_group_error $members $clock] $net [$feed getLocation] $rank]
    }
  }

  # Where the group is still off, tap the net that the fitted delay puts least early, and delay
  # the group with BUFx4 buffers in front of its buffer, one at a time while it comes nearer the
  # mean. Around the export registers every net within reach either arrives late or is 100 ps
  # or more early once its relayed wire is counted.
  set early {}
  if { $best != {} && [lindex $best 3] > 5.0 } {
    lassign [fit_line $tried 0.8] intercept slope
    foreach candidate $candidates {
      lassign $candidate arrival net distance
      set predicted [expr { $arrival + $intercept + $slope * $distance - $late_mean }]
      if { $predicted < -5.0 && ($early == {} || $predicted > [lindex $early 0]) } {
        set early [list $predicted $net]
      }
    }
  }
  if { $early != {} } {
    tap_feed $feed [lindex $early 1] $buffer
    estimate_parasitics -placement
    set error [port_group_error $members $clock]
    set delay_best [list $error [port_group_rank $members $clock $feed $buffer] 0]
    set early [list $error [lindex $early 1]]
  }
  if { $early != {} && [lindex $early 0] < -5.0 && [lindex $delay_best 1] < 1000.0 } {
    while { [llength $::port_delays] < 12 } {
      add_port_delay $buffer
      estimate_parasitics -placement
      set rank [port_group_rank $members $clock $feed $buffer]
      if { $rank >= [lindex $delay_best 1] } {
        remove_port_delay $buffer
        break
      }
      set delay_best [list [port_group_error $members $clock] $rank [llength $::port_delays]]
    }
    if { [lindex $delay_best 1] < [lindex $best 3] } {
      set best [list [lindex $delay_best 0] [lindex $early 1] {} [lindex $delay_best 1]]
    } else {
      while { [llength $::port_delays] > 0 } {
        remove_port_delay $buffer
      }
    }
  }

  # Size the feed, the repeaters and the group's buffer in turn on the best tap
  if { $best != {} && [llength $::port_delays] == 0 } {
    tap_feed $feed [lindex $best 1] $buffer
  }
  if { $best != {} && [lindex $best 3] > 5.0 } {
    foreach stage {feed repeaters buffer} {
      if { $stage == "feed" } {
        set cells [list $feed]
      } elseif { $stage == "buffer" } {
        set cells [list $buffer]
      } else {
        set cells [lrange [feed_stages $feed $buffer] 2 end]
      }
      if { [llength $cells] == 0 } {
        continue
      }
      set stage_best {}
      # The feed's input loads the tree net that it taps (release 1.1's tree took seven feeds,
      # most of them BUFx12f to BUFx24 at 2.26 fF each, on clknet_1_0_1_clk_regs, and the level
      # below it came 24 ps later at SS; with BUFx8 feeds 10 ps), so the feed is at most a BUFx8
      set sizes [expr { $stage == "feed" ? {BUFx4 BUFx6f BUFx8} : {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24} }]
      foreach size $sizes {
        set master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
        if { $master == "NULL" } {
          continue
        }
        foreach cell $cells {
          if { [$cell getMaster] != $master } {
            $cell swapMaster $master
          }
        }
        estimate_parasitics -placement
        set rank [port_group_rank $members $clock $feed $buffer]
        if { $stage_best == {} || $rank < [lindex $stage_best 2] } {
          set stage_best [list [port_group_error $members $clock] $master $rank]
        }
      }
      foreach cell $cells {
        if { [$cell getMaster] != [lindex $stage_best 1] } {
          $cell swapMaster [lindex $stage_best 1]
        }
      }
      set best [list [lindex $stage_best 0] [lindex $best 1] [lindex $best 2] [lindex $stage_best 2]]
    }
  }
  if { $best == {} || abs([lindex $best 0]) >= abs($start_error) || [lindex $best 3] >= 1000.0 } {
    # Nothing nearer within the slew target: return the registers to their leaves
    foreach member $members {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect [dict get $leaf_nets [lindex $member 0]]
    }
    while { [llength $::port_delays] > 0 } {
      remove_port_delay $buffer
    }
    drop_relay $feed
    odb::dbInst_destroy $buffer
    odb::dbInst_destroy $feed
    odb::dbNet_destroy $output
    odb::dbNet_destroy $fed
    puts [format "post_cts: %d port registers at %.1f um %.1f um stay %+.1f ps from the mean, no tap within\
      %.0f um brings them nearer" [llength $members] [expr { $center_x / double($units) }] \
      [expr { $center_y / double($units) }] $start_error $port_reach]
    continue
  }
  estimate_parasitics -placement
  set relays [lrange [feed_stages $feed $buffer] 2 end]
  set errors {}
  dict for {corner error} [port_group_errors $members $clock] {
    lappend errors [format "%+.1f ps at %s" $error $corner]
  }
  puts [format "post_cts: %d port registers on port_clock_buffer_%d (%s) fed by %s (%s, %d repeaters%s,\
    %d delay buffers) from %s %.0f um away: %s from the mean, was %+.1f, worst slew %.1f ps" [llength $members] \
    $index [[$buffer getMaster] getName] [$feed getName] [[$feed getMaster] getName] [llength $relays] \
    [expr { [llength $relays] ? " [[[lindex $relays 0] getMaster] getName]" : "" }] [llength $::port_delays] \
    [[lindex $best 1] getName] [distance_to_net [lindex $best 1] $center_x $center_y] [join $errors ", "] \
    $start_error [stage_slew [concat [feed_stages $feed $buffer] $::port_delays]]]
  incr port_groups_built
}

# The SRAM clocks are aimed last, once the port groups' feeds load the tree nets that they
# tap. On release 1.1's tree the thirteen port groups, aimed after the SRAMs, put seven feeds
# on clknet_1_0_1_clk_regs and more on the nets below it, and made bank 0's macros 1 and 3 and
# the vector buffer's macro 19 to 26 ps later against their registers than their aim.

# Place each SRAM clock buffer against its macro's clock pin, half a micron outside the halo
# (2 um from macro placement where the macro keeps none), and drive it first from the input
# net of the nearest ungated leaf
set macro_buffers {}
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
  set master [$nearest getMaster]
  set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$count"]
  set output [odb::dbNet_create $block "macro_clock_$count"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  $iterm connect $output

  set outline [$macro getBBox]
  set halo [expr { 2 * $units }]
  if { [$macro getHalo] != "NULL" } {
    set halo [expr { max([[$macro getHalo] xMin], [[$macro getHalo] xMax]) }]
  }
  set halo [expr { $halo + $units / 2 }]
  if { $x - [$outline xMin] < [$outline xMax] - $x } {
    set buffer_x [expr { [$outline xMin] - $halo - [$master getWidth] }]
  } else {
    set buffer_x [expr { [$outline xMax] + $halo }]
  }
  set buffer_y [expr { $y - [$master getHeight] / 2 }]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  dict set macro_buffers [$macro getName] [list $buffer $net_name $x $y]
  incr count
}
puts "post_cts: $count SRAM clock buffers placed at their pins"

# Legalize the new buffers before timing them
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure every macro against its target with the taps and buffer sizes in place, and keep each
# macro's best setting so far
proc measure_macros { macro_buffers corner_targets results } {
  estimate_parasitics -placement
  dict for {name entry} $macro_buffers {
    set buffer [lindex $entry 0]
    set arrival [pin_arrival $name/clk]
    set error [macro_error $name $corner_targets]
    # Rank a setting over the slew target behind every setting within it
    if { [stage_slew [list $buffer]] > $::clock_slew_target } {
      set error [expr { $error + 1000.0 }]
    }
    if { ![dict exists $results $name] || $error < [lindex [dict get $results $name] 0] } {
      dict set results $name [list $error [[$buffer findITerm A] getNet] [$buffer getMaster] $arrival]
    }
  }
  return $results
}

# Aim the SRAM clocks tree_aim_bias ps ahead of their target. The timing ECO can delay an early
# SRAM clock on the extracted wires as far as it needs (delay buffers in front of its buffer),
# but it can bring a late one earlier only through the sizes of its buffer and of its relay's
# repeaters. On release 1.1's second clone the extraction read the macros from 24.1 ps earlier
# to 9.6 ps later than this step's estimate at SS, and bank 1's macro 3, whose buffer taps a
# tree net directly, 4.0 ps later at FF, which left it 6.9 ps late there, out of the ECO's
# reach. The ECO aims at the target itself.
set tree_aim_bias 5.0
set sram_target_offset $::macro_clock_offset
set ::macro_clock_offset [expr { $sram_target_offset - $tree_aim_bias }]
puts "post_cts: SRAM clocks aimed at $::macro_clock_offset ps from their registers' mean, $tree_aim_bias ps\
  ahead of the target"

# Time the first taps
set targets {}
set corner_targets {}
dict for {name entry} $macro_buffers {
  dict set targets $name [expr { [macro_register_mean $name] + $::macro_clock_offset }]
  dict set corner_targets $name [macro_corner_targets $name]
}
set results [measure_macros $macro_buffers $corner_targets {}]

# Rank other taps of the same tree near each buffer by the arrival that they would give, taking
# the first tap's delay from its nearest pin to the macro pin as the guide. A tap adds only a
# buffer input and a short wire to its net, so the rest of the tree keeps its skew.
set reach 60.0
set candidates {}
dict for {name entry} $macro_buffers {
  lassign $entry buffer root
  lassign [$buffer getLocation] buffer_x buffer_y
  set first [[$buffer findITerm A] getNet]
  set through [expr { [lindex [dict get $results $name] 3] - \
    [pin_arrival [nearest_pin $first $buffer_x $buffer_y]] }]
  set target [dict get $targets $name]
  set ranked {}
  foreach net [dict get $tree_nets $root] {
    if { $net == $first || [distance_to_net $net $buffer_x $buffer_y] > $reach } {
      continue
    }
    set predicted [expr { [pin_arrival [nearest_pin $net $buffer_x $buffer_y]] + $through }]
    lappend ranked [list [expr { abs($predicted - $target) }] $net]
  }
  dict set candidates $name [lrange [lsort -real -index 0 $ranked] 0 4]
}

# Try the five best taps of every macro at once
for {set round 0} {$round < 5} {incr round} {
  dict for {name entry} $macro_buffers {
    set candidate [lindex [dict get $candidates $name] $round]
    if { $candidate != {} } {
      set input [[lindex $entry 0] findITerm A]
      $input disconnect
      $input connect [lindex $candidate 1]
    }
  }
  set results [measure_macros $macro_buffers $corner_targets $results]
}

# Return each buffer to its best tap, then trim the arrival with the buffer's size
dict for {name entry} $macro_buffers {
  set input [[lindex $entry 0] findITerm A]
  $input disconnect
  $input connect [lindex [dict get $results $name] 1]
}
foreach size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24} {
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
  if { $master == "NULL" } {
    continue
  }
  dict for {name entry} $macro_buffers {
    [lindex $entry 0] swapMaster $master
  }
  set results [measure_macros $macro_buffers $corner_targets $results]
}

# Keep the best tap and size of each macro
dict for {name entry} $macro_buffers {
  lassign [dict get $results $name] error net master
  set buffer [lindex $entry 0]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  $buffer swapMaster $master
}
source [file join $script_dir macro_clock_feed.tcl]

# Delay SRAM clocks that still arrive early at every corner with buffers in front of their clock
# buffer, one at a time. Weak buffers and long wires delayed them before, at the cost of the
# clock slew limit.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delays 0
estimate_parasitics -placement
for {set round 0} {$round < 4} {incr round} {
  set trials {}
  dict for {name entry} $macro_buffers {
    set offsets [macro_offsets $name [dict get $corner_targets $name]]
    set error [worst_offset $offsets]
    if { $error <= $::macro_clock_tolerance || [tcl::mathfunc::max {*}[dict values $offsets]] > 0.0 } {
      continue
    }
    set buffer [lindex $entry 0]
    set input [$buffer findITerm A]
    set source [$input getNet]
    set delay [odb::dbInst_create $block $delay_master "macro_clock_delay_$delays"]
    set delayed [odb::dbNet_create $block "macro_clock_delayed_$delays"]
    incr delays
    $delayed setSigType CLOCK
    [$delay findITerm A] connect $source
    [$delay findITerm Y] connect $delayed
    $input disconnect
    $input connect $delayed
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
    lappend trials [list $name $buffer $delay $source $delayed $error]
  }
  if { [llength $trials] == 0 } {
    break
  }
  estimate_parasitics -placement
  set kept 0
  foreach trial $trials {
    lassign $trial name buffer delay source delayed error
    set after [worst_offset [macro_offsets $name [dict get $corner_targets $name]]]
    if { $after < $error && [stage_slew [list $delay $buffer]] <= $::clock_slew_target } {
      incr kept
      continue
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $source
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delayed
  }
  puts "post_cts: delay round $round, [llength $trials] early SRAM clocks tried a delay buffer, $kept kept"
  if { $kept == 0 } {
    break
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
dict for {name entry} $macro_buffers {
  set buffer [lindex $entry 0]
  set offsets {}
  dict for {corner arrival} [corner_arrivals [get_pins $name/clk]] {
    lappend offsets [format "%s %+.1f" $corner \
      [expr { $arrival - [dict get $corner_targets $name $corner] + $::macro_clock_offset }]]
  }
  set tap [[$buffer findITerm A] getNet]
  set via {}
  set driver [tapped_driver_pin $tap]
  while { [string match macro_clock_repeater_* $driver] } {
    set tap [[[[ord::get_db_block] findInst [lindex [split $driver /] 0]] findITerm A] getNet]
    set driver [tapped_driver_pin $tap]
  }
  foreach iterm [$tap getITerms] {
    if { [$iterm isOutputSignal] && [string match macro_clock_feed_* [[$iterm getInst] getName]] } {
      set feed [$iterm getInst]
      set tap [[$feed findITerm A] getNet]
      set via " through [$feed getName] ([[$feed getMaster] getName])"
    }
  }
  puts [format "post_cts: %s on %s%s by %s, %s ps from its registers' mean (target %+.1f)" $name \
    [$tap getName] $via [[$buffer getMaster] getName] [join $offsets ", "] $::macro_clock_offset]
}
set ::macro_clock_offset $sram_target_offset

# Read the constraints again, so that the port budgets count from the tree with the SRAM clock
# buffers and their feeds in place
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
