# Macro clock taps and timing repair after the clock tree

source [file join [file dirname [file normalize [info script]]] stage_timing.tcl]
source [file join [file dirname [file normalize [info script]]] scan_chains.tcl]
source [file join [file dirname [file normalize [info script]]] hold_cells.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Group the macro clock pins by the clock gate output that drove them before the tree
set roots [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry pin_name driver_name
  dict lappend roots $driver_name $pin_name
}

# Tap the macros through a branch of their own, a buffer beside their clock gate and one beside each macro's
# clock pins. Hung on the register tree's leaf nets, a macro pin of 25 fF would slow the registers there.
# The macros lie 30 to 100 um from their gates, and a branch from the gate's output reached most of them 14 to 35 ps
# after the registers that write them, while the macros ask 50 ps of hold. Each gate is therefore cloned one level
# up the tree, beside the buffer that feeds it, and the clone, with the same enable, drives the macros' branch alone.
set trunk_buffer BUFx8_ASAP7_75t_L
set leaf_buffer BUFx16f_ASAP7_75t_L
set taps {}
set clone_count 0
dict for {driver_name pin_names} $roots {
  set root [get_nets -of_objects [get_pins $driver_name]]
  set gate [[[sta::sta_to_db_net $root] getFirstOutput] getInst]
  lassign [$gate getLocation] gate_x gate_y

  # Clone the gate one level up the tree, beside the buffer that feeds it
  set feed [net_driver [[$gate findITerm CLK] getNet]]
  set feed_inst [$feed getInst]
  if {![regexp {^BUF} [[$feed_inst getMaster] getName]]} {
    utl::error FLW 946 "The clock gate [$gate getName] is not fed by a buffer."
  }
  set clone [odb::dbInst_create $block [$gate getMaster] "macro_clock_gate_$clone_count"]
  lassign [$feed_inst getLocation] gate_x gate_y
  $clone setLocation $gate_x $gate_y
  $clone setPlacementStatus PLACED
  foreach pin {ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$clone findITerm CLK] connect [[$feed_inst findITerm A] getNet]
  set clone_net [odb::dbNet_create $block "macro_clock_gated_$clone_count"]
  [$clone findITerm GCLK] connect $clone_net
  set root [get_nets [$clone_net getName]]
  incr clone_count

  foreach pin_name $pin_names {
    connect_pin [get_full_name $root] [get_pins $pin_name]
  }
  insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins $pin_names] \
    -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
    -buffer_name macro_clock_trunk -net_name macro_clock_trunk

  # Put each macro's buffer just outside the edge that holds its clock pins
  set by_macro [dict create]
  foreach pin_name $pin_names {
    dict lappend by_macro [get_full_name [[get_pins $pin_name] instance]] $pin_name
  }
  dict for {macro macro_pins} $by_macro {
    set iterm [sta::sta_to_db_pin [get_pins [lindex $macro_pins 0]]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [[$iterm getInst] getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set x [expr {double([$box xMin]) / $dbu - 3.0}]
    } else {
      set x [expr {double([$box xMax]) / $dbu + 3.0}]
    }
    insert_buffer -buffer_cell $leaf_buffer -load_pins [get_pins $macro_pins] \
      -location [list $x [expr {double($pin_y) / $dbu}]] -buffer_name macro_clock_leaf -net_name macro_clock_leaf
    lappend taps $macro_pins
  }
}
detailed_placement
estimate_parasitics -placement

# Report each macro's clock arrival against the mean of the core clock's registers
set arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set tap_report [open $::env(REPORTS_DIR)/4_cts_macro_taps.rpt w]
puts $tap_report [format "core_clk registers, mean slow arrival %.1f ps" $register_mean]
foreach macro_pins $taps {
  foreach pin_name $macro_pins {
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    set line [format "%s slow arrival %.1f ps, %+.1f ps from the registers' mean" $pin_name $arrival \
      [expr {$arrival - $register_mean}]]
    puts $tap_report $line
    utl::info FLW 942 "Macro clock $line"
  }
}
close $tap_report

# Time the built tree; port budgets follow the registers' mean clock arrival from here on
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [file normalize [info script]]] scan_reorder.tcl]
report_stage_timing 4_cts_tree

# Repair setup and hold at both corners, then legalize
set cells_before [llength [$block getInsts]]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
utl::info FLW 943 "Timing repair after the tree added [expr {[llength [$block getInsts]] - $cells_before}] cells."
report_stage_timing 4_cts
