# Scan chain stitching

# Add the spare cells first, so that the chains take in their flops
source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Sort the scan flops by clock domain
set chains_of_clock {core_clk {0 1 2 3 4 5 6} apb_clk {7}}
set flops_of_clock {}
set domain_of {}
dict for {clock chains} $chains_of_clock {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      dict lappend domain_of [$inst getName] $clock
      dict lappend flops_of_clock $clock $inst
    }
  }
}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set name [$inst getName]
    if { ![dict exists $domain_of $name] || [llength [dict get $domain_of $name]] != 1 } {
      utl::error FLW 931 "scan_stitch: $name is clocked by\
        {[expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : {}}]}, not one domain"
    }
  }
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Order flops up one half of a strip and down the other, in bands that alternate direction,
# so that every chain starts and ends near the south edge
proc serpentine { flops band } {
  set located {}
  foreach inst $flops {
    lappend located [concat [center $inst] [list $inst]]
  }
  set located [lsort -integer -index 0 $located]
  set half [expr { [llength $located] / 2 }]
  set order {}
  foreach part [list [lrange $located 0 [expr { $half - 1 }]] [lrange $located $half end]] \
          upward {1 0} {
    set bands {}
    foreach item $part {
      dict lappend bands [expr { [lindex $item 1] / $band }] $item
    }
    set keys [lsort -integer [dict keys $bands]]
    if { !$upward } {
      set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $bands $key]]
      if { !$eastward } {
        set row [lreverse $row]
      }
      foreach item $row {
        lappend order [lindex $item 2]
      }
      set eastward [expr { !$eastward }]
    }
  }
  return $order
}

# Move the nearest flop that is no spare to each end of a chain, because the end flops are
# port registers and a spare flop's leaf is not balanced for the scan ports
proc spare_free_ends { order } {
  foreach end {first last} {
    set positions [lsearch -all $order *]
    if { $end == "last" } {
      set positions [lreverse $positions]
    }
    if { ![string match spare_* [[lindex $order [lindex $positions 0]] getName]] } {
      continue
    }
    foreach position $positions {
      set inst [lindex $order $position]
      if { ![string match spare_* [$inst getName]] } {
        set order [lreplace $order $position $position]
        set order [expr { $end == "first" ? [linsert $order 0 $inst] : [concat $order [list $inst]] }]
        break
      }
    }
  }
  return $order
}

proc output_net { block inst name } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Split each domain into strips of equal count, west to east, one strip a chain
set band [ord::microns_to_dbu 5.0]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {clock chains} $chains_of_clock {
  set located {}
  foreach inst [dict get $flops_of_clock $clock] {
    lappend located [list [lindex [center $inst] 0] $inst]
  }
  set located [lsort -integer -index 0 $located]
  set count [llength $located]
  set strips [llength $chains]
  for {set index 0} {$index < $strips} {incr index} {
    set chain [lindex $chains $index]
    set first [expr { $index * $count / $strips }]
    set last [expr { ($index + 1) * $count / $strips - 1 }]
    set flops {}
    foreach item [lrange $located $first $last] {
      lappend flops [lindex $item 1]
    }
    set order [spare_free_ends [serpentine $flops $band]]

    # Feed the first flop from scan_in
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }

    # Chain each QN into the next SI
    set length 0
    set previous {}
    foreach inst $order {
      [$inst findITerm SI] connect $net
      if { $previous != {} } {
        lassign [center $previous] x1 y1
        lassign [center $inst] x2 y2
        set length [expr { $length + abs($x2 - $x1) + abs($y2 - $y1) }]
      }
      set net [output_net $block $inst "scan_net_[$inst getId]"]
      set previous $inst
    }

    # Drive scan_out through a buffer in place of the RTL's tie
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        $iterm disconnect
        if { [string match TIE* [[$driver getMaster] getName]] } {
          odb::dbInst_destroy $driver
        }
      }
    }
    # Place the buffer at the port's pin, inside the core. At the chain's last flop it left up
    # to 8.5 kOhm of wire to the pin on the second closure pass (918 ps of slew at scan_out[6]),
    # which no repair reaches, while the flop's side of the wire is repaired like any net.
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin [$scan_out getBBox]
    set core [$block getCoreArea]
    set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }]
    set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set microns [ord::dbu_to_microns $length]
    puts "scan_stitch: chain $chain ($clock) has [llength $order] flops, [format %.0f $microns] um"
    puts $report "chain $chain clock $clock flops [llength $order] length_um [format %.0f $microns]\
      first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  }
}
close $report

# Buffer the scan enable by region, now that every scan flop is placed
source [file join [file dirname [info script]] scan_enable_tree.tcl]
