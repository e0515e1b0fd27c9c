# Final timing report

source [file join [file dirname [file normalize [info script]]] stage_timing.tcl]

# Annotate the extracted parasitics at each corner; the platform has one set of extraction rules
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_stage_timing 6_final
