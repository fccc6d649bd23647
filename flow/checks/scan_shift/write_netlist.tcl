# Scan shift netlist

read_db $::env(SCAN_ODB)

# Write the flat netlist
write_verilog $::env(SCAN_NETLIST)

# List the synchronizer instances by their module
set block [ord::get_db_block]
set sync_list [open $::env(SCAN_SYNC_LIST) w]
foreach modinst [$block getModInsts] {
  set module [lindex [split [[$modinst getMaster] getName] {$}] 0]
  if { [lsearch -exact $::env(SCAN_SYNC_MODULES) $module] >= 0 } {
    puts $sync_list [$modinst getHierarchicalName]
  }
}
close $sync_list
puts "write_netlist: [llength [$block getInsts]] instances, [llength [$block getModInsts]] module instances"
