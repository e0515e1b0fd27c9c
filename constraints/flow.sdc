# Layout constraints

# Functional mode
source [file join [file dirname [file normalize [info script]]] func.sdc]

# Shift enable
# Free the shift enable, so that repair sees the chain paths that the clock gates' test enable would hide
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 355.556 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Scan inputs
# Pad their hold by 10 ps in layout only. Each runs 50 to 100 um from the north edge to the first flop of its chain,
# and those wires lost up to 7 ps of hold between global and detailed routing.
set_input_delay {*}$core_outside -min -10 $core_scan_in
