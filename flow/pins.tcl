# Pin placement

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Read the frozen floorplan table
set path $::env(FROZEN_FLOORPLAN)
if {![file exists $path]} {
  error "the frozen floorplan table $path is missing"
}
set handle [open $path]
set lines [split [read $handle] "\n"]
close $handle

# Give every signal pin its frozen shape, layer and place, held for the pin placer
# place_pin would centre each shape on its location, and the frozen shapes are not all centred. Supply pins are
# left to the grid script, which draws them on every M9 strap.
set number {(-?\d+)}
set pattern "^pin\\s+(\\S+)\\s+(\\S+)\\s+$number\\s+$number\\s+$number\\s+$number\\s+$number\\s+$number\\s+(\\S+)\\s*$"
set count 0
foreach line $lines {
  if {![string match "pin *" $line]} {
    continue
  }
  if {![regexp $pattern $line -> name layer x1 y1 x2 y2 x y orient]} {
    error "cannot parse the table line: $line"
  }
  if {$orient ne "N"} {
    error "pin $name has orientation $orient in the table; only N is read"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin $name of the table is not a port of the design"
  }
  set routing_layer [$tech findLayer $layer]
  if {$routing_layer eq "NULL"} {
    error "pin $name is on layer $layer, which the technology lacks"
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $routing_layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus FIRM
  incr count
}

# Stop on a port that neither the table nor the grid script placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM FIXED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports not in the frozen floorplan table: $unplaced"
}
puts "Placed $count pins from the frozen floorplan table"
