# Clock arrival helpers

# Late arrival of a pin's rising clock at each corner, in ps, from the paths at the pin, whose
# tags name the scene, the clock and the clock's edge. Empty where no rising clock edge arrives.
proc corner_arrivals { pin } {
  get_property $pin arrival_max_rise
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock] } {
      continue
    }
    set time [sta::time_sta_ui [expr { [$path arrival] - [[sta::find_clock $clock] time rise] }]]
    if { ![dict exists $found $corner] || $time > [dict get $found $corner] } {
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

# Registers that feed an SRAM or take its outputs
proc macro_registers { macro_name } {
  set data {}
  foreach pin [get_pins -of_objects [get_cells $macro_name] -filter "direction == input"] {
    if { ![get_property $pin is_clock] } {
      lappend data $pin
    }
  }
  set outputs [get_pins -of_objects [get_cells $macro_name] -filter "direction == output"]
  set pins {}
  foreach cell [concat [get_fanin -to $data -startpoints_only -only_cells] \
                  [get_fanout -from $outputs -endpoints_only -only_cells]] {
    if { [get_property $cell is_memory] } {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      lappend pins $pin
    }
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 953 "no registers exchange data with $macro_name"
  }
  return $pins
}

# The target at each corner: the registers' mean there plus the offset
proc macro_corner_targets { macro_name } {
  set sums {}
  set pins [macro_registers $macro_name]
  set counts {}
  foreach pin $pins {
    dict for {corner arrival} [corner_arrivals $pin] {
      if { ![dict exists $sums $corner] } {
        dict set sums $corner 0.0
      }
      dict incr counts $corner
      dict set sums $corner [expr { [dict get $sums $corner] + $arrival }]
    }
  }
  return [dict map {corner sum} $sums { expr { $sum / [dict get $counts $corner] + $::macro_clock_offset } }]
}

# A macro's signed distance from its target at each corner
proc macro_offsets { name corner_targets } {
  set arrivals [corner_arrivals [get_pins $name/clk]]
  if { [dict size $arrivals] != [dict size $corner_targets] } {
    utl::error FLW 956 "no rising clock arrival at $name/clk at every corner ($arrivals)"
  }
  return [dict map {corner arrival} $arrivals { expr { $arrival - [dict get $corner_targets $corner] } }]
}

# The largest of those distances
proc worst_offset { offsets } {
  set worst 0.0
  foreach value [dict values $offsets] {
    set worst [expr { max($worst, abs($value)) }]
  }
  return $worst
}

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

# Move a point that falls on a macro or its halo to the nearest edge just outside, so that
# legalizing leaves a repeater where it was meant to be
proc clear_of_macros { x y } {
  set block [ord::get_db_block]
  set margin [expr { 3 * [$block getDbUnitsPerMicron] }]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set left [expr { [$box xMin] - $margin }]
    set right [expr { [$box xMax] + $margin }]
    set bottom [expr { [$box yMin] - $margin }]
    set top [expr { [$box yMax] + $margin }]
    if { $x <= $left || $x >= $right || $y <= $bottom || $y >= $top } {
      continue
    }
    set moves [list [list [expr { $x - $left }] $left $y] [list [expr { $right - $x }] $right $y] \
      [list [expr { $y - $bottom }] $x $bottom] [list [expr { $top - $y }] $x $top]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# Clock slew limit in ps for the clock pins of registers that the flow's own buffers drive (spare
# flop branches and port register groups), read at every corner that the session loads. Sign-off
# holds every register clock pin to 60 ps at TT. The plan's section Clock tree derives the 4 ps
# between the two.
set ::register_clock_slew_limit 56.0

# Slew added by a clock wire of the given length in um into one clock pin, at the platform's clock
# wire estimate (0.0514 kohm and 0.1445 fF a micron, 0.6 fF pin), taken as 2.2 Elmore delays
proc clock_wire_slew { distance } {
  return [expr { 2.2 * 0.0514 * $distance * (0.1445 * $distance / 2.0 + 0.6) }]
}

# The flow's own clock buffer that drives a net (spare head, spare repeater and the timing ECO's
# halfway buffer spare_clock_repeater_eco_*, the global routing stage's halfway buffer, port group
# buffer), or NULL
proc own_clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      set name [$inst getName]
      if { [string match clkbuf_leaf_spare_* $name] || [string match spare_clock_repeater_* $name]
           || [string match spare_clock_split_* $name] || [string match port_clock_buffer_* $name] } {
        return $inst
      }
      return NULL
    }
  }
  return NULL
}

# Register clock pins over the limit on a net
proc slow_register_pins { net limit } {
  set slow {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [[$iterm getMTerm] getName] != "CLK" } {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/CLK"]
    if { $pin != {} && max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $limit } {
      lappend slow $iterm
    }
  }
  return $slow
}

proc slow_own_nets { limit } {
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] == "CLOCK" && [own_clock_driver $net] != "NULL" && [slow_register_pins $net $limit] != {} } {
      lappend slow $net
    }
  }
  return $slow
}

# Put a BUFx8 halfway from a net's driver to the centre of some of its clock pins, on the net, and
# move those pins to the buffer's output net. The wire to them halves, and they arrive a buffer
# later. Returns the buffer.
proc split_clock_pins { net driver pins name output_name } {
  set block [ord::get_db_block]
  lassign [$driver getLocation] driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[clear_of_macros [expr { ($driver_x + $sum_x / [llength $pins]) / 2 }] \
    [expr { ($driver_y + $sum_y / [llength $pins]) / 2 }]]
  $buffer setPlacementStatus PLACED
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $output
  }
  return $buffer
}
