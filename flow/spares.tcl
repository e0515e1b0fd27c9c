# Spare cell groups and revision cells

# Share the layout's figures with the procedures below, since the flow sources this hook inside a procedure
global db block dbu core_x core_y rows site_width row_height keepouts regions bin_width occupancy groups \
  group_rows group_width vt pitch
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]

# Group contents by row: name, master and the tie on each input
# NAND2 and OAI22 inputs sit on the tie-high cell and the rest on the tie-low cell, so that each group offers a
# constant of either value to a metal fix. The flop's clock is held low.
set group_rows {
  {
    flop SDFHx1 {CLK low D low SE low SI low}
    xor2 XOR2x1 {A low B low}
    aoi22 AOI22x1 {A1 low A2 low B1 low B2 low}
    tielo TIELOx1 {}
  }
  {
    oai22 OAI22x1 {A1 high A2 high B1 high B2 high}
    nand2_0 NAND2x1 {A high B high}
    nand2_1 NAND2x1 {A high B high}
    nor2_0 NOR2x1 {A low B low}
    nor2_1 NOR2x1 {A low B low}
    inv_0 INVx1 {A low}
    inv_1 INVx1 {A low}
    buf BUFx4 {A low}
    tiehi TIEHIx1 {}
  }
}
set vt R

# Measure each row of the group
set group_width 0
foreach row_cells $group_rows {
  set width 0
  foreach {kind master pins} $row_cells {
    set cell [$db findMaster ${master}_ASAP7_75t_$vt]
    if {$cell eq "NULL"} {
      utl::error FLW 950 "No master ${master}_ASAP7_75t_$vt for the spare groups."
    }
    incr width [$cell getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}

# Read the row segments and the site grid
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}

# Keep out of the macros and their 2 um halos
# The placement stage is not given the floorplan's halo settings, so the value is repeated here.
set halo_x [expr {round(2.0 * $dbu)}]
set halo_y [expr {round(2.0 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

# Note the placement regions, whose cells the legalizer keeps apart from all others
set regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
}

proc in_keepout {x_low y_low x_high y_high} {
  foreach box $::keepouts {
    lassign $box left bottom right top
    if {$x_low < $right && $x_high > $left && $y_low < $top && $y_high > $bottom} {
      return 1
    }
  }
  return 0
}

# The placement group of the region that holds a box: empty outside all regions, NULL across an edge
proc region_group {x_low y_low x_high y_high} {
  foreach box $::regions {
    lassign $box left bottom right top group
    if {$x_low >= $left && $x_high <= $right && $y_low >= $bottom && $y_high <= $top} {
      return $group
    }
    if {$x_low < $right && $x_high > $left && $y_low < $top && $y_high > $bottom} {
      return NULL
    }
  }
  return ""
}

# The orientation of the row segment that holds a span, or an empty string
proc row_orient {y x_low x_high} {
  if {![dict exists $::rows $y]} {
    return ""
  }
  foreach segment [dict get $::rows $y] {
    lassign $segment left right orient
    if {$x_low >= $left && $x_high <= $right} {
      return $orient
    }
  }
  return ""
}

# Sum the globally placed cell width in bins of ten sites on each row
set bin_width [expr {10 * $site_width}]
set occupancy [dict create]

proc occupy {x y width} {
  set row [expr {($y - $::core_y) / $::row_height}]
  set end [expr {$x + $width}]
  for {set bin [expr {($x - $::core_x) / $::bin_width}]} {$::core_x + $bin * $::bin_width < $end} {incr bin} {
    set left [expr {max($x, $::core_x + $bin * $::bin_width)}]
    set right [expr {min($end, $::core_x + ($bin + 1) * $::bin_width)}]
    dict incr ::occupancy "$row,$bin" [expr {$right - $left}]
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  set y [expr {$core_y + round(double($y - $core_y) / $row_height) * $row_height}]
  for {set part 0} {$part < [$master getHeight] / $row_height} {incr part} {
    occupy $x [expr {$y + $part * $row_height}] [$master getWidth]
  }
}

proc occupied {x y width} {
  set row [expr {($y - $::core_y) / $::row_height}]
  set total 0
  for {set bin [expr {($x - $::core_x) / $::bin_width}]} {$::core_x + $bin * $::bin_width < $x + $width} {incr bin} {
    if {[dict exists $::occupancy "$row,$bin"]} {
      incr total [dict get $::occupancy "$row,$bin"]
    }
  }
  return $total
}

# Find the least occupied spot for a block of rows near a point, within 3 um and 6 rows; empty if none
proc find_spot {x y width row_count} {
  set reach [expr {round(3.0 * $::dbu)}]
  set centre_row [expr {round(double($y - $::core_y) / $::row_height - $row_count / 2.0)}]
  set centre_site [expr {round(double($x - $::core_x - $width / 2) / $::site_width)}]
  set step 10
  set best ""
  set best_score inf
  for {set row_offset -6} {$row_offset <= 6} {incr row_offset} {
    set bottom [expr {$::core_y + ($centre_row + $row_offset) * $::row_height}]
    for {set site_offset [expr {-$reach / $::site_width}]} {$site_offset * $::site_width <= $reach} {incr site_offset $step} {
      set left [expr {$::core_x + ($centre_site + $site_offset) * $::site_width}]
      set right [expr {$left + $width}]
      set top [expr {$bottom + $row_count * $::row_height}]
      if {[in_keepout $left $bottom $right $top] || [region_group $left $bottom $right $top] eq "NULL"} {
        continue
      }
      set score 0.0
      for {set row 0} {$row < $row_count} {incr row} {
        set row_y [expr {$bottom + $row * $::row_height}]
        if {[row_orient $row_y $left $right] eq ""} {
          set score inf
          break
        }
        set score [expr {$score + [occupied $left $row_y $width]}]
      }
      set centre_x [expr {$left + $width / 2}]
      set centre_y [expr {$bottom + $row_count * $::row_height / 2}]
      set score [expr {$score + 0.1 * (abs($centre_x - $x) + abs($centre_y - $y))}]
      if {$score < $best_score} {
        set best_score $score
        set best [list $left $bottom]
      }
    }
  }
  return $best
}

# Put cells side by side along a row from a point, and mark their sites taken
proc place_row {insts x y} {
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    $inst setOrient [row_orient $y $x [expr {$x + $width}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    occupy $x $y $width
    incr x $width
  }
}

# Take a spot for a group, and mark its sites used
set groups {}
proc plan_group {left bottom} {
  occupy $left $bottom $::group_width
  occupy $left [expr {$bottom + $::row_height}] $::group_width
  lappend ::groups [list [expr {$left + $::group_width / 2}] [expr {$bottom + $::row_height}] $left $bottom]
}

# Create one group at its spot: cells, tie nets and their connections
proc make_group {index left bottom} {
  set prefix [format "spare_%03d" $index]
  set nets [dict create]
  dict set nets high [odb::dbNet_create $::block ${prefix}_high]
  dict set nets low [odb::dbNet_create $::block ${prefix}_low]
  set region [region_group $left $bottom [expr {$left + $::group_width}] [expr {$bottom + 2 * $::row_height}]]
  set y $bottom
  foreach row_cells $::group_rows {
    set insts {}
    foreach {kind master pins} $row_cells {
      set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_$::vt] ${prefix}_$kind]
      foreach {pin tie} $pins {
        [$inst findITerm $pin] connect [dict get $nets $tie]
      }
      if {$kind eq "tiehi"} {
        [$inst findITerm H] connect [dict get $nets high]
      } elseif {$kind eq "tielo"} {
        [$inst findITerm L] connect [dict get $nets low]
      }
      if {$region ne ""} {
        $region addInst $inst
      }
      lappend insts $inst
    }
    place_row $insts $left $y
    incr y $::row_height
  }
}

# Sample the free rows every 1 um along every fourth row
set samples {}
dict for {y segments} $rows {
  if {($y - $core_y) / $row_height % 4 != 2} {
    continue
  }
  foreach segment $segments {
    lassign $segment left right
    for {set x [expr {$left + $dbu / 2}]} {$x < $right} {incr x $dbu} {
      if {![in_keepout $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
        lappend samples [list $x $y]
      }
    }
  }
}

# Place groups on a diamond lattice of 16 um pitch, which puts every row within 16 um of a lattice point
# The check allows 20 um from a cell to the farthest cell of a group. The 4 um left over covers the group's own
# extent (2.7 x 0.54 um), the spacing of the samples and the moves of legalization.
set pitch [expr {round(16.0 * $dbu)}]
set core_width [expr {[$core xMax] - $core_x}]
set core_height [expr {[$core yMax] - $core_y}]
set columns [expr {int(ceil(double($core_width) / $pitch))}]
set lattice_rows [expr {int(ceil(double($core_height) / $pitch))}]
set lattice_x [expr {$core_x + ($core_width - ($columns - 1) * $pitch) / 2}]
set lattice_y [expr {$core_y + ($core_height - ($lattice_rows - 1) * $pitch) / 2}]
proc nearest_group {x y} {
  set nearest inf
  foreach group $::groups {
    set nearest [expr {min($nearest, abs($x - [lindex $group 0]) + abs($y - [lindex $group 1]))}]
  }
  return $nearest
}

# Move a lattice point that falls in a macro or its halo to the nearest free sample, unless a group is near there
for {set row 0} {$row < $lattice_rows} {incr row} {
  for {set column [expr {$row % 2}]} {$column < $columns} {incr column 2} {
    set x [expr {$lattice_x + $column * $pitch}]
    set y [expr {$lattice_y + $row * $pitch}]
    set spot [find_spot $x $y $group_width 2]
    if {$spot eq ""} {
      set nearest ""
      set nearest_distance inf
      foreach sample $samples {
        set distance [expr {abs($x - [lindex $sample 0]) + abs($y - [lindex $sample 1])}]
        if {$distance < $nearest_distance} {
          set nearest_distance $distance
          set nearest $sample
        }
      }
      if {$nearest eq "" || [nearest_group {*}$nearest] < $pitch / 2} {
        continue
      }
      set spot [find_spot {*}$nearest $group_width 2]
    }
    if {$spot ne ""} {
      plan_group {*}$spot
    }
  }
}
set lattice_count [llength $groups]

# List the samples farther than the pitch from every group
proc uncovered {samples} {
  set left {}
  foreach sample $samples {
    lassign $sample x y
    set covered 0
    foreach group $::groups {
      if {abs($x - [lindex $group 0]) + abs($y - [lindex $group 1]) <= $::pitch} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $sample
    }
  }
  return $left
}

# Add groups where coverage is still short, each at the sample near the first uncovered one that covers most
# The sample is taken within the pitch less 4 um of the first, since the spot found for the group may lie up to
# 3 um and 6 rows from it, and the first must end up covered.
set short [uncovered $samples]
set reach [expr {$pitch - round(4.0 * $dbu)}]
while {[llength $short]} {
  lassign [lindex $short 0] first_x first_y
  set best ""
  set best_count -1
  foreach candidate $samples {
    lassign $candidate x y
    if {abs($x - $first_x) + abs($y - $first_y) > $reach} {
      continue
    }
    set count 0
    foreach sample $short {
      if {abs($x - [lindex $sample 0]) + abs($y - [lindex $sample 1]) <= $pitch} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best_count $count
      set best $candidate
    }
  }
  set spot [find_spot {*}$best $group_width 2]
  if {$spot eq ""} {
    utl::error FLW 951 "No free spot for a spare group near [expr {double($first_x) / $dbu}] [expr {double($first_y) / $dbu}] um."
  }
  plan_group {*}$spot
  set short [uncovered $short]
}

# Drop groups that others cover, the last placed first
set planned [llength $groups]
for {set index [expr {[llength $groups] - 1}]} {$index >= 0} {incr index -1} {
  set others [lreplace $groups $index $index]
  lassign [lindex $groups $index] group_x group_y
  set needed 0
  foreach sample $samples {
    lassign $sample x y
    if {abs($x - $group_x) + abs($y - $group_y) > $pitch} {
      continue
    }
    set covered 0
    foreach group $others {
      if {abs($x - [lindex $group 0]) + abs($y - [lindex $group 1]) <= $pitch} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      set needed 1
      break
    }
  }
  if {!$needed} {
    set groups $others
  }
}

# Create the groups
set index 0
foreach group $groups {
  make_group $index {*}[lrange $group 2 3]
  incr index
}

# Hold the gates, tie cells and tie nets against repair; the flops stay free, since the tree builder stops on a
# dont_touch flop
set spare_insts [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]
set_dont_touch [get_cells [lsearch -all -inline -not -glob $spare_insts *_flop]]
set_dont_touch [get_nets spare_*]
global_connect

# Report the groups
set area 0
foreach name $spare_insts {
  set master [[$block findInst $name] getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
utl::info FLW 952 [format "Spare groups: %d (%d on the lattice, %d added, %d dropped), %d cells, %.1f um2, %.2f%% of %d placed cells." \
  [llength $groups] $lattice_count [expr {$planned - $lattice_count}] [expr {$planned - [llength $groups]}] \
  [llength $spare_insts] $area \
  [expr {100.0 * [llength $spare_insts] / [llength [$block getInsts]]}] [llength [$block getInsts]]]

# Put each revision pair beside the cell that its bit drives, the tie-high cell first
set pairs 0
for {set bit 0} {$bit < 8} {incr bit} {
  set pair {}
  set loads {}
  foreach kind {high low} {
    set inst [$block findInst "u_sequencer/u_revision_cells/g_bit\[$bit\].u_$kind"]
    if {$inst eq "NULL"} {
      utl::error FLW 953 "Revision cell u_$kind of bit $bit is missing."
    }
    lappend pair $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        foreach load [$net getITerms] {
          if {[$load getInst] ne $inst} {
            lappend loads [$load getInst]
          }
        }
      }
    }
  }
  if {![llength $loads]} {
    utl::error FLW 954 "Revision bit $bit drives nothing."
  }
  set x_sum 0
  set y_sum 0
  foreach load $loads {
    lassign [$load getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set width [expr {[[[lindex $pair 0] getMaster] getWidth] + [[[lindex $pair 1] getMaster] getWidth]}]
  set spot [find_spot [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}] $width 1]
  if {$spot eq ""} {
    utl::error FLW 955 "No free spot for revision bit $bit."
  }
  lassign $spot left bottom
  set region [region_group $left $bottom [expr {$left + $width}] [expr {$bottom + $row_height}]]
  foreach inst $pair {
    if {$region ne ""} {
      $region addInst $inst
    }
  }
  place_row $pair $left $bottom
  incr pairs
}
utl::info FLW 956 "Revision cells: $pairs pairs placed beside their loads."
