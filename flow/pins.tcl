# Pin placement

set block [ord::get_db_block]

# Collect port names by pattern, in name order
proc ports_like {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]

# Sample stream on the west edge, beside the ring
set_io_pin_constraint -pin_names [ports_like $block {smp_*}] -region left:* -group -order

# Replica load on the east edge beside the replica store, reports below it beside the peak search
set_io_pin_constraint -pin_names [ports_like $block {rep_*}] \
  -region [format "right:%.2f-%.2f" [expr {$height * 0.45}] [expr {$height - 2.0}]] -group -order
set_io_pin_constraint -pin_names [ports_like $block {rpt_*}] \
  -region [format "right:%.2f-%.2f" 2.0 [expr {$height * 0.42}]] -group -order

# APB, clocks, resets and scan on the north edge, each interface grouped
set_io_pin_constraint -pin_names [ports_like $block {core_clk core_rst_n}] \
  -region [format "top:%.2f-%.2f" [expr {$width * 0.30}] [expr {$width * 0.40}]] -group -order
set_io_pin_constraint -pin_names [ports_like $block {apb_*}] \
  -region [format "top:%.2f-%.2f" [expr {$width * 0.40}] [expr {$width * 0.75}]] -group -order
set_io_pin_constraint -pin_names [ports_like $block {scan_*}] \
  -region [format "top:%.2f-%.2f" [expr {$width * 0.05}] [expr {$width * 0.30}]] -group -order
