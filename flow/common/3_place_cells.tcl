# Cell count by threshold, without taps and end caps

if {![info exists slvt_limit_pct]} {
  set slvt_limit_pct 32
}

set cells 0
set flavours {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}

set slvt_pct [expr {100.0 * [dict get $flavours SL] / $cells}]
if {$slvt_pct > $slvt_limit_pct} {
  error [format "%.1f%% of the cells are SLVT, over the limit of %s%%" $slvt_pct $slvt_limit_pct]
}
