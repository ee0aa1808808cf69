# stlb_slice scan capture mode (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]

# Every port group has the same setup budget in test modes
foreach group {lookup lookup_ready response walk walk_ready maintenance report_ready inject_mask report event reset test scan_out} {
  set ${group}_budget 4000
}

# Capture mode: scan flops take their functional data, and the clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Capture mode: test_mode stays high, as at the top in this mode.
set_case_analysis 1 [get_ports test_mode]

source constraints/stlb_slice.sdc
