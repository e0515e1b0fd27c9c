# Functional mode of the 1.25 GHz speed grade: the base's constraints with the core period of 800 ps and the
# figures derived from it (40% of the period for the scan, reset and shift-enable inputs, two periods for the core reset)

# Clocks
create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name apb_pclk -period 5000 [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold scan mode off, so that the reset ports reach only the reset synchronizers
set_case_analysis 0 [get_ports scan_mode]
# Hold the shift enable off, so that every flop captures its functional input
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the macros by 10%, because their only timing view is typical
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_pclk]

# Sample stream
set_input_delay {*}$core_outside -max 320 [get_ports {smp_tdata[*] smp_tvalid smp_tuser}]
set_input_delay {*}$core_outside -min 0 [get_ports {smp_tdata[*] smp_tvalid smp_tuser}]
set_output_delay {*}$core_outside -max 320 [get_ports smp_tready]
set_output_delay {*}$core_outside -min 0 [get_ports smp_tready]

# Replica load
set_input_delay {*}$core_outside -max 445 [get_ports {rep_tdata[*] rep_tvalid rep_tlast rep_tdest[*] rep_tuser[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {rep_tdata[*] rep_tvalid rep_tlast rep_tdest[*] rep_tuser[*]}]
set_output_delay {*}$core_outside -max 445 [get_ports rep_tready]
set_output_delay {*}$core_outside -min 0 [get_ports rep_tready]

# Reports
set_input_delay {*}$core_outside -max 445 [get_ports rpt_tready]
set_input_delay {*}$core_outside -min 0 [get_ports rpt_tready]
set_output_delay {*}$core_outside -max 445 [get_ports {rpt_tdata[*] rpt_tvalid rpt_tlast rpt_tuser}]
set_output_delay {*}$core_outside -min 0 [get_ports {rpt_tdata[*] rpt_tvalid rpt_tlast rpt_tuser}]

# APB
set_input_delay {*}$apb_outside -max 2000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 2000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan chains, 0 to 14 on core_clk and 15 on apb_pclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 320 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 320 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# Resets
set_input_delay {*}$core_outside -max 320 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside -max 2000 [get_ports apb_presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_presetn]
# Bound each asynchronous reset; in this mode only the synchronizers' asynchronous pins depend on it, and the
# scan-mode bypass that synthesis folds into the reset logic needs the core's bound of two periods
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 1600
set_max_delay -ignore_clock_latency -from [get_ports apb_presetn] 5000
# Drop hold from the asynchronous resets, which the synchronizers release on the clock
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]

# Clock domain crossings
# Bound the APB request and its held address and data to one core_clk period; a two-flop synchronizer takes the request
set_max_delay -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk] 800
# Bound the acknowledge, its held read data and the core reset state to one core_clk period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk] 800
# Drop hold across the asynchronous clocks, where the synchronizers take the data
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# Drop hold on the way back alike
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
