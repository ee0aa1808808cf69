# Finish: fillers, final database, parasitics and reports

source flow/common/setup.tcl
source flow/common/stage_timing.tcl
load_clocked_stage 5_eco

# Fillers
# Fillers of every threshold flavour, and no decaps: decaps added after
# routing can break spacing to the wires above them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

save_stage 6_finish

# Routing figures on the final database
set violations [detailed_route -check_only -output_drc $reports/6_finish_drc.rpt -verbose 0]
set antenna_nets [check_antennas -report_file $reports/6_finish_antenna.rpt]
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set drc_count 0
if {[file exists $reports/6_finish_drc.rpt]} {
  set drc [open $reports/6_finish_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}

# Parasitics and timing
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}[extraction_options $reports/5_eco_drc.rpt]
write_spef $build/6_finish.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_finish.spef
}
read_constraints_again
# Setup of the static scan controls is left out, as from the clock tree on.
set_false_path -setup -from [get_ports {scan_en test_mode}]
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded > $reports/6_finish_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/6_finish_hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/6_finish_electrical.rpt
report_clock_skew > $reports/6_finish_skew.rpt
report_clock_latency >> $reports/6_finish_skew.rpt
write_stage_summary 6_finish [list "unrouted_nets $unrouted" "router_violations $drc_count" \
  "antenna_nets $antenna_nets"]
