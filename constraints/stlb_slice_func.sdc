# stlb_slice functional mode (ps, fF)

create_clock -name clk -period 900 [get_ports clk]

# Port delays are first values: each port path leaves half the cycle to the
# slice until the top floorplan gives the real split.
set input_delay 450
set output_delay 450

# Functional mode: scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode is low, as at the top in this mode.
set_case_analysis 0 [get_ports test_mode]

source constraints/stlb_slice.sdc
