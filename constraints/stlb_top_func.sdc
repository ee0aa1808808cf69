# stlb_top functional mode (ps, fF)

create_clock -name clk -period 900 [get_ports clk]

# The divider's clock gate passes every second clk pulse, so axi_clk is high
# for the first half of one clk period in two. The clock is defined on the
# gate's output, whose only timing arc starts at its clock pin, so its latency
# follows the clk tree up to the gate and never runs through the toggle register.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clock_divider.*/GCLK]

# Budgets, input and output
set core_budget {360 400}
set walker_budget {450 450}
set axi_budget {900 900}
set control_budget {360 400}
set axi_port_clock axi_clk

# Functional mode runs with the scan controls low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode runs with the clock gates' test enable off.
set_case_analysis 0 [get_ports test_mode]

source constraints/stlb_top.sdc
