# Pin placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

proc pins_matching { block patterns } {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if { $names == {} } {
    utl::error FLW 921 "pin_place: no pin matches $patterns"
  }
  return $names
}

# Find the macros on the core edges and keep pins off their spans
set south_spans {}
set exclusions {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set lx [ord::dbu_to_microns [$box xMin]]
  set ly [ord::dbu_to_microns [$box yMin]]
  set ux [ord::dbu_to_microns [$box xMax]]
  set uy [ord::dbu_to_microns [$box yMax]]
  if { $ly - $core_ly < 1.0 } {
    lappend south_spans [list $lx $ux]
    lappend exclusions -exclude bottom:[expr { $lx - 1.0 }]-[expr { $ux + 1.0 }]
  }
  if { $lx - $core_lx < 1.0 } {
    lappend exclusions -exclude left:[expr { $ly - 1.0 }]-[expr { $uy + 1.0 }]
  }
  if { $core_ux - $ux < 1.0 } {
    lappend exclusions -exclude right:[expr { $ly - 1.0 }]-[expr { $uy + 1.0 }]
  }
}
set south_spans [lsort -real -index 0 $south_spans]
if { [llength $south_spans] != 8 } {
  utl::error FLW 922 "pin_place: expected 8 macros on the south edge, found [llength $south_spans]"
}

# Find the lane channels, the gaps inside each bank's pair of south macros
set channels {}
foreach {west east} $south_spans {
  lappend channels [list [lindex $west 1] [lindex $east 0]]
}
set macros_lx [lindex $south_spans 0 0]
puts "pin_place: lane channels $channels"

# Put the clock at the south mouth of bank 1's lane channel, on an M5 track
lassign [lindex $channels 1] channel_lx channel_ux
set clock_x [expr { ($channel_lx + $channel_ux) / 2 }]
set clock_x [expr { 0.012 + round(($clock_x - 0.012) / 0.048) * 0.048 }]
place_pin -pin_name clk -layer M5 -location [list $clock_x $core_ly] -pin_size {0.024 0.048} \
  -force_to_die_boundary
puts "pin_place: clk at x = $clock_x"

# Keep the stream pins on their edges, APB in the west region's south edge, and resets and
# scan in the other gaps of the south macro row
set_io_pin_constraint -pin_names [pins_matching $block {est_* slot_strobe}] -region left:*
set_io_pin_constraint -pin_names [pins_matching $block {cov_*}] -region right:*
set_io_pin_constraint -pin_names [pins_matching $block {apb_*}] \
  -region bottom:$core_lx-[expr { $macros_lx - 1.0 }]
set_io_pin_constraint -pin_names [pins_matching $block {rst_n scan_*}] \
  -region bottom:$macros_lx-$core_ux

set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $exclusions]
