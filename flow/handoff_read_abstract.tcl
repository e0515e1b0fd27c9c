# Read-back of the abstract and a timing model

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_DIR)

# Read the abstract and the model
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
read_lef $views/$design.lef
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_liberty $views/${design}_$corner.lib

# Report the abstract
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "handoff: $design.lef holds no macro $design"
}
set supplies 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supplies
  }
}
set signals [expr {[llength [$master getMTerms]] - $supplies}]
puts [format "handoff: abstract %s, %.3f x %.3f um, %d signal pins and %d supply pins" $design \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $signals $supplies]

# Wrap the block in a top of the same ports
set stream [open $views/$design.v]
set netlist [read $stream]
close $stream
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s*)?\w+\s*;} $netlist]
set ports [lmap declaration $declarations { regexp -inline {\w+(?=\s*;)} $declaration }]
set width 0
foreach declaration $declarations {
  if {[regexp {\[(\d+):(\d+)\]} $declaration -> high low]} {
    incr width [expr {abs($high - $low) + 1}]
  } else {
    incr width
  }
}
if {$width != $signals} {
  error "handoff: the netlist has $width port bits and the abstract $signals signal pins"
}
set connections [join [lmap port $ports { format ".%s(%s)" $port $port }] ",\n    "]
set wrapper $::env(HANDOFF_WORK)/${design}_top.v
set stream [open $wrapper w]
puts $stream "module ${design}_top ([join $ports {, }]);"
puts $stream "  [join $declarations "\n  "]"
puts $stream "  $design u_block (\n    $connections);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design ${design}_top
puts "handoff: wrapper ${design}_top linked, [llength $ports] ports, $width bits"

# Time the model with the mode's constraints
read_sdc $views/${design}_${mode}_$corner.sdc
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1
puts [format "handoff: %s model in %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
