# Timing of a stage in one sign-off mode, setup at the slow corner and hold at both

source flow/common/setup.tcl
source flow/common/stage_timing.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
source flow/common/mode_load.tcl
load_mode $stage $mode 1

set summary [open $reports/${stage}_${mode}_timing.rpt w]
puts $summary "mode $mode"
puts $summary [format "setup_worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
foreach corner {slow fast} {
  puts $summary [format "hold_%s_worst_slack_ps %.1f" $corner [worst_slack -min -scene $corner]]
}
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
close $summary
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $reports/${stage}_${mode}_timing.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $reports/${stage}_${mode}_timing.rpt
