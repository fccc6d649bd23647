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
