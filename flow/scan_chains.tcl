# Scan chain procedures

# Find the output pin on a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find the cell that drives a net, through buffers and inverters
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

# Trace a clock pin back to the clock gate above it, or to root
proc clock_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return root
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return root
    }
  }
  return root
}

# List the scan flops by clock port: a dict of port to instances
# Spare flops are left out by name, since their clock is tied low and they join no chain until a metal fix.
proc scan_flops_by_clock {block} {
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {core_clk apb_pclk}} {
      utl::error FLW 920 "Scan flop [$inst getName] is clocked from '$port', not from core_clk or apb_pclk."
    }
    dict lappend domains $port $inst
  }
  return $domains
}

# Mark synchronizer first stages: a flop whose data cone, three logic cells deep, holds a flop on another clock
# The cone is searched through any logic, since a synchronous reset puts a gate in front of the first stage.
# Buffers, inverters and delay cells do not count toward the depth, because timing repair strings them into the
# path after the tree, and the chains are ordered again then.
proc synchronizer_first_stages {domains} {
  set domain [dict create]
  dict for {port insts} $domains {
    foreach inst $insts {
      dict set domain $inst $port
    }
  }
  set first_stage [dict create]
  dict for {inst port} $domain {
    set queue [list [list [[$inst findITerm D] getNet] 0]]
    set seen [dict create]
    while {[llength $queue] && ![dict exists $first_stage $inst]} {
      lassign [lindex $queue 0] net depth
      set queue [lrange $queue 1 end]
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $domain $source]} {
        if {[dict get $domain $source] ne $port} {
          dict set first_stage $inst 1
        }
        continue
      }
      set next_depth [expr {[regexp {^(BUF|INV|HB)} [[$source getMaster] getName]] ? $depth : $depth + 1}]
      if {$next_depth >= 3} {
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [list [$iterm getNet] $next_depth]
        }
      }
    }
  }
  return $first_stage
}

# Cut an ordered list into parts of equal length
proc equal_parts {items count} {
  set parts {}
  set length [llength $items]
  for {set part 0} {$part < $count} {incr part} {
    lappend parts [lrange $items [expr {$part * $length / $count}] [expr {($part + 1) * $length / $count - 1}]]
  }
  return $parts
}

# Keep synchronizer first stages off the end of each chain, moving the last other flop there
proc chain_ends_clear {chains first_stage} {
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
  return $ordered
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

  # Remove a tie cell once nothing reads it
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
      }
    }
  }
}

# The net that a chain's first SI pin takes: the scan_in port's net, or its input buffer's output
proc scan_in_net {block index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    utl::error FLW 923 "Chain $index has no scan_in port."
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isOutputSignal] && [regexp {^BUF} $master] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# Stitch each chain from scan_in through SI and QN to scan_out, and write the chain report
# SDFH has only QN, so the data inverts at every flop. A link may hold a lockup latch, named in the lockups dict by
# the flop that it feeds; the latch does not invert.
proc stitch_chains {block chains lockups report_path} {
  set report [open $report_path w]
  set index 0
  foreach chain $chains {
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$out_port eq "NULL"} {
      utl::error FLW 923 "Chain $index has no scan_out port."
    }
    set net [scan_in_net $block $index]
    foreach inst $chain {
      if {[dict exists $lockups $inst]} {
        set latch [dict get $lockups $inst]
        [$latch findITerm D] connect $net
        set net [[$latch findITerm Q] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$latch getName]_q"]
          [$latch findITerm Q] connect $net
        }
      }
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $net
      }
    }
    drive_output $block $out_port $net
    set length [llength $chain]
    set clock [clock_port [[lindex $chain 0] findITerm CLK]]
    puts $report "chain $index clock $clock length $length inverting [expr {$length % 2}]"
    foreach inst $chain {
      if {[dict exists $lockups $inst]} {
        puts $report "  [[dict get $lockups $inst] getName]"
      }
      puts $report "  [$inst getName]"
    }
    utl::info FLW 924 "Scan chain $index on $clock: $length flops, output [expr {$length % 2 ? "inverted" : "true"}]."
    incr index
  }
  close $report
}
