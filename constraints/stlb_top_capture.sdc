# stlb_top scan capture mode (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]

# Every port has the same budget in test modes, and the AXI registers run
# on clk because test_mode holds the divider's gate open.
set core_budget {4000 4000}
set walker_budget {4000 4000}
set axi_budget {4000 4000}
set control_budget {4000 4000}
set axi_port_clock clk

# Capture mode takes functional data into the scan flops.
set_case_analysis 0 [get_ports scan_en]
# Capture mode keeps test_mode high as in shift.
set_case_analysis 1 [get_ports test_mode]

source constraints/stlb_top.sdc
