# Top scan chains, stitched by location after a first global placement

source flow/common/3_place_scan_gate.tcl

set block [ord::get_db_block]
set scan_chains 8
set scan_port_offset 32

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

# Flops with their centres, in y order
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
  error "scan: $count flops for $scan_chains chains"
}

# Chains in horizontal strips of the band. The scan ports are on the west
# edge, and the last flop of a chain drives its scan_out port within the
# functional 400 ps budget, so each chain runs east along the upper half of
# its strip and comes back west along the lower half.
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $strip 0 $half-1]]
  set upper [lsort -integer -index 1 [lrange $strip $half end]]

  set port [expr {$chain + $scan_port_offset}]
  set previous [port_net $block "scan_in\[$port\]"]
  foreach flop [concat $upper $lower] {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $block $inst]
    set last_flop $inst
  }

  # The RTL ties scan_out low: the port leaves that net, and the tie cell
  # goes once nothing else reads it.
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
  lappend lengths [llength $strip]
}
puts "scan: $count flops in $scan_chains chains of [join $lengths { }]"
