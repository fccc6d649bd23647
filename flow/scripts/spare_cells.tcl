# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set ::spare_dbu [$block getDbUnitsPerMicron]

# Group contents, west to east in one row, tie cell first
set ::spare_kinds {
  tie TIELOx1_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
  sdfh SDFHx1_ASAP7_75t_L
}
if { [info exists ::env(TIELO_CELL_AND_PORT)] } {
  dict set ::spare_kinds tie [lindex $::env(TIELO_CELL_AND_PORT) 0]
}
set ::spare_masters {}
set ::spare_group_width 0
dict for {kind name} $::spare_kinds {
  set master [$db findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 961 "spare_cells: no master $name"
  }
  dict set ::spare_masters $kind $master
  incr ::spare_group_width [$master getWidth]
}

# Aim 3 um inside the 20 um reach (Manhattan, center to center), so that legalization and the
# buffers that later stages add keep every cell covered
set aim [expr { 17 * $::spare_dbu }]
set spare_share 0.02

# Collect the row segments by height, since the rows already leave out macros and their halos
set ::spare_rows {}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_area [expr { $row_area + double([$box dx]) * [$box dy] }]
  set ::spare_row_height [$box dy]
  set ::spare_site [[$row getSite] getWidth]
}
set ::spare_row_heights [lsort -integer [dict keys $::spare_rows]]
set ::spare_blockages {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend ::spare_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Find the nearest row position with room for a whole group, or {} within the search window
proc spare_snap { x y } {
  set width $::spare_group_width
  set best {}
  set best_distance inf
  set window [expr { 20 * $::spare_dbu }]
  foreach row_y $::spare_row_heights {
    set dy [expr { abs($row_y + $::spare_row_height / 2 - $y) }]
    if { $dy > $window || $dy >= $best_distance } {
      continue
    }
    foreach segment [dict get $::spare_rows $row_y] {
      lassign $segment low high orient
      if { $high - $low < $width } {
        continue
      }
      set left [expr { max($low, min($high - $width, $x - $width / 2)) }]
      set left [expr { $low + (($left - $low) / $::spare_site) * $::spare_site }]
      set blocked 0
      foreach box $::spare_blockages {
        lassign $box bx1 by1 bx2 by2
        if { $left < $bx2 && $bx1 < $left + $width && $row_y < $by2 && $by1 < $row_y + $::spare_row_height } {
          set blocked 1
        }
      }
      if { $blocked } {
        continue
      }
      set distance [expr { abs($left + $width / 2 - $x) + $dy }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best [list $left $row_y $orient]
      }
    }
  }
  return $best
}

# Create one group at a snapped position, inputs on its own tie net
proc spare_group { block prefix suffix position clock_net } {
  lassign $position x y orient
  set low [odb::dbNet_create $block "${prefix}low$suffix"]
  foreach {kind name} $::spare_kinds {
    set inst [odb::dbInst_create $block [dict get $::spare_masters $kind] "${prefix}$kind$suffix"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[dict get $::spare_masters $kind] getWidth]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { [$iterm isOutputSignal] } {
        if { $kind == "tie" } {
          $iterm connect $low
        }
      } elseif { $kind == "sdfh" } {
        switch $pin {
          D { $iterm connect $low }
          CLK { $iterm connect $clock_net }
          SE { $iterm connect [spare_scan_enable_net [$inst getLocation]] }
        }
      } elseif { [$iterm isInputSignal] } {
        $iterm connect $low
      }
    }
    if { $kind != "sdfh" } {
      lappend ::spare_held $inst
    }
  }
  lappend ::spare_centers [list [expr { $x - $::spare_group_width / 2 }] [expr { $y + $::spare_row_height / 2 }]]
}

# Take the scan enable from the nearest scan flop, so the spare flop joins that leaf of its tree
proc spare_scan_enable_net { location } {
  lassign $location x y
  set bin [expr { 20 * $::spare_dbu }]
  set column [expr { $x / $bin }]
  set row [expr { $y / $bin }]
  for {set ring 0} {$ring < 64} {incr ring} {
    set best {}
    set best_distance inf
    for {set i [expr { $column - $ring }]} {$i <= $column + $ring} {incr i} {
      for {set j [expr { $row - $ring }]} {$j <= $row + $ring} {incr j} {
        if { [dict exists $::spare_flop_bins "$i,$j"] } {
          foreach item [dict get $::spare_flop_bins "$i,$j"] {
            lassign $item fx fy net
            set distance [expr { abs($fx - $x) + abs($fy - $y) }]
            if { $distance < $best_distance } {
              set best_distance $distance
              set best $net
            }
          }
        }
      }
    }
    if { $best != {} } {
      return $best
    }
  }
  utl::error FLW 962 "spare_cells: no scan flop with a scan enable near $x $y"
}

# Bin the scan flops by their scan enable nets
set ::spare_flop_bins {}
set bin [expr { 20 * $::spare_dbu }]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set net [[$inst findITerm SE] getNet]
    if { $net != "NULL" } {
      lassign [$inst getLocation] x y
      dict lappend ::spare_flop_bins "[expr { $x / $bin }],[expr { $y / $bin }]" [list $x $y $net]
    }
  }
}

# Find the core clock net at its port
set clock_port [$block findBTerm clk]
if { $clock_port == "NULL" || [$clock_port getNet] == "NULL" } {
  utl::error FLW 963 "spare_cells: no net on the clk port"
}
set clock_net [$clock_port getNet]

# Size the grid from the instance count, taps left out
proc spare_instances { block } {
  set count 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "CORE_WELLTAP" } {
      incr count
    }
  }
  return $count
}
set instances [spare_instances $block]
set kinds [expr { [dict size $::spare_kinds] - 1 }]
set target [expr { int(ceil($spare_share * $instances / $kinds)) }]
set limit [expr { $aim - $::spare_group_width / 2 }]
set pitch [expr { min($limit, int(sqrt($row_area / $target))) }]
puts "spare_cells: $instances instances without taps, $target groups wanted"
set ::spare_centers {}
set ::spare_held {}

# Place one group beside each revision B insertion point
set points {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match g_lane*u_lane/decay_enable_q* $name] && [regexp {lane\\?\[([0-9]+)\\?\]} $name -> lane] } {
    lappend points [list "lane$lane" $inst]
  } elseif { [string match u_registers/status_sat_q* $name] } {
    lappend points [list status $inst]
  }
}
set labels [lsort [lmap point $points { lindex $point 0 }]]
if { [llength [lsearch -all $labels lane*]] < 1 || [lsearch $labels status] < 0 } {
  utl::error FLW 964 "spare_cells: revision B insertion points missing ([llength $points] found)"
}
foreach point [lsort -index 0 $points] {
  lassign $point label inst
  set box [$inst getBBox]
  set position [spare_snap [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { [$box yMax] + $::spare_row_height / 2 }]]
  if { $position == {} } {
    utl::error FLW 965 "spare_cells: no row beside [$inst getName]"
  }
  spare_group $block "spare_revb_${label}_" "" $position $clock_net
  puts [format "spare_cells: spare_revb_%s beside %s at %.2f %.2f um" $label [$inst getName] \
    [expr { double([lindex $position 0]) / $::spare_dbu }] [expr { double([lindex $position 1]) / $::spare_dbu }]]
}

# List the grid positions at a pitch, skipping points that fall well inside a macro
proc spare_grid { core pitch } {
  set positions {}
  for {set y [expr { [$core yMin] + $pitch / 2 }]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr { [$core xMin] + $pitch / 2 }]} {$x < [$core xMax]} {incr x $pitch} {
      set position [spare_snap $x $y]
      if { $position == {} } {
        continue
      }
      lassign $position left row_y
      if { abs($left + $::spare_group_width / 2 - $x) + abs($row_y + $::spare_row_height / 2 - $y) <= $pitch / 2 } {
        lappend positions $position
      }
    }
  }
  return $positions
}

# Widen the pitch until the grid holds the wanted count, but never past the reach.
# Points near macro edges snap onto the rows beside them, so the row area alone gives too many.
set core [$block getCoreArea]
set positions [spare_grid $core $pitch]
while { [llength $positions] > $target - [llength $points] && $pitch < $limit } {
  set pitch [expr { min($limit, int($pitch * 1.02) + 1) }]
  set positions [spare_grid $core $pitch]
}
puts [format "spare_cells: grid pitch %.2f um" [expr { double($pitch) / $::spare_dbu }]]
set count 0
foreach position $positions {
  spare_group $block spare_ "_$count" $position $clock_net
  incr count
}
set tiled $count
puts "spare_cells: $tiled groups on the grid"

# Add a group at every logic cell that the grid leaves out of reach
proc spare_bin_add { center } {
  lassign $center x y
  set bin [expr { 20 * $::spare_dbu }]
  dict lappend ::spare_group_bins "[expr { $x / $bin }],[expr { $y / $bin }]" $center
}
set ::spare_group_bins {}
foreach center $::spare_centers {
  spare_bin_add $center
}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
       || [string match spare_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
foreach cell [lsort -integer -index 0 $cells] {
  lassign $cell x y
  set column [expr { $x / $bin }]
  set row [expr { $y / $bin }]
  set covered 0
  foreach i [list [expr { $column - 1 }] $column [expr { $column + 1 }]] {
    foreach j [list [expr { $row - 1 }] $row [expr { $row + 1 }]] {
      if { !$covered && [dict exists $::spare_group_bins "$i,$j"] } {
        foreach center [dict get $::spare_group_bins "$i,$j"] {
          if { abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y) <= $limit } {
            set covered 1
            break
          }
        }
      }
    }
  }
  if { !$covered } {
    set position [spare_snap $x $y]
    if { $position == {} } {
      utl::error FLW 966 "spare_cells: no row with room near [expr { $x / $::spare_dbu }] [expr { $y / $::spare_dbu }] um"
    }
    spare_group $block spare_ "_$count" $position $clock_net
    spare_bin_add [lindex $::spare_centers end]
    incr count
  }
}
puts "spare_cells: [expr { $count - $tiled }] groups added where the grid left a cell out of reach"

# Connect the supplies before holding the cells, because global_connect skips dont_touch cells.
# The flop stays free, since a dont_touch flop stops the clock tree builder.
global_connect
foreach object $::spare_held {
  $object setDoNotTouch 1
}

set total [expr { $count + [llength $points] }]
set instances [spare_instances $block]
puts [format "spare_cells: %d groups, %d spare cells and %d tie cells, %.2f%% of %d instances without taps" \
  $total [expr { $total * $kinds }] $total [expr { 100.0 * $total * $kinds / $instances }] $instances]
