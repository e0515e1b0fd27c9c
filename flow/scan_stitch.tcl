# Scan chain stitching after the first global placement

source [file join [file dirname [file normalize [info script]]] scan_chains.tcl]
set block [ord::get_db_block]

# Order a group of flops in columns, up one and down the next
proc snake {insts} {
  set items {}
  set x_low inf
  set x_high -inf
  set y_low inf
  set y_high -inf
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend items [list $inst $x $y]
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set width [expr {max(1.0, $x_high - $x_low)}]
  set height [expr {max(1.0, $y_high - $y_low)}]
  set columns [expr {max(1, int(sqrt([llength $items] * $width / $height) / 4))}]
  set ordered {}
  set column 0
  foreach part [equal_parts [lsort -integer -index 1 $items] $columns] {
    set part [lsort -integer -index 2 $part]
    if {$column % 2} {
      set part [lreverse $part]
    }
    lappend ordered {*}[lmap item $part {lindex $item 0}]
    incr column
  }
  return $ordered
}

# Group the core flops by the clock gate above them, and order the groups from west to east
set domains [scan_flops_by_clock $block]
set first_stage [synchronizer_first_stages $domains]
set groups [dict create]
foreach inst [dict get $domains core_clk] {
  dict lappend groups [clock_gate [$inst findITerm CLK]] $inst
}
set centres {}
dict for {gate insts} $groups {
  set sum 0
  foreach inst $insts {
    incr sum [lindex [$inst getLocation] 0]
  }
  lappend centres [list $gate [expr {double($sum) / [llength $insts]}]]
}

# Snake each group by place, then cut the sequence into equal core chains; the apb_pclk flops take the last chain
# Every chain then runs through as few clock gates as its share of the sequence allows, and the tree builder sees
# each gate's flops pulled together.
set sequence {}
foreach centre [lsort -real -index 1 $centres] {
  lappend sequence {*}[snake [dict get $groups [lindex $centre 0]]]
}
set chains [equal_parts $sequence [expr {$::env(SCAN_CHAINS) - 1}]]
lappend chains [snake [dict get $domains apb_pclk]]
set chains [chain_ends_clear $chains $first_stage]
stitch_chains $block $chains [dict create] $::env(REPORTS_DIR)/scan_chains_placed.rpt
