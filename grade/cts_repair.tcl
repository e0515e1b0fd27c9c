# Clock tree hook of the 1.25 GHz speed grade: the base's delay cells, macro taps and timing repair, then the
# threshold-voltage shares that repair left

source [file join $::env(PROJECT_DIR) flow cts_repair.tcl]
source [file join $::env(GRADE_DIR) vt_report.tcl]
report_vt_share 4_cts
