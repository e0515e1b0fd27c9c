# Global route layers

# Route signals up to M7 and clocks from M4, below the M9 straps
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve tracks for the detailed router, most on M2 and M3, where it reaches the cells' pins
# The global routes fill under a fifth of the tracks, so the upper layers take the long wires.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment M7 0.1

# Keep routes out of the strip between each macro's pin edge and its M4 obstruction, 0.1 um inside that edge
# The macros' supply stripes run in that strip. Left open, it lets the router reach a pin from behind the macro
# with a via from M5 and a wire across the stripes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      break
    }
  }
  set depth [expr {round(0.1 * $dbu)}]
  if {[$pin xMin] == [$box xMin]} {
    odb::dbObstruction_create $block $m5 [$pin xMax] [$box yMin] [expr {[$box xMin] + $depth}] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $depth}] [$box yMin] [$pin xMin] [$box yMax]
  }
}

# Free the delay cells for the hold repair after global routing
source [file join [file dirname [file normalize [info script]]] hold_cells.tcl]
