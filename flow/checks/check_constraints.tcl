# Constraint check on a placed database

# Write check_setup's findings, then a closing line that the make rule looks for
set report $::env(CHECK_SETUP_REPORT)
check_setup -verbose > $report
set file [open $report a]
puts $file "check_setup finished"
close $file
puts "check_constraints: wrote $report"
exit
