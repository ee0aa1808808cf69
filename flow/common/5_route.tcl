# Routing: global route, repair on its wires, detailed route and checks

source flow/common/setup.tcl
source flow/common/stage_timing.tcl
set_thread_count $::env(THREADS)
load_clocked_stage 4_cts

# Global route
# The stage stops on overflow, because a detailed route started from an
# overflowed global route does not close.
file delete $reports/5_route_congestion.rpt
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints_again

# Scan controls are static in function mode and shift runs at 10 ns, so their
# setup at the functional clock is left out of the flow's view. Hold stays.
proc drop_scan_setup {} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
drop_scan_setup
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/5_route_setup_global.rpt
set global_setup [worst_slack -max]
set global_hold [worst_slack -min]

# Repair on global-route wires
# No repair of limits here: at the top it buffered 12,000 to 17,000 nets into
# and over the slices for crosstalk, which no limit asks for, lost up to
# 730 ps and crowded the band until routing stalled or overflowed. Limits are
# repaired after the tree, and the summary counts what is left of them.
global_route -start_incremental
repair_timing -setup -setup_margin 5
# The top's hold is repaired in the routed ECO instead. On global routes the
# reverse-index memories' clock wires read 54 ps later than extracted, and
# the hold buffers added for that cost up to 64 ps of setup into the
# memories, where extracted hold then had 160 ps to spare.
if {$::env(LEVEL) ne "top"} {
  repair_timing -hold -hold_margin 10
}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
set repaired_setup [worst_slack -max]
set repaired_hold [worst_slack -min]

# Detailed route
# The top's route stayed above 100 violations for many passes until the nets
# at its clock gates took the default rule (4_cts_balance.tcl); it now reaches
# zero on its fourth pass (top_route_26). Its passes stay bounded so that a
# stalled route ends inside the CI time, and what is left is judged by the
# layout check.
set route_passes [expr {$::env(LEVEL) eq "top" ? 16 : 64}]
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter $route_passes -verbose 1
check_antennas -report_file $reports/5_route_antenna.rpt

save_stage 5_route

# Routing figures
# A signal net with two or more pins and no wire counts as unrouted.
set unrouted 0
set unrouted_names {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    lappend unrouted_names [$net getName]
  }
}
set routing_lines [list "unrouted_nets $unrouted"]
foreach name [lrange $unrouted_names 0 19] {
  lappend routing_lines "unrouted_net $name"
}
set violations 0
if {[file exists $reports/5_route_drc.rpt]} {
  set drc [open $reports/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
lappend routing_lines "router_violations $violations"
set antenna [open $reports/5_route_antenna.rpt]
set antenna_text [read $antenna]
close $antenna
set antenna_nets 0
regexp {Net violations:\s*([0-9]+)} $antenna_text -> antenna_nets
lappend routing_lines "antenna_nets $antenna_nets"
lappend routing_lines [format "global_route_setup_worst_slack_ps %.1f" $global_setup]
lappend routing_lines [format "global_route_hold_worst_slack_ps %.1f" $global_hold]
lappend routing_lines [format "repaired_setup_worst_slack_ps %.1f" $repaired_setup]
lappend routing_lines [format "repaired_hold_worst_slack_ps %.1f" $repaired_hold]

# Timing on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}[extraction_options $reports/5_route_drc.rpt]
write_spef $build/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
read_constraints_again
drop_scan_setup
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded > $reports/5_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/5_route_hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/5_route_electrical.rpt
set electrical [open $reports/5_route_electrical.rpt]
lappend routing_lines "limit_violations [regexp -all -line {VIOLATED} [read $electrical]]"
close $electrical
report_clock_skew > $reports/5_route_skew.rpt
write_stage_summary 5_route $routing_lines
