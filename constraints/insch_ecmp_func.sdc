# times in ps, loads in fF

# core clock
create_clock -name core_clk -period 833 [get_ports clk]

# control clock
# ctl_clk is defined on the output pin of the gate cell inside clock_divider, because the gate passes
# only the core edges that ctl_clken selects and the layout is timed flat. the gate passes whole core
# pulses, so the high phase stays one core half period while the period doubles.
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *clock_divider*] -filter "direction == output"]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# test mode held off
# scan_en is held low by the chip's test controller in functional operation, so the scan inputs of the
# flops and the test enable of the clock gate are constant here and shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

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

# header, clock control and reset
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {hdr_valid hdr_data[*] hdr_tag[*] rst_n ctl_clken scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 300 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

# result and scan outputs
set core_outputs [get_ports {res_valid res_data[*] scan_out[*]}]
set_output_delay {*}$core_outside -max 420 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# axi4-lite on the control clock
set control_outside [at_mean_arrival ctl_clk]
set control_inputs [get_ports {axi_aresetn axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set control_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$control_outside -max 750 $control_inputs
set_input_delay {*}$control_outside -min 0 $control_inputs
set_output_delay {*}$control_outside -max 750 $control_outputs
set_output_delay {*}$control_outside -min 0 $control_outputs
