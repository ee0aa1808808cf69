# Placement: scan stitching, timing-driven global placement and repair

source flow/common/setup.tcl
load_stage 2_floorplan

# A quick first placement gives the flops' places for the scan order
global_placement -density 0.70
source flow/common/3_place_scan.tcl

# Timed placement of the stitched netlist
global_placement -incremental -timing_driven -routability_driven -density 0.70

# Port buffers, repair and legalization
# Every switching port gets a buffer of its own, which sign-off asks for.
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
improve_placement
check_placement
global_connect

save_stage 3_place

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/3_place_hold.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/3_place_endpoints.rpt

source flow/common/3_place_cells.tcl

set summary [open $reports/3_place_summary.rpt w]
puts $summary "cells $cells"
dict for {flavour count} $flavours {
  puts $summary [format "cells_%sVT %d %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts $summary "setup_worst_slack_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_worst_slack_ps [format %.1f [worst_slack -min]]"

# Congestion and timing on global routes, after the database is saved
# The router writes the congestion report only where it finds congestion.
file delete $reports/3_place_congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt
estimate_parasitics -global_routing
puts $summary "routed_setup_worst_slack_ps [format %.1f [worst_slack -max]]"
set congested 0
if {[file exists $reports/3_place_congestion.rpt]} {
  set congestion [open $reports/3_place_congestion.rpt]
  set congested [regexp -all -line {^violation type} [read $congestion]]
  close $congestion
}
puts $summary "congested_gcells $congested"
close $summary
report_design_area >> $reports/3_place_summary.rpt
