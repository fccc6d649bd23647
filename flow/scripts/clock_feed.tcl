# Feed buffers for clocks, sourced by post_cts.tcl. A feed taps a tree net and drives the wire
# to a clock buffer of its own (an SRAM's, or a port group's) through BUFx8 repeaters.
#
# Uses from post_cts.tcl: the procedures nearest_pin and relay_clock, and ::clock_repeaters.

# Tap a feed on a net at its pin nearest the macro's buffer, and relay the feed's output to the
# buffer
proc tap_feed { repeater net buffer } {
  lassign [$buffer getLocation] buffer_x buffer_y
  set pin [nearest_pin $net $buffer_x $buffer_y]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
  lassign [$inst getLocation] x y
  set input [$repeater findITerm A]
  $input disconnect
  $input connect $net
  $repeater setLocation $x $y
  relay_feed $repeater $buffer
}

# Drive a buffer from a feed through repeaters at most 40 um apart. A feed that drove the whole
# wire alone left its buffer's input at up to 113.6 ps of slew at SS on the placement estimate.
if { ![info exists ::feed_relays] } {
  set ::feed_relays {}
}
proc relay_feed { feed buffer } {
  drop_relay $feed
  set input [$buffer findITerm A]
  $input disconnect
  lassign [$feed getLocation] feed_x feed_y
  lassign [$buffer getLocation] buffer_x buffer_y
  set prefix [expr { [string match port_* [$feed getName]] ? "port_clock" : "macro_clock" }]
  set first $::clock_repeaters
  set end [relay_clock [[$feed findITerm Y] getNet] $feed_x $feed_y $buffer_x $buffer_y \
    [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $prefix]
  $input connect $end
  set created {}
  for {set index $first} {$index < $::clock_repeaters} {incr index} {
    set block [ord::get_db_block]
    lappend created [$block findInst "${prefix}_repeater_$index"] [$block findNet "${prefix}_relay_$index"]
  }
  dict set ::feed_relays [$feed getName] $created
}

# Take out the repeaters behind a feed, and hand the feed's own net back to the buffer
proc drop_relay { feed } {
  if { ![dict exists $::feed_relays [$feed getName]] } {
    return
  }
  set relay [dict get $::feed_relays [$feed getName]]
  dict unset ::feed_relays [$feed getName]
  if { [llength $relay] == 0 } {
    return
  }
  set end [lindex $relay end]
  set loads {}
  foreach iterm [$end getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  foreach {inst net} $relay {
    odb::dbInst_destroy $inst
  }
  foreach {inst net} $relay {
    odb::dbNet_destroy $net
  }
  foreach iterm $loads {
    $iterm connect [[$feed findITerm Y] getNet]
  }
}

# The cells from a feed to its buffer
proc feed_stages { feed buffer } {
  set stages [list $feed $buffer]
  if { [dict exists $::feed_relays [$feed getName]] } {
    foreach {inst net} [dict get $::feed_relays [$feed getName]] {
      lappend stages $inst
    }
  }
  return $stages
}
