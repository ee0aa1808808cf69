# Liberty timing view of the placed level at one corner

source flow/common/setup.tcl
read_db $build/$::env(STAGE).odb

# The view is written without input drivers, which the model would otherwise
# count into every arc.
set ::timing_views 1
prepare_stage
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
file mkdir $build/views
write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
