# Threshold-voltage shares of the standard cells by count and area, written after each stage of the speed grade

proc report_vt_share {stage} {
  set counts [dict create LVT 0 RVT 0 SLVT 0]
  set areas [dict create LVT 0.0 RVT 0.0 SLVT 0.0]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set vt [dict get {SL SLVT L LVT R RVT} $suffix]
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set total_area [tcl::mathop::+ {*}[dict values $areas]]
  set report [open $::env(REPORTS_DIR)/${stage}_vt.rpt w]
  foreach vt {SLVT LVT RVT} {
    set line [format "stage %s %s %d cells, %.2f%% of cells, %.1f um2, %.2f%% of cell area" $stage $vt \
      [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}] [dict get $areas $vt] \
      [expr {100.0 * [dict get $areas $vt] / $total_area}]]
    puts $report $line
    puts "Vt: $line"
  }
  close $report
}
