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

# Port delays count from the mean clock arrival at the slice registers. The
# mode file sets each group's setup budget, the top's share of the path. The
# hold budgets (-min) are the same in every mode. A negative output -min
# makes the slice's hold repair delay the output, because the top's capturing
# registers are clocked after the slice's and need the old value up to 38 ps
# longer at FF (scan_out and report_data in u_slice0 and u_slice2). The input
# hold budgets are the least top side at FF in the flat timing of
# top_route_24, less 15 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Both timers count the port delays from the register that at_mean_arrival
# names, but they take different arrivals of it for an output. Sign-off
# captures an output's setup at that register's late clock arrival and its
# hold at the early one; the flow's timer takes the early arrival for setup
# and the late one for hold, which read the response outputs 42 to 44 ps
# worse than sign-off at SS, and made hold repair add up to four buffers on
# each. The flow sets ::flow_output_shift to that register's late less early
# arrival at SS and at FF, and the output delays below are moved by it, so
# that the flow's output setup (SS) and hold (FF) are sign-off's. Sign-off
# leaves it unset, and reads these constraints unchanged.
set ::port_reference $outside
set ::output_shift [expr {[info exists ::flow_output_shift] ? $::flow_output_shift : {0.0 0.0}}]
proc output_max {budget} {
  expr {$budget - [lindex $::output_shift 0]}
}
proc output_min {budget} {
  expr {$budget + [lindex $::output_shift 1]}
}

# Lookups from the request crossbar
set lookup_inputs [get_ports {lookup_valid[*] lookup_data[*]}]
set_input_delay {*}$outside -max $lookup_budget $lookup_inputs
set_input_delay {*}$outside -min 0 $lookup_inputs
set_output_delay {*}$outside -max [output_max $lookup_ready_budget] [get_ports {lookup_ready[*]}]
set_output_delay {*}$outside -min [output_min -10] [get_ports {lookup_ready[*]}]

# Responses to the response queues
set response_outputs [get_ports {response_valid[*] response_data[*]}]
set_output_delay {*}$outside -max [output_max $response_budget] $response_outputs
set_output_delay {*}$outside -min [output_min -30] $response_outputs

# Walk requests to the sequencer
set walk_outputs [get_ports {walk_valid walk_data[*]}]
set_output_delay {*}$outside -max [output_max $walk_budget] $walk_outputs
set_output_delay {*}$outside -min [output_min -40] $walk_outputs
set_input_delay {*}$outside -max $walk_ready_budget [get_ports walk_ready]
set_input_delay {*}$outside -min 10 [get_ports walk_ready]

# Maintenance commands, report ready and injection masks
set maintenance_inputs [get_ports {maint_valid maint_data[*]}]
set_input_delay {*}$outside -max $maintenance_budget $maintenance_inputs
set_input_delay {*}$outside -max $report_ready_budget [get_ports report_ready]
set_input_delay {*}$outside -max $inject_mask_budget [get_ports {inject_mask[*]}]
set_input_delay {*}$outside -min -5 [get_ports {maint_valid maint_data[*] report_ready inject_mask[*]}]
set report_outputs [get_ports {report_valid report_data[*]}]
set_output_delay {*}$outside -max [output_max $report_budget] $report_outputs
set_output_delay {*}$outside -min [output_min -40] $report_outputs

# Events and status
set event_outputs [get_ports {event_corrected[*] event_uncorrectable[*] init_done}]
set_output_delay {*}$outside -max [output_max $event_budget] $event_outputs
set_output_delay {*}$outside -min [output_min -30] $event_outputs

# Reset
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 5 [get_ports rst_n]

# Test
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [output_max $scan_out_budget] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min [output_min -55] [get_ports {scan_out[*]}]
