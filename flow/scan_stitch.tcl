# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the cell that drives a net, through buffers and inverters when asked
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc through_buffers {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# Trace a clock pin back to its port, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Collect the scan flops with their clock ports
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    utl::error FLW 920 "Scan flop [$inst getName] has no clock from a port."
  }
  dict set domain $inst $port
  lappend flops $inst
}

# Mark synchronizer first stages: a flop whose data comes straight from a flop on another clock
set first_stage [dict create]
foreach inst $flops {
  set source [through_buffers [[$inst findITerm D] getNet]]
  if {$source eq "NULL"} {
    continue
  }
  set other [$source getInst]
  if {[dict exists $domain $other] && [dict get $domain $other] ne [dict get $domain $inst]} {
    dict set first_stage $inst 1
  }
}

# Split the core_clk flops into equal chains by location, the apb_pclk flops into the last chain
set core_flops {}
set apb_flops {}
dict for {inst port} $domain {
  set box [$inst getBBox]
  set item [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch -- $port {
    core_clk { lappend core_flops $item }
    apb_pclk { lappend apb_flops $item }
    default { utl::error FLW 921 "Scan flop [$inst getName] is clocked from port $port." }
  }
}
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set column [lsort -integer -index 2 [lrange $core_flops $first $last]]
  if {$chain % 2} {
    set column [lreverse $column]
  }
  lappend chains [lmap item $column {lindex $item 0}]
}
lappend chains [lmap item [lsort -integer -index 1 $apb_flops] {lindex $item 0}]

# Keep synchronizer first stages off the end of a chain
set ordered {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0 && [dict exists $first_stage [lindex $chain $index]]} {incr index -1} {}
  if {$index < 0} {
    utl::error FLW 922 "A chain holds only synchronizer first stages."
  }
  if {$index != $last} {
    set keep [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $keep
  }
  lappend ordered $chain
}

# Connect a port to a net, taking the port off its tie cell or putting its buffer on the net
proc drive_output {block port net} {
  set old [$port getNet]
  set driver [net_driver $old]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $old
    $port disconnect
    $port connect $net
  }
  # Remove the tie cell once nothing reads it
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
}

# Stitch each chain from scan_in through SI and QN to scan_out; SDFH inverts at every stage
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach chain $ordered {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 923 "Chain $index has no scan_in or scan_out port."
  }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $net
    }
  }
  drive_output $block $out_port $net
  set length [llength $chain]
  set clock [dict get $domain [lindex $chain 0]]
  puts $report "chain $index clock $clock length $length inverting [expr {$length % 2}]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 924 "Scan chain $index on $clock: $length flops, output [expr {$length % 2 ? "inverted" : "true"}]."
  incr index
}
close $report
