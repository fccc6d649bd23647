# Placement wrap-up

# Connect the supplies of the cells that repair and scan added, and check the grid's shapes
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Count cells, area and threshold flavors
set cells 0
set cell_area 0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" || [$master isFiller] } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + [ord::dbu_to_microns [$master getWidth]] * \
    [ord::dbu_to_microns [$master getHeight]] }]
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
  if { [string match SDFH* [$master getName]] || [string match DFF* [$master getName]] } {
    incr flops
  }
}
set summary [open $reports/place_summary.txt w]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "flops $flops"
puts $summary "slvt_pct [format %.1f [expr { 100.0 * $slvt / $cells }]]"

# Report slack by corner
foreach corner {slow fast} {
  puts $summary "setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -scene $corner]]"
  puts $summary "setup_tns_${corner}_ps [format %.1f [sta::total_negative_slack -max -scene $corner]]"
}
close $summary

# List the worst paths of each group and every failing endpoint at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 20 -format summary \
  > $reports/place_worst_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 -format end > $reports/place_failing_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} \
  -digits 1 > $reports/place_worst_paths_full.txt
puts "post_place: [exec cat $reports/place_summary.txt]"
source [file dirname [info script]]/save_images.tcl
