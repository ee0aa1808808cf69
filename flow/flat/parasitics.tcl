# Parasitics of one level's stage for flat timing, extracted once it is routed

source flow/common/setup.tcl

set stage $::env(STAGE)
set spef $::env(FLAT_SPEF)
if {[file exists $build/$stage.odb]} {
  load_stage $stage
} else {
  read_def $build/$stage.def
  prepare_stage
}

# Wired nets decide between extraction and a placement estimate
set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
puts "$wired wired nets in $build/$stage"

file mkdir [file dirname $spef]
if {$wired} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
} else {
  # Nets of an ideal clock are left out of the estimate
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement -spef_file $spef
}
