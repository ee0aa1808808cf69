# Abstract LEF of the placed level for the level above

source flow/common/setup.tcl
read_db $build/$::env(STAGE).odb

file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
