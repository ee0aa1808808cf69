# stlb_slice functional mode (ps, fF)

create_clock -name clk -period 900 [get_ports clk]

# Setup budgets by port group: the top's share of each port path (ps). The
# slice has the rest of 875 ps. The test ports are static here, apart from
# scan_in, whose top side is the long scan wiring between the slices.
# lookup_ready, walk_ready and scan_in take the worst top side of the flat
# timing of top_route_24 plus 25 ps; the other groups keep the budgets of
# slice_route_03, which that run's top stays within.
set lookup_budget 395
set lookup_ready_budget 550
set response_budget 655
set walk_budget 615
set walk_ready_budget 600
# The maintenance commands stay at 450 ps, because the command decode inside
# the slice takes 420 ps, and the top keeps the east slices' copies of their
# registers beside those slices. report_ready and the injection masks need
# only 336 and 352 ps inside the slice, so they have groups of their own.
set maintenance_budget 450
set report_ready_budget 520
set inject_mask_budget 500
set report_budget 615
set event_budget 550
set reset_budget 260
set test_budget 630
set scan_out_budget 605

# Functional mode: scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode is low, as at the top in this mode.
set_case_analysis 0 [get_ports test_mode]

source constraints/stlb_slice.sdc
