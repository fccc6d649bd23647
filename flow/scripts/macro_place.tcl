# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# Find the bank macros by master and bank instance
set banks {}
set buffers {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master_name == "fakeram7_256x256" } {
    if { ![regexp {^[^/]*bank[^/0-9]*([0-9]+)[^/]*/} $name -> bank] } {
      utl::error FLW 911 "macro_place: $name is in no bank instance"
    }
    dict lappend banks $bank $name
  } elseif { $master_name == "fakeram7_64x256" } {
    lappend buffers $name
  }
}
if { [lsort -integer [dict keys $banks]] != {0 1 2 3} || [llength $buffers] != 1 } {
  utl::error FLW 912 "macro_place: expected banks 0 to 3 and one vector buffer, found\
    banks {[dict keys $banks]} and buffers {$buffers}"
}
dict for {bank names} $banks {
  if { [llength $names] != 4 } {
    utl::error FLW 913 "macro_place: bank $bank has [llength $names] macros"
  }
}

set bank_master [[$block findInst [lindex [dict get $banks 0] 0]] getMaster]
set macro_width [ord::dbu_to_microns [$bank_master getWidth]]
set macro_height [ord::dbu_to_microns [$bank_master getHeight]]
set buffer_master [[$block findInst [lindex $buffers 0]] getMaster]
set buffer_width [ord::dbu_to_microns [$buffer_master getWidth]]
set buffer_height [ord::dbu_to_microns [$buffer_master getHeight]]

# Size the regions. The west region is wider than the east one by the vector buffer.
set channel $::env(LANE_CHANNEL_WIDTH)
set bank_width [expr { 2 * $macro_width + $channel }]
set spare [expr { $core_ux - $core_lx - 4 * $bank_width }]
if { $spare < $buffer_width + 20 } {
  utl::error FLW 914 "macro_place: core is [expr {$core_ux - $core_lx}] um wide, too narrow for\
    four banks of $bank_width um and the vector buffer"
}
set site_width [ord::dbu_to_microns [[lindex [$block getRows] 0] getSpacing]]
set west_width [expr { ($spare + $buffer_width) / 2 }]
set banks_x [expr { $core_lx + round($west_width / $site_width) * $site_width }]
puts "macro_place: core $core_lx $core_ly $core_ux $core_uy, banks from x = $banks_x"

# Place each bank's columns face to face across its lane channel. North macros are flipped
# so that every clock pin faces the central channel.
proc place_inside { name x y orientation core_uy } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  if { [ord::dbu_to_microns [[$inst getBBox] yMax]] > $core_uy } {
    # Step below the core edge where snapping to the M4 tracks moved the macro over it
    lassign [$inst getLocation] location_x location_y
    $inst setPlacementStatus PLACED
    $inst setLocation $location_x [expr { $location_y - [ord::microns_to_dbu 0.048] }]
    $inst setPlacementStatus LOCKED
  }
}

set south_y $core_ly
set north_y [expr { $core_uy - $macro_height }]
dict for {bank names} $banks {
  set west_x [expr { $banks_x + $bank * $bank_width }]
  set east_x [expr { $west_x + $macro_width + $channel }]
  lassign [lsort -dictionary $names] west_north west_south east_north east_south
  place_inside $west_south $west_x $south_y MY $core_uy
  place_inside $west_north $west_x $north_y R180 $core_uy
  place_inside $east_south $east_x $south_y R0 $core_uy
  place_inside $east_north $east_x $north_y MX $core_uy
}

# Place the vector buffer flush with the west edge, centered on the central channel, pins east
set buffer_y [expr { ($core_ly + $core_uy - $buffer_height) / 2 }]
place_macro -macro_name [lindex $buffers 0] -location [list $core_lx $buffer_y] -orientation MY

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}

# Block the slivers between macros and the core edge, which rows can't use well. Gaps under
# 0.1 um come from snapping to tracks and hold no row.
set sliver 10.0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  lassign [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] lx ly ux uy
  set gaps [list \
    [list $core_lx $ly $lx $uy [expr { $lx - $core_lx }]] \
    [list $ux $ly $core_ux $uy [expr { $core_ux - $ux }]] \
    [list $lx $core_ly $ux $ly [expr { $ly - $core_ly }]] \
    [list $lx $uy $ux $core_uy [expr { $core_uy - $uy }]]]
  foreach gap $gaps {
    lassign $gap x1 y1 x2 y2 width
    if { $width > 0.1 && $width < $sliver } {
      odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
      puts "macro_place: blocked a sliver of $width um beside [$inst getName]"
    }
  }
}
