# Global route report

source [file join [file dirname [file normalize [info script]]] stage_timing.tcl]

# Report timing on the global routes' parasitics
estimate_parasitics -global_routing
report_stage_timing 5_1_grt
