# CLOCKS
create_clock -name clk -period 7.2727 [get_ports clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

# PORTS
# Inside the tap every input comes from a register, but read_data comes straight from the learner copy, whose clock to output is 5.6 ns with derate.
set_input_delay 0.6 -clock clk [all_inputs -no_clocks]
set_input_delay 5.6 -clock clk [get_ports read_data*]
set_output_delay 1.0 -clock clk [all_outputs]
