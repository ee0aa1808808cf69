# Flat timing of both levels in one mode at one corner

source flow/flat/flat_load.tcl

set mode $::env(FLAT_MODE)
set corner $::env(VIEW_CORNER)
set out $::env(FLAT_DIR)/timing_${mode}_$corner
set report [open $out.rpt w]

puts $report "Flat timing, mode $mode, corner $corner, clocks $::env(FLAT_CLOCKS)"
puts $report "top    $::env(FLAT_TOP_NETLIST) with $::env(FLAT_TOP_SPEF)"
puts $report "slice  $::env(FLAT_SLICE_NETLIST) with $::env(FLAT_SLICE_SPEF), instances $slices"
puts $report ""
close $report
report_parasitic_annotation >> $out.rpt

# Slack summary and the five worst paths of one check
proc report_check {side name} {
  global out
  set failing [find_timing_paths -path_delay $side -slack_max 0 -sort_by_slack \
                 -group_path_count 1000000 -endpoint_path_count 1]
  set violations 0
  foreach path $failing {
    if {[get_property $path slack] < 0} {
      incr violations
    }
  }
  set worst [lsort -real -index 0 [lmap path [find_timing_paths -path_delay $side -sort_by_slack \
              -group_path_count 5 -endpoint_path_count 1] {
    list [get_property $path slack] [get_property $path endpoint]
  }]]
  if {![llength $worst]} {
    error "$name: no constrained path"
  }

  set report [open $out.rpt a]
  puts $report ""
  puts $report [format "CHECK %s worst_slack_ps %.2f tns_ps %.2f violations %d" $name \
                  [worst_slack -$side] [total_negative_slack -$side] $violations]
  close $report
  foreach item [lrange $worst 0 4] {
    report_checks -path_delay $side -to [lindex $item 1] -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 -no_line_splits >> $out.rpt
  }
}

# Setup at the slow corner, hold at both
if {$corner eq "slow"} {
  report_check max setup
}
report_check min hold

# Slice ports
# The top's share of each boundary path is measured at the slice pin, from
# the mean clock arrival at that instance's own registers, as the slice's
# port budgets count it. The judging against the budgets is done afterwards.
set period [get_property [get_clocks clk] period]
set latencies {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_property $pin instance]
  set slice [lindex [split [get_full_name $cell] /] 0]
  if {$slice ni $slices} continue
  if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
  set arrival [clock_arrival $pin]
  if {[llength $arrival]} {
    lassign $arrival clock early late
    dict lappend latencies $slice [expr {($late + $early) / 2}]
  }
}

set ports [open ${out}_ports.csv w]
puts $ports "instance,pin,direction,period_ps,mean_latency_ps,arrival_max_ps,arrival_min_ps,required_max_ps,required_min_ps"
foreach slice $slices {
  if {![dict exists $latencies $slice]} {
    error "$slice: no register reached by a clock"
  }
  set times [dict get $latencies $slice]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  foreach pin [get_pins $slice/*] {
    set name [get_property $pin name]
    if {$name eq "clk"} continue
    set values [lmap property {arrival_max arrival_min required_max required_min} {
      get_property $pin $property
    }]
    puts $ports [join [list $slice $name [get_property $pin direction] $period $mean {*}$values] ,]
  }
}
close $ports
