# Timing set-up and summaries of the stages after the clock tree

# Clock wires run on M5 and M6, whose resistance is about a third of the
# platform's estimate for all layers.
proc set_clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}

proc load_clocked_stage {stage} {
  global build
  read_db $build/$stage.odb
  set ::clock_tree_built 1
  prepare_stage
  set_propagated_clock [all_clocks]
  set_clock_wire_rc
}

# Port delays count from the mean register arrival, which the SDC finds only
# once parasitics are known, so it is read again after each estimate.
proc read_constraints_again {} {
  set ::clock_tree_built 1
  unset -nocomplain ::flow_output_shift
  read_sdc $::env(SDC_FILE)
  free_scan_controls
  set_propagated_clock [all_clocks]
  if {[set_output_shift]} {
    read_sdc $::env(SDC_FILE)
    free_scan_controls
    set_propagated_clock [all_clocks]
  }
}

# Sign-off captures an output's setup at the port reference register's late
# clock arrival and its hold at the early one, where this timer does the
# opposite. A level's SDC that offers it (by setting ::port_reference) then
# takes the register's late less early arrival at SS and at FF as
# ::flow_output_shift, once the tree and its wires are known. Returns 1 when
# the constraints must be read again.
proc set_output_shift {} {
  unset -nocomplain ::flow_output_shift
  if {![info exists ::port_reference]} {
    return 0
  }
  set at [lsearch -exact $::port_reference -reference_pin]
  if {$at < 0} {
    return 0
  }
  # A view session, with one corner, keeps the constraints as read
  set scenes [lmap scene [sta::scenes] {$scene name}]
  if {"slow" ni $scenes || "fast" ni $scenes} {
    return 0
  }
  set pin [lindex $::port_reference [expr {$at + 1}]]
  set spreads {}
  foreach corner {slow fast} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "output shift: no rising clock arrival at [get_full_name $pin] at $corner"
    }
    lappend spreads [expr {$late - $early}]
  }
  set ::flow_output_shift $spreads
  puts [format "timing: outputs counted as sign-off counts them from %s, late less early %.1f ps at SS, %.1f ps at FF" \
    [get_full_name $pin] {*}$spreads]
  return 1
}

# Clock arrival (mean of early and late, ps) of each pin at one corner
proc clock_arrivals {pins corner} {
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

proc spread {values} {
  set values [lsort -real $values]
  list [lindex $values 0] [lindex $values end]
}

# Register, SRAM and block clock pins of the level
# SRAMs and hardened blocks have no register group in their Liberty, so they
# are found in the database.
proc clock_sinks {} {
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend registers $pin
    }
  }
  set srams {}
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL"} continue
    set pin [sta::db_to_sta_pin $iterm]
    if {[string match fakeram* [$master getName]]} {
      lappend srams $pin
    } else {
      lappend blocks $pin
    }
  }
  list $registers $srams $blocks
}

# Stage summary: cells, slack in the flow's own view and in function mode,
# and clock arrivals at registers and SRAMs at each corner
proc write_stage_summary {stage {extra {}}} {
  global reports
  source flow/common/3_place_cells.tcl
  # Fillers are no cells of the design
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^FILLER[a-z0-9]*_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
      incr cells -1
      dict incr flavours $flavour -1
    }
  }
  set summary [open $reports/${stage}_summary.rpt w]
  puts $summary "cells $cells"
  dict for {flavour count} $flavours {
    puts $summary [format "cells_%sVT %d %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
  }

  puts $summary [format "setup_worst_slack_ps %.1f" [worst_slack -max]]
  puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
  puts $summary [format "hold_worst_slack_ps %.1f" [worst_slack -min]]
  puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]

  # Function mode holds the scan controls low, as its sign-off SDC does.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts $summary [format "func_setup_worst_slack_ps %.1f" [worst_slack -max]]
  puts $summary [format "func_setup_tns_ps %.1f" [total_negative_slack -max]]
  puts $summary [format "func_hold_worst_slack_ps %.1f" [worst_slack -min]]
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/${stage}_func_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/${stage}_func_hold.rpt
  unset_case_analysis [get_ports {scan_en test_mode}]

  lassign [clock_sinks] registers srams blocks
  foreach corner {slow fast} {
    if {$corner ni [lmap scene [sta::scenes] {$scene name}]} continue
    set flops [clock_arrivals $registers $corner]
    set macros [clock_arrivals $srams $corner]
    lassign [spread [dict values $flops]] first last
    puts $summary [format "clock_%s_register_latency_ps %.1f %.1f" $corner $first $last]
    puts $summary [format "clock_%s_register_skew_ps %.1f" $corner [expr {$last - $first}]]
    if {[dict size $macros]} {
      lassign [spread [dict values $macros]] macro_first macro_last
      puts $summary [format "clock_%s_sram_latency_ps %.1f %.1f" $corner $macro_first $macro_last]
      lassign [spread [concat [dict values $flops] [dict values $macros]]] first last
      puts $summary [format "clock_%s_sink_skew_ps %.1f" $corner [expr {$last - $first}]]
    }
    foreach pin $blocks {
      set arrival [clock_arrivals [list $pin] $corner]
      if {[dict size $arrival]} {
        puts $summary [format "clock_%s_block_pin_ps %s %.1f" $corner [get_full_name $pin] [lindex [dict values $arrival] 0]]
      }
    }
  }
  # Supply pins on no net
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  puts $summary "unconnected_supply_pins $unconnected"
  foreach line $extra {
    puts $summary $line
  }
  # The clock gates' test enables see test_mode alone, whose paths the flow
  # leaves false, so they are checked with test_mode held low as in func.
  set_case_analysis 0 [get_ports test_mode]
  check_setup -verbose > $reports/${stage}_check_setup.rpt
  unset_case_analysis [get_ports test_mode]
  # An empty report would read the same as a check that never ran
  set check [open $reports/${stage}_check_setup.rpt a]
  puts $check "check_setup done"
  close $check
  close $summary
  report_design_area >> $reports/${stage}_summary.rpt
}

# Router violations listed in a detailed-route report
proc router_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set drc [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
  return $count
}

# Extraction refuses a layout with shorts. A route that ends with violations
# is still extracted, so that the stage reports its timing, and the violations
# stay in the stage's summary for the layout check to judge.
proc extraction_options {report} {
  if {[router_violations $report] > 0} {
    return {-allow_connection_faults}
  }
  return {}
}
