# Global route report of the 1.25 GHz speed grade: the base's timing report, and the threshold-voltage shares that
# the repair after global routing left

source [file join $::env(PROJECT_DIR) flow grt_report.tcl]
source [file join $::env(GRADE_DIR) vt_report.tcl]
report_vt_share 5_1_grt
