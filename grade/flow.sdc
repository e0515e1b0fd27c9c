# Layout constraints of the 1.25 GHz speed grade

# Functional mode
source [file join [file dirname [file normalize [info script]]] func.sdc]

# Shift enable
# Free the shift enable, so that repair sees the chain paths that the clock gates' test enable would hide
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 320 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Scan inputs
# Pad their hold by 10 ps in layout only. Each runs 50 to 100 um from the north edge to the first flop of its chain,
# and those wires lost up to 7 ps of hold between global and detailed routing.
set_input_delay {*}$core_outside -min -10 $core_scan_in

# Shift enable into the APB domain
# The crossing's bound of one core period would time the free shift enable, launched on core_clk 40% of a period
# outside, into the APB domain's scan flops, a path that exists in neither mode of sign-off: in func the enable is
# held at 0, and in shift every clock has 10 ns, which the shift mode times. Layout keeps its hold repair.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks apb_pclk]
