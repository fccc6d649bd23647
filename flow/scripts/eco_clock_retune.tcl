# Clock retune on extracted parasitics

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir clock_timing.tcl]
set skew_check [file join [file dirname $script_dir] checks check_macro_skew.py]
lassign [exec python3 $skew_check --print-target] ::macro_clock_offset ::macro_clock_tolerance
if { [info commands ::clock_arrival::latencies] == {} } {
  source /opt/signoff/sdc.tcl
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc output_net { inst } {
  return [[$inst findITerm Y] getNet]
}

# Swap a cell's master only when it differs, since a swap to the same master leaves the cell
# without timing arcs in the timer, so that its input and output arrive together
proc set_master { inst master } {
  if { [$inst getMaster] != $master } {
    $inst swapMaster $master
  }
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Measure every SRAM against its target at each corner
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set name [$inst getName]
    set targets [macro_corner_targets $name]
    set offsets [macro_offsets $name $targets]
    dict set macros $name [list $inst $targets $offsets]
    puts [format "eco_clock: %s %s ps from target" $name \
      [join [lmap {corner value} $offsets { format "%s %+.1f" $corner $value }] ", "]]
  }
}

# Give each SRAM outside its tolerance a chain of up to three delay buffers ahead of its clock
# buffer, and try every chain with every size of the clock buffer and of its feed. The feed's
# wire and the buffer's output wire stay as routed. The chain sits at the buffer's input, so
# that the small delay buffers drive only the next buffer's input and the clock buffer alone
# drives the macro's pin. On the sixth closure pass the chain sat at the clock pin, where a
# small buffer's slew is far over the limit, so that no chain was ever taken and nine SRAMs
# got a BUFx4 whose output slew read 86 ps at SS. The retune aims inside the tolerance by the
# margin that revision B's routing may take.
set guard $::env(ECO_ROUTING_MARGIN)
set chain_masters {}
foreach name {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R} {
  set master [[ord::get_db] findMaster $name]
  if { $master != "NULL" && [get_lib_cells -quiet */$name] != {} } {
    lappend chain_masters $master
  }
}
set buffer_masters {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24} {
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
  if { $master != "NULL" } {
    lappend buffer_masters $master
  }
}
# Worst slew at every pin of a macro's feed, chain, buffer and clock pin, drivers' outputs
# included. check_clock_slew reads each clock-tree pin, and on the sixth closure pass an SRAM
# buffer's output read 86 ps where its macro's clock pin read 60. The constraints hold every
# clock pin to 75 ps, and a small buffer on a 25 fF macro pin reaches 160 ps at SS, so a
# setting over 65 ps is taken only where none is under.
set ::macro_slew_limit 65.0
proc macro_slew { name entry count } {
  lassign $entry macro targets pin input buffer feed chain
  set pins [list [get_pins $name/clk] [get_pins [$buffer getName]/A] [get_pins [$buffer getName]/Y]]
  if { $feed != {} } {
    lappend pins [get_pins [$feed getName]/Y]
  }
  for {set index 0} {$index < $count} {incr index} {
    set delay [[lindex $chain $index] getName]
    lappend pins [get_pins $delay/A] [get_pins $delay/Y]
  }
  set worst [expr { [dict exists $::macro_input_slew $name] ? [dict get $::macro_input_slew $name] : 0.0 }]
  foreach sta_pin $pins {
    set worst [expr { max($worst, [get_property $sta_pin slew_max_rise], [get_property $sta_pin slew_max_fall]) }]
  }
  return $worst
}

# The timer keeps a routed net's extracted wire only to the pins that it had when the
# parasitics were read: a pin disconnected and connected again, or a new pin, hangs on the
# driver with no wire, and a swap of master keeps it. Rewiring a buffer's input drops the input
# wire's delay, which depends on the input pin's size. Each macro's arrival is therefore
# measured with each buffer size twice, with its wires whole and rewired, and the difference for
# the size at the input wire's end (the buffer's, or the first delay buffer's) is added to every
# later measurement. The input pin's slew with the wire whole stands as a floor for the slew of
# every setting. On the sixth closure pass's routed database the rewired readings were 4 to
# 21 ps early, and with one correction for all sizes a macro read 2 ps off at FF.
set ::macro_corrections {}
set ::macro_input_slew {}
proc pin_master_key { master } {
  return [string map {_ASAP7_75t_R _ASAP7_75t_L} [$master getName]]
}
proc tuned_offsets { name targets pin_master } {
  set offsets [macro_offsets $name $targets]
  set key [pin_master_key $pin_master]
  if { ![dict exists $::macro_corrections $name $key] } {
    utl::error FLW 963 "eco_clock: no wire correction for $name with $key at its input"
  }
  return [dict map {corner value} $offsets { expr { $value + [dict get $::macro_corrections $name $key $corner] } }]
}

# Each change of size or each delay buffer costs half a picosecond against a better arrival,
# since it reroutes more
proc setting_cost { setting routed } {
  lassign $setting worst buffer_master feed_master count chain_master offsets slew
  set cost [expr { $worst + 0.5 * (($buffer_master != [lindex $routed 0])
    + ($feed_master != [lindex $routed 1]) + $count) }]
  if { $slew > $::macro_slew_limit } {
    set cost [expr { $cost + 1000.0 + $slew }]
  }
  return $cost
}

set tuned {}
dict for {name entry} $macros {
  lassign $entry macro targets offsets
  set pin [$macro findITerm clk]
  set buffer [net_driver [$pin getNet]]
  if { $buffer == "NULL" || ![string match macro_clock_buffer_* [$buffer getName]] } {
    utl::error FLW 961 "eco_clock: $name/clk is not driven by its own clock buffer"
  }
  set feed [net_driver [[$buffer findITerm A] getNet]]
  if { $feed == "NULL" || ![string match macro_clock_feed_* [$feed getName]] } {
    set feed {}
  }
  set input [[$buffer findITerm A] getNet]
  set input_pin [get_pins [$buffer getName]/A]
  set input_slew [expr { max([get_property $input_pin slew_max_rise], [get_property $input_pin slew_max_fall]) }]
  set slew [macro_slew $name [list $macro $targets $pin $input $buffer $feed] 0]
  if { [worst_offset $offsets] <= $::macro_clock_tolerance - $guard && $slew <= $::macro_slew_limit } {
    continue
  }
  lassign [$buffer getLocation] x y
  set chain {}
  set nets {}
  for {set index 0} {$index < 3} {incr index} {
    set delay [odb::dbInst_create $block [lindex $chain_masters 0] "[$buffer getName]_delay_$index"]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block "[$buffer getName]_delay_net_$index"]
    $net setSigType CLOCK
    [$delay findITerm Y] connect $net
    lappend chain $delay
    lappend nets $net
  }
  set routed [list [$buffer getMaster] [expr { $feed == {} ? {} : [$feed getMaster] }]]
  set entry [list $macro $targets $pin $input $buffer $feed $chain $nets {} $routed]
  set best [list [worst_offset $offsets] {*}$routed 0 [lindex $chain_masters 0] $offsets \
    [macro_slew $name $entry 0]]
  dict set tuned $name [lreplace $entry 8 8 $best]
  dict set ::macro_input_slew $name $input_slew
}
puts "eco_clock: [dict size $tuned] SRAM clocks outside [expr { $::macro_clock_tolerance - $guard }] ps or over\
  $::macro_slew_limit ps of slew try delay chains"

# Wire a macro's clock buffer's input through the first count buffers of its chain
proc wire_chain { entry count chain_master } {
  lassign $entry macro targets pin input buffer feed chain nets
  set buffer_input [$buffer findITerm A]
  $buffer_input disconnect
  foreach delay $chain {
    [$delay findITerm A] disconnect
    set_master $delay $chain_master
  }
  set net $input
  for {set index 0} {$index < $count} {incr index} {
    [[lindex $chain $index] findITerm A] connect $net
    set net [lindex $nets $index]
  }
  $buffer_input connect $net
}

# Set a macro's buffer sizes and chain
proc set_macro { entry buffer_master feed_master count chain_master } {
  lassign $entry macro targets pin input buffer feed
  set_master $buffer $buffer_master
  if { $feed != {} } {
    set_master $feed $feed_master
  }
  wire_chain $entry $count $chain_master
}

# Measure every tuned macro with each buffer size, first with its wires whole, then rewired, and
# keep the differences
proc measure_sizes { tuned masters } {
  set readings {}
  foreach master $masters {
    dict for {name entry} $tuned {
      set_master [lindex $entry 4] $master
    }
    dict for {name entry} $tuned {
      dict set readings $name [pin_master_key $master] [macro_offsets $name [lindex $entry 1]]
    }
  }
  dict for {name entry} $tuned {
    set_master [lindex $entry 4] [lindex $entry 9 0]
  }
  return $readings
}
set whole [measure_sizes $tuned $buffer_masters]
dict for {name entry} $tuned {
  lassign [lindex $entry 9] buffer_master feed_master
  set_macro $entry $buffer_master $feed_master 0 [lindex $chain_masters 0]
}
set rewired [measure_sizes $tuned $buffer_masters]
dict for {name entry} $tuned {
  dict for {key offsets} [dict get $whole $name] {
    dict set ::macro_corrections $name $key [dict map {corner value} $offsets {
      expr { $value - [dict get $rewired $name $key $corner] } }]
  }
  set routed_key [pin_master_key [lindex $entry 9 0]]
  puts [format "eco_clock: %s as routed %s with its wires whole (was %s), rewired early by %s" $name \
    [join [lmap {corner value} [dict get $whole $name $routed_key] { format "%s %+.1f" $corner $value }] ", "] \
    [join [lmap {corner value} [lindex [dict get $macros $name] 2] { format "%s %+.1f" $corner $value }] ", "] \
    [join [lmap {key correction} [dict get $::macro_corrections $name] {
      format "%s %s" [lindex [split $key _] 0] [join [lmap {corner value} $correction { format %.1f $value }] /] }] ", "]]
}

# Measure each tuned macro in the setting given, and keep its best so far
proc measure_tuned { tuned settings } {
  dict for {name entry} $tuned {
    lassign $entry macro targets pin input buffer feed chain nets best routed
    lassign [dict get $settings $name] buffer_master feed_master count chain_master
    set offsets [tuned_offsets $name $targets [expr { $count > 0 ? $chain_master : $buffer_master }]]
    set setting [list [worst_offset $offsets] $buffer_master $feed_master $count $chain_master $offsets \
      [macro_slew $name $entry $count]]
    if { [setting_cost $setting $routed] < [setting_cost $best $routed] } {
      dict set tuned $name [lreplace $entry 8 8 $setting]
    }
  }
  return $tuned
}

# Try every buffer size with every chain, then the feed's size with each macro's best of those
foreach master $buffer_masters {
  foreach chain_master $chain_masters {
    for {set count 0} {$count <= 3} {incr count} {
      set settings {}
      dict for {name entry} $tuned {
        set setting [list $master [lindex $entry 9 1] $count $chain_master]
        set_macro $entry {*}$setting
        dict set settings $name $setting
      }
      set tuned [measure_tuned $tuned $settings]
    }
  }
}
foreach master $buffer_masters {
  set settings {}
  dict for {name entry} $tuned {
    if { [lindex $entry 5] == {} } {
      continue
    }
    lassign [lindex $entry 8] worst buffer_master feed_master count chain_master
    set setting [list $buffer_master $master $count $chain_master]
    set_macro $entry {*}$setting
    dict set settings $name $setting
  }
  if { [dict size $settings] == 0 } {
    break
  }
  set fed {}
  dict for {name setting} $settings {
    dict set fed $name [dict get $tuned $name]
  }
  set tuned [dict merge $tuned [measure_tuned $fed $settings]]
}

# Measure a macro in the setting that it has now
proc measure_now { entry setting } {
  lassign $entry macro targets pin input buffer feed chain nets best routed
  lassign $setting buffer_master feed_master count chain_master
  set name [$macro getName]
  set offsets [tuned_offsets $name $targets [expr { $count > 0 ? $chain_master : $buffer_master }]]
  return [list [worst_offset $offsets] $buffer_master $feed_master $count $chain_master $offsets \
    [macro_slew $name $entry $count]]
}

# Apply each macro's best setting, then measure every macro again with all of them applied.
# Each setting above was measured while every other macro had the same sizes, and macros whose
# buffers hang on one tree net move each other's arrival through its load, so that on the
# sixth closure pass's routed database one macro read 8 ps from what its sweep had measured.
# A macro outside its tolerance or over the slew limit is then swept again alone, the others
# held, for up to three rounds.
dict for {name entry} $tuned {
  lassign [lindex $entry 8] worst buffer_master feed_master count chain_master
  set_macro $entry $buffer_master $feed_master $count $chain_master
}
for {set round 0} {$round < 3} {incr round} {
  set off {}
  dict for {name entry} $tuned {
    lassign [lindex $entry 8] worst buffer_master feed_master count chain_master
    set now [measure_now $entry [list $buffer_master $feed_master $count $chain_master]]
    dict set tuned $name [lreplace $entry 8 8 $now]
    if { [lindex $now 0] > $::macro_clock_tolerance - $guard || [lindex $now 6] > $::macro_slew_limit } {
      lappend off $name
    }
  }
  set outside [expr { $::macro_clock_tolerance - $guard }]
  puts "eco_clock: round $round, [llength $off] SRAM clocks outside $outside ps or over $::macro_slew_limit ps\
    with every setting applied"
  if { [llength $off] == 0 } {
    break
  }
  foreach name $off {
    set entry [dict get $tuned $name]
    set routed [lindex $entry 9]
    set best [lindex $entry 8]
    set feed_masters [expr { [lindex $entry 5] == {} ? [list [lindex $best 2]] : $buffer_masters }]
    foreach master $buffer_masters {
      foreach feed_master $feed_masters {
        foreach chain_master $chain_masters {
          for {set count 0} {$count <= 3} {incr count} {
            set setting [list $master $feed_master $count $chain_master]
            set_macro $entry {*}$setting
            set now [measure_now $entry $setting]
            if { [setting_cost $now $routed] < [setting_cost $best $routed] } {
              set best $now
            }
          }
        }
      }
    }
    lassign $best worst buffer_master feed_master count chain_master
    set_macro $entry $buffer_master $feed_master $count $chain_master
    dict set tuned $name [lreplace $entry 8 8 $best]
  }
}

# Keep each macro's setting, measured once more with every setting applied, and take its unused
# delay buffers out
set added 0
dict for {name entry} $tuned {
  lassign $entry macro targets pin input buffer feed chain nets best
  lassign $best worst buffer_master feed_master count chain_master
  lassign [measure_now $entry [list $buffer_master $feed_master $count $chain_master]] \
    worst buffer_master feed_master count chain_master offsets slew
  for {set index $count} {$index < 3} {incr index} {
    odb::dbInst_destroy [lindex $chain $index]
    odb::dbNet_destroy [lindex $nets $index]
  }
  incr added $count
  puts [format "eco_clock: %s by %s%s, %d x %s, %s ps from target, slew %.1f ps" $name \
    [$buffer_master getName] [expr { $feed == {} ? "" : " fed by [$feed_master getName]" }] $count \
    [$chain_master getName] [join [lmap {corner value} $offsets { format "%s %+.1f" $corner $value }] ", "] \
    $slew]
}
puts "eco_clock: $added delay buffers ahead of SRAM clock buffers"

# Registers of the data ports, whose clocks sign-off holds near each clock's mean at every corner
set port_cells {}
set inputs {}
foreach port [all_inputs] {
  if { [get_name $port] ni {clk apb_clk rst_n apb_rst_n scan_en} } {
    lappend inputs $port
  }
}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}

# Add a time to a sum kept by key
proc add_to { sums key time } {
  if { ![dict exists $sums $key] } {
    dict set sums $key 0.0
  }
  dict set sums $key [expr { [dict get $sums $key] + $time }]
  return $sums
}

# Latency of every register's clock pin at each corner, midway between early and late as
# sign-off takes it, and each clock's mean
set latency {}
set means {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set sums {}
  set count 0
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set times [dict map {corner time} $corners { sta::time_sta_ui $time }]
    dict set latency $iterm [list $clock $times $pin [get_full_name [$pin instance]]]
    dict for {corner time} $times {
      set sums [add_to $sums $corner $time]
    }
    incr count
  }
  dict set means $clock [dict map {corner sum} $sums { expr { $sum / $count } }]
}

# Each ungated leaf's latency at each corner, as the mean of its registers, its root net and
# its worst clock-pin slew
proc worst_distance { times mean } {
  set worst 0.0
  dict for {corner time} $times {
    set worst [expr { max($worst, abs($time - [dict get $mean $corner])) }]
  }
  return $worst
}
set leaves {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_leaf_* [$inst getName]] } {
    continue
  }
  set sums {}
  set count 0
  set sinks 0
  set slew 0.0
  foreach load [[output_net $inst] getITerms] {
    if { [$load isOutputSignal] } {
      continue
    }
    incr sinks
    if { ![dict exists $latency $load] } {
      continue
    }
    dict for {corner time} [lindex [dict get $latency $load] 1] {
      set sums [add_to $sums $corner $time]
    }
    incr count
    set pin [lindex [dict get $latency $load] 2]
    set slew [expr { max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  }
  if { $count > 0 } {
    set root [tree_root_net [[$inst findITerm A] getNet]]
    dict set leaves $inst [list $root [dict map {corner sum} $sums { expr { $sum / $count } }] $sinks $slew]
  }
}
set sink_counts [lsort -integer [lmap {inst entry} $leaves { lindex $entry 2 }]]
set sink_limit [lindex $sink_counts [expr { int(0.9 * [llength $sink_counts]) }]]
puts "eco_clock: [dict size $leaves] ungated leaves; a port register moves only onto one of the same\
  tree with fewer than $sink_limit sinks and clock-pin slew under 55 ps"

# Move each port register far from its clock's mean onto a leaf of the same tree within 40 um
# whose registers sit well inside the limit at every corner. The limit is sign-off's, 5% of the
# period or 30 ps, and a register moves from 8 ps inside it, since sign-off reads a few
# picoseconds more than the midway latency here. A leaf takes at most three, since each new
# sink slows it.
set moved 0
set reach [expr { 40 * $units }]
set taken {}
dict for {clock_pin entry} $latency {
  set inst [$clock_pin getInst]
  lassign $entry clock times pin cell
  if { ![dict exists $port_cells $cell] } {
    continue
  }
  set mean [dict get $means $clock]
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  set limit [expr { max(0.05 * $period, 30.0) }]
  set distance [worst_distance $times $mean]
  set current [net_driver [$clock_pin getNet]]
  if { $distance <= $limit - 8.0 || ![dict exists $leaves $current] } {
    continue
  }
  set root [lindex [dict get $leaves $current] 0]
  lassign [$inst getLocation] x y
  set best {}
  set best_distance [expr { $limit - 15.0 }]
  dict for {leaf leaf_entry} $leaves {
    lassign $leaf_entry leaf_root leaf_times sinks slew
    if { $leaf == $current || $leaf_root != $root || $sinks >= $sink_limit || $slew > 55.0
         || ([dict exists $taken $leaf] && [dict get $taken $leaf] >= 3) } {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    if { abs($leaf_x - $x) + abs($leaf_y - $y) > $reach } {
      continue
    }
    set leaf_distance [worst_distance $leaf_times $mean]
    if { $leaf_distance < $best_distance } {
      set best $leaf
      set best_distance $leaf_distance
    }
  }
  if { $best == {} } {
    puts [format "eco_clock: port register %s is %.1f ps from the mean, no leaf within 40 um brings it nearer" \
      [$inst getName] $distance]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect [output_net $best]
  dict incr taken $best
  puts [format "eco_clock: port register %s moved from %s (%.1f ps from the mean) to %s (%.1f ps)" \
    [$inst getName] [$current getName] $distance [$best getName] $best_distance]
  incr moved
}
puts "eco_clock: $moved port registers moved to other leaves"

# Trim the port registers' own clock buffers from the tree step (post_cts.tcl) on the extracted
# wires. Only the sizes of the buffer and of its feed change, so that every wire stays as routed
# and extracted: the retune of the second closure pass built a new buffer here and timed its new
# wires without parasitics, 45 ps off once routed.
# The worst distance of a group's registers from their clock's mean at any corner, each register
# midway between its early and late arrival as the mean and sign-off take it
proc port_group_distance { pins clock mean } {
  set worst 0.0
  foreach pin $pins {
    get_property $pin arrival_max_rise
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { ![dict exists $found $clock] } {
      utl::error FLW 964 "eco_clock: no rising $clock arrival at [get_full_name $pin]"
    }
    dict for {corner time} [dict get $found $clock] {
      set worst [expr { max($worst, abs([sta::time_sta_ui $time] - [dict get $mean $corner])) }]
    }
  }
  return $worst
}
set trimmed 0
foreach inst [$block getInsts] {
  if { ![string match port_clock_buffer_* [$inst getName]] } {
    continue
  }
  # The tree step may relay the feed's wire with repeaters and put delay buffers in front of the
  # group's buffer (post_cts.tcl), so the feed is the first driver behind them
  set feed [net_driver [[$inst findITerm A] getNet]]
  while { $feed != "NULL" && ([string match port_clock_delay_* [$feed getName]]
                              || [string match port_clock_repeater_* [$feed getName]]) } {
    set feed [net_driver [[$feed findITerm A] getNet]]
  }
  if { $feed == "NULL" || ![string match port_clock_feed_* [$feed getName]] } {
    utl::error FLW 962 "eco_clock: [$inst getName] is not fed by its own feed buffer"
  }
  set pins {}
  set clock {}
  foreach load [[output_net $inst] getITerms] {
    if { ![$load isOutputSignal] && [dict exists $latency $load] } {
      lassign [dict get $latency $load] clock times pin
      lappend pins $pin
    }
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 963 "eco_clock: no timed register on [$inst getName]"
  }
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  set limit [expr { max(0.05 * $period, 30.0) }]
  set routed [list [$inst getMaster] [$feed getMaster]]
  set start [port_group_distance $pins $clock [dict get $means $clock]]
  set best [list $start {*}$routed]
  if { $start > $limit - 8.0 } {
    foreach size {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f} {
      set buffer_master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
      foreach feed_size {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f} {
        set feed_master [[ord::get_db] findMaster ${feed_size}_ASAP7_75t_L]
        set_master $inst $buffer_master
        set_master $feed $feed_master
        set distance [port_group_distance $pins $clock [dict get $means $clock]]
        set changes [expr { ($buffer_master != [lindex $routed 0]) + ($feed_master != [lindex $routed 1]) }]
        if { $distance + 0.5 * $changes < [lindex $best 0] } {
          set best [list $distance $buffer_master $feed_master]
        }
      }
    }
    set_master $inst [lindex $best 1]
    set_master $feed [lindex $best 2]
    # Keep the routed sizes where the kept setting, timed again, is no nearer than they were
    set final [port_group_distance $pins $clock [dict get $means $clock]]
    if { $final >= $start } {
      set_master $inst [lindex $routed 0]
      set_master $feed [lindex $routed 1]
      set best [list $start {*}$routed]
    } else {
      incr trimmed
    }
  }
  puts [format "eco_clock: %s (%s, fed by %s) carries %d port registers, worst %.1f ps from the mean, was %.1f" \
    [$inst getName] [[lindex $best 1] getName] [[lindex $best 2] getName] [llength $pins] \
    [port_group_distance $pins $clock [dict get $means $clock]] $start]
}
puts "eco_clock: $trimmed port clock buffers trimmed"

# Upsize the clock buffers, repeaters and halfway buffers (spare_clock_split_*, from the global
# routing stage) of the spare flops' own leaves and the buffers of the port registers' own groups
# where a pin that they drive has more clock slew than the limit, on the
# extracted wires. These buffers sit below the tree builder's leaves, timing repair leaves clock
# nets alone, and on the fourth closure pass a BUFx4 that clocked eight spare flops over 30 um
# gave one of them 62.8 ps at TT in sign-off, where the limit is 60 ps (75 ps in the
# constraints at SS). Register clock pins are held to register_clock_slew_limit (clock_timing.tcl);
# own_slew_limit bounds the loads of a tree buffer that the next step downsizes.
set own_slew_limit 70.0
set register_slew_limit $::register_clock_slew_limit
proc driven_slew { inst latency } {
  set worst 0.0
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if { ![$load isOutputSignal] && [dict exists $latency $load] } {
      set pin [lindex [dict get $latency $load] 2]
      set worst [expr { max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    }
  }
  return $worst
}
set upsized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match clkbuf_leaf_spare_* $name] && ![string match spare_clock_repeater_* $name]
       && ![string match spare_clock_split_* $name] && ![string match port_clock_buffer_* $name] } {
    continue
  }
  set start [driven_slew $inst $latency]
  if { $start <= $register_slew_limit } {
    continue
  }
  set routed [$inst getMaster]
  set kept $routed
  set slew $start
  set larger 0
  foreach size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f} {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    if { $master == $routed } {
      set larger 1
      continue
    }
    if { !$larger } {
      continue
    }
    set_master $inst $master
    set slew [driven_slew $inst $latency]
    set kept $master
    if { $slew <= $register_slew_limit } {
      break
    }
  }
  incr upsized
  puts [format "eco_clock: %s from %s to %s, clock slew at its registers %.1f ps, was %.1f" $name \
    [$routed getName] [$kept getName] $slew $start]
}
puts "eco_clock: $upsized own clock buffers upsized for register clock slew over $register_slew_limit ps"

# Downsize a tree buffer whose own input reads more clock slew than the limit on the extracted
# wires, where its driver is already the largest buffer. A smaller buffer has a smaller input
# pin at the far end of its driver's wire. On the sixth closure pass clkbuf_copy_68, a copy that
# the tree step placed 94 um from its BUFx24 driver, read 77.1 ps at its input at SS before this
# stage; as BUFx10 it read 71.6 ps there on the same wires, and its loads' arrival moved by
# 3.3 ps at most. The size kept brings its input under the limit and its own loads under
# own_slew_limit, and moves their arrival least at each corner, by tree_move_limit ps at most.
set tree_input_limit 72.0
set tree_move_limit 4.0
proc pin_slew { iterm } {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
}
proc load_arrivals { inst } {
  set arrivals {}
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if { ![$load isOutputSignal] } {
      set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      dict set arrivals [get_full_name $pin] [corner_arrivals $pin]
    }
  }
  return $arrivals
}
proc loads_slew { inst } {
  set worst 0.0
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if { ![$load isOutputSignal] } {
      set worst [expr { max($worst, [pin_slew $load]) }]
    }
  }
  return $worst
}
set downsized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set input [$inst findITerm A]
  if { ![string match clkbuf_* $name] || ![string match BUFx24_* [[$inst getMaster] getName]]
       || $input == "NULL" || [$input getNet] == "NULL" } {
    continue
  }
  set start [pin_slew $input]
  if { $start <= $tree_input_limit } {
    continue
  }
  set routed [$inst getMaster]
  set before [load_arrivals $inst]
  set best {}
  foreach size {BUFx16f BUFx12f BUFx10 BUFx8} {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    if { $master == "NULL" } {
      continue
    }
    set_master $inst $master
    set slew [pin_slew $input]
    set driven [loads_slew $inst]
    set moved 0.0
    dict for {pin corners} [load_arrivals $inst] {
      dict for {corner time} $corners {
        set moved [expr { max($moved, abs($time - [dict get $before $pin $corner])) }]
      }
    }
    puts [format "eco_clock: %s as %s, input slew %.1f ps, its loads %.1f ps, their arrival moved %.1f ps" \
      $name $size $slew $driven $moved]
    if { $slew <= $tree_input_limit && $driven <= $own_slew_limit && $moved <= $tree_move_limit
         && ($best == {} || $moved < [lindex $best 1]) } {
      set best [list $master $moved $slew]
    }
  }
  if { $best == {} } {
    set_master $inst $routed
    puts [format "eco_clock: %s stays %s, input slew %.1f ps" $name [$routed getName] $start]
    continue
  }
  set_master $inst [lindex $best 0]
  incr downsized
  puts [format "eco_clock: %s from %s to %s, input slew %.1f ps, was %.1f, its loads' arrival moved %.1f ps" \
    $name [$routed getName] [[lindex $best 0] getName] [lindex $best 2] $start [lindex $best 1]]
}
puts "eco_clock: $downsized tree buffers downsized for input slew over $tree_input_limit ps"

# Bring the spare flops on branches of their own into the core registers' range. The tree step
# hangs a spare flop with no register within 20 um on a buffer of its own beside a leaf, or on a
# repeater branch below such a buffer, and aims it at the registers' mean on placement
# estimates. On release 1.1's tree database that estimate left nine spare flops in the core's
# top-left corner 0.4 to 42 ps later at SS than the latest register, on branches from
# clkbuf_copy_80 and clkbuf_2_1_0_clk_regs. A branch's head shares its input net with the tree,
# and a tree net whose pins change is routed again, which moves every register below it, so the
# heads keep their size. Each branch whose spare flops read outside the range less the routing
# margin, at either corner, tries each common size of its repeaters on the extracted wires, and
# takes the one that brings its spare flops furthest inside the range, then nearest the
# registers' mean. A spare flop still outside then moves to the net of another spare buffer
# within spare_reach um where that puts it inside and leaves that net's spare flops no worse.
# The global routing stage's halfway buffers count as repeaters of their branch. A repeater left
# with no load is removed; a head left with no load stays, with its input wire. No setting takes a spare flop's clock slew over register_slew_limit.
set spare_reach 30.0
set spare_sizes {}
foreach size {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f} {
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
  if { $master != "NULL" && [get_lib_cells -quiet */${size}_ASAP7_75t_L] != {} } {
    lappend spare_sizes $master
  }
}
proc spare_buffer { inst } {
  set name [$inst getName]
  return [expr { [string match clkbuf_leaf_spare_* $name] || [string match spare_clock_repeater_* $name]
                 || [string match spare_clock_split_* $name] }]
}

# The core registers' range and mean at each corner, from their late rising arrivals, as the
# spare-cell check reads them
set core_low {}
set core_high {}
set core_sums {}
set core_count 0
dict for {iterm entry} $latency {
  lassign $entry clock times pin name
  if { $clock != "core_clk" || [string match spare_* $name] } {
    continue
  }
  dict for {corner time} [corner_arrivals $pin] {
    if { ![dict exists $core_low $corner] || $time < [dict get $core_low $corner] } {
      dict set core_low $corner $time
    }
    if { ![dict exists $core_high $corner] || $time > [dict get $core_high $corner] } {
      dict set core_high $corner $time
    }
    set core_sums [add_to $core_sums $corner $time]
  }
  incr core_count
}
if { $core_count == 0 } {
  utl::error FLW 964 "eco_clock: no core register arrivals to range the spare flops by"
}
set core_mean [dict map {corner sum} $core_sums { expr { $sum / $core_count } }]
set ::spare_core_low $core_low
set ::spare_core_high $core_high
set ::spare_core_mean $core_mean
set ::spare_guard $guard
dict for {corner mean} $core_mean {
  puts [format "eco_clock: core registers at %s %.1f to %.1f ps, mean %.1f ps" $corner \
    [dict get $core_low $corner] [dict get $core_high $corner] $mean]
}

# How far a branch's spare flops lie outside the range less the margin, summed over flops and
# corners, and their worst distance from the mean
proc spare_score { flops { wire 0.0 } } {
  set guard $::spare_guard
  set outside 0.0
  set distance 0.0
  set slew 0.0
  foreach pin $flops {
    dict for {corner time} [corner_arrivals $pin] {
      set time [expr { $time + $wire }]
      set low [expr { [dict get $::spare_core_low $corner] + $guard }]
      set high [expr { [dict get $::spare_core_high $corner] - $guard }]
      set outside [expr { $outside + max(0.0, $low - $time, $time - $high) }]
      set distance [expr { max($distance, abs($time - [dict get $::spare_core_mean $corner])) }]
    }
    set slew [expr { max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  }
  return [list $outside $distance $slew]
}

# Each branch: its head, its repeaters, its spare flops' clock pins, and the head's input net's
# other pins
set branches {}
foreach inst [$block getInsts] {
  if { ![spare_buffer $inst] } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set driver [net_driver $input]
  if { $driver != "NULL" && [spare_buffer $driver] } {
    continue
  }
  set repeaters {}
  set flops {}
  set front [list $inst]
  while { $front != {} } {
    set next {}
    foreach buffer $front {
      foreach load [[output_net $buffer] getITerms] {
        if { [$load isOutputSignal] } {
          continue
        }
        set other [$load getInst]
        if { [spare_buffer $other] } {
          lappend repeaters $other
          lappend next $other
        } elseif { [dict exists $latency $load] && [string match spare_* [$other getName]] } {
          lappend flops [lindex [dict get $latency $load] 2]
        }
      }
    }
    set front $next
  }
  if { $flops != {} } {
    dict set branches $inst [list $repeaters $flops]
  }
}

proc spare_key_less { key best } {
  return [expr { $best == {} || [lindex $key 0] < [lindex $best 0]
                 || ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1]) }]
}

# Size each late or early branch's repeaters
set spare_tuned 0
dict for {head entry} $branches {
  lassign $entry repeaters flops
  set start [spare_score $flops]
  if { [lindex $start 0] == 0.0 || $repeaters == {} } {
    continue
  }
  set routed [lmap repeater $repeaters { $repeater getMaster }]
  set best {}
  foreach master $spare_sizes {
    foreach repeater $repeaters {
      set_master $repeater $master
    }
    lassign [spare_score $flops] outside distance slew
    if { $slew > $register_slew_limit } {
      continue
    }
    # Each size other than the routed one costs half a picosecond, since it is routed again
    set key [list $outside [expr { $distance + 0.5 * ($master != [lindex $routed 0]) }]]
    if { [spare_key_less $key [lindex $best 0]] } {
      set best [list $key $master]
    }
  }
  foreach repeater $repeaters master $routed {
    set_master $repeater [expr { $best == {} ? $master : [lindex $best 1] }]
  }
  set final [spare_score $flops]
  if { $best != {} && [lindex $best 1] != [lindex $routed 0] } {
    incr spare_tuned
  }
  puts [format "eco_clock: spare branch %s (%s, %d repeaters as %s, %d spare flops): %.1f ps outside the range\
    less %.1f ps, %.1f ps from the mean; was %.1f and %.1f" [$head getName] [[$head getMaster] getName] \
    [llength $repeaters] [[[lindex $repeaters 0] getMaster] getName] [llength $flops] [lindex $final 0] \
    $guard [lindex $final 1] [lindex $start 0] [lindex $start 1]]
}
puts "eco_clock: $spare_tuned spare clock branches resized"

# Move each spare flop still outside to a nearby spare buffer's net. A new pin hangs on its
# driver with no extracted wire until it is routed, so a move adds the Elmore delay of a clock
# wire from the net's nearest pin, at the platform's clock wire estimate (0.0514 kohm and
# 0.1445 fF a micron) into a 0.6 fF clock pin: 4.3 ps over 30 um.
proc spare_wire_delay { distance } {
  return [expr { 0.0514 * $distance * (0.1445 * $distance / 2.0 + 0.6) }]
}
set units [$block getDbUnitsPerMicron]
set reach [expr { $spare_reach * $units }]
set spare_nets {}
foreach inst [$block getInsts] {
  if { [spare_buffer $inst] } {
    lappend spare_nets [output_net $inst]
  }
}
proc spare_net_flops { net latency } {
  set flops {}
  foreach load [$net getITerms] {
    if { ![$load isOutputSignal] && [dict exists $latency $load] && [string match spare_* [[$load getInst] getName]] } {
      lappend flops [lindex [dict get $latency $load] 2]
    }
  }
  return $flops
}
set spare_moved 0
set spare_left 0
foreach net $spare_nets {
  foreach pin [spare_net_flops $net $latency] {
    set start [spare_score [list $pin]]
    if { [lindex $start 0] == 0.0 } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    set best [list [lrange $start 0 1] $net 0.0]
    foreach other $spare_nets {
      if { $other == $net } {
        continue
      }
      set nearest {}
      foreach load [$other getITerms] {
        lassign [[$load getInst] getLocation] load_x load_y
        set distance [expr { abs($load_x - $x) + abs($load_y - $y) }]
        if { $nearest == {} || $distance < $nearest } {
          set nearest $distance
        }
      }
      if { $nearest == {} || $nearest > $reach } {
        continue
      }
      set wire [spare_wire_delay [expr { $nearest / double($units) }]]
      set others [spare_net_flops $other $latency]
      set others_before [lindex [spare_score $others] 0]
      $iterm disconnect
      $iterm connect $other
      lassign [spare_score [list $pin] $wire] outside distance slew
      lassign [spare_score $others] others_after - others_slew
      $iterm disconnect
      $iterm connect $net
      # The moved pin's wire is not yet in the parasitics: add its slew
      set slew [expr { hypot($slew, [clock_wire_slew [expr { $nearest / double($units) }]]) }]
      if { $slew > $register_slew_limit || $others_slew > $register_slew_limit || $others_after > $others_before } {
        continue
      }
      set key [list $outside $distance]
      if { [spare_key_less $key [lindex $best 0]] } {
        set best [list $key $other $wire]
      }
    }
    set target [lindex $best 1]
    if { $target != $net } {
      $iterm disconnect
      $iterm connect $target
      incr spare_moved
    }
    set final [spare_score [list $pin] [lindex $best 2]]
    if { [lindex $final 0] > 0.0 } {
      incr spare_left
    }
    puts [format "eco_clock: spare flop %s from %s to %s (wire estimate %.1f ps): %.1f ps outside the range\
      less %.1f ps, %.1f ps from the mean, was %.1f" [[$iterm getInst] getName] [[net_driver $net] getName] \
      [[net_driver $target] getName] [lindex $best 2] [lindex $final 0] $guard [lindex $final 1] [lindex $start 0]]
  }
}

# Remove repeaters left with no load, up their branch
set spare_removed 0
set found 1
while { $found } {
  set found 0
  foreach inst [$block getInsts] {
    if { ![string match spare_clock_repeater_* [$inst getName]] && ![string match spare_clock_split_* [$inst getName]] } {
      continue
    }
    set output [output_net $inst]
    if { [llength [$output getITerms]] > 1 } {
      continue
    }
    puts "eco_clock: [$inst getName] has no load left and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr spare_removed
    set found 1
    break
  }
}
foreach inst [$block getInsts] {
  if { [string match clkbuf_leaf_spare_* [$inst getName]] && [llength [[output_net $inst] getITerms]] == 1 } {
    puts "eco_clock: [$inst getName] has no load left and stays on its tree net"
  }
}
puts "eco_clock: $spare_moved spare flops moved, $spare_removed repeaters removed, $spare_left spare flops\
  still outside the range less $guard ps"
