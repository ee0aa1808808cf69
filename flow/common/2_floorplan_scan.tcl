# Scan flops in place of the plain flops, and test enables on the clock gates

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Every flop maps to DFFHQN in synthesis, and SDFH is its scan twin with the
# same drive and output (QN). The scan flop takes the plain flop's name, so
# that registers still pair by name with the RTL.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} continue
  # The top's scan stages already sit in the slices' chains as plain flops
  if {[string match *u_scan_stage* [$inst getName]]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for [$inst getName] ($master_name)"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

# Synthesis ties the test enable of the clock gates that it infers low. They
# take scan_en instead, so that every gate is open while the chains shift and
# follows its enable in capture.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  set tied 0
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}
puts "scan: $gates clock gates take scan_en as test enable"

# New flops need their supply pins joined
global_connect
