# Revision B spare-cell ECO

source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(REVB_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { 20 * $dbu }]
puts "revb_eco: start from $::env(REVB_START)"

# Find a flop by the prefix and pattern of its name, exactly once. The prefix is compared as
# text, since lane names hold escaped brackets.
proc find_flop { block prefix pattern } {
  set found {}
  set length [string length $prefix]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string equal -length $length $prefix $name] && [string match $pattern [string range $name $length end]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 971 "revb_eco: [llength $found] instances match $prefix$pattern"
  }
  return [lindex $found 0]
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Take the nearest unused spare of a master that matches, within reach of the flop it serves
proc take_spare { block pattern master flop } {
  set best NULL
  set best_distance inf
  foreach inst [$block getInsts] {
    if { ![string match $pattern [$inst getName]] || ![string match $master [[$inst getMaster] getName]]
         || [dict exists $::used [$inst getName]] } {
      continue
    }
    set output [$inst findITerm Y]
    if { [$output getNet] != "NULL" } {
      continue
    }
    set length [distance $inst $flop]
    if { $length < $best_distance } {
      set best $inst
      set best_distance $length
    }
  }
  if { $best == "NULL" || $best_distance > $::reach } {
    utl::error FLW 972 "revb_eco: no free $master matching $pattern within 20 um of [$flop getName]"
  }
  dict set ::used [$best getName] 1
  puts [format "revb_eco: %s (%s) serves %s, %.1f um away" [$best getName] [[$best getMaster] getName] \
    [$flop getName] [expr { double($best_distance) / $::dbu }]]
  return $best
}

# Rewire a spare's pins, noting every net that gains or loses a pin
proc wire_spare { inst connections } {
  $inst setDoNotTouch 0
  dict for {pin net} $connections {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if { $old != "NULL" } {
      dict set ::touched [$old getName] $old
      $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
  }
  $inst setDoNotTouch 1
}

# Move a pin to another net, holding a spare's dont_touch as it was
proc move_pin { iterm net } {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  dict set ::touched [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set ::touched [$net getName] $net
  $inst setDoNotTouch $held
}

# Split a new wire that runs far from its driver with spare AO22 cells wired as buffers: A1 and
# A2 take the wire and B1 and B2 stay on their tie, since the spare groups hold no buffer. Each
# stage is the free grid AO22 that brings the far pins nearest within one span of the stage
# before it, so no segment is longer than the span, and the far pins move to the last stage.
proc buffer_wire { block net loads label } {
  set span [expr { $::buffer_span * $::dbu }]
  set stage [[driver $net] getInst]
  set count 0
  while { [farthest $stage $loads] > $span } {
    set best NULL
    set best_reach [farthest $stage $loads]
    foreach inst [$block getInsts] {
      if { ![string match spare_ao22_* [$inst getName]] || [dict exists $::used [$inst getName]]
           || [[$inst findITerm Y] getNet] != "NULL" || [distance $inst $stage] > $span } {
        continue
      }
      set reach [farthest $inst $loads]
      if { $reach < $best_reach } {
        set best $inst
        set best_reach $reach
      }
    }
    if { $best == "NULL" } {
      utl::error FLW 976 "revb_eco: no free AO22 spare within $::buffer_span um of [$stage getName]"
    }
    incr count
    dict set ::used [$best getName] 1
    set buffered [odb::dbNet_create $block revb_${label}_buffered_$count]
    wire_spare $best [list A1 $net A2 $net Y $buffered]
    puts [format "revb_eco: %s buffers %s, %.1f um from %s" [$best getName] [$net getName] \
      [expr { double([distance $best $stage]) / $::dbu }] [$stage getName]]
    set net $buffered
    set stage $best
  }
  foreach iterm $loads {
    move_pin $iterm $net
  }
  puts [format "revb_eco: %d buffers on the %s wire, last segment %.1f um" $count $label \
    [expr { double([farthest $stage $loads]) / $::dbu }]]
}

proc farthest { inst loads } {
  set length 0
  foreach iterm $loads {
    set length [expr { max($length, [distance $inst [$iterm getInst]]) }]
  }
  return $length
}

set used {}
set touched {}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Gate each lane's decay enable with the repeat bit: decay_enable_q takes D and not repeat,
# as NOR2 of the complement of D and repeat_q's D. Where D comes from an inverter, its input
# is that complement, and a spare inverter is taken only otherwise.
set lanes 0
set repeat_loads {}
foreach inst [$block getInsts] {
  if { ![regexp {^(.*lane\\?\[([0-9]+)\\?\].*u_lane/)decay_enable_q} [$inst getName] -> prefix lane] } {
    continue
  }
  incr lanes
  set decay $inst
  set repeat [find_flop $block $prefix repeat_q*]
  set decay_pin [$decay findITerm D]
  set decay_net [$decay_pin getNet]
  set repeat_net [[$repeat findITerm D] getNet]
  set source [driver $decay_net]
  if { $source != "NULL" && [string match INV* [[[$source getInst] getMaster] getName]] } {
    set complement [[[$source getInst] findITerm A] getNet]
    puts "revb_eco: [$decay getName] takes the complement of [$decay_net getName] from [[$source getInst] getName]"
  } else {
    set inverter [take_spare $block spare_revb_* INVx1* $decay]
    set complement [odb::dbNet_create $block revb_lane${lane}_decay_inverted]
    wire_spare $inverter [list A $decay_net Y $complement]
  }
  set gate [take_spare $block spare_revb_* NOR2x1* $decay]
  set gated [odb::dbNet_create $block revb_lane${lane}_decay_gated]
  wire_spare $gate [list A $complement B $repeat_net Y $gated]
  move_pin $decay_pin $gated
  lappend repeat_loads [$gate findITerm B]
}
if { $lanes == 0 } {
  utl::error FLW 973 "revb_eco: no decay_enable_q found"
}

# Buffer the repeat bit to the lanes' gates, which sit far from the repeat flops. A segment of
# up to 60 um on an x1 output reads about 150 ps of slew at SS in the placement and global
# route estimates, under half of Liberty's 320 ps, which leaves room for detours in detailed
# routing.
set buffer_span 60
set repeat_wires {}
foreach iterm $repeat_loads {
  dict lappend repeat_wires [[$iterm getNet] getName] $iterm
}
set wire 0
dict for {name loads} $repeat_wires {
  buffer_wire $block [[lindex $loads 0] getNet] $loads repeat$wire
  incr wire
}
set lane_gates [dict size $used]
puts "revb_eco: decay gating uses $lane_gates spare gates in $lanes lanes"

# Make STATUS[2] sticky: status_sat_q takes its present D (hold and clear, under reset) or
# saturation_any_q out of reset, as one AO22 with its first pair tied together
set status [find_flop $block u_registers/ status_sat_q*]
set any [find_flop $block u_registers/ saturation_any_q*]
set status_pin [$status findITerm D]
set held [$status_pin getNet]

# Take saturation_any_q at true polarity from the inverter on its QN, or else from a spare one
set saturation NULL
foreach iterm [[[$any findITerm QN] getNet] getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]] } {
    set saturation [[$inst findITerm Y] getNet]
    puts "revb_eco: saturation_any_q is [$saturation getName] behind [$inst getName]"
  }
}
if { $saturation == "NULL" } {
  set inverter [take_spare $block spare_* INVx1* $any]
  set saturation [odb::dbNet_create $block revb_saturation_any]
  wire_spare $inverter [list A [[$any findITerm QN] getNet] Y $saturation]
}

# Find the copy of the core reset (low active) nearest the status flop, through its buffer tree
set reset NULL
set reset_distance inf
set queue [list [list [$block findNet core_rst_n] 0]]
set seen {}
while { [llength $queue] > 0 } {
  set queue [lassign $queue item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { !$inverted && [distance $inst $status] < $reset_distance } {
      set reset $net
      set reset_distance [distance $inst $status]
    }
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB|INV)} $master] } {
      set next [[$inst findITerm Y] getNet]
      if { $next != "NULL" && ![dict exists $seen [$next getName]] } {
        dict set seen [$next getName] 1
        lappend queue [list $next [expr { [string match INV* $master] ? !$inverted : $inverted }]]
      }
    }
  }
}
if { $reset == "NULL" } {
  utl::error FLW 974 "revb_eco: no copy of core_rst_n found"
}
puts [format "revb_eco: core reset taken from %s, %.1f um from the status flop" [$reset getName] \
  [expr { double($reset_distance) / $dbu }]]

set gate [take_spare $block spare_revb_* AO22x1* $status]
set sticky [odb::dbNet_create $block revb_status_sat_next]
wire_spare $gate [list A1 $held A2 $held B1 $reset B2 $saturation Y $sticky]
move_pin $status_pin $sticky

# Buffer saturation_any_q to the status flop, which is placed far from it
buffer_wire $block $saturation [list [$gate findITerm B2]] saturation
puts "revb_eco: sticky saturation uses [expr { [dict size $used] - $lane_gates }] spare gates"

# Take the wires off every touched net, then route them
set destroyed 0
dict for {name net} $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "revb_eco: wires taken off $destroyed of [dict size $touched] touched nets"

# Take the wires off the nets listed before the first attempt ('net NAME', from
# eco_pin_contacts.py) and the nets of pins that an earlier attempt found without access (a pin
# name a line). The router can stop on such a pin (DRT-1231) on a net that was not touched.
set reroute $::env(RESULTS_DIR)/6_0_revb_reroute.txt
if { [file exists $reroute] } {
  set file [open $reroute]
  set listed 0
  foreach line [split [string trim [read $file]] "\n"] {
    if { [string match "net *" $line] } {
      set name [string range $line 4 end]
      set net [$block findNet $name]
      if { $net == "NULL" } {
        puts "revb_eco: no net $name to reroute"
        continue
      }
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr listed
      }
      continue
    }
    set iterm [$block findITerm $line]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      puts "revb_eco: no pin $line to reroute"
      continue
    }
    set net [$iterm getNet]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      puts "revb_eco: wires taken off [$net getName] for $line"
    }
  }
  close $file
  puts "revb_eco: wires taken off $listed listed nets"
}
global_route -end_incremental

# The last attempt routes every net again from the guides
if { [info exists ::env(REVB_ROUTE_ALL)] && $::env(REVB_ROUTE_ALL) == 1 } {
  set destroyed 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "revb_eco: wires taken off all $destroyed routed nets"
}

set arguments {}
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_revb_eco_drc.rpt -verbose 1 {*}$arguments
puts [format "revb_eco: detailed routing took %.1f min" [expr { ([clock seconds] - $start) / 60.0 }]]
if { ![design_is_routed] } {
  utl::error FLW 975 "revb_eco: nets are left unrouted"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "revb_eco: done, [dict size $used] spare gates, $::env(RESULTS_DIR)/6_1_fill.odb"
