# Hand-off constraints of one mode

set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)

# Read both corners and their parasitics
set corners {slow fast}
define_corners {*}$corners
foreach lib $::env(HANDOFF_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(HANDOFF_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_DIR)/${design}_$corner.spef
}

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc $::env(HANDOFF_WORK)/${mode}_flat.sdc

# Measure the mean clock arrivals
set arrival {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  foreach corner $corners {
    dict set arrival $corner $name [mean_clock_arrival $name $corner]
  }
  puts [format "handoff: %s mean arrival of %s: %.1f ps slow, %.1f ps fast" $mode $name \
    [dict get $arrival slow $name] [dict get $arrival fast $name]]
}

# Read the constraints as written
set flat [open $::env(HANDOFF_WORK)/${mode}_flat.sdc]
set lines [split [read $flat] "\n"]
close $flat

# Write one file for each corner
# Move each port budget from its reference register to the block's clock pin, because a timing model or a top's
# wrapper has no inner pin. The mean arrival differs by corner, and is added on an input and taken off an output.
set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) (.*)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$}
foreach corner $corners {
  set moved 0
  set written {}
  foreach line $lines {
    if {[regexp $pattern $line -> direction delay clock side middle rest]} {
      set shift [dict get $arrival $corner $clock]
      if {$direction eq "output"} {
        set shift [expr {-$shift}]
      }
      set line [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] %s %s%s" $direction [expr {$delay + $shift}] \
        $clock $side $middle $rest]
      incr moved
    }
    # Drop current_design, so that a top can read the file
    if {[string match "current_design *" $line]} {
      continue
    }
    # Name no library in the driving cell, so that the fast corner finds it
    if {[string match "set_driving_cell *" $line]} {
      regsub { -library \S+} $line {} line
    }
    lappend written $line
  }

  # Check for inner names and a free shift enable
  set text [join $written "\n"]
  foreach kind {get_pins get_cells get_nets} {
    if {[string first $kind $text] >= 0} {
      error "handoff: the $mode constraints still name [llength [regexp -all -inline $kind $text]] objects by $kind"
    }
  }
  if {![regexp {set_case_analysis ([01]) \[get_ports \{scan_en\}\]} $text -> scan_enable]} {
    error "handoff: the $mode constraints leave scan_en free"
  }

  set sdc [open $::env(HANDOFF_DIR)/${design}_${mode}_$corner.sdc w]
  puts $sdc "# $design, mode $mode, $corner corner, from [file tail $::env(HANDOFF_MODE_SDC)] on the routed layout"
  puts $sdc "# Port delays count from the clock at the block's pin: each budget is moved by the clock's mean arrival at"
  puts $sdc [format "# the registers at this corner, %s." [join [lmap {name time} [dict get $arrival $corner] \
    { format "%s %.1f ps" $name $time }] " and "]]
  puts $sdc $text
  close $sdc
  puts "handoff: wrote ${design}_${mode}_$corner.sdc, $moved port delays moved to the clock pins, scan_en held at\
    $scan_enable"
}
