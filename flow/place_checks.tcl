# Placement checks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Re-read the source constraints with every query required to match something
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
namespace eval ::strict {}
foreach query $queries {
  rename ::$query ::strict::$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::strict::QUERY {*}$args]
    if {[llength $found] == 0} {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}
set sdc_status [catch {read_sdc $::env(FLOW_SDC)} sdc_message]
foreach query $queries {
  rename ::$query {}
  rename ::strict::$query ::$query
}
if {$sdc_status} {
  lappend faults "constraints: $sdc_message"
}

# Find endpoints and ports that no constraint reaches, unclocked registers and loops
# The spare flops are left out by name: their clock is tied low until a metal fix puts them to use.
sta::with_output_to_variable setup_text {set setup_clean [check_setup -verbose]}
if {!$setup_clean} {
  set kept {}
  set spare_clocks 0
  foreach line [split [string trim $setup_text] "\n"] {
    if {[regexp {^\s*spare_\d+_flop/CLK$} $line]} {
      incr spare_clocks
    } elseif {![regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
      lappend kept $line
    }
  }
  regexp {There are (\d+) unclocked register/latch pins} $setup_text -> unclocked
  if {[info exists unclocked] && $unclocked > $spare_clocks} {
    lappend kept "[expr {$unclocked - $spare_clocks}] unclocked register/latch pins besides the spare flops"
  }
  if {[llength $kept]} {
    lappend faults "check_setup: [join $kept "\n"]"
  }
  utl::info FLW 959 "check_setup: $spare_clocks unclocked spare flop clocks left out."
}

# Check that the placement is legal
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  lappend faults "check_placement: $violations violations"
}

# Check the macros: fixed, inside the core, apart or abutting, channels of at least the set width
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro [$inst getName] leaves the core"
    }
  }
}
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set abut [expr {round(0.15 * $dbu)}]
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} continue
    set boxa [$a getBBox]
    set boxb [$b getBBox]
    set gap_x [expr {max([$boxa xMin] - [$boxb xMax], [$boxb xMin] - [$boxa xMax])}]
    set gap_y [expr {max([$boxa yMin] - [$boxb yMax], [$boxb yMin] - [$boxa yMax])}]
    if {$gap_x < 0 && $gap_y < 0} {
      lappend faults "macros [$a getName] and [$b getName] overlap"
    } elseif {$gap_y < 0 && $gap_x > $abut && $gap_x < $channel} {
      lappend faults "macros [$a getName] and [$b getName] face across [expr {double($gap_x) / $dbu}] um"
    } elseif {$gap_x < 0 && $gap_y > $abut && $gap_y < $channel} {
      lappend faults "macros [$a getName] and [$b getName] face across [expr {double($gap_y) / $dbu}] um"
    }
  }
}

# Check that every cell's supply pins are on VDD and VSS, and that the grid reaches them
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
    }
  }
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -error_file $::env(REPORTS_DIR)/3_grid_$supply.rpt} message]} {
    lappend faults "power grid $supply: $message"
  }
}

# Check that the shift enable was given a buffer tree
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [llength [$enable_net getITerms]]
if {$enable_loads > 64} {
  lappend faults "scan_en drives $enable_loads pins without buffers"
}

# Report placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/3_place_slow_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $::env(REPORTS_DIR)/3_place_fast_hold.rpt
set summary [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
puts $summary "setup worst slack [format %.1f [sta::worst_slack -max]] ps"
puts $summary "setup total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $summary "hold worst slack [format %.1f [sta::worst_slack -min]] ps"
close $summary
report_worst_slack -max
report_tns

# Write the placed design for the floorplan check
write_def $::env(RESULTS_DIR)/3_place.def

# Stop the flow on any fault
foreach fault $faults {
  puts "Placement check: $fault"
}
if {[llength $faults]} {
  utl::error FLW 930 "[llength $faults] placement checks failed."
}
utl::info FLW 931 "Placement checks passed."
