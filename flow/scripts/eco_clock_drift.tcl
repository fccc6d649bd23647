# SRAM clock drift after the clock pass

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir clock_timing.tcl]
set skew_check [file join [file dirname $script_dir] checks check_macro_skew.py]
lassign [exec python3 $skew_check --print-target] ::macro_clock_offset ::macro_clock_tolerance
set block [ord::get_db_block]

# Aim inside the tolerance by the margin that revision B's routing may move a macro
set aim [expr { $::macro_clock_tolerance - $::env(ECO_ROUTING_MARGIN) }]
set slew_limit 65.0

proc drift_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc drift_slew { name buffer { repeaters {} } } {
  set worst 0.0
  set pins [list [get_pins $name/clk] [get_pins [$buffer getName]/A] [get_pins [$buffer getName]/Y]]
  foreach repeater $repeaters {
    lappend pins [get_pins [$repeater getName]/A] [get_pins [$repeater getName]/Y]
  }
  foreach sta_pin $pins {
    set worst [expr { max($worst, [get_property $sta_pin slew_max_rise], [get_property $sta_pin slew_max_fall]) }]
  }
  return $worst
}

# The repeaters of a feed's relay ahead of a macro's buffer, each on a net that serves the next
# stage alone
proc drift_relay { buffer } {
  set repeaters {}
  set net [[$buffer findITerm A] getNet]
  while { [llength [$net getITerms]] == 2 } {
    set driver [drift_driver $net]
    if { $driver == "NULL" || ![string match macro_clock_repeater_* [$driver getName]] } {
      break
    }
    lappend repeaters $driver
    set net [[$driver findITerm A] getNet]
  }
  return $repeaters
}

proc drift_text { offsets } {
  return [join [lmap {corner value} $offsets { format "%s %+.1f" $corner $value }] ", "]
}

set buffer_masters {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24} {
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
  if { $master != "NULL" } {
    lappend buffer_masters $master
  }
}
set repeater_masters {}
foreach size {BUFx8 BUFx12f BUFx16f BUFx24} {
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
  if { $master != "NULL" } {
    lappend repeater_masters $master
  }
}

# Read every SRAM on the first pass's extraction. Only the size of a macro's own clock buffer
# changes here, and of the repeaters of its feed's relay, and only where the buffer's input net
# serves it alone, since a tree net whose pins or cells change is routed again and moves every
# other sink on it. A relay's nets serve the macro alone, and its feed, whose input is on a tree
# net, keeps its size. On release 1.1's second clone the first pass left bank 3's macro 1, fed
# through a relay of BUFx8 repeaters, 11.1 ps late at SS, which no buffer size reached. A swap
# of master keeps the extracted wires in the timer.
set corrected 0
set stranded 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set targets [macro_corner_targets $name]
  set offsets [macro_offsets $name $targets]
  set worst [worst_offset $offsets]
  puts [format "eco_drift: %s %s ps from target on the clock pass's routing" $name [drift_text $offsets]]
  if { $worst <= $aim } {
    continue
  }
  set buffer [drift_driver [[$inst findITerm clk] getNet]]
  if { $buffer == "NULL" || ![string match macro_clock_buffer_* [$buffer getName]] } {
    utl::error FLW 964 "eco_drift: $name/clk is not driven by its own clock buffer"
  }
  set input [[$buffer findITerm A] getNet]
  if { [llength [$input getITerms]] != 2 } {
    puts "eco_drift: $name stays, its buffer's input net [$input getName] serves other cells"
    incr stranded
    continue
  }

  # Try every size of the buffer with every common size of the relay's repeaters, and keep the
  # nearest within the slew limit. Each changed stage costs half a picosecond, since it is
  # routed again.
  set repeaters [drift_relay $buffer]
  set routed [$buffer getMaster]
  set routed_repeaters [lmap repeater $repeaters { $repeater getMaster }]
  set repeater_choices [expr { $repeaters == {} ? [list {}] : [concat [list {}] $repeater_masters] }]
  set start_slew [drift_slew $name $buffer $repeaters]
  set best [list [expr { $worst + ($start_slew > $slew_limit ? 1000.0 : 0.0) }] $routed {} $offsets]
  foreach repeater_master $repeater_choices {
    foreach repeater $repeaters routed_master $routed_repeaters {
      set master [expr { $repeater_master == {} ? $routed_master : $repeater_master }]
      if { [$repeater getMaster] != $master } {
        $repeater swapMaster $master
      }
    }
    foreach master $buffer_masters {
      if { [$buffer getMaster] != $master } {
        $buffer swapMaster $master
      }
      set now [macro_offsets $name $targets]
      set cost [expr { [worst_offset $now] + ([drift_slew $name $buffer $repeaters] > $slew_limit ? 1000.0 : 0.0) }]
      if { $master != $routed } {
        set cost [expr { $cost + 0.5 }]
      }
      if { $repeater_master != {} } {
        set cost [expr { $cost + 0.5 * [llength $repeaters] }]
      }
      if { $cost < [lindex $best 0] } {
        set best [list $cost $master $repeater_master $now]
      }
    }
  }
  lassign $best cost master repeater_master now
  if { [$buffer getMaster] != $master } {
    $buffer swapMaster $master
  }
  foreach repeater $repeaters routed_master $routed_repeaters {
    set kept [expr { $repeater_master == {} ? $routed_master : $repeater_master }]
    if { [$repeater getMaster] != $kept } {
      $repeater swapMaster $kept
    }
  }
  if { $master != $routed || $repeater_master != {} } {
    incr corrected
  }
  if { [worst_offset $now] > $aim } {
    incr stranded
  }
  puts [format "eco_drift: %s by %s (was %s)%s, %s ps from target, slew %.1f ps" $name [$master getName] \
    [$routed getName] [expr { $repeater_master == {} ? "" : ", [llength $repeaters] relay repeaters as [$repeater_master getName]" }] \
    [drift_text $now] [drift_slew $name $buffer $repeaters]]
}
puts "eco_drift: $corrected SRAM clocks resized, $stranded SRAM clocks left outside $aim ps"
