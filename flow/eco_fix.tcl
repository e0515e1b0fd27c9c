# Metal fix on the routed database

set start_dir $::env(ECO_START_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set corners {slow fast}
source $::env(ECO_PATCH)

# Read both corners, the release database, its constraints and parasitics
define_corners {*}$corners
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $start_dir/6_final.odb
read_sdc $start_dir/6_final.sdc
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
foreach corner $corners {
  read_spef -corner $corner $start_dir/6_final.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "The metal fix names instance $name, which the database lacks."
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 971 "The metal fix names net $name, which the database lacks."
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}
}

# Worst setup slack at the slow corner and hold slack at both, in ps, of the paths to or through a pin
proc pin_slacks {pin direction} {
  set slacks {}
  foreach {delay scene} {max slow min slow min fast} {
    set worst ""
    foreach path [find_timing_paths -$direction [get_pins $pin] -path_delay $delay -scenes $scene] {
      set slack [expr {[$path slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
  }
  return $slacks
}

# Record every instance's master, place and orientation
proc cell_record {} {
  set record [dict create]
  foreach inst [$::block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $record
}
set cells_before [cell_record]

# Read the slack at each changed register before the fix
set slack_before [dict create]
foreach patch $eco_patches {
  set register [dict get $patch register]
  find_inst $register
  dict set slack_before $register [pin_slacks $register/[dict get $patch pin] to]
}

# Find the unused cells of complete spare groups, by the kind of their master
# A cell is unused while its output drives nothing and its inputs sit on the group's tie nets alone.
set spare_kinds {INV NAND2 NOR2 AOI22 OAI22 XOR2 XNOR2 BUF SDFH TIEHI TIELO}
set group_needs {INV 2 NAND2 2 NOR2 2 AOI22 1 OAI22 1 XOR 1 BUF 1 SDFH 1 TIEHI 1 TIELO 1}
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_[0-9]+)_} $name -> group]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9]+?)x} $master -> kind] || [lsearch $spare_kinds $kind] < 0} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set unused 0
      }
    } elseif {![string match ${group}_* [$net getName]]} {
      set unused 0
    }
  }
  dict lappend groups $group [list $inst $kind $unused]
}
set complete {}
dict for {group members} $groups {
  set counts [dict create]
  foreach member $members {
    lassign $member inst kind
    dict incr counts [expr {$kind in {XOR2 XNOR2} ? "XOR" : $kind}]
  }
  set whole 1
  dict for {kind count} $group_needs {
    if {![dict exists $counts $kind] || [dict get $counts $kind] < $count} {
      set whole 0
    }
  }
  if {$whole} {
    lappend complete $group
  }
}
utl::info FLW 972 "[llength $complete] complete spare groups of [dict size $groups]."

# Pick for each patch the nearest complete group with enough unused cells of its kinds
set taken {}
set assignment [dict create]
foreach patch $eco_patches {
  set register [find_inst [dict get $patch register]]
  set needs [dict create]
  foreach cell [dict get $patch cells] {
    dict incr needs [dict get $cell kind]
  }
  set best ""
  foreach group $complete {
    set free [dict create]
    set members {}
    foreach member [dict get $groups $group] {
      lassign $member inst kind unused
      if {$unused && [lsearch $taken [$inst getName]] < 0} {
        dict lappend free $kind $inst
        lappend members $inst
      }
    }
    set fits 1
    dict for {kind count} $needs {
      if {![dict exists $free $kind] || [llength [dict get $free $kind]] < $count} {
        set fits 0
      }
    }
    if {!$fits} {
      continue
    }
    set reach 0
    foreach inst $members {
      set reach [expr {max($reach, [distance $inst $register])}]
    }
    if {$best eq "" || $reach < [lindex $best 1]} {
      set best [list $group $reach $free]
    }
  }
  if {$best eq ""} {
    utl::error FLW 973 "No complete spare group has unused cells for the patch of [dict get $patch register]."
  }
  lassign $best group reach free
  foreach cell [dict get $patch cells] {
    set kind [dict get $cell kind]
    set inst [lindex [dict get $free $kind] 0]
    dict set free $kind [lrange [dict get $free $kind] 1 end]
    lappend taken [$inst getName]
    dict set assignment [dict get $cell name] $inst
  }
  utl::info FLW 974 [format "Patch of %s takes group %s, %.1f um away." [dict get $patch register] $group $reach]
}

# Start the incremental route on the stored guides
global_route -start_incremental
# Free the nets and cells that the fix rewires from dont_touch, and note which to hold again
set touched [dict create]
set held_nets {}
set held_insts {}
proc touch {net} {
  dict set ::touched [$net getName] $net
  if {[$net isDoNotTouch]} {
    lappend ::held_nets $net
    $net setDoNotTouch 0
  }
}

proc release {inst} {
  if {[$inst isDoNotTouch]} {
    lappend ::held_insts $inst
    $inst setDoNotTouch 0
  }
}

# Move each revision bit to the other cell of its pair
foreach tie $eco_ties {
  set net [find_net [dict get $tie net]]
  set spare_net [find_net [dict get $tie to_net]]
  set from [find_inst [dict get $tie from_instance]]
  set to [find_inst [dict get $tie to_instance]]
  release $from
  release $to
  touch $net
  touch $spare_net
  set from_pin [$from findITerm [dict get $tie from_pin]]
  set to_pin [$to findITerm [dict get $tie to_pin]]
  $from_pin disconnect
  $to_pin disconnect
  $to_pin connect $net
  $from_pin connect $spare_net
  utl::info FLW 975 "Revision bit [dict get $tie bit]: [$net getName] now driven by [$to getName]."
}

# Wire each patch's spare cells and move the register's input to the patch
proc source_net {source} {
  if {[dict exists $source net]} {
    return [find_net [dict get $source net]]
  }
  return [$::block findNet [dict get $source cell]]
}

foreach patch $eco_patches {
  foreach cell [dict get $patch cells] {
    set inst [dict get $assignment [dict get $cell name]]
    release $inst
    set output [odb::dbNet_create $block [dict get $cell name]]
    [$inst findITerm [dict get $cell output]] connect $output
    touch $output
  }
  foreach cell [dict get $patch cells] {
    set inst [dict get $assignment [dict get $cell name]]
    dict for {pin source} [dict get $cell inputs] {
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
      }
      set net [source_net $source]
      touch $net
      $iterm connect $net
    }
  }
  set register [find_inst [dict get $patch register]]
  set iterm [$register findITerm [dict get $patch pin]]
  touch [$iterm getNet]
  $iterm disconnect
  set net [source_net [dict get $patch result]]
  touch $net
  $iterm connect $net
}

# Route the touched nets again
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 976 "[dict size $touched] nets rerouted: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 977 "The metal fix leaves unrouted nets."
}

# Hold the rewired spare and tie cells and their nets again
foreach object [concat $held_nets $held_insts] {
  $object setDoNotTouch 1
}

# Fail on any cell added, removed, moved or resized
# ECO_FAULT_TCL breaks the result on purpose, so that the check's fault target can see it fail.
if {[info exists ::env(ECO_FAULT_TCL)]} {
  source $::env(ECO_FAULT_TCL)
}
set cells_after [cell_record]
set changes {}
dict for {name record} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend changes "$name removed"
  } elseif {[dict get $cells_after $name] ne $record} {
    lappend changes "$name changed from $record to [dict get $cells_after $name]"
  }
}
dict for {name record} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend changes "$name added"
  }
}
if {[llength $changes] > 0} {
  utl::error FLW 978 "The metal fix changed cells: [lrange $changes 0 9]"
}
utl::info FLW 979 "No cell added, removed, moved or resized among [dict size $cells_after] instances."
write_db $results/6_1_fill.odb

# Time the fix on its own extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/eco.spef
foreach corner $corners {
  read_spef -corner $corner $results/eco.spef
}

# Table of the spare cells used, with the slack before at the register they join and after through them
set table [open $reports/eco_spares.rpt w]
set header [format "%-16s %-22s %-18s %8s %-26s %-26s" cell master "place (um)" "dist um" \
  "before setup/hold s/f ps" "after setup/hold s/f ps"]
puts $table $header
puts $header
foreach patch $eco_patches {
  set name [dict get $patch register]
  set register [find_inst $name]
  set before [dict get $slack_before $name]
  foreach cell [dict get $patch cells] {
    set inst [dict get $assignment [dict get $cell name]]
    lassign [$inst getLocation] x y
    set after [pin_slacks [$inst getName]/[dict get $cell output] through]
    set line [format "%-16s %-22s %-18s %8.1f %-26s %-26s" [$inst getName] [[$inst getMaster] getName] \
      [format "%.3f %.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] [distance $inst $register] \
      [join $before /] [join $after /]]
    puts $table $line
    puts $line
  }
  set line "register $name: before [join $before /], after [join [pin_slacks $name/[dict get $patch pin] to] /]"
  puts $table $line
  puts $line
}
set line [format "worst slack after: setup slow %.1f ps, hold slow %.1f ps, hold fast %.1f ps" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]
puts $table $line
puts $line
close $table
