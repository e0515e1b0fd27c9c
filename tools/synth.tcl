# Synthesis with gatesyn

# Read the run's settings from the make include
set top $::env(SYNTH_TOP)
set rtl_files $::env(SYNTH_RTL_FILES)
set sdc_file $::env(SYNTH_SDC)
set netlist $::env(SYNTH_OUTPUT)
set report_dir $::env(SYNTH_REPORTS)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, LVT first so that flops and clock buffers come from it, macros last for the units
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Bar the flop without a scan twin, the narrow cells the platform avoids, and scan flops until scan insertion
set_dont_use {*DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Keep instantiated clock gates and macros, and every register the text writes, duplicated broadcasts included
set_design_rules -same_polarity -keep_macros -keep_cells
set_register_policy keep
set_keep_registers
set_flatten_separator /

# Read the design and its layout constraints
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Build, keeping the inner stages and hints for the equivalence check; a build may name another effort
set synth_options {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  lappend synth_options -effort $::env(SYNTH_EFFORT)
}
synthesize -stages $report_dir/stages {*}$synth_options
write_hints $report_dir/hints

# Report
report_results > $report_dir/synth_results.rpt
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_design_area > $report_dir/synth_area.rpt
report_checks -path_count 20 > $report_dir/synth_paths.rpt
write_netlist -flat $netlist
