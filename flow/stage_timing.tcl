# Stage timing report

# Write setup at the slow corner and hold at both, as a summary and as the worst paths
proc report_stage_timing {stage} {
  set reports $::env(REPORTS_DIR)
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    > $reports/${stage}_slow_setup.rpt
  report_checks -path_delay min -scenes slow -group_path_count 5 -format full_clock_expanded \
    > $reports/${stage}_slow_hold.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    > $reports/${stage}_fast_hold.rpt
  report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/${stage}_electrical.rpt
  report_clock_skew -scenes slow > $reports/${stage}_skew.rpt
  report_clock_skew -hold -scenes fast >> $reports/${stage}_skew.rpt

  set lines [list [format "stage %s" $stage]]
  lappend lines [format "slow setup worst slack %.1f ps, total negative slack %.1f ps" \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow]]
  foreach scene {slow fast} {
    lappend lines [format "%s hold worst slack %.1f ps, total negative slack %.1f ps" $scene \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }

  # Add the slow corner's setup slack by path group
  sta::with_output_to_variable groups {report_checks -path_delay max -scenes slow -format slack_only}
  foreach line [split [string trim $groups] \n] {
    if {[regexp {^(\S.*\S)\s+(-?[0-9.]+)$} $line -> group slack] && $group ne "Group"} {
      lappend lines [format "slow setup worst slack of group %s %.1f ps" $group $slack]
    }
  }

  # Count the hold buffers, which repair names hold with a number
  set hold_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_buffers
    }
  }
  lappend lines "hold buffers $hold_buffers"

  set summary [open $reports/${stage}_timing.rpt w]
  foreach line $lines {
    puts $summary $line
    puts "Timing: $line"
  }
  close $summary
}
