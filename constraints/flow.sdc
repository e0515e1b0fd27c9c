# Layout constraints

# Functional mode
source [file join [file dirname [file normalize [info script]]] func.sdc]

# Shift enable
# Free the shift enable, so that repair sees the chain paths that the clock gates' test enable would hide
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 355.556 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
