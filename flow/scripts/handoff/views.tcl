# Hand-off timing views for one corner

set design pasodoble_sca
set corner $::env(HANDOFF_CORNER)
set results $::env(HANDOFF_RESULTS)
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)
source $work/corners.tcl
source $work/input_transitions.tcl

# Load this corner alone
# With several corners loaded, write_timing_model mixes them (the fast view got the slow
# clock-to-output), so every corner has a session of its own.
puts "views: reading $results/6_final.odb at the $corner corner"
read_db $results/6_final.odb
foreach library $corner_libraries($corner) {
  read_liberty $library
}
read_spef $views/${design}_$corner.spef

# Read the clocks, exceptions and the data inputs' driver
read_sdc $work/views.sdc

# Give the clock inputs the transition of their sign-off driver
# The clocks have no driving cell here, so that the top counts its own clock driver once.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_ports [get_full_name $source]]
    lassign $input_transition($corner,[get_full_name $port]) rise_min rise_max fall_min fall_max
    set_input_transition -rise -min $rise_min $port
    set_input_transition -rise -max $rise_max $port
    set_input_transition -fall -min $fall_min $port
    set_input_transition -fall -max $fall_max $port
  }
}

# Write the late model
# Its input arcs include the sign-off driver's delay into each input's own wire. port_liberty.py
# takes off the delay that the top adds for the same driver into the model's pin capacitance.
puts "views: writing model_$corner.lib"
write_timing_model -library_name ${design}_$corner -cell_name $design $work/model_$corner.lib

# Record how much earlier each output can switch than the model says
# write_timing_model keeps only the latest clock-to-output, which would hide hold misses at the
# top. The early model takes these spreads off its clock-to-output tables. Like the model, they
# count clocked paths only.
sta::worst_slack_cmd max
set spreads [open $work/output_spreads_$corner.tcl w]
foreach port [all_outputs] {
  set vertex [lindex [[sta::get_port_pin_error "port" $port] vertices] 0]
  foreach edge {rise fall} {
    set arrivals {}
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![string match "* unclocked *" [$path tag]] } {
          dict lappend arrivals $side [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
    }
    if { [dict exists $arrivals min] && [dict exists $arrivals max] } {
      set late [tcl::mathfunc::max {*}[dict get $arrivals max]]
      set early [tcl::mathfunc::min {*}[dict get $arrivals min]]
      puts $spreads "set output_spread([get_full_name $port],$edge) [expr { $late - $early }]"
    }
  }
}
close $spreads

# Record the clock-to-output timing at each output load
# write_timing_model scales an output's timing by its driver's table, as if the load sat at the
# driver. On a long port wire the load sits behind the wire's resistance, so the timing is
# measured at the port instead. The parasitics are read again after each set_load, because
# OpenSTA keeps the reduced network of a net whose port load changes.
set records [open $work/output_loads_$corner.tcl w]
foreach load {0 1 2 4 8 16 64} {
  puts "views: timing the outputs at $load fF"
  set_load -pin_load $load [all_outputs]
  read_spef $views/${design}_$corner.spef
  sta::worst_slack_cmd max
  foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin_error "port" $port] vertices] 0]
    set arrivals {}
    foreach edge {rise fall} {
      set late {}
      set paths [$vertex path_iterator $edge max]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![string match "* unclocked *" [$path tag]] } {
          lappend late [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
      if { $late eq {} } {
        break
      }
      lappend arrivals [tcl::mathfunc::max {*}$late]
    }
    if { [llength $arrivals] != 2 } {
      continue
    }
    set line [sta::redirect_string_begin; report_slews -digits 3 $port; sta::redirect_string_end]
    set slews [regexp -all -inline {[-0-9.eE]+:[-0-9.eE]+} $line]
    set rise_slew [lindex [split [lindex $slews 0] :] 1]
    set fall_slew [lindex [split [lindex $slews 1] :] 1]
    puts $records "set output_load([get_full_name $port],$load) {[lindex $arrivals 0] $rise_slew [lindex $arrivals 1] $fall_slew}"
  }
}
close $records
puts "views: done"
