# Flat design of both levels at one corner and in one mode, with parasitics

# One corner a session, because a generated clock's latency mixes corners
# when several are loaded
source flow/common/setup.tcl

read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design -hier stlb_top

# Slice instances
# Linking with -hier gives every instance after the first a module of its
# own, named after the instance.
set slices [lsort [lmap cell [get_cells -filter {ref_name =~ stlb_slice*} *] {get_full_name $cell}]]
if {![llength $slices]} {
  error "no instance of stlb_slice in $::env(FLAT_TOP_NETLIST)"
}

# Clock, early and late arrival of the rising clock edge at a clock pin
# The pin property gives a propagated arrival even for an ideal clock, so the
# arrival report is read instead.
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [list $clock $early $late]
    }
  }
  return {}
}

# Parasitics
# Every slice instance takes the same extraction of the hardened slice.
proc read_parasitics {} {
  global slices
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
}

# Behind a clock tree the port budgets' reference register is picked while
# the constraints are read, from the clock arrivals, so the wires must be
# known by then.
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
  read_parasitics
}

# Constraints of the mode
read_sdc $::env(FLAT_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# The slice's memories have a typical view only. Their own constraints
# derate them by 10% each way, and the top's mode files name only the
# reverse-index memory, so the slice's memories get it here.
set memories [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# A load set by the constraints is timed wrongly until the parasitics are
# read after it.
read_parasitics
