# Scan chain order from the built clock tree

source [file join [file dirname [file normalize [info script]]] scan_chains.tcl]
set block [ord::get_db_block]

# Centre and count of the scan flops below each clock net, through buffers and clock gates
proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      lappend loads [list flop $inst]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      lappend loads [list net [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^BUF} $master] && $pin eq "A"} {
      lappend loads [list net [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

proc tree_centre {net} {
  if {[dict exists $::centres $net]} {
    return [dict get $::centres $net]
  }
  set count 0
  set x_sum 0.0
  set y_sum 0.0
  foreach load [tree_loads $net] {
    lassign $load kind object
    if {$kind eq "flop"} {
      lassign [$object getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      incr count
    } elseif {$object ne "NULL"} {
      lassign [tree_centre $object] below x y
      set x_sum [expr {$x_sum + $x * $below}]
      set y_sum [expr {$y_sum + $y * $below}]
      incr count $below
    }
  }
  set centre [list $count [expr {$count ? $x_sum / $count : 0}] [expr {$count ? $y_sum / $count : 0}]]
  dict set ::centres $net $centre
  return $centre
}

# Distance between two points, with a link across a macro priced as a detour round it
# A scan wire over a macro has only M5 to M7 there, where the register files' own nets already crowd M6.
proc link_distance {x1 y1 x2 y2} {
  set distance [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  if {$distance < $::macro_span} {
    return $distance
  }
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {max($x1, $x2) > $right && min($x1, $x2) < $left && max($y1, $y2) > $bottom && min($y1, $y2) < $top} {
      set distance [expr {$distance + 2 * ($top - $bottom)}]
    } elseif {max($y1, $y2) > $top && min($y1, $y2) < $bottom && max($x1, $x2) > $left && min($x1, $x2) < $right} {
      set distance [expr {$distance + 2 * ($right - $left)}]
    }
  }
  return $distance
}

# Walk the tree depth first, each net's nearest load first, and list its scan flops in that order
# Neighbours in this order share the deepest common branch of the tree, so that a link between them sees the least
# skew and the least on-chip variation on the clock paths that they do not share.
proc tree_order {net cursor_name} {
  upvar 1 $cursor_name cursor
  set pending {}
  foreach load [tree_loads $net] {
    lassign $load kind object
    if {$kind eq "flop"} {
      lassign [$object getLocation] x y
      lappend pending [list $kind $object $x $y]
    } elseif {$object ne "NULL"} {
      lassign [tree_centre $object] below x y
      if {$below > 0} {
        lappend pending [list $kind $object $x $y]
      }
    }
  }
  set order {}
  while {[llength $pending]} {
    lassign $cursor cursor_x cursor_y
    set best 0
    set best_distance inf
    set index 0
    foreach item $pending {
      set distance [link_distance $cursor_x $cursor_y [lindex $item 2] [lindex $item 3]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $pending $best] kind object x y
    set pending [lreplace $pending $best $best]
    if {$kind eq "flop"} {
      lappend order $object
      set cursor [list $x $y]
    } else {
      lappend order {*}[tree_order $object cursor]
    }
  }
  return $order
}

# Take the SI pins off their nets, and remove the buffers that only the old links used
set domains [scan_flops_by_clock $block]
set first_stage [synchronizer_first_stages $domains]
set scan_in_buffers {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set net [scan_in_net $block $index]
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    lappend scan_in_buffers [$driver getInst]
  }
}
set old_nets {}
dict for {port insts} $domains {
  foreach inst $insts {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend old_nets [$si getNet]
      $si disconnect
    }
  }
}
set removed 0
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {[llength $loads]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] && \
      [$driver getInst] ni $scan_in_buffers} {
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend old_nets $input
    }
  }
}
utl::info FLW 930 "Took the scan links off, with $removed buffers that served only them."

# Order each clock's flops along its tree and cut the core sequence into equal chains
set ::macro_boxes {}
set ::macro_span inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set ::macro_span [expr {min($::macro_span, min([$box getDX], [$box getDY]))}]
  }
}
set sequences [dict create]
foreach port {core_clk apb_pclk} {
  set ::centres [dict create]
  set root [[$block findBTerm $port] getNet]
  set cursor {0 0}
  set order [tree_order $root cursor]
  set expected [llength [dict get $domains $port]]
  if {[llength $order] != $expected} {
    utl::error FLW 931 "The $port tree reaches [llength $order] scan flops of $expected."
  }
  dict set sequences $port $order
}
set chains [equal_parts [dict get $sequences core_clk] [expr {$::env(SCAN_CHAINS) - 1}]]
lappend chains [dict get $sequences apb_pclk]

# Start each chain at its end nearer the scan_in pin, to keep the port's wire short
set turned {}
set index 0
foreach chain $chains {
  set pin_box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set distances {}
  foreach inst [list [lindex $chain 0] [lindex $chain end]] {
    lassign [$inst getLocation] x y
    lappend distances [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  }
  if {[lindex $distances 1] < [lindex $distances 0]} {
    set chain [lreverse $chain]
  }
  lappend turned $chain
  incr index
}
set chains [chain_ends_clear $turned $first_stage]

# Stitch without lockup latches, and time the links
stitch_chains $block $chains [dict create] $::env(REPORTS_DIR)/scan_chains.rpt
estimate_parasitics -placement

# Put a lockup latch on each link between leaf nets whose hold slack falls short of the repair margin and 5 ps more
# for routing. The latch is open while its launching flop's clock is low, so the capturing flop sees the data
# half a cycle later, and hold repair leaves the link alone. A synchronizer's first stage gets none, since it may
# feed no other timed input than its second stage.
set lockup_margin [expr {$::env(HOLD_SLACK_MARGIN) + 5.0}]
set lockups [dict create]
set slacks {}
foreach chain $chains {
  set launch ""
  foreach inst $chain {
    if {$launch ne ""} {
      set slack [get_property [sta::db_to_sta_pin [$inst findITerm SI]] slack_min]
      set launch_clock [[$launch findITerm CLK] getNet]
      if {$launch_clock ne [[$inst findITerm CLK] getNet]} {
        lappend slacks $slack
        if {$slack < $lockup_margin && ![dict exists $first_stage $launch]} {
          set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] \
            "scan_lockup_[dict size $lockups]"]
          lassign [$launch getLocation] x y
          $latch setLocation $x $y
          $latch setPlacementStatus PLACED
          [$latch findITerm CLK] connect $launch_clock
          dict set lockups $inst $latch
        }
      }
    }
    set launch $inst
  }
}
utl::info FLW 932 "Links between leaf nets: [llength $slacks], [dict size $lockups] below $lockup_margin ps of hold slack take a lockup latch."

# Stitch again with the latches
if {[dict size $lockups]} {
  foreach chain $chains {
    foreach inst $chain {
      [$inst findITerm SI] disconnect
    }
  }
  stitch_chains $block $chains $lockups $::env(REPORTS_DIR)/scan_chains.rpt
  detailed_placement
  estimate_parasitics -placement
}
