# Revision B slack reserve

# Revision B gates the D input of each lane's decay_enable_q and of status_sat_q
# with spare cells, so both need setup slack in reserve at the slow corner.
set reserve 100.0
set failures 0
set points 0

foreach pattern {g_lane*u_lane/decay_enable_q* u_registers/status_sat_q*} {
  set pins [get_pins -hierarchical $pattern/D]
  if { [llength $pins] == 0 } {
    puts "check_revb_slack: FAIL, no D pin matches $pattern"
    incr failures
  }
  foreach pin $pins {
    incr points
    set slack [get_property $pin slack_max]
    if { ![string is double -strict $slack] } {
      puts "check_revb_slack: FAIL, [get_full_name $pin] has no timed path ($slack)"
      incr failures
      continue
    }
    set verdict [expr { $slack >= $reserve ? "pass" : "FAIL" }]
    puts [format "check_revb_slack: %s %s setup slack %.1f ps, reserve %.0f" $verdict [get_full_name $pin] $slack $reserve]
    if { $slack < $reserve } {
      incr failures
    }
  }
}

if { $failures || $points == 0 } {
  puts "check_revb_slack: FAIL, $failures point(s) short"
} else {
  puts "check_revb_slack: PASS, $points points"
}
exit
