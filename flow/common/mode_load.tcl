# Routed level with one mode's SDC, read as sign-off reads it

# The mode's port delays count from the mean register arrival, so its SDC is
# read again once the parasitics are in; the scan controls stay as it sets them.
# For the flow's own timing (timing 1) the outputs are counted as sign-off
# counts them (set_output_shift); the hand-off constraints are written
# without it.
proc load_mode {stage mode {timing 0}} {
  global build design platform
  read_db $build/$stage.odb
  set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M2-$::env(TOP_ROUTING_LAYER)
  source $platform/setRC.tcl
  set_clock_wire_rc
  set ::clock_tree_built 1
  set sdc constraints/${design}_$mode.sdc
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set spef $build/$stage.spef
  if {[file exists $spef]} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  } else {
    estimate_parasitics -placement
  }
  unset -nocomplain ::flow_output_shift
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {$timing && [set_output_shift]} {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
  }
}
