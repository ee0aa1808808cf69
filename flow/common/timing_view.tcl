# Liberty timing view of the level at one corner

source flow/common/setup.tcl
read_db $build/$::env(STAGE).odb

# The view is written without input drivers, which the model would otherwise
# count into every arc.
set ::timing_views 1
set spef $build/$::env(STAGE).spef
if {$::env(STAGE) in {2_floorplan 3_place}} {
  prepare_stage
  estimate_parasitics -placement
} else {
  source flow/common/stage_timing.tcl
  set ::clock_tree_built 1
  prepare_stage
  set_propagated_clock [all_clocks]
  set_clock_wire_rc
  if {[file exists $spef]} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
  # Port delays follow the mean register arrival, known only with parasitics
  read_constraints_again
}

set corner $::env(VIEW_CORNER)
file mkdir $build/views
write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
