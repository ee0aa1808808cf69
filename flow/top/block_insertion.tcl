# Internal insertion of a hardened block at one corner, from its timing view
# The view gives the clock pin's earliest and latest internal arrival as
# min_clock_tree_path and max_clock_tree_path, against the slew at the pin.
proc block_insertion {master corner slew} {
  set macro_libs {slow MACRO_LIBS_SLOW fast MACRO_LIBS_FAST}
  foreach lib $::env([dict get $macro_libs $corner]) {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set start [string first "cell (\"$master\")" $text]
    if {$start < 0} continue
    set start [string first "pin(\"clk\")" $text $start]
    set insertion {}
    foreach bound {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)[^"]*values\("([^"]+)"\)} $bound]
      if {![regexp -start $start $pattern $text -> template values]} {
        error "no ${bound}_clock_tree_path on clk of $master in $lib"
      }
      regexp [format {lu_table_template\(%s\)[^"]*index_1\("([^"]+)"\)} $template] $text -> index
      lappend insertion [interpolate [split $index ,] [split $values ,] $slew]
    }
    return $insertion
  }
  error "no timing view of $master at $corner"
}

proc interpolate {index values x} {
  set last [expr {[llength $index] - 1}]
  for {set i 1} {$i < $last && [lindex $index $i] < $x} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * (min($x, $x1) - $x0) / ($x1 - $x0)}
}
