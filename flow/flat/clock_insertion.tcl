# Clock arrival at every flop and memory clock pin of the flat design, from the port clk

source flow/flat/flat_load.tcl

set corner $::env(VIEW_CORNER)
set sinks [open $::env(FLAT_DIR)/clock_sinks_$corner.csv w]
puts $sinks "group,kind,pin,clock,early_ps,late_ps"

# Clock gates pass the clock on and are no sinks. A register whose clock
# pin no clock reaches is written with empty times.
foreach pin [all_registers -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_clock_gate]} continue
  set name [get_full_name $cell]
  set group [lindex [split $name /] 0]
  if {$group ni $slices} {
    set group top
  }
  set kind [expr {[get_property $cell is_memory] ? "memory" : "flop"}]
  set arrival [clock_arrival $pin]
  set clock ""
  set early ""
  set late ""
  if {[llength $arrival]} {
    lassign $arrival clock early late
  }
  puts $sinks [join [list $group $kind [get_full_name $pin] $clock $early $late] ,]
}

# Slice clock pins, where the top's part of the insertion delay ends
# The arrival report refuses a hierarchical pin, and the clocks are
# propagated here, so the pin's properties serve.
foreach slice $slices {
  set pin [get_pins $slice/clk]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {!(abs($early) < 1e9 && abs($late) < 1e9)} {
    set early ""
    set late ""
  }
  puts $sinks [join [list $slice slice_pin $slice/clk clk $early $late] ,]
}
close $sinks
