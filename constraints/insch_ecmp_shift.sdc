# times in ps, loads in fF

# scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# shift held on
# scan_en stays high for the whole shift, which also opens the clock gate in clock_divider, so every
# register shifts on scan_clk and no control clock exists in this mode.
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macro has a typical view only, so its delays carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 120 [current_design]
set_max_transition 60 -clock_path [all_clocks]

source /opt/signoff/sdc.tcl

# every port on the tester's clock
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
