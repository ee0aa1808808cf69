# Scan chains stitched by location after a first global placement

source flow/common/3_place_scan_gate.tcl

set block [ord::get_db_block]
if {![info exists scan_chains]} {
  set scan_chains 8
}
if {![info exists scan_port_offset]} {
  set scan_port_offset 0
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  return [$port getNet]
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $output connect $net
  }
  return $net
}

# Flops with their centres, in x order
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
  error "scan: $count flops for $scan_chains chains"
}

# Chains in balanced strips across the slice. Each chain climbs the west half
# of its strip and comes back down the east half, in bands of eight rows, so
# that it starts and ends near its pins on the south edge.
set band [expr {round(2.16 * [$block getDefUnits])}]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set ordered {}
  foreach side {up down} part [list [lrange $strip 0 $half-1] [lrange $strip $half end]] {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $along]
    }
    set keyed [lsort -integer -index 2 $keyed]
    if {$side eq "up"} {
      set keyed [lsort -integer -index 1 $keyed]
    } else {
      set keyed [lsort -decreasing -integer -index 1 $keyed]
    }
    foreach item $keyed {
      lappend ordered [lindex $item 0]
    }
  }

  set port [expr {$chain + $scan_port_offset}]
  set previous [port_net $block "scan_in\[$port\]"]
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $block $inst]
    set last_flop $inst
  }

  # scan_out is tied low in the RTL: the port leaves that net, and the net's
  # driver goes once nothing else reads it
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    set drivers {}
    set readers 0
    foreach pin [$tied getITerms] {
      if {[$pin isOutputSignal]} {
        lappend drivers [$pin getInst]
      } else {
        incr readers
      }
    }
    if {$readers == 0 && [llength [$tied getBTerms]] == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tied
    }
  }
  gate_scan_out $block "scan_out\[$port\]" $previous $last_flop
  lappend lengths [llength $ordered]
}
puts "scan: $count flops in $scan_chains chains of [join $lengths { }]"
