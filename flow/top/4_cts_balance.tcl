# Top clock sinks balanced across both levels, after the tree and the SRAM buffers

source flow/top/block_insertion.tcl

proc sink_arrival {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  dict get [clock_arrivals [list $pin] slow] [get_full_name $pin]
}

proc remove_delay_buffer {buffer iterm} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  $iterm connect $input_net
}

# Delay buffers in front of one clock pin, with the arrival read at that pin
# or, for an SRAM behind its clock gate, at the SRAM's own pin
# The pin keeps a strong driver of its own, because a small delay cell at the
# end of the chain left the block's internal root wire with a slow edge that
# its view does not model (17 ps late in flat timing). The delay cells go in
# ahead of that driver. Each stage tries them from slowest to fastest and
# keeps the one that brings the pin nearest its target, or none. Later
# repairs would size the buffers like data buffers, so they are kept.
set delay_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set pin_driver_master BUFx12f_ASAP7_75t_L
proc delay_clock_pin {iterm target label {measure ""}} {
  global delay_masters pin_driver_master
  if {$measure eq ""} {
    set measure $iterm
  }
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match BUF* [[[$other getInst] getMaster] getName]]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || [llength [$net getITerms]] != 2} {
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set driver [sta::sta_to_db_inst [insert_buffer -buffer_cell $pin_driver_master \
      -load_pins [list [sta::db_to_sta_pin $iterm]] -location $location \
      -buffer_name clkdrive_$label -net_name clkdrive_$label]]
    [$iterm getNet] setSigType CLOCK
    $driver setDoNotTouch 1
    estimate_parasitics -placement
  }
  set entry [$driver findITerm A]
  lassign [$driver getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

  set arrival [sink_arrival $measure]
  for {set stage 0} {$stage < 8} {incr stage} {
    if {$arrival > $target - 3.0} break
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $delay_masters 0] \
      -load_pins [list [sta::db_to_sta_pin $entry]] -location $location \
      -buffer_name clkdelay_$label -net_name clkdelay_$label]]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    set best ""
    set best_arrival $arrival
    foreach master $delay_masters {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set trial [sink_arrival $measure]
      if {abs($trial - $target) < abs($best_arrival - $target)} {
        set best $master
        set best_arrival $trial
      }
    }
    if {$best eq ""} {
      remove_delay_buffer $buffer $entry
      estimate_parasitics -placement
      break
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    $buffer setDoNotTouch 1
    set arrival $best_arrival
  }
  estimate_parasitics -placement
  return $stage
}

# Trim of a block pin: the delay cells move it in steps of several ps, which
# left the four slice pins 6.8 ps apart after routing. Each cell of the chain,
# the pin's driver included, tries every size in turn, and keeps the one that
# brings the pin nearest its target.
set trim_driver_masters {BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc clock_pin_chain {iterm} {
  set chain {}
  set pin $iterm
  while {1} {
    set driver ""
    foreach other [[$pin getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || !([llength $chain] == 0 || [string match clkdelay_* [$driver getName]])} break
    lappend chain $driver
    set pin [$driver findITerm A]
  }
  return $chain
}

proc trim_clock_pin {iterm target} {
  global delay_masters trim_driver_masters
  set chain [clock_pin_chain $iterm]
  set best_arrival [sink_arrival $iterm]
  foreach inst $chain { $inst setDoNotTouch 0 }
  for {set round 0} {$round < 2} {incr round} {
    foreach inst $chain {
      set masters [expr {$inst eq [lindex $chain 0] ? $trim_driver_masters : $delay_masters}]
      set best [[$inst getMaster] getName]
      foreach master $masters {
        $inst swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set trial [sink_arrival $iterm]
        if {abs($trial - $target) < abs($best_arrival - $target) - 0.05} {
          set best $master
          set best_arrival $trial
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
    }
  }
  foreach inst $chain { $inst setDoNotTouch 1 }
  estimate_parasitics -placement
  return [lmap inst $chain { string map {_ASAP7_75t_L ""} [[$inst getMaster] getName] }]
}

# Window of the top registers
estimate_parasitics -placement
lassign [clock_sinks] top_registers sram_pins block_pins
set register_arrivals [dict values [clock_arrivals $top_registers slow]]
lassign [spread $register_arrivals] window_first window_last
set window_middle [expr {($window_first + $window_last) / 2.0}]
puts [format "cts: top registers at SS from %.1f to %.1f ps, middle %.1f ps" $window_first $window_last $window_middle]

# Hardened blocks
# A block's pin is delayed so that the middle of its own sinks' window, read
# from its view at the pin's slew, meets the middle of the top registers'.
# Its latest sinks then come after the latest top registers, which is what
# makes the top-to-block hold paths tighter. A second trim then moves every
# pin by the blocks' mean miss, so that they miss their targets alike.
set block_targets {}
set index 0
foreach pin $block_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  set slew [get_property $pin slew_max]
  lassign [block_insertion [$master getName] slow $slew] inside_first inside_last
  set block_target [expr {$window_middle - ($inside_first + $inside_last) / 2.0}]
  set before [sink_arrival $iterm]
  set stages [delay_clock_pin $iterm $block_target block_$index]
  set staged [sink_arrival $iterm]
  trim_clock_pin $iterm $block_target
  puts [format "cts: %s inside %.1f to %.1f ps, pin from %.1f to %.1f ps, trimmed to %.1f ps (target %.1f) with %d delay buffers" \
    [get_full_name $pin] $inside_first $inside_last $before $staged [sink_arrival $iterm] $block_target $stages]
  dict set block_targets $pin $block_target
  incr index
}
set misses [lmap pin $block_pins { expr {[sink_arrival [sta::sta_to_db_pin $pin]] - [dict get $block_targets $pin]} }]
set mean_miss [expr {[tcl::mathop::+ 0.0 {*}$misses] / max(1, [llength $misses])}]
foreach pin $block_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set sizes [trim_clock_pin $iterm [expr {[dict get $block_targets $pin] + $mean_miss}]]
  puts [format "cts: %s at %.1f ps, %.1f ps from its target, sizes %s" [get_full_name $pin] [sink_arrival $iterm] \
    [expr {[sink_arrival $iterm] - [dict get $block_targets $pin]}] $sizes]
}

# SRAMs that their tap left early come up to the register mean, by delay
# buffers ahead of their clock gate
set index 0
foreach iterm $srams {
  set before [sink_arrival $iterm]
  if {$before < $target - 10.0} {
    set stages [delay_clock_pin [dict get $sram_entries $iterm] $target sram_$index $iterm]
    puts [format "cts: %s from %.1f to %.1f ps with %d delay buffers" \
      [[$iterm getInst] getName] $before [sink_arrival $iterm] $stages]
  }
  incr index
}
detailed_placement

# Clock gates' nets at default spacing
# The slices cover over a quarter of the core, so the tree builder gives every
# level of the top's tree the double-spacing rule, the nets into and out of
# clock gates too. An ICG has its enable and test-enable pins side by side,
# and its gated clock was routed on M2 across them, where double spacing
# took two of their four tracks. Detailed routing then stalled at 131 to 135
# M2 spacing violations between the two pins for six passes, until its last
# step wrote those wires as taper. The gates' nets keep the default rule.
set plain 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      $net setNonDefaultRule NULL
      incr plain
      break
    }
  }
}
puts "cts: $plain clock nets at clock gates given the default rule"
