# Timing ECO on the routed database: repair on extracted parasitics, then route the changes

source flow/common/setup.tcl
source flow/common/stage_timing.tcl
set_thread_count $::env(THREADS)
load_clocked_stage 5_route

foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
read_constraints_again
# Setup of the static scan controls is left out, as in the routing stage.
set_false_path -setup -from [get_ports {scan_en test_mode}]
# A level's own targets for the setup repair beyond its constraints (the
# top: its slices' input budgets), taken off again before the hold repair and
# the stage's reports
set budgets flow/$::env(LEVEL)/5_eco_budgets.tcl
if {[file exists $budgets]} {
  source $budgets
  repair_budgets_apply
}
set before_setup [worst_slack -max]
set before_hold [worst_slack -min]
set eco_lines [list [format "eco_before_setup_worst_slack_ps %.1f" $before_setup] \
  [format "eco_before_hold_worst_slack_ps %.1f" $before_hold]]
if {[file exists $budgets] && [set budget_margin [repair_budgets_margin]] ne ""} {
  lappend eco_lines [format "eco_before_budget_worst_margin_ps %.1f" $budget_margin]
}

# The routed database passes through unchanged when it meets timing with the
# repair margin and has a clean route, or when its route has so many
# violations left that its wires would make the repairs unsound. A few
# violations are routed again with the repairs.
set margin 5
set route_violations [router_violations $reports/5_route_drc.rpt]
set timing_met [expr {$before_setup >= $margin && $before_hold >= $margin}]
if {($timing_met && $route_violations == 0) || $route_violations > 50} {
  puts "eco: nothing changed (setup [format %.1f $before_setup] ps, hold [format %.1f $before_hold] ps, $route_violations router violations)"
  save_stage 5_eco
  file copy -force $build/5_route.spef $build/5_eco.spef
  file copy -force $reports/5_route_drc.rpt $reports/5_eco_drc.rpt
  lappend eco_lines "eco_changed_cells 0"
} else {
  # Repairs and their routes
  # Unchanged cells are locked, so that only new and resized cells move. A
  # locked cell is never resized, so the setup repair runs before the lock.
  set block [ord::get_db_block]
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set placed [$inst getName] [[$inst getMaster] getName]
    }
  }
  set cells_before [llength [$block getInsts]]
  global_route -start_incremental
  if {[file exists flow/$::env(LEVEL)/5_eco_skew.tcl]} {
    source flow/$::env(LEVEL)/5_eco_skew.tcl
  }
  repair_timing -setup -setup_margin $margin -skip_last_gasp
  # The level's own targets bind the setup repair only: hold repair weighs
  # each buffer against the setup slack that the constraints give.
  if {[file exists $budgets]} {
    repair_budgets_remove
  }
  set locked {}
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} continue
    if {[dict get $placed $name] ne [[$inst getMaster] getName]} {
      incr resized
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  lappend eco_lines "eco_resized_cells $resized"
  repair_timing -hold -hold_margin $margin
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_route -end_incremental
  global_connect
  # A stalled route ends inside the CI time, as in the routing stage
  set route_passes [expr {$::env(LEVEL) eq "top" ? 16 : 64}]
  detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter $route_passes -verbose 1
  lappend eco_lines "eco_changed_cells [expr {[llength [$block getInsts]] - $cells_before}]"

  save_stage 5_eco
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/5_eco.spef
  }
  read_constraints_again
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# The level's own targets as the layout now meets them
if {[file exists $budgets]} {
  repair_budgets_remove
  repair_budgets_apply
  set budget_margin [repair_budgets_margin]
  if {$budget_margin ne ""} {
    lappend eco_lines [format "eco_budget_worst_margin_ps %.1f" $budget_margin]
  }
  repair_budgets_remove
}

# Routing figures
set violations 0
if {[file exists $reports/5_eco_drc.rpt]} {
  set drc [open $reports/5_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
lappend eco_lines "router_violations $violations"
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded > $reports/5_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/5_eco_hold.rpt
write_stage_summary 5_eco $eco_lines
