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

# Read the clocks and exceptions without drivers
read_sdc $work/views.sdc
foreach port [all_inputs] {
  lassign $input_transition($corner,[get_full_name $port]) rise_min rise_max fall_min fall_max
  set_input_transition -rise -min $rise_min $port
  set_input_transition -rise -max $rise_max $port
  set_input_transition -fall -min $fall_min $port
  set_input_transition -fall -max $fall_max $port
}

# Write the late model
puts "views: writing ${design}_$corner.lib"
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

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
puts "views: done"
