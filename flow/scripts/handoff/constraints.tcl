# Hand-off constraints for one mode

set design pasodoble_sca
set mode $::env(HANDOFF_MODE)
set results $::env(HANDOFF_RESULTS)
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)
source $work/corners.tcl

# Load every corner
# The flow's SDC picks the register nearest the mean clock arrival at every loaded corner as the
# budgets' reference, so the one file then serves all three.
puts "constraints: reading $results/6_final.odb for mode $mode"
read_db $results/6_final.odb
define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach library $corner_libraries($corner) {
    read_liberty -corner $corner $library
  }
  read_spef -corner $corner $views/${design}_$corner.spef
}

# Read the flow's constraints as sign-off does
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source $::env(HANDOFF_FLOW_SDC)
puts "constraints: writing $work/$mode.raw.sdc"
write_sdc -no_timestamp -digits 4 $work/$mode.raw.sdc

# Record the slews that the sign-off driver gives at each input
# The timing views are written without drivers, so that the top counts its own drivers once,
# and take these slews as their input transitions instead.
if { $mode eq "func" } {
  set transitions [open $work/input_transitions.tcl w]
  foreach corner {slow typical fast} {
    foreach port [all_inputs] {
      set line [sta::redirect_string_begin; report_slews -scenes $corner -digits 2 $port; sta::redirect_string_end]
      set slews [regexp -all -inline {[-0-9.eE]+:[-0-9.eE]+} $line]
      if { [llength $slews] != 2 } {
        error "constraints: no slews at [get_full_name $port]: $line"
      }
      lassign [split [lindex $slews 0] :] rise_min rise_max
      lassign [split [lindex $slews 1] :] fall_min fall_max
      puts $transitions "set input_transition($corner,[get_full_name $port]) {$rise_min $rise_max $fall_min $fall_max}"
    }
  }
  close $transitions

  # Report the mean clock arrivals that the budgets count from
  foreach corner {slow typical fast} {
    foreach clock {core_clk apb_clk} {
      puts [format "constraints: mean arrival of %s at %s %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }
}
puts "constraints: done"
