# CLOCKS
create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift is off in functional mode, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional mode uses both reset synchronizers, not the raw reset pins.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# SAMPLE PORTS (clk)
set_input_delay {*}$clk_edge -max 2.9 [get_ports in*]
set_input_delay {*}$clk_edge -min 0.0 [get_ports in*]
set_output_delay {*}$clk_edge -max 2.9 [get_ports out*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports out*]

# OBSERVATION PORTS (clk)
set_input_delay {*}$clk_edge -max 3.6 [get_ports obs*]
set_input_delay {*}$clk_edge -min 0.0 [get_ports obs*]

# APB (pclk)
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_edge -max 9.0 $apb_inputs
set_input_delay {*}$pclk_edge -min 0.0 $apb_inputs
set_output_delay {*}$pclk_edge -max 9.0 $apb_outputs
set_output_delay {*}$pclk_edge -min 0.0 $apb_outputs

# SCAN PORTS
set scan_budget [expr {0.25 * 6.25}]
set_input_delay {*}$clk_edge -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$clk_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports scan_out*]

# CROSSINGS BETWEEN clk AND pclk
# The clocks are asynchronous and every crossing is a two-flop synchronizer or held data qualified by one. Bound the path to one clk period so the held data settles before the synchronized qualifier is seen.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Same bound from the APB side into the clk domain.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# RESETS
# rst_n feeds the clk reset synchronizer and presetn clears the APB side at once, both at any time. Bound them like a crossing.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous reset input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]
