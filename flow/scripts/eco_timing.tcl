# Timing ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl

# Report worst slack and total negative slack, overall and at each corner
proc report_slack { label } {
  puts "eco_timing: slack $label"
  foreach min_max {max min} {
    report_worst_slack -$min_max -digits 2
    report_tns -$min_max -digits 2
    foreach corner $::env(CORNERS) {
      set scene [sta::find_scene $corner]
      set worst [sta::format_time [sta::worst_slack_scene $scene $min_max] 2]
      set total [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 2]
      puts "eco_timing: $label $corner $min_max worst $worst tns $total"
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Count slew or capacitance violations on data nets. Clock nets are left to the tree step and
# check_clock_slew, since repair_design does not touch them.
proc data_violations { check } {
  sta::redirect_string_begin
  report_check_types -$check -violators
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text "\n"] {
    if { ![string match "*VIOLATED*" $line] } {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if { $pin == {} } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net != "NULL" && [$net getSigType] != "CLOCK" } {
      incr count
    }
  }
  return $count
}

# Read extracted parasitics at every corner
proc read_parasitics { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# List the cell and master on each pin of a net
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]"
  }
  return [lsort $pins]
}

# Load a database with its parasitics, then the constraints. Read after the parasitics, the
# port budgets count from the register nearest the clock's mean on the extracted wires, as
# sign-off chooses it. The flow's written SDC keeps the register chosen at the tree step, whose
# arrival on the third closure pass's routed design put the export inputs' hold 5 ps off
# sign-off's.
proc load_extracted { odb spef } {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db {*}[hier_options] $::env(RESULTS_DIR)/$odb
  read_parasitics $spef
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
}

set step $::env(ECO_STEP)
set eco_input $::env(ECO_INPUT)
set spef_in $::env(RESULTS_DIR)/5_4_eco_in.spef
set repaired $::env(RESULTS_DIR)/5_4_eco_repair.odb

# Extract in a session of its own that writes no database. With extraction in the routing
# session, the router read broken wires and ended its first iteration with millions of violations.
if { $step == "extract" } {
  load_design $eco_input 5_route.sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_in
  exit
}

if { $step == "repair" } {
  load_extracted $eco_input $spef_in
  set block [ord::get_db_block]
  report_slack before

  # Note each cell's master and place, and each net's pins
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins_of {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set pins_of [$net getName] [net_pins $net]
    }
  }

  # Repair slew, capacitance, setup and hold
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  # Retune the SRAM clocks and the port registers' clocks on the extracted parasitics. The tree
  # step aims them on placement estimates, and on the second closure pass the routed wires left
  # 10 of 17 SRAM clocks 34 to 56 ps early at SS and 16 port registers past sign-off's limit.
  # The first pass retunes and routes the clocks alone, so that the second repairs setup and
  # hold on the clocks as routed. The timer drops a routed wire to a pin that is connected
  # again, and on the seventh closure pass a hold repair in the retune's session read bank 0's
  # macros 6 to 7 ps early and left 1.5 ps of hold at FF. The second pass first corrects the
  # SRAM clocks that the first pass's routing moved. Each script runs in a scope of its own, so
  # that its variables leave this script's alone.
  proc retune_clocks { script } {
    source $script
  }
  set script_dir [file dirname [file normalize [info script]]]
  if { $::env(ECO_RETUNE) == 1 } {
    retune_clocks [file join $script_dir eco_clock_retune.tcl]
  } elseif { $::env(ECO_RETUNE) == 2 } {
    retune_clocks [file join $script_dir eco_clock_drift.tcl]
  }
  if { $::env(ECO_REPAIR) == 1 } {
    retune_clocks [file join $script_dir eco_clock_pin_slew.tcl]
    set_dont_use $::env(DONT_USE_CELLS)
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }

  # Legalize only new and changed cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $cells $name]
         && [lindex [dict get $cells $name] 0] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Find the cells that are new, moved or of another master
  set changed {}
  set counts {new 0 moved 0 master 0}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if { ![dict exists $cells $name] } {
      dict incr counts new
    } elseif { [lindex [dict get $cells $name] 0] != [lindex $now 0] } {
      dict incr counts master
    } elseif { [dict get $cells $name] != $now } {
      dict incr counts moved
    } else {
      continue
    }
    dict set changed $name 1
  }
  puts "eco_timing: cells new [dict get $counts new] moved [dict get $counts moved]\
    of another master [dict get $counts master]"

  # Find the neighbours of the changed cells, within 1 um in their row and the rows above and
  # below. A new neighbour can take a kept pin's only access
  # point, and the router then stops on that pin's wire (DRT-1231), so their nets are rerouted too.
  set units [$block getDbUnitsPerMicron]
  set reach_x [expr { $units }]
  set reach_y [expr { $units / 10 }]
  set pitch [expr { 10 * $units }]
  set zones {}
  foreach name [dict keys $changed] {
    set box [[$block findInst $name] getBBox]
    set zone [list [expr { [$box xMin] - $reach_x }] [expr { [$box yMin] - $reach_y }] \
      [expr { [$box xMax] + $reach_x }] [expr { [$box yMax] + $reach_y }]]
    for {set x [expr { [lindex $zone 0] / $pitch }]} {$x <= [lindex $zone 2] / $pitch} {incr x} {
      for {set y [expr { [lindex $zone 1] / $pitch }]} {$y <= [lindex $zone 3] / $pitch} {incr y} {
        dict lappend zones "$x,$y" $zone
      }
    }
  }
  set neighbours {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set key "[expr { [$box xMin] / $pitch }],[expr { [$box yMin] / $pitch }]"
    if { ![dict exists $zones $key] } {
      continue
    }
    foreach zone [dict get $zones $key] {
      if { [$box xMax] > [lindex $zone 0] && [$box xMin] < [lindex $zone 2]
           && [$box yMax] > [lindex $zone 1] && [$box yMin] < [lindex $zone 3] } {
        dict set neighbours [$inst getName] 1
        break
      }
    }
  }
  puts "eco_timing: [dict size $neighbours] cells beside a changed cell or in the rows next to it"

  # Take the wires off every net whose pins changed or whose cells or their neighbours changed.
  # A clock net keeps its wires beside a changed cell, because routed again it takes another
  # shape and moves every sink's arrival: on the seventh closure pass a tree net routed again
  # moved two SRAM clocks by 6 to 7 ps. A clock pin that loses its access this way is taken
  # off by the next routing attempt.
  set destroyed 0
  set kept_clocks 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    set name [$net getName]
    set spoiled [expr { ![dict exists $pins_of $name] || [dict get $pins_of $name] != [net_pins $net] }]
    set beside 0
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getName]
      if { [dict exists $changed $cell] } {
        set spoiled 1
      } elseif { [dict exists $neighbours $cell] } {
        set beside 1
      }
    }
    if { !$spoiled && $beside && [$net getSigType] == "CLOCK" } {
      incr kept_clocks
      continue
    }
    if { $spoiled || $beside } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco_timing: wires taken off $destroyed nets, kept on $kept_clocks clock nets beside a changed cell"

  global_route -end_incremental
  write_db $repaired
  exit
}

# Report on the routed result's own parasitics
if { $step == "report" } {
  load_extracted 5_4_eco.odb $::env(RESULTS_DIR)/5_4_eco.spef
  report_slack after

  # Routing the whole design again can push a long data net over the slew limit after its repair
  puts "eco_timing: after data slew violations [data_violations max_slew]\
    capacitance violations [data_violations max_capacitance]"

  # Register clock pins behind the flow's own clock buffers over their limit (eco_clock_pin_slew.tcl)
  source [file join [file dirname [file normalize [info script]]] clock_timing.tcl]
  set over 0
  foreach net [slow_own_nets $::register_clock_slew_limit] {
    foreach iterm [slow_register_pins $net $::register_clock_slew_limit] {
      set pin [get_pins "[[$iterm getInst] getName]/CLK"]
      puts [format "eco_timing: %s/CLK clock slew %.1f ps" [[$iterm getInst] getName] \
        [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]]
      incr over
    }
  }
  puts "eco_timing: after own clock pin slew violations $over"
  exit
}

# Route the changed nets
load_design 5_4_eco_repair.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Take the wires off nets that an earlier attempt left broken or without pin access
set reroute $::env(RESULTS_DIR)/5_4_eco_reroute.txt
if { [file exists $reroute] } {
  set file [open $reroute]
  set destroyed 0
  foreach line [split [read $file] "\n"] {
    set kind [lindex [split $line] 0]
    set name [string range $line [expr { [string length $kind] + 1 }] end]
    set net NULL
    if { $kind == "net" } {
      set net [$block findNet $name]
    } elseif { $kind == "pin" && [string match PIN/* $name] } {
      set bterm [$block findBTerm [string range $name 4 end]]
      if { $bterm != "NULL" } {
        set net [$bterm getNet]
      }
    } elseif { $kind == "pin" } {
      set iterm [$block findITerm $name]
      if { $iterm != "NULL" } {
        set net [$iterm getNet]
      }
    }
    # The router's messages escape brackets, which the database may not
    if { $net == "NULL" && $kind == "net" } {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if { $net != "NULL" && $net != "" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  close $file
  puts "eco_timing: wires taken off $destroyed more nets"
}

# The last attempt routes every net again from the guides that global routing left
if { $::env(ECO_ROUTE_ALL) == 1 } {
  set destroyed 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco_timing: wires taken off all $destroyed routed nets"
}

set start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
puts "eco_timing: detailed routing took [expr { ([clock seconds] - $start) / 60.0 }] min"
if { ![design_is_routed] } {
  error "eco_timing: nets are left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb

# Extract the new wires and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
