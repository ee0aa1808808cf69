# Synthesis of one level at the slow corner (gatesyn)

set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set reports $build/reports

set_thread_count 4

# Slow-corner cells in three thresholds, macros last
set cell_libs {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
               SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz}
foreach vt {RVT LVT SLVT} {
  foreach pattern $cell_libs {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt]
  }
}
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the scan swap.
# Fractional drives are barred as in layout, for routability, and scan flops
# come only from the swap after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*}

# Registers as written, never stored inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates on register banks with an enable
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Sources
set blackbox_options {}
foreach module $::env(BLACKBOXES) {
  lappend blackbox_options -blackbox $module
}
read_rtl -top $design {*}$blackbox_options {*}$::env(RTL_FILES)

# Functional constraints; the scan controls are constant there
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The inner stages guide the equivalence check and leave the netlist as it is
file delete -force $build/1_synth_hints
synthesize -stages $build/1_synth_hints

# Results
write_netlist $build/1_synth.v
write_hints $build/1_synth_hints
report_results > $reports/1_synth_results.rpt
report_cell_usage > $reports/1_synth_cells.rpt
report_checks -path_count 20 > $reports/1_synth_checks.rpt
report_estimate > $reports/1_synth_estimate.rpt
