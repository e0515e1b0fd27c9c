# Floorplan outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum standard-cell and macro areas of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Size the core so that the routed cells fill the target share of the area left by the macros
set routed_area [expr {($cell_area + $scan_growth) * $::env(CORE_CELL_GROWTH)}]
set core_area [expr {$macro_area + $routed_area / ($::env(CORE_TARGET_UTILIZATION) / 100.0)}]
set height [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set width [expr {$core_area / $height}]

# Keep the height of the east stack (noncoherent macro, channel, register file, replica macro) and the width of
# the south row (ring, gap, noncoherent pairs and their channel, gap, replica column)
set ram [[ord::get_db] findMaster fakeram_256x64]
set rf [[ord::get_db] findMaster fakeregfile_128x64]
set ram_width [expr {double([$ram getWidth]) / $dbu}]
set ram_height [expr {double([$ram getHeight]) / $dbu}]
set rf_height [expr {double([$rf getHeight]) / $dbu}]
set least_height [expr {2 * $ram_height + $::env(MACRO_CHANNEL) + $rf_height + 1.0}]
set least_width [expr {7 * $ram_width + $::env(RING_CHANNEL) + $::env(MACRO_CHANNEL) + 5.0}]
if {$height < $least_height} {
  set height $least_height
  set width [expr {$core_area / $height}]
}
if {$width < $least_width} {
  set width $least_width
}

# Take a frozen outline where one is given
if {[info exists ::env(CORE_WIDTH)] && [info exists ::env(CORE_HEIGHT)]} {
  set width $::env(CORE_WIDTH)
  set height $::env(CORE_HEIGHT)
}

# Snap the core to whole sites and to rows in pairs, and add the pin margin
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]
set margin $::env(CORE_PIN_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

# Report the figures behind the outline
puts [format "Outline: cells %.1f um2, scan growth %.1f um2, routed estimate %.1f um2, macros %.1f um2" \
  $cell_area $scan_growth $routed_area $macro_area]
puts [format "Outline: core %.3f x %.3f um (%.1f um2), die %s" $width $height [expr {$width * $height}] $::env(DIE_AREA)]

# Hold the revision cells and their nets before the tie fanout repair
# The repair would give each load a copy of the tie cell and leave the pair's own cell unloaded, so the ID bits
# could no longer be set by a metal change at the pair.
set revision_cells [get_cells -quiet u_sequencer/u_revision_cells/*]
if {[llength $revision_cells] != 16} {
  utl::error FLW 958 "Found [llength $revision_cells] revision cells, not 16."
}
set_dont_touch $revision_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $revision_cells -filter "direction == output"]]
puts "Outline: held 16 revision cells and their nets"
