# Global route hook of the 1.25 GHz speed grade: the base's layers, capacities and macro pin strips, the M6 reserve
# freed over the two noncoherent pairs, and the delay cells freed for the repair after global routing

source [file join $::env(PROJECT_DIR) flow grt_layers.tcl]

# Free the M6 reserve over each noncoherent pair
# The four noncoherent macros stand in two abutted pairs on the south edge, with their pins on the pair's outer
# edges. The read data of the outer macros crosses its pair on M6, the only horizontal layer above their M4
# obstructions, to registers beside the peak search, so the gcells over the pairs' lower rows are the fullest of
# the die, and the report data to the east edge's lower pins crosses the eastern pair there as well. No cell pin
# lies under a pair, so the detailed router needs no reserve there. Each pair is taken as one box, so that the gcells
# over the shared edge get the tracks too, and the box reaches 1.2 um, two gcells, past the pair's outer edges,
# because with the box at the edges the gcells that straddle them were left with two tracks and overflowed.
set boxes {}
foreach inst [$block getInsts] {
  if {[string match *noncoherent* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $boxes] != 4} {
  utl::error FLW 961 "Expected four noncoherent macros, found [llength $boxes]."
}
set reach 1.2
foreach {first second} [lsort -integer -index 0 $boxes] {
  set_global_routing_region_adjustment [list [expr {[lindex $first 0] / double($dbu) - $reach}] \
    [expr {[lindex $first 1] / double($dbu)}] [expr {[lindex $second 2] / double($dbu) + $reach}] \
    [expr {[lindex $second 3] / double($dbu)}]] -layer M6 -adjustment 0.0
}
utl::info FLW 962 "M6 reserve freed over both noncoherent pairs."

