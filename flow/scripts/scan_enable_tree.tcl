# Scan enable buffer tree

set block [ord::get_db_block]
set db [ord::get_db]
set ::enable_dbu [$block getDbUnitsPerMicron]

# Find the net that the scan_en port or its input buffer drives
set port_net [[$block findBTerm scan_en] getNet]
set root $port_net
set port_loads [$port_net getITerms]
if { [llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]] } {
  set root [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}

# Collect the enable pins below the root, taking out any buffers found on the way
set pins {}
set removed 0
set nets [list $root]
while { $nets != {} } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] } {
      set output [[$inst findITerm Y] getNet]
      lappend nets $output
      $iterm disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      incr removed
    } elseif { [string match INV* $master] } {
      utl::error FLW 981 "scan_enable_tree: inverter [$inst getName] on the scan enable"
    } else {
      lappend pins $iterm
    }
  }
  if { $net != $root } {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
}
puts "scan_enable_tree: [llength $pins] enable pins, $removed old buffers removed"

proc enable_box { items } {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Split a group in two along its longer side until each fits the fanout and span
proc enable_split { items fanout span } {
  lassign [enable_box $items] x1 y1 x2 y2
  if { [llength $items] <= $fanout && ($x2 - $x1) + ($y2 - $y1) <= $span } {
    return [list $items]
  }
  set axis [expr { $x2 - $x1 >= $y2 - $y1 ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [enable_split [lrange $sorted 0 [expr { $half - 1 }]] $fanout $span] \
    [enable_split [lrange $sorted $half end] $fanout $span]]
}

# Build the levels bottom up, each buffer on the cell nearest its group's center, so that
# legalization moves it little and never into a macro
set fanout 24
set span [expr { 50 * $::enable_dbu }]
set masters [list [$db findMaster BUFx4_ASAP7_75t_L] [$db findMaster BUFx8_ASAP7_75t_L]]
set nodes {}
foreach iterm $pins {
  set box [[$iterm getInst] getBBox]
  lappend nodes [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
}
set level 0
while { 1 } {
  set groups [enable_split $nodes $fanout $span]
  if { [llength $groups] == 1 } {
    foreach node [lindex $groups 0] {
      [lindex $node 2] disconnect
      [lindex $node 2] connect $root
    }
    break
  }
  set master [lindex $masters [expr { min($level, 1) }]]
  set next {}
  set index 0
  set widest 0
  foreach group $groups {
    lassign [enable_box $group] x1 y1 x2 y2
    set widest [expr { max($widest, ($x2 - $x1) + ($y2 - $y1)) }]
    set center_x [expr { ($x1 + $x2) / 2 }]
    set center_y [expr { ($y1 + $y2) / 2 }]
    set nearest [lindex [lsort -integer -index 3 [lmap node $group {
      list {*}$node [expr { abs([lindex $node 0] - $center_x) + abs([lindex $node 1] - $center_y) }]
    }]] 0]
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach node $group {
      [lindex $node 2] disconnect
      [lindex $node 2] connect $net
    }
    $buffer setLocation [lindex $nearest 0] [lindex $nearest 1]
    $buffer setPlacementStatus PLACED
    lappend next [list [lindex $nearest 0] [lindex $nearest 1] [$buffer findITerm A]]
    incr index
  }
  puts [format "scan_enable_tree: level %d has %d %s, widest group %.0f um" $level [llength $groups] \
    [$master getName] [expr { double($widest) / $::enable_dbu }]]
  set nodes $next
  set span [expr { $span * 3 }]
  incr level
}
puts "scan_enable_tree: [llength [lindex $groups 0]] loads on [$root getName]"
