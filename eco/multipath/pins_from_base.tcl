# Base pin placement

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Read the PINS section of the base's placed DEF
set path $::env(MULTIPATH_BASE_DEF)
if {![file exists $path]} {
  error "the base's placed design $path is missing: lay out the base to placement first"
}
set handle [open $path]
set text [read $handle]
close $handle
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
  error "$path has no PINS section"
}

# Give every signal pin the base's shape, layer and place, held for the pin placer
# place_pin would centre each shape on its location, and the base's shapes are not all centred.
set count 0
foreach statement [split $section ";"] {
  if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
    continue
  }

  # Leave the supply pins to the grid script, which draws them on every M9 strap as in the base
  if {[regexp {USE\s+(POWER|GROUND)} $statement]} {
    continue
  }
  set shape {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)}
  set place {(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)}
  if {![regexp $shape $statement -> layer x1 y1 x2 y2] || ![regexp $place $statement -> x y orient]} {
    error "pin $name in $path has no shape or place"
  }
  if {$orient ne "N"} {
    error "pin $name in $path has orientation $orient; only N is read"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin $name of the base is not a port of the revision"
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus FIRM
  incr count
}

# Stop on a port that the base did not place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM FIXED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports not placed from the base: $unplaced"
}
puts "Placed $count pins from the base"
