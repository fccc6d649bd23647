# Spare flop clock slew on the built tree, before global routing

# Every spare flop's clock pin on a spare net (one that a spare head, a spare repeater or a
# halfway buffer of this step drives) is held to spare_slew_target ps at every corner on the
# placement estimate, with clock wires on M5 as the tree step estimates them. The target keeps
# 6 ps under the timing ECO's register_clock_slew_limit for the routing of these nets (plan,
# section Clock tree). A spare net over it takes a larger repeater, one size a round up to
# BUFx16f, and is read again; a net still over, or one driven by a spare head (whose input is a
# tree net and which keeps its size) or by a halfway buffer, gets a BUFx8 halfway from its driver
# to the pins over the target, which then hang on it (split_clock_pins). The flops on a halfway
# buffer arrive a buffer later, which the timing ECO's spare step weighs against the registers'
# range. New buffers are legalized before routing. This runs in the global route stage's own
# session, on the tree database as written, since readings taken inside the tree step after its
# later changes came out lower than a session of its own reads on the same database (run record
# Release 1.1, section Spare flop clock slew).

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir clock_timing.tcl]
set block [ord::get_db_block]
set spare_slew_target 50.0
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

proc spare_driver { net } {
  set driver [own_clock_driver $net]
  if { $driver == "NULL" || [string match port_clock_buffer_* [$driver getName]] } {
    return NULL
  }
  return $driver
}
proc slow_spare_nets { target } {
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    if { [spare_driver $net] != "NULL" && [slow_register_pins $net $target] != {} } {
      lappend slow $net
    }
  }
  return $slow
}
proc worst_spare_pin {} {
  set worst {0.0 -}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match spare_* [$inst getName]] || [$inst findITerm CLK] == "NULL" } {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    if { $slew > [lindex $worst 0] } {
      set worst [list $slew [$inst getName]]
    }
  }
  return $worst
}

set sizes {BUFx8 BUFx10 BUFx12f BUFx16f}
set upsized 0
set split 0
estimate_parasitics -placement
lassign [worst_spare_pin] slew name
puts [format "spare_clock_slew: worst spare flop clock pin %.1f ps (%s) before" $slew $name]
for {set round 0} {$round < 6} {incr round} {
  set slow_nets [slow_spare_nets $spare_slew_target]
  puts "spare_clock_slew: round $round, [llength $slow_nets] spare nets drive a spare flop over $spare_slew_target ps"
  if { $slow_nets == {} } {
    break
  }
  foreach net $slow_nets {
    set driver [spare_driver $net]
    set size [lsearch -exact $sizes [lindex [split [[$driver getMaster] getName] _] 0]]
    if { [string match spare_clock_repeater_* [$driver getName]] && $size >= 0 && $size + 1 < [llength $sizes] } {
      set master [[ord::get_db] findMaster "[lindex $sizes [expr { $size + 1 }]]_ASAP7_75t_L"]
      puts "spare_clock_slew: [$driver getName] from [[$driver getMaster] getName] to [$master getName]"
      $driver swapMaster $master
      incr upsized
      continue
    }
    while { [$block findInst "spare_clock_split_$split"] != "NULL" } {
      incr split
    }
    set pins [slow_register_pins $net $spare_slew_target]
    split_clock_pins $net $driver $pins "spare_clock_split_$split" "spare_clock_split_${split}_net"
    puts "spare_clock_slew: spare_clock_split_$split takes [llength $pins] spare flops off [$net getName]"
    incr split
  }
  estimate_parasitics -placement
}
if { $split > 0 } {
  detailed_placement
  estimate_parasitics -placement
}
lassign [worst_spare_pin] slew name
puts [format "spare_clock_slew: %d repeaters upsized, %d halfway buffers; worst spare flop clock pin %.1f ps (%s)" \
  $upsized $split $slew $name]
# Spare flops hung on the tree builder's own leaves are the tree's, and are not changed here
set left [slow_spare_nets $spare_slew_target]
if { $left != {} } {
  utl::warn FLW 990 "spare_clock_slew: [llength $left] spare nets still drive a spare flop over $spare_slew_target ps"
}
