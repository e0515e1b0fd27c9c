# Trial of the 1.25 GHz speed grade: time a routed database of the base at the speed grade's constraints and list
# every failing endpoint with its startpoint, slack and class, for grade/trial_summary.py to sort
#
# Settings from the environment:
#   TRIAL_ODB        the routed database
#   TRIAL_SPEF       its extracted parasitics
#   TRIAL_SDC        the constraints of the functional mode
#   TRIAL_SLOW_LIBS  the slow corner's Liberty, macros included
#   TRIAL_FAST_LIBS  the fast corner's Liberty, macros included
#   TRIAL_CSV        the list to write
#   TRIAL_REPORT     the worst paths to write

read_db $::env(TRIAL_ODB)
define_corners slow fast
foreach lib $::env(TRIAL_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TRIAL_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# The tree is built, so the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TRIAL_SPEF)
}

# A port's flat name has no hierarchy separator, a pin's always has one
proc trial_is_port {object} {
  return [expr {[string first / [get_full_name $object]] < 0}]
}

# Name of a pin's or port's unit: the first level of the flat name, or "port"
proc trial_unit {object} {
  if {[trial_is_port $object]} {
    return port
  }
  set name [get_full_name $object]
  if {[regexp {^(u_[a-z_0-9]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

proc trial_master {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc trial_is_macro_pin {pin} {
  return [regexp {^fake(ram|regfile)_} [trial_master $pin]]
}

# Class of a failing path from its startpoint and endpoint
proc trial_class {start end} {
  if {[trial_is_port $start] || [trial_is_port $end]} {
    return port
  }
  if {[trial_is_macro_pin $end]} {
    return sram_input
  }
  if {[trial_is_macro_pin $start]} {
    return sram_output
  }
  if {[regexp {^ICG} [trial_master $end]]} {
    return clock_gate_enable
  }
  set end_name [get_full_name $end]
  set start_name [get_full_name $start]
  if {[regexp {u_lane/(accumulator|shadow)_(real|imag)} $end_name] && [regexp {^u_lanes/} $start_name]} {
    return lane_loop
  }
  if {[regexp {(head|tap)_[st]} $end_name]} {
    return delay_line
  }
  if {[regexp {(root|mid|leaf|gate)_[a-z_]+} $end_name] || [regexp {u_replica.*broadcast} $start_name]} {
    return replica_broadcast
  }
  return register_to_register
}

set csv [open $::env(TRIAL_CSV) w]
puts $csv "mode_corner,check,slack_ps,class,start_unit,end_unit,startpoint,endpoint"
foreach {check corner} {max slow min fast} {
  set ends [find_timing_paths -path_delay $check -scene $corner -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0.0]
  foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    puts $csv [join [list $corner [expr {$check eq "max" ? "setup" : "hold"}] [format %.1f $slack] \
      [trial_class $start $end] [trial_unit $start] [trial_unit $end] [get_full_name $start] [get_full_name $end]] ,]
  }
}
close $csv

# Worst slack of each class that the budgets count apart, failing or not
proc trial_worst {check corner args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $check -scene $corner -group_path_count 1 {*}$args] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}
set rams [get_cells -filter "ref_name == fakeram_256x64"]
set regfiles [get_cells -filter "ref_name == fakeregfile_128x64"]
set gates [get_cells -filter "ref_name =~ ICG*"]
set margins [list \
  "SRAM inputs" [list -to [get_pins -of_objects $rams -filter "direction == input"]] \
  "register file inputs" [list -to [get_pins -of_objects $regfiles -filter "direction == input"]] \
  "SRAM outputs" [list -from $rams] \
  "register file outputs" [list -from $regfiles] \
  "clock gate enables" [list -to [get_pins -of_objects $gates -filter "name == ENA"]] \
  "smp_ inputs" [list -from [get_ports smp_*]] \
  "smp_ outputs" [list -to [get_ports smp_*]] \
  "rep_ inputs" [list -from [get_ports rep_*]] \
  "rep_ outputs" [list -to [get_ports rep_*]] \
  "rpt_ inputs" [list -from [get_ports rpt_*]] \
  "rpt_ outputs" [list -to [get_ports rpt_*]]]
foreach {label selection} $margins {
  puts "trial: worst slack of $label: setup [trial_worst max slow {*}$selection] ps at slow,\
    hold [trial_worst min fast {*}$selection] ps at fast"
}

report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $::env(TRIAL_REPORT)
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded >> $::env(TRIAL_REPORT)
puts "trial: slow setup worst slack [format %.1f [sta::worst_slack -max -scene slow]] ps,\
  fast hold worst slack [format %.1f [sta::worst_slack -min -scene fast]] ps"
