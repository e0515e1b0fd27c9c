# Clock tree report

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc finish {verdict} {
  puts "clock_report: $verdict"
  if {$verdict eq "PASS"} {
    exit 0
  }
  exit 1
}

proc fail {message} {
  puts "clock_report: $message"
  finish FAIL
}

set platform [setting CLOCK_PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set def_file [setting CLOCK_DEF ""]
set spef_file [setting CLOCK_SPEF ""]
set sdc_files [setting CLOCK_SDC constraints/func.sdc]
set corner [setting CLOCK_CORNER SS]
set skew_pct [setting CLOCK_SKEW_PCT 5]
set skew_floor_ps [setting CLOCK_SKEW_PS 30]
set macro_skew_ps [setting CLOCK_MACRO_SKEW_PS ""]
set insertion_ps [setting CLOCK_MAX_INSERTION_PS ""]
set max_fanout [setting CLOCK_MAX_FANOUT 100]

# Check the inputs
if {$def_file eq "" || ![file exists $def_file]} {
  fail "no DEF to read (CLOCK_DEF '$def_file')"
}
foreach sdc $sdc_files {
  if {![file exists $sdc]} {
    fail "no SDC $sdc"
  }
}
if {$spef_file ne "" && ![file exists $spef_file]} {
  fail "no SPEF $spef_file"
}

# Read the technology, the cells and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}

# Read the macros' Liberty last, because the first file read sets the units (ps and fF)
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
puts "clock_report: reading $def_file"
read_def $def_file

# Constrain and annotate
# Leave the port budgets at the ideal clock, since only the clock definitions matter here
foreach sdc $sdc_files {
  read_sdc $sdc
}
if {[llength [all_clocks]] == 0} {
  fail "the SDC defines no clock"
}
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  read_spef $spef_file
  puts "clock_report: parasitics from $spef_file"
} else {
  set ::env(PLATFORM_DIR) $platform
  source [file join [file dirname [file normalize [info script]]] .. flow parasitics.tcl]
  estimate_parasitics -placement
  puts "clock_report: parasitics estimated from placement"
}

# Collect each clock's sinks and the buffers and inverters between its source and them
proc clock_network {clock} {
  set registers {}
  set macros {}
  set buffers 0
  set widest 0
  set visited [dict create]
  set nets {}
  foreach source [get_property $clock sources] {
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      continue
    }
    lappend nets [get_nets [[$port getNet] getName]]
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "" || $net eq "NULL" || [dict exists $visited [get_full_name $net]]} {
      continue
    }
    dict set visited [get_full_name $net] 1
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] > $widest} {
      set widest [llength $loads]
    }
    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend macros $pin
      } elseif {[get_property $pin is_register_clock]} {
        lappend registers $pin
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        incr buffers
        lappend nets [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } elseif {[regexp {^ICG} $master] && [get_property $pin lib_pin_name] eq "CLK"} {
        lappend nets [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      }
    }
  }
  return [list $registers $macros $buffers $widest]
}

# Summarize the late rising arrivals over a set of clock pins, in ps
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string is double -strict $arrival] == 0 || abs($arrival) > 1e20} {
      continue
    }
    lappend values [expr {$arrival * 1.0}]
  }
  return $values
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set deviation [expr {max($high - $mean, $mean - $low)}]
  return [list $low $mean $high $deviation]
}

# Time the design once, so that every pin has its arrival before it is read
report_worst_slack -max -digits 1

# Judge each clock
set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  lassign [clock_network $clock] registers macros buffers widest
  puts [format "clock_report: %s period %.1f, %d register clock pins, %d macro clock pins, %d buffers and inverters, widest net %d loads" \
    $name $period [llength $registers] [llength $macros] $buffers $widest]
  if {[llength $registers] == 0} {
    puts "clock_report: $name reaches no register"
    incr failures
    continue
  }
  if {$buffers == 0 || $widest > $max_fanout} {
    puts "clock_report: $name has no clock tree"
    incr failures
    continue
  }

  # Registers against the mean arrival
  set values [arrivals $registers]
  if {[llength $values] != [llength $registers]} {
    puts "clock_report: $name has [expr {[llength $registers] - [llength $values]}] register clock pins without an arrival"
    incr failures
    continue
  }
  lassign [spread $values] low mean high deviation
  set bound [expr {max($skew_pct * $period / 100.0, $skew_floor_ps)}]
  set verdict [expr {$deviation <= $bound ? "within" : "over"}]
  puts [format "clock_report: %s registers: insertion %.1f to %.1f, mean %.1f, skew %.1f, %.1f from the mean, %s the bound of %.1f" \
    $name $low $high $mean [expr {$high - $low}] $deviation $verdict $bound]
  if {$verdict eq "over"} {
    incr failures
  }
  if {$insertion_ps ne "" && $high > $insertion_ps} {
    puts [format "clock_report: %s insertion %.1f over the bound of %.1f" $name $high $insertion_ps]
    incr failures
  }

  # Macros apart, since their clock pins are tapped early on purpose
  if {[llength $macros] > 0} {
    set values [arrivals $macros]
    if {[llength $values] != [llength $macros]} {
      puts "clock_report: $name has macro clock pins without an arrival"
      incr failures
      continue
    }
    lassign [spread $values] macro_low macro_mean macro_high macro_deviation
    puts [format "clock_report: %s macros: insertion %.1f to %.1f, spread %.1f, %.1f from the register mean" \
      $name $macro_low $macro_high [expr {$macro_high - $macro_low}] [expr {$macro_mean - $mean}]]
    if {$macro_skew_ps ne "" && $macro_high - $macro_low > $macro_skew_ps} {
      puts [format "clock_report: %s macro spread over the bound of %.1f" $name $macro_skew_ps]
      incr failures
    }
  }
}

if {$failures > 0} {
  finish FAIL
}
finish PASS
