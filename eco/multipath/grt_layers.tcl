# Global route layers of the multipath revision

# Take the base's layers, capacities and macro pin strips
source $::env(PROJECT_DIR)/flow/grt_layers.tcl

# Free the M6 reserve over the coherent-store register files
# The two register files abut, with their pins on the far edges, and both take the same write data, so the
# write-data nets cross the pair on M6, the only horizontal layer above their M4 obstructions. No cell pin lies
# under them, so the detailed router needs no reserve there. The revision's first global route ended with one
# track of overflow over the pair.
set left {}
set right {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  lappend left [$box xMin] [$box yMin]
  lappend right [$box xMax] [$box yMax]
}
if {[llength $left] != 4} {
  error "expected two register files, found [expr {[llength $left] / 2}]"
}
set x1 [expr {min([lindex $left 0], [lindex $left 2]) / double($dbu)}]
set y1 [expr {min([lindex $left 1], [lindex $left 3]) / double($dbu)}]
set x2 [expr {max([lindex $right 0], [lindex $right 2]) / double($dbu)}]
set y2 [expr {max([lindex $right 1], [lindex $right 3]) / double($dbu)}]
set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer M6 -adjustment 0.0
puts "M6 reserve freed over the register files from ($x1, $y1) to ($x2, $y2)"

# Free the M6 reserve over both noncoherent pairs as well
# With the spare groups placed, nets of the peak search and the report data cross the abutted pairs on M6 in their
# lowest rows. The revision's global routes ended with one track of overflow over the western pair (run 10) and, with
# release 1.5's sets, over the eastern pair's west edge. Each pair is taken as one box, because adjustments on the
# two macros apart left the gcells over their shared edge short of tracks, and the box reaches 1.2 um, two gcells,
# past the pair's outer edges, since gcells that straddle an edge were left with two tracks.
set boxes {}
foreach inst [$block getInsts] {
  if {[string match *noncoherent* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $boxes] != 4} {
  error "expected four noncoherent macros, found [llength $boxes]"
}
set reach 1.2
foreach {first second} [lsort -integer -index 0 $boxes] {
  set_global_routing_region_adjustment [list [expr {[lindex $first 0] / double($dbu) - $reach}] \
    [expr {[lindex $first 1] / double($dbu)}] [expr {[lindex $second 2] / double($dbu) + $reach}] \
    [expr {[lindex $second 3] / double($dbu)}]] -layer M6 -adjustment 0.0
}
puts "M6 reserve freed over both noncoherent pairs"
