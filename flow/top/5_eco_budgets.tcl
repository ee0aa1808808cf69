# The slices' input budgets as targets of the top's routed repair
#
# Each slice is signed off with its inputs arriving at most its group's input
# budget after the mean clock arrival at its own registers (the slice's
# sign-off configuration, [[timing.port]]), and the flat timing check holds the
# top to that. The top's timer sees a slice through its view's real arcs,
# which at some pins leave more room than the budget, so its repair alone can
# let the top's share run over. Here every slice input whose budget is the
# tighter bound gets a max delay that puts its required time at the slice's
# mean register arrival plus the budget. The mean is the slice clock pin's
# arrival plus the middle of the internal insertion that the view gives at the
# pin's slew (SS, where setup budgets are signed off). Output budgets and the
# early bounds stay as the top's constraints have them.
#
# repair_budgets_apply returns the pins it constrained; repair_budgets_margin
# gives the worst margin against the budget (ps) of those pins, and
# repair_budgets_remove takes the constraints off again, so that the stage's
# reports time the slices as sign-off's top run does.

source flow/top/block_insertion.tcl

proc slice_input_budgets {names} {
  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  set budgets {}
  foreach line [split [exec $python flow/top/5_eco_budgets.py --slice-config signoff/stlb_slice.toml {*}$names] \n] {
    if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> name budget]} {
      error "budgets: unparsed line: $line"
    }
    dict set budgets $name $budget
  }
  foreach name $names {
    if {![dict exists $budgets $name]} {
      error "budgets: no budget for $name"
    }
  }
  return $budgets
}

# {pin required_ps} for every input of every slice instance
proc slice_budget_targets {} {
  set targets {}
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
      lappend blocks $inst
    }
  }
  if {![llength $blocks]} {
    error "budgets: no hardened block in the design"
  }
  foreach inst $blocks {
    set clock_pin [sta::db_to_sta_pin [$inst findITerm clk]]
    set arrival [dict get [clock_arrivals [list $clock_pin] slow] [get_full_name $clock_pin]]
    lassign [block_insertion [[$inst getMaster] getName] slow [get_property $clock_pin slew_max]] first last
    set mean [expr {$arrival + ($first + $last) / 2.0}]
    set pins {}
    foreach pin [get_pins [$inst getName]/*] {
      # The clock, and the static test controls, whose setup the flow leaves
      # out as it does from the ports
      if {[get_property $pin direction] ne "input" || [get_property $pin name] in {clk scan_en test_mode}} continue
      lappend pins $pin
    }
    set names [lsort -unique [lmap pin $pins { regsub {\[\d+\]$} [get_property $pin name] {} }]]
    set budgets [slice_input_budgets $names]
    foreach pin $pins {
      set base [regsub {\[\d+\]$} [get_property $pin name] {}]
      lappend targets $pin [expr {$mean + [dict get $budgets $base]}]
    }
    puts [format "budgets: %s registers at %.1f ps mean (clock pin %.1f, inside %.1f to %.1f)" \
      [$inst getName] $mean $arrival $first $last]
  }
  return $targets
}

proc required_max_ps {pin} {
  set required [get_property $pin required_max]
  if {![string is double -strict $required]} {
    return ""
  }
  return $required
}

# The required time that a max delay of 0 gives each pin is measured, since
# it counts the view's setup arc and the clock's latency as the timer does;
# the max delay is then the target less that. Only pins whose real required
# time is later than the budget's are constrained.
proc repair_budgets_apply {} {
  set targets [slice_budget_targets]
  set tighter {}
  foreach {pin target} $targets {
    set real [required_max_ps $pin]
    if {$real ne "" && $target < $real} {
      lappend tighter $pin $target
    }
  }
  set pins [dict keys $tighter]
  if {![llength $pins]} {
    set ::repair_budget_targets {}
    return {}
  }
  set_max_delay 0 -to $pins
  set offsets {}
  foreach pin $pins {
    set zero [required_max_ps $pin]
    if {$zero eq ""} {
      error "budgets: no required time at [get_full_name $pin] under a max delay"
    }
    dict set offsets $pin $zero
  }
  unset_path_exceptions -setup -to $pins
  foreach pin $pins {
    set_max_delay [expr {[dict get $tighter $pin] - [dict get $offsets $pin]}] -to $pin
  }
  set ::repair_budget_targets $tighter
  puts [format "budgets: %d of %d slice inputs held to their budget" [llength $pins] [expr {[llength $targets] / 2}]]
  return $pins
}

proc repair_budgets_margin {} {
  set worst ""
  dict for {pin target} $::repair_budget_targets {
    set arrival [get_property $pin arrival_max]
    if {![string is double -strict $arrival]} continue
    set margin [expr {$target - $arrival}]
    if {$worst eq "" || $margin < $worst} {
      set worst $margin
    }
  }
  return $worst
}

proc repair_budgets_remove {} {
  if {[info exists ::repair_budget_targets] && [dict size $::repair_budget_targets]} {
    unset_path_exceptions -setup -to [dict keys $::repair_budget_targets]
  }
  set ::repair_budget_targets {}
}
