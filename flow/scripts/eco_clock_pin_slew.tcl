# Register clock slew behind the flow's own clock buffers, on the routed wires of the last pass

# Runs in each pass after the first. It reads every register clock pin that the flow's own clock
# buffers drive (own_clock_driver: spare heads, spare repeaters, the global routing stage's and
# this step's halfway buffers, port register groups' buffers) on the last pass's extraction, and
# holds it to register_clock_slew_limit at every corner. The first pass's spare step judges the
# nets it changes on the wires before it routes them, or on none for a moved pin, so the second
# pass always reads them routed.
#
# A spare net over the limit gets a BUFx8 halfway from its driver to the pins over the limit,
# which then hang on it, so that the wire to them halves. A larger driver is not tried there:
# the net is then routed again as a whole, and its new wire can read over the limit where the
# old one read under it (run record Release 1.1, section Spare flop clock slew). A halfway buffer
# is named as a spare repeater (spare_clock_repeater_eco_*), so that the report and a later pass
# read the pins behind it. A port register group's buffer, whose registers are timed against the
# port budgets and sit near it, takes larger sizes instead, one a round up to BUFx16f. The pass's
# report reads the new wires; one more pass runs while any pin is over, and the flow names the
# pins that the last pass leaves over.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir clock_timing.tcl]
set block [ord::get_db_block]
set limit $::register_clock_slew_limit

set sizes {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set slow_nets [slow_own_nets $limit]
puts "eco_pin_slew: [llength $slow_nets] nets of the flow's own clock buffers drive a register clock pin over $limit ps"

# Spare nets: halfway buffers
set split 0
set split_index 0
set port_nets {}
foreach net $slow_nets {
  set driver [own_clock_driver $net]
  if { [string match port_clock_buffer_* [$driver getName]] } {
    lappend port_nets $net
    continue
  }
  # A later pass finds the earlier passes' buffers in place
  while { [$block findInst "spare_clock_repeater_eco_$split_index"] != "NULL" } {
    incr split_index
  }
  set name "spare_clock_repeater_eco_$split_index"
  set slow [slow_register_pins $net $limit]
  split_clock_pins $net $driver $slow $name "${name}_net"
  puts "eco_pin_slew: $name takes [llength $slow] register clock pins off [$net getName] ([$driver getName])"
  incr split
}

# Port register groups: larger buffers
set upsized 0
for {set round 0} {$round < [llength $sizes] && $port_nets != {}} {incr round} {
  set changed 0
  foreach net $port_nets {
    set driver [own_clock_driver $net]
    set size [lsearch -exact $sizes [lindex [split [[$driver getMaster] getName] _] 0]]
    if { $size < 0 || $size + 1 >= [llength $sizes] } {
      puts "eco_pin_slew: [$driver getName] ([[$driver getMaster] getName]) has no larger size"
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
  set still {}
  foreach net $port_nets {
    if { [slow_register_pins $net $limit] != {} } {
      lappend still $net
    }
  }
  set port_nets $still
}
puts "eco_pin_slew: $split halfway buffers added, $upsized port group buffer sizes raised,\
  [llength $port_nets] port group nets still over"
