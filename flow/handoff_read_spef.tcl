# Read-back of the netlist and a corner's parasitics

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_DIR)

# Read the netlist
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design

# Find loaded nets without parasitics
# A net without a load (an unread port, an unused adder or macro output) has no wire, so it is not counted.
read_sdc $views/${design}_${mode}_$corner.sdc
read_spef $views/${design}_$corner.spef
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> \
  unannotated listed partial]} {
  error "handoff: cannot read the annotation report"
}
set loaded 0
foreach name [split [string trim $listed] "\n"] {
  set pin [sta::find_pin [string trim $name]]
  if {$pin eq "NULL"} {
    error "handoff: cannot find the driver [string trim $name]"
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    set net [sta::find_net [get_full_name $pin]]
  }
  set loads 0
  if {$net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads > 0} {
    puts "handoff: unannotated driver [get_full_name $pin] with $loads loads"
    incr loaded
  }
}
puts "handoff: ${design}_$corner.spef on $design.v: $loaded unannotated drivers of loaded nets\
  ([expr {$unannotated - $loaded}] more drive no load), $partial partially annotated"
if {$loaded + $partial > 0} {
  error "handoff: the parasitics leave [expr {$loaded + $partial}] loaded nets out"
}

# Time the netlist flat, then its port paths alone as the timing model sees them
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1
puts [format "handoff: %s netlist in %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set port_slack {}
foreach side {max min} {
  set slacks {}
  foreach ends [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] {
    sta::with_output_to_variable report [list report_checks {*}$ends -path_delay $side -format slack_only]
    if {![regexp {\-{10,}\n(.*)$} $report -> rows]} {
      error "handoff: cannot read the slack of the port paths"
    }
    foreach row [split [string trim $rows] "\n"] {
      lappend slacks [lindex $row end]
    }
  }
  dict set port_slack $side [tcl::mathfunc::min {*}$slacks]
}
puts [format "handoff: %s netlist in %s, port paths: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
  $mode [dict get $port_slack max] [dict get $port_slack min]]
