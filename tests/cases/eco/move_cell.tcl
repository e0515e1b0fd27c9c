# Moved cell for the metal fix's fault target

# Move the first standard cell one site to the right
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    set site [[[$inst getMaster] getSite] getWidth]
    $inst setLocation [expr {$x + $site}] $y
    puts "eco fault: moved [$inst getName] by one site"
    break
  }
}
