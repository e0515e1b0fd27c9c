# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set x1 [expr {double([$core xMax]) / $dbu}]
set y1 [expr {double([$core yMax]) / $dbu}]
set channel $::env(MACRO_CHANNEL)
set ring_channel $::env(RING_CHANNEL)

# Find a unit's macros by master and instance path, in name order; flat names escape the hierarchy's slashes
proc unit_macros {block master pattern count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  set found [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
  if {[llength $found] != $count} {
    utl::error FLW 910 "Expected $count $master macros matching $pattern, found [llength $found]."
  }
  return $found
}

set ring [unit_macros $block fakeram_256x64 u_ring/*u_macro 4]
set replica [unit_macros $block fakeram_256x64 u_replica/*u_macro 3]
set noncoherent [unit_macros $block fakeram_256x64 u_noncoherent/*u_macro 4]
set coherent [unit_macros $block fakeregfile_128x64 u_combiner/*u_macro 2]

set ram [[ord::get_db] findMaster fakeram_256x64]
set ram_width [expr {double([$ram getWidth]) / $dbu}]
set ram_height [expr {double([$ram getHeight]) / $dbu}]
set rf [[ord::get_db] findMaster fakeregfile_128x64]
set rf_width [expr {double([$rf getWidth]) / $dbu}]
set rf_height [expr {double([$rf getHeight]) / $dbu}]

# Place and fix a macro; place_macro puts it on the routing grid, so step inward where that left the core
proc put {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  set over_x [expr {double(max(0, [$box xMax] - [$core xMax])) / $dbu}]
  set over_y [expr {double(max(0, [$box yMax] - [$core yMax])) / $dbu}]
  if {$over_x > 0 || $over_y > 0} {
    set x [expr {$x - $over_x - ($over_x > 0 ? 0.06 : 0)}]
    set y [expr {$y - $over_y - ($over_y > 0 ? 0.06 : 0)}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
  $inst setPlacementStatus FIRM
}

proc edge {inst side} {
  return [expr {double([[$inst getBBox] $side]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Stack macros with a gap that clears the wide-metal spacing of 0.072 um between their M4 obstructions and still
# counts as abutting
set stack_gap 0.1

# Sample ring on the west edge: outer column mirrored so its pins face east, inner column pins facing west
set outer_x $x0
set inner_x [expr {$x0 + $ram_width + $ring_channel + 0.1}]
set top_y [expr {$y1 - $ram_height}]
put [lindex $ring 1] $outer_x $top_y MY
put [lindex $ring 3] $inner_x $top_y R0
set top_y [edge [lindex $ring 1] yMin]
set low_y [expr {$top_y - $ram_height - $stack_gap}]
put [lindex $ring 0] $outer_x $low_y MY
put [lindex $ring 2] $inner_x $low_y R0
set ring_right [edge [lindex $ring 2] xMax]

# Replica store on the east edge: two in a column, the third beside them, pins facing west
set east_x [expr {$x1 - $ram_width}]
set beside_x [expr {$east_x - $channel - $ram_width - 0.2}]
put [lindex $replica 1] $east_x $top_y R0
put [lindex $replica 0] $east_x $low_y R0
put [lindex $replica 2] $beside_x $top_y R0

# Coherent register files abutting the third replica macro from below, back to back, east of the lane array
set rf_y [expr {[edge [lindex $replica 2] yMin] - $rf_height - $stack_gap}]
put [lindex $coherent 0] [edge [lindex $replica 2] xMin] $rf_y R0
put [lindex $coherent 1] [edge [lindex $coherent 0] xMax] $rf_y MY

# Noncoherent store along the south edge toward the east: back-to-back pairs facing across one channel
set pair_width [expr {2 * $ram_width + 0.1}]
set south_right [expr {[edge [lindex $replica 0] xMin] - 2.0}]
set south_x [expr {$south_right - 2 * $pair_width - $channel}]
if {$south_x < $ring_right + 2.0} {
  utl::error FLW 911 "The core is too narrow for the noncoherent macros beside the ring."
}
put [lindex $noncoherent 0] $south_x $y0 R0
put [lindex $noncoherent 1] [edge [lindex $noncoherent 0] xMax] $y0 MY
put [lindex $noncoherent 2] [expr {[edge [lindex $noncoherent 1] xMax] + $channel + 0.1}] $y0 R0
put [lindex $noncoherent 3] [edge [lindex $noncoherent 2] xMax] $y0 MY

# Fix every macro where it landed
foreach inst [concat $ring $replica $coherent $noncoherent] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 912 [format "Macro %s at %.3f %.3f %s" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# Collect the lane array: the cells named under u_lanes, which synthesis keeps for registers and clock gates only
set lane_insts {}
set lane_members [dict create]
foreach inst [$block getInsts] {
  if {[string match u_lanes/* [string map {\\ {}} [$inst getName]]] && ![[$inst getMaster] isBlock]} {
    lappend lane_insts $inst
    dict set lane_members $inst 1
  }
}

# Add the flat-named gates whose loads all lie in the array, working back from its registers
# Synthesis names the gates of a flat netlist by number. Left out, the lanes' adders would surround the region
# and every lane net would cross its edge.
set queue $lane_insts
while {[llength $queue]} {
  set inst [lindex $queue end]
  set queue [lreplace $queue end end]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set gate [$driver getInst]
    set master [$gate getMaster]
    if {[dict exists $lane_members $gate] || [string first / [$gate getName]] >= 0 || [$master isSequential]
        || [$master isBlock]} continue
    set inside 1
    foreach output [$gate getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      if {[llength [[$output getNet] getBTerms]]} {
        set inside 0
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && ![dict exists $lane_members [$load getInst]]} {
          set inside 0
        }
      }
    }
    if {$inside} {
      dict set lane_members $gate 1
      lappend lane_insts $gate
      lappend queue $gate
    }
  }
}

# Size the region for the array's local density, between the ring, the east stack and the south macros
set lane_area 0.0
foreach inst $lane_insts {
  set master [$inst getMaster]
  set lane_area [expr {$lane_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set margin 4.0
set free_x0 [expr {$ring_right + $margin}]
set free_x1 [expr {$beside_x - $margin}]
set free_y0 [expr {$y0 + $ram_height + $margin}]
set free_y1 [expr {$y1 - 3 * $margin}]
set region_area [expr {$lane_area / $::env(LANE_REGION_DENSITY)}]
set region_width [expr {min($free_x1 - $free_x0, sqrt($region_area * ($free_x1 - $free_x0) / ($free_y1 - $free_y0)))}]
set region_height [expr {min($free_y1 - $free_y0, $region_area / $region_width)}]
set center_x [expr {($free_x0 + $free_x1) / 2}]
set center_y [expr {($free_y0 + $free_y1) / 2}]
set lane_region [odb::dbRegion_create $block lane_array]
odb::dbBox_create $lane_region \
  [expr {round(($center_x - $region_width / 2) * $dbu)}] [expr {round(($center_y - $region_height / 2) * $dbu)}] \
  [expr {round(($center_x + $region_width / 2) * $dbu)}] [expr {round(($center_y + $region_height / 2) * $dbu)}]
set lane_group [odb::dbGroup_create $lane_region lane_array]
foreach inst $lane_insts {
  $lane_group addInst $inst
}
utl::info FLW 913 [format "Lane region %.1f x %.1f um at %.1f %.1f for %d cells of %.1f um2" \
  $region_width $region_height $center_x $center_y [llength $lane_insts] $lane_area]
if {$region_width * $region_height < 0.95 * $region_area} {
  utl::warn FLW 914 "The lane region holds its cells above the target density."
}
