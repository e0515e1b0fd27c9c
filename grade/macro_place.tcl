# Macro placement of the 1.25 GHz speed grade

source [file join $::env(PROJECT_DIR) flow macro_place.tcl]

# Hold the report port's registers beside their pins
# At 800 ps the timing-driven placement draws these registers toward the peak search, west of both noncoherent
# pairs, and their wires then run to the east edge's lower pins through the lowest rows over the pairs, where M6
# is the only horizontal layer; global routing overflows there. A region in the free corner east of the pairs
# keeps them next to their pins, as the interface has every port, so that the wires into them cross the pairs at
# the search's height instead.
set port_y1 $y0
foreach term [$block getBTerms] {
  if {[string match rpt_* [$term getName]]} {
    set port_y1 [expr {max($port_y1, double([[$term getBBox] yMax]) / $dbu)}]
  }
}
set port_insts {}
set port_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_search/rpt_* [string map {\\ {}} [$inst getName]]]} {
    set master [$inst getMaster]
    lappend port_insts $inst
    set port_area [expr {$port_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {[llength $port_insts] != 67} {
  utl::error FLW 980 "Expected the 67 report port registers, found [llength $port_insts]."
}
set port_height [expr {$port_y1 - $y0 + 2.0}]
set port_width [expr {$port_area / $::env(LANE_REGION_DENSITY) / $port_height}]
set port_region [odb::dbRegion_create $block report_port]
odb::dbBox_create $port_region [expr {round(($x1 - $port_width) * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round(($y0 + $port_height) * $dbu)}]
set port_group [odb::dbGroup_create $port_region report_port]
foreach inst $port_insts {
  $port_group addInst $inst
}
utl::info FLW 981 [format "Report port region %.1f x %.1f um at the east edge for %d registers of %.1f um2" \
  $port_width $port_height [llength $port_insts] $port_area]
