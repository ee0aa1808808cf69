# stlb_slice scan capture mode (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]

set input_delay 4000
set output_delay 4000

# Capture mode: scan flops take their functional data, and the clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Capture mode: test_mode stays high, as at the top in this mode.
set_case_analysis 1 [get_ports test_mode]

source constraints/stlb_slice.sdc
