# Revision B hooks

# Find the registers that the RTL keeps with no load, and hold them through the floorplan's
# removal of dead logic, which would otherwise strip them and the marker bits that feed them
set kept_nets [split [exec python3 [file dirname [info script]]/netlist_query.py \
  $::env(RESULTS_DIR)/1_2_yosys.v keep] "\n"]

set block [ord::get_db_block]
set held 0
set ::revision_b_holds {}
foreach name $kept_nets {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 941 "keep_hooks: no net $name"
  }
  $net setDoNotTouch 1
  lappend ::revision_b_holds $net

  # Walk back through inverters and buffers to the register
  while { 1 } {
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == {} } {
      utl::error FLW 942 "keep_hooks: nothing drives $name"
    }
    $driver setDoNotTouch 1
    lappend ::revision_b_holds $driver
    set master_name [[$driver getMaster] getName]
    if { [regexp {^(DFF|SDF)} $master_name] } {
      incr held
      break
    }
    if { ![regexp {^(INV|BUF)} $master_name] } {
      utl::error FLW 943 "keep_hooks: $name comes from $master_name, not a register"
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
}
puts "keep_hooks: $held registers held"
