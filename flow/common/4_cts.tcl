# Clock tree: register tree, SRAM clock buffers on it, then setup and hold repair

source flow/common/setup.tcl
source flow/common/stage_timing.tcl
load_stage 3_place
set_clock_wire_rc
set block [ord::get_db_block]

# SRAMs off the clock before the tree
# The tree builder puts SRAMs on a macro tree of their own, which clocked them
# far ahead of the registers. They are taken off the root net here and get
# buffers on the register tree once it is built. The root's plain register
# sinks are noted, because only the tree above them carries the ungated clock.
# Each SRAM's clock comes through a clock gate of its own, which is taken off
# with it and placed beside its clock pin: the gate's clock input is then
# where the SRAM meets the tree, and the SRAM's own pin is where its arrival
# is measured.
# The RTL's gate cell, the smallest, took 190 to 220 ps to drive an SRAM's
# clock pin (25 fF) at SS, which left every SRAM 70 to 200 ps behind the
# registers; the low-threshold four-times gate drives it in about 55 ps.
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set root_net [$block findNet clk]
set root_registers {}
set srams {}
set sram_entries {}
proc gated_sram {gate} {
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return ""
  }
  set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
  if {[llength $loads] != 1 || ![string match fakeram* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return ""
  }
  return [lindex $loads 0]
}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match fakeram* [$master getName]]} {
    lappend srams $iterm
    dict set sram_entries $iterm $iterm
    $iterm disconnect
  } elseif {[string match ICG* [$master getName]] && [set sram [gated_sram $inst]] ne ""} {
    lappend srams $sram
    dict set sram_entries $sram $iterm
    $iterm disconnect
    $inst swapMaster $sram_gate_master
  } elseif {![$master isBlock] && ![string match ICG* [$master getName]] && [$iterm isClocked]} {
    lappend root_registers $iterm
  }
}
set sram_gates 0
dict for {sram entry} $sram_entries {
  if {$sram ne $entry} {
    incr sram_gates
  }
}
puts "cts: [llength $srams] SRAM clocks taken off, $sram_gates of them behind their own clock gate,\
  [llength $root_registers] registers on the root"

# Register tree
# Tree cells are low-threshold BUFx12 for a short insertion delay. Leaf
# clusters of 24 registers within 40 um kept the register clock slew under
# 55 ps at SS, inside the 60 ps limit at the typical corner.
set cts_args [list -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40]
if {[info exists ::env(CTS_ARGS)]} {
  lappend cts_args {*}$::env(CTS_ARGS)
}
clock_tree_synthesis {*}$cts_args

# SRAM clock buffers
# Each SRAM gets a buffer of its own beside its clock pin. It taps the ungated
# tree at the buffer whose arrival, plus the new buffer and the wire to it,
# comes nearest the mean register arrival, so that the SRAM is clocked with
# the registers. Hung straight on a far leaf, an SRAM came 180 ps late.
estimate_parasitics -placement
set ::clock_tree_built 1
set register_pins [lmap iterm $root_registers {sta::db_to_sta_pin $iterm}]
set target [tcl::mathop::/ [tcl::mathop::+ {*}[dict values [clock_arrivals $register_pins slow]]] [llength $register_pins]]

# Ungated tree: buffers reached from the root through buffers alone
set taps {}
set nets [list $root_net]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match clkbuf_* [$inst getName]]} continue
      set output [$inst findITerm Y]
      set pin [sta::db_to_sta_pin $output]
      dict set taps [$inst getName] [list $inst [$output getNet] [dict get [clock_arrivals [list $pin] slow] [get_full_name $pin]]]
      lappend next [$output getNet]
    }
  }
  set nets $next
}
puts [format "cts: mean register arrival %.1f ps, %d ungated tree buffers" $target [dict size $taps]]

set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_buffer_delay 45.0
# A clock gate between the buffer and the SRAM adds its own delay
set sram_gate_delay 60.0

proc tap_distance {tap x y} {
  lassign [[lindex $tap 0] getLocation] tap_x tap_y
  ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
}

# At the top, taps are sought within a short reach first. A far tap's wire
# read 35 to 54 ps later at placement and global routing than extracted, and
# the hold buffers added for that cost setup into the memories. A memory that
# its near tap leaves early is delayed where the top balances its clocks.
set sram_tap_reach [expr {$::env(LEVEL) eq "top" ? 30.0 : 1e9}]

# Tap whose arrival plus the buffer and the wire at the given cost per micron
# comes nearest the register arrival
proc best_tap {x y wire_ps_per_um {gate_delay 0.0}} {
  global taps sram_buffer_delay target sram_tap_reach
  set near [dict filter $taps script {name tap} {expr {[tap_distance $tap $x $y] <= $sram_tap_reach}}]
  if {![dict size $near]} {
    set near $taps
  }
  set best ""
  set best_cost 0
  dict for {name tap} $near {
    set arrival [lindex $tap 2]
    set cost [expr {abs($arrival + $sram_buffer_delay + $gate_delay + $wire_ps_per_um * [tap_distance $tap $x $y] - $target)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $name
      set best_cost $cost
    }
  }
  return $best
}

# A gated SRAM's tap lies higher in the tree than an ungated one's, because
# the gate adds its delay. A buffer at the SRAM hung the long wire to it on
# that tap, which slowed the whole subtree below: the slice's latest register
# came 74 ps later than the tree had built it. Its buffer therefore stands
# beside its tap, and drives the long wire to the gate by the SRAM.
proc place_by_tap {buffer tap} {
  global taps
  lassign [[lindex [dict get $taps $tap] 0] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# A long single wire cost about 1 ps a micron in the first trees. Each round
# then measures the SRAM's arrival, learns the wire cost of its own tap, and
# chooses again; every SRAM keeps the best tap that it was measured on.
set sram_buffers {}
set index 0
foreach iterm $srams {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set entry_iterm [dict get $sram_entries $iterm]
  set gate_delay [expr {$entry_iterm eq $iterm ? 0.0 : $sram_gate_delay}]
  set tap [best_tap $x $y 1.0 $gate_delay]
  set sram_buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$index]
  set sram_net [odb::dbNet_create $block clknet_sram_$index]
  $sram_net setSigType CLOCK
  [$sram_buffer findITerm A] connect [lindex [dict get $taps $tap] 1]
  [$sram_buffer findITerm Y] connect $sram_net
  $entry_iterm connect $sram_net
  $sram_buffer setLocation $x $y
  $sram_buffer setPlacementStatus PLACED
  if {$entry_iterm ne $iterm} {
    set gate [$entry_iterm getInst]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    place_by_tap $sram_buffer $tap
  }
  dict set sram_buffers $index [dict create buffer $sram_buffer iterm $iterm x $x y $y tap $tap best {} best_error 1e9 \
    gate_delay $gate_delay]
  incr index
}
detailed_placement

for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set moved 0
  dict for {index entry} $sram_buffers {
    set iterm [dict get $entry iterm]
    set pin [sta::db_to_sta_pin $iterm]
    set arrival [dict get [clock_arrivals [list $pin] slow] [get_full_name $pin]]
    set error [expr {$arrival - $target}]
    set tap [dict get $entry tap]
    puts [format "cts: round %d, clkbuf_sram_%d on %s at %.1f ps, %+.1f ps from the registers" \
      $round $index $tap $arrival $error]
    if {abs($error) < abs([dict get $entry best_error])} {
      dict set entry best $tap
      dict set entry best_error $error
    }
    if {abs($error) > 10.0 && $round < 4} {
      set x [dict get $entry x]
      set y [dict get $entry y]
      set distance [expr {max(10.0, [tap_distance [dict get $taps $tap] $x $y])}]
      set tap_arrival [lindex [dict get $taps $tap] 2]
      set gate_delay [dict get $entry gate_delay]
      set wire_cost [expr {max(0.2, ($arrival - $tap_arrival - $sram_buffer_delay - $gate_delay) / $distance)}]
      set tap [best_tap $x $y $wire_cost $gate_delay]
      incr moved
    } else {
      set tap [dict get $entry best]
    }
    if {$tap ne [dict get $entry tap]} {
      set input [[dict get $entry buffer] findITerm A]
      $input disconnect
      $input connect [lindex [dict get $taps $tap] 1]
      dict set entry tap $tap
      if {[dict get $entry gate_delay] > 0} {
        place_by_tap [dict get $entry buffer] $tap
      }
    }
    dict set sram_buffers $index $entry
  }
  detailed_placement
  if {!$moved} break
}
dict for {index entry} $sram_buffers {
  puts [format "cts: %s on clkbuf_sram_%d, tapped at %s, %+.1f ps from the registers" \
    [[[dict get $entry iterm] getInst] getName] $index [dict get $entry best] [dict get $entry best_error]]
}

# Level's own balancing against its hardened blocks
set balance flow/$::env(LEVEL)/4_cts_balance.tcl
if {[file exists $balance]} {
  source $balance
}
global_connect

# Constraints against the built tree
set ::clock_tree_built 1
prepare_stage
set_propagated_clock [all_clocks]
set_clock_wire_rc
estimate_parasitics -placement
read_constraints_again
# Scan controls are static in function mode and shift runs at 10 ns, so their
# setup at the functional clock is left out of the flow's view. Hold stays.
set_false_path -setup -from [get_ports {scan_en test_mode}]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/4_cts_setup_before_repair.rpt

# Setup, then hold
# Hold gets a 10 ps margin, because hold inside the slice came out 4 to 6 ps
# worse in flat timing than in the slice alone. Setup repair leaves the tree
# as built: port registers must stay near the mean arrival, which the port
# budgets count from.
repair_design
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_connect

save_stage 4_cts
file delete $reports/4_cts_sram_clocks.rpt

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/4_cts_hold.rpt
report_clock_skew > $reports/4_cts_skew.rpt
report_clock_latency >> $reports/4_cts_skew.rpt
foreach iterm $srams {
  report_checks -from [sta::db_inst_to_sta [$iterm getInst]] -format full_clock_expanded \
    >> $reports/4_cts_sram_clocks.rpt
}
write_stage_summary 4_cts
