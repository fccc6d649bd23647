# Register clock slew behind the flow's own clock buffers, on the routed wires of the last pass

# The first pass sizes the spare flop branches and the port register groups' buffers, moves
# spare flops between spare nets, and routes those nets again, so its readings of their clock
# pins came from the wires before that routing, or from none for a moved pin. Each later pass
# reads every register clock pin that a spare repeater, a spare head or a port register group's
# buffer drives on the last pass's extraction. A net over register_clock_slew_limit at any corner
# takes larger drivers, one size a round, where its driver is a spare repeater or a port group's
# buffer; a spare head keeps its size, since its input net is a tree net that the SRAM clocks
# share, and would be routed again after the SRAM clocks were corrected. A net still over gets a
# BUFx8 halfway from its driver to the pins over the limit, which it then drives. The new wires
# are read by the pass's report, which sends the design through one more pass while any pin is
# over.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir clock_timing.tcl]
set block [ord::get_db_block]
set limit $::register_clock_slew_limit

set sizes {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set slow_nets [slow_own_nets $limit]
puts "eco_pin_slew: [llength $slow_nets] nets of the flow's own clock buffers drive a register clock pin over $limit ps"
set upsized 0
for {set round 0} {$round < [llength $sizes] && $slow_nets != {}} {incr round} {
  set changed 0
  foreach net $slow_nets {
    set driver [own_clock_driver $net]
    if { [string match clkbuf_leaf_spare_* [$driver getName]] } {
      continue
    }
    set size [lsearch -exact $sizes [lindex [split [[$driver getMaster] getName] _] 0]]
    if { $size < 0 || $size + 1 >= [llength $sizes] } {
      continue
    }
    set master [[ord::get_db] findMaster "[lindex $sizes [expr { $size + 1 }]]_ASAP7_75t_L"]
    puts "eco_pin_slew: [$driver getName] from [[$driver getMaster] getName] to [$master getName]"
    $driver swapMaster $master
    incr changed
    incr upsized
  }
  if { $changed == 0 } {
    break
  }
  set slow_nets [slow_own_nets $limit]
}

set split 0
set split_index 0
foreach net $slow_nets {
  # A later pass finds the earlier passes' buffers in place
  while { [$block findInst "eco_clock_split_$split_index"] != "NULL" } {
    incr split_index
  }
  set name "eco_clock_split_$split_index"
  set slow [slow_register_pins $net $limit]
  split_clock_pins $net [own_clock_driver $net] $slow $name "${name}_net"
  puts "eco_pin_slew: $name takes [llength $slow] register clock pins off [$net getName]"
  incr split
}
puts "eco_pin_slew: $upsized own clock buffers upsized, $split halfway buffers added"
