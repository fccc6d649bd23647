# Scan chain reorder by clock leaf

set block [ord::get_db_block]

# Treat leaves within 5 ps as level, and weigh each further ps of a hop to a later leaf as 2 um
# of wire
set ::reorder_tolerance 5.0
set ::reorder_weight [expr { 2.0 * [$block getDbUnitsPerMicron] }]

proc reorder_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

proc reorder_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc reorder_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc reorder_is_spare { inst } {
  return [string match spare_* [$inst getName]]
}

# Sum the wire length and the hops that go to a later leaf
proc reorder_measure { order leaf_of latency_of } {
  set length 0
  set hops 0
  set late_hops 0
  set previous {}
  foreach inst $order {
    if { $previous != {} } {
      set length [expr { $length + [reorder_distance [reorder_center $previous] [reorder_center $inst]] }]
      set from [dict get $leaf_of $previous]
      set to [dict get $leaf_of $inst]
      if { $from != $to } {
        incr hops
        if { [dict get $latency_of $to] > [dict get $latency_of $from] + $::reorder_tolerance } {
          incr late_hops
        }
      }
    }
    set previous $inst
  }
  return [list [format %.0f [ord::dbu_to_microns $length]] $hops $late_hops]
}

# Move the nearest flop that is no spare to one end of the chain
proc reorder_clear_end { order index } {
  if { ![reorder_is_spare [lindex $order $index]] } {
    return $order
  }
  set positions [expr { $index == 0 ? [lsearch -all $order *] : [lreverse [lsearch -all $order *]] }]
  foreach position $positions {
    set inst [lindex $order $position]
    if { ![reorder_is_spare $inst] } {
      set order [lreplace $order $position $position]
      return [expr { $index == 0 ? [linsert $order 0 $inst] : [concat $order [list $inst]] }]
    }
  }
  utl::error FLW 971 "scan_reorder: chain of spare flops only"
}

# Time the built tree, since the constraints are read again only after this step
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/scan_reorder.txt w]
for {set chain 0} {$chain < 8} {incr chain} {

  # Trace the chain back from scan_out
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set iterm [reorder_driver $port_net]
  set order {}
  set buffers {}
  set tail {}
  set load {}
  while { $iterm != {} } {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] } {
      if { $tail == {} } {
        set tail $load
      }
      set order [linsert $order 0 $inst]
      set load [$inst findITerm SI]
    } elseif { [string match BUF* $master] } {
      if { $tail != {} } {
        lappend buffers $inst
      }
      set load [$inst findITerm A]
    } else {
      utl::error FLW 972 "scan_reorder: chain $chain passes through [$inst getName] ($master)"
    }
    set net [$load getNet]
    if { [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] "scan_in\[$chain\]"] >= 0 } {
      break
    }
    set iterm [reorder_driver $net]
  }
  if { $order == {} || $iterm == {} } {
    utl::error FLW 973 "scan_reorder: chain $chain does not reach scan_in\[$chain\]"
  }
  set head [[[lindex $order 0] findITerm SI] getNet]

  # Group the flops by the leaf that clocks them
  set leaf_of {}
  set members {}
  set arrival {}
  foreach inst $order {
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [reorder_driver $clock_net]
    set leaf [expr { $driver == {} ? [$clock_net getName] : [[$driver getInst] getName] }]
    dict set leaf_of $inst $leaf
    dict lappend members $leaf $inst
    dict lappend arrival $leaf [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
  }
  set latency_of {}
  set position_of {}
  dict for {leaf flops} $members {
    set times [dict get $arrival $leaf]
    dict set latency_of $leaf [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    set x 0
    set y 0
    foreach inst $flops {
      lassign [reorder_center $inst] fx fy
      incr x $fx
      incr y $fy
    }
    dict set position_of $leaf [list [expr { $x / [llength $flops] }] [expr { $y / [llength $flops] }]]
  }
  set before [reorder_measure $order $leaf_of $latency_of]

  # Walk the leaves from the first flop's to the last flop's, nearest first. A hop to a leaf
  # that arrives later counts as extra distance, because it takes hold buffers.
  set first_leaf [dict get $leaf_of [lindex $order 0]]
  set last_leaf [dict get $leaf_of [lindex $order end]]
  set open [lsearch -all -inline -not -exact [dict keys $members] $first_leaf]
  if { $last_leaf != $first_leaf } {
    set open [lsearch -all -inline -not -exact $open $last_leaf]
  }
  set leaves [list $first_leaf]
  set current $first_leaf
  while { $open != {} } {
    set best {}
    set best_cost inf
    foreach leaf $open {
      set rise [expr { [dict get $latency_of $leaf] - [dict get $latency_of $current] - $::reorder_tolerance }]
      set cost [expr { [reorder_distance [dict get $position_of $current] [dict get $position_of $leaf]] \
        + $::reorder_weight * max(0.0, $rise) }]
      if { $cost < $best_cost } {
        set best $leaf
        set best_cost $cost
      }
    }
    lappend leaves $best
    set open [lsearch -all -inline -not -exact $open $best]
    set current $best
  }
  if { $last_leaf != $first_leaf } {
    lappend leaves $last_leaf
  }

  # Order each leaf's flops nearest first from where the chain enters
  set new_order {}
  set here [reorder_center [lindex $order 0]]
  foreach leaf $leaves {
    set rest [dict get $members $leaf]
    while { $rest != {} } {
      set best 0
      set best_distance inf
      for {set index 0} {$index < [llength $rest]} {incr index} {
        set distance [reorder_distance $here [reorder_center [lindex $rest $index]]]
        if { $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
      }
      set inst [lindex $rest $best]
      lappend new_order $inst
      set here [reorder_center $inst]
      set rest [lreplace $rest $best $best]
    }
  }

  # Keep spare flops off both ends, where they would be port registers
  set new_order [reorder_clear_end $new_order 0]
  set new_order [reorder_clear_end $new_order end]
  if { [llength $new_order] != [llength $order] } {
    utl::error FLW 974 "scan_reorder: chain $chain has [llength $new_order] flops, was [llength $order]"
  }

  # Reconnect each SI to the new predecessor's QN
  set net $head
  foreach inst $new_order {
    set si [$inst findITerm SI]
    if { [$si getNet] != $net } {
      $si disconnect
      $si connect $net
    }
    set net [[$inst findITerm QN] getNet]
  }
  if { [$tail getNet] != $net } {
    $tail disconnect
    $tail connect $net
  }

  # Remove the buffers that the old order left without a load
  set removed 0
  foreach inst [lreverse $buffers] {
    set output [[$inst findITerm Y] getNet]
    set loads [llength [lsearch -all -inline -not [lmap term [$output getITerms] { $term isInputSignal }] 0]]
    if { $loads == 0 && [$output getBTerms] == {} } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }

  set after [reorder_measure $new_order $leaf_of $latency_of]
  set line [format "chain %d flops %d leaves %d length_um %s to %s hops %s to %s late_hops %s to %s buffers_removed %d first %s last %s" \
    $chain [llength $new_order] [dict size $members] [lindex $before 0] [lindex $after 0] [lindex $before 1] \
    [lindex $after 1] [lindex $before 2] [lindex $after 2] $removed [[lindex $new_order 0] getName] \
    [[lindex $new_order end] getName]]
  puts "scan_reorder: $line"
  puts $report $line
}
close $report
