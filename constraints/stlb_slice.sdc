# stlb_slice constraints shared by all modes; the mode file sets the clock and port delays

# Clock
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so their delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drivers and loads
# The timing views are written without the driver, because the abstract would
# otherwise count the driver's delay into every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the slice registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lookups from the request crossbar
set lookup_inputs [get_ports {lookup_valid[*] lookup_data[*]}]
set_input_delay {*}$outside -max $input_delay $lookup_inputs
set_input_delay {*}$outside -min 0 $lookup_inputs
set_output_delay {*}$outside -max $output_delay [get_ports {lookup_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {lookup_ready[*]}]

# Responses to the response queues
set response_outputs [get_ports {response_valid[*] response_data[*]}]
set_output_delay {*}$outside -max $output_delay $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# Walk requests to the sequencer
set walk_outputs [get_ports {walk_valid walk_data[*]}]
set_output_delay {*}$outside -max $output_delay $walk_outputs
set_output_delay {*}$outside -min 0 $walk_outputs
set_input_delay {*}$outside -max $input_delay [get_ports walk_ready]
set_input_delay {*}$outside -min 0 [get_ports walk_ready]

# Maintenance commands and reports
set maintenance_inputs [get_ports {maint_valid maint_data[*] report_ready inject_mask[*]}]
set_input_delay {*}$outside -max $input_delay $maintenance_inputs
set_input_delay {*}$outside -min 0 $maintenance_inputs
set report_outputs [get_ports {report_valid report_data[*]}]
set_output_delay {*}$outside -max $output_delay $report_outputs
set_output_delay {*}$outside -min 0 $report_outputs

# Events and status
set event_outputs [get_ports {event_corrected[*] event_uncorrectable[*] init_done}]
set_output_delay {*}$outside -max $output_delay $event_outputs
set_output_delay {*}$outside -min 0 $event_outputs

# Reset and test
set control_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $input_delay $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $output_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
