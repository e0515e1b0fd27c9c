# Spare and revision cells held after legalization

set block [ord::get_db_block]

# Fix the spare groups and revision pairs where legalization put them
# FIRM keeps them through the legalizing and repair of the later stages, which move only PLACED cells.
set held 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || [string match *u_revision_cells* $name]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
utl::info FLW 957 "Held $held spare and revision cells FIRM."

# Run the placement checks
source [file join [file dirname [file normalize [info script]]] place_checks.tcl]
