# stlb_top scan shift mode (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]

# Every port has the same budget in test modes, and the AXI registers run
# on clk because test_mode holds the divider's gate open.
set core_budget {4000 4000}
set walker_budget {4000 4000}
set axi_budget {4000 4000}
set control_budget {4000 4000}
set axi_port_clock clk

# Shift mode holds scan_en high so that every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test_mode high, which opens the clock gates.
set_case_analysis 1 [get_ports test_mode]

source constraints/stlb_top.sdc
