# stlb_top floorplan: outline, slices, reverse-index row, pins, power grid, taps and scan flops

source flow/common/setup.tcl

read_verilog $build/1_synth.v
link_design $design

# Outline
# Two slices north and two south of the band, a plain channel between west
# and east, and a margin at every die edge. Slice widths are multiples of
# 0.432 um, so the mirrored east slices stay on the M5 tracks.
set slice_master [[ord::get_db] findMaster stlb_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set margin 2.16
set channel 10.392
set band 82.08
set die_width [expr {2 * ($margin + $slice_width) + $channel}]
set die_height [expr {2 * ($margin + $slice_height) + $band}]
# The core is rounded up to whole sites, or the east slices would stand
# just outside it.
set core_east [expr {$margin + ceil(($die_width - 2 * $margin) / 0.054) * 0.054}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_east [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
prepare_stage

# Slices
# Each pin edge (south in the master) faces the band. The east slices stand
# flush with the east margin, which puts their mirrored pins on track.
set west_x $margin
set east_x [expr {$die_width - $margin - $slice_width}]
set south_y $margin
set north_y [expr {$die_height - $margin - $slice_height}]
set band_bottom [expr {$south_y + $slice_height}]
set band_top $north_y
place_macro -macro_name u_slice0 -location [list $west_x $north_y] -orientation R0 -exact
place_macro -macro_name u_slice1 -location [list $east_x $north_y] -orientation MY -exact
place_macro -macro_name u_slice2 -location [list $west_x $south_y] -orientation MX -exact
place_macro -macro_name u_slice3 -location [list $east_x $south_y] -orientation R180 -exact

# Reverse-index row
# The sixteen ways stand west to east in the middle of the band, in pairs that
# face each other across a pin channel, because each memory has all its pins
# on its left edge. The row starts next to the sequencer at the west end.
set ram_master [[ord::get_db] findMaster fakeram7_256x34]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set row_start 12.96
set pin_channel 7.0
set pair_gap 1.08
set ram_y [expr {$band_bottom + ($band_top - $band_bottom - $ram_height) / 2}]
set x $row_start
set channels {}
for {set way 0} {$way < 16} {incr way} {
  set ram [get_full_name [get_cells "u_reverse_index.g_way\\\[$way\\\].u_ram.u_macro"]]
  if {$way % 2 == 0} {
    place_macro -macro_name $ram -location [list $x $ram_y] -orientation MY -exact
    lappend channels [list [expr {$x + $ram_width}] [expr {$x + $ram_width + $pin_channel}]]
    set x [expr {$x + $ram_width + $pin_channel}]
  } else {
    place_macro -macro_name $ram -location [list $x $ram_y] -orientation R0 -exact
    set x [expr {$x + $ram_width + $pair_gap}]
  }
}
set row_end [expr {$x - $pair_gap}]
puts [format "floorplan: die %.3f x %.3f, band %.2f to %.2f, reverse-index row %.2f to %.2f" \
  $die_width $die_height $band_bottom $band_top $row_start $row_end]

# Keep-outs at the east end of the row
# The placer fills the pin channels with whatever logic is near. In the two
# channels next to the crossbars that was crossbar and repair logic, whose
# wires crossed the last memories on M6 and all came down at the row's east
# edge, where detailed routing stalled. These two channels therefore get no
# rows, and neither does a 2.7 um strip east of the row, where those wires
# come down.
set ram_top [expr {$ram_y + $ram_height}]
set keep_outs {}
foreach channel [lrange $channels end-1 end] {
  lassign $channel x0 x1
  lappend keep_outs [list $x0 $ram_y $x1 $ram_top]
}
set landing 2.7
lappend keep_outs [list $row_end $ram_y [expr {$row_end + $landing}] $ram_top]

# Rows, end caps and taps
# Cells go in the band alone. Rows under the slices and in the channel between
# them are removed, so the channel carries wires only.
foreach row [[ord::get_db_block] getRows] {
  set y [ord::dbu_to_microns [[$row getBBox] yMin]]
  if {$y < $band_bottom || $y >= $band_top} {
    odb::dbRow_destroy $row
  }
}

proc cut_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  lassign [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$box xMin]
    set right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $left) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $west_sites $step
    }
    set east_start [expr {$left + (($x1 - $left + $step - 1) / $step) * $step}]
    set east_sites [expr {($right - $east_start) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
    }
  }
}
foreach keep_out $keep_outs {
  cut_rows {*}$keep_out
}
puts "floorplan: no rows in [join [lmap box $keep_outs {format {%.2f-%.2f} [lindex $box 0] [lindex $box 2]}] {, }] over the row"

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 2.16

# Power grid
# M1 and M2 rails with M5 and M6 straps in the band, M7 straps over the whole
# die that land on the slices' M6 strap pins, and an M8 and M9 mesh on top,
# whose M9 straps are the supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set core_y [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 5.4
# The slices' M6 pairs lie within 0.3 um of multiples of 5.4 um in y, in
# either orientation. The M8 gap between a VDD and a VSS strap is centered
# on them, so each pin reaches an M8 strap of its net within 0.8 um of M7.
set m8_width 1.7
set m8_spacing 1.0
set m8_offset [expr {fmod($m8_spacing / 2 + $m8_width / 2 - $core_y + 54.0, 5.4)}]
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
# The slices draw about 3.7 W/mm2, so M8 and M9 are about as dense as the
# rules allow: straps near the 2 um maximum width at the 1 um spacing that
# such widths need.
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch 5.4 -offset $m8_offset \
  -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width 1.92 -spacing 1.08 -pitch 6.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default cut pitch of the M6-M7 and M8-M9 vias breaks the kit's via
# spacing rules, so both get a wider one.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The drop check draws each slice's current from its M6 straps at the
# slice's vertical centerline. An M7 strap of each net stands within 0.4 um
# of it: a VDD and VSS pair over the west slices, and a VSS strap beside the
# regular VDD strap over the east ones. The slices' grids repeat the regular
# M7 straps, which the top's grid leaves out over them.
define_pdn_grid -name west_slices -macro -instances {u_slice0 u_slice2}
add_pdn_stripe -grid west_slices -layer M7 -width $m7_width -pitch $m7_pitch \
  -offset [expr {$core_x + $m7_offset - $west_x}] -starts_with GROUND
add_pdn_stripe -grid west_slices -layer M7 -width $m7_width -spacing 0.256 -pitch $slice_width \
  -offset [expr {$slice_width / 2 - 0.4}] -starts_with POWER
add_pdn_connect -grid west_slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid west_slices -layers {M7 M8}
define_pdn_grid -name east_slices -macro -instances {u_slice1 u_slice3}
add_pdn_stripe -grid east_slices -layer M7 -width $m7_width -pitch $m7_pitch \
  -offset [expr {fmod($core_x + $m7_offset + $m7_pitch / 2 - $east_x + 100 * $m7_pitch, $m7_pitch)}] -starts_with POWER
add_pdn_stripe -grid east_slices -layer M7 -width $m7_width -pitch $slice_width \
  -offset [expr {$slice_width / 2 + 0.4}] -nets VSS
add_pdn_connect -grid east_slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid east_slices -layers {M7 M8}

define_pdn_grid -name sram -macro -cells {fakeram7_256x34} -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# Pins
# Each interface has its own stretch of an edge, filled at a fixed pitch on
# the layer's tracks. Positions under an M7 supply strap are skipped.
proc port_names {args} {
  set names {}
  foreach pattern $args {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

proc place_pin_row {ports edge layer start pitch {keep_out {}}} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    lassign [$grid getGridPatternX 0] origin - step
  } else {
    lassign [$grid getGridPatternY 0] origin - step
  }
  set origin [ord::dbu_to_microns $origin]
  set step [ord::dbu_to_microns $step]
  set die [[ord::get_db_block] getDieArea]
  set position $start
  foreach port $ports {
    while 1 {
      set track [expr {$origin + round(($position - $origin) / $step) * $step}]
      set free 1
      foreach range $keep_out {
        if {$track > [lindex $range 0] && $track < [lindex $range 1]} {
          set free 0
        }
      }
      if {$free} break
      set position [expr {$position + $pitch}]
    }
    switch $edge {
      north {set location [list $track [ord::dbu_to_microns [$die yMax]]]}
      south {set location [list $track 0]}
      west {set location [list 0 $track]}
      east {set location [list [ord::dbu_to_microns [$die xMax]] $track]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

set strap_keep_out {}
for {set strap $m7_offset} {$strap < $die_width} {set strap [expr {$strap + $m7_pitch / 2}]} {
  lappend strap_keep_out [list [expr {$strap - $m7_width / 2 - 0.1}] [expr {$strap + $m7_width / 2 + 0.1}]]
}

# Core ports on M7, 0 to 3 north and 4 to 7 south, all east of the
# reverse-index row so that their wires come down over the east slices
foreach north_core {0 1 2 3} start {240.0 285.0 330.0 375.0} {
  foreach core [list $north_core [expr {$north_core + 4}]] edge {north south} {
    set ports [port_names core${core}_req_valid core${core}_req_ready core${core}_req_data* \
                 core${core}_rsp_valid core${core}_rsp_ready core${core}_rsp_data*]
    place_pin_row $ports $edge M7 $start 0.128 $strap_keep_out
  }
}

# West edge, inside the band: reset and scan, shootdown, clock, walker.
# Scan pairs run south to north as the chains they serve: south slices,
# top, north slices.
proc scan_pairs {first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names scan_in\[$bit\] scan_out\[$bit\]
  }
  return $names
}
set test_ports [concat [scan_pairs 16 31] rst_n test_mode scan_en [scan_pairs 32 39] [scan_pairs 0 15]]
place_pin_row $test_ports west M4 130.0 0.192
place_pin_row [port_names sd_req_valid sd_req_ready sd_req_data* sd_ack_valid sd_ack_ready sd_ack_data*] \
  west M4 150.0 0.192
place_pin_row clk west M4 [expr {($band_bottom + $band_top) / 2}] 0.192
place_pin_row [port_names walk_req_valid walk_req_ready walk_req_data* walk_fill_valid walk_fill_ready walk_fill_data*] \
  west M4 170.0 0.192

# East edge, inside the band: AXI4-Lite slave and the clock phase
place_pin_row [port_names axi_clk_phase s_axi_aresetn s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*] \
  east M4 156.4 0.192

# Scan flops and clock gate test enables
source flow/common/2_floorplan_scan.tcl

# Core port guides
# Each core port is held in a strip along the band edge below its pins, so
# that its registers stand under the pin group and the 360 and 400 ps budgets
# leave room for the 126 um run over the east slice. The strips leave the
# middle of the band to the crossbars, because the placer keeps every other
# cell out of them. They follow the scan swap, which makes the flops anew.
set guide_width 45.0
set guide_depth 20.0
foreach north_core {0 1 2 3} start {240.0 285.0 330.0 375.0} {
  set x0 [expr {max($row_end + 1.0, $start + 8.0 - $guide_width / 2)}]
  set x1 [expr {min($core_east, $start + 8.0 + $guide_width / 2)}]
  foreach core [list $north_core [expr {$north_core + 4}]] \
      y0 [list [expr {$band_top - $guide_depth}] $band_bottom] \
      y1 [list $band_top [expr {$band_bottom + $guide_depth}]] {
    set region [odb::dbRegion_create [ord::get_db_block] core_port$core]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set members 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match "u_core_port$core.*" [$inst getName]]} {
        $region addInst $inst
        incr members
      }
    }
    # The port's clock gates carry top-level names. Left outside, they and
    # their tree buffers piled up along the guide's edge, where detailed
    # routing stalled on M2 spacing, so each joins the guide of the port whose
    # registers it clocks.
    set gates 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set clock_net [[$inst findITerm GCLK] getNet]
      if {$clock_net eq "NULL"} continue
      foreach sink [$clock_net getITerms] {
        if {[string match "u_core_port$core.*" [[$sink getInst] getName]]} {
          $region addInst $inst
          incr gates
          break
        }
      }
    }
    puts "floorplan: core_port$core guide [format %.1f $x0]-[format %.1f $x1] x [format %.1f $y0]-[format %.1f $y1], $members cells, $gates clock gates"
  }
}

# Reverse-index group guides
# Each group of four ways has its own copies of the write controls. Left
# free, the placer pulled every copy to the west end beside their shared
# inputs, so each group's copies are held in a strip just south of its ways.
set group_ways 4
set group_strip 6.0
set group_width 24.0
set group_members {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_(reverse_index|sequencer)\.([a-z_]+)_group\[([0-9]+)\]} $name -> module kind index]} continue
  switch $kind {
    own_way - empty_way {set group [expr {$index / 16}]}
    state {set group [expr {$index / 2}]}
    default {set group $index}
  }
  dict lappend group_members $group $inst
}
for {set group 0} {$group < 16 / $group_ways} {incr group} {
  set west 1e9
  set east 0
  for {set way [expr {$group * $group_ways}]} {$way < ($group + 1) * $group_ways} {incr way} {
    set box [[[ord::get_db_block] findInst "u_reverse_index.g_way\\\[$way\\\].u_ram.u_macro"] getBBox]
    set west [expr {min($west, [ord::dbu_to_microns [$box xMin]])}]
    set east [expr {max($east, [ord::dbu_to_microns [$box xMax]])}]
  }
  set middle [expr {($west + $east) / 2}]
  set region [odb::dbRegion_create [ord::get_db_block] reverse_group$group]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu [expr {$middle - $group_width / 2}]] \
    [ord::microns_to_dbu [expr {$ram_y - $group_strip}]] \
    [ord::microns_to_dbu [expr {$middle + $group_width / 2}]] [ord::microns_to_dbu $ram_y]
  set members [dict get $group_members $group]
  foreach inst $members {
    $region addInst $inst
  }
  puts "floorplan: reverse_group$group guide [format %.1f $middle] um, [llength $members] registers"
}

# East slices' maintenance registers
# The command registers of the east slices and the mask copies that feed only
# their injection inputs stand between those slices' pins at the east end of
# the band. Placed by the sequencer at the west end, their run alone took up
# to 553 ps of the 450 ps that the slice leaves the top (flat timing of
# top_route_24). The first registers of the east slices' events stand there
# too, since from the register file the event pin of u_slice3 took 578.7 ps
# of its 550 ps (top_route_27a).
set east_pattern {^u_(registers\.(inject|fill)_mask_east\[|registers\.(corrected|uncorrectable)_seen\[[2367]\]|sequencer\.maint_valid\[[13]\])}
set region [odb::dbRegion_create [ord::get_db_block] east_maintenance]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu 372.0] [ord::microns_to_dbu [expr {$band_bottom + 24.0}]] \
  [ord::microns_to_dbu 396.0] [ord::microns_to_dbu [expr {$band_top - 24.0}]]
set members 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  # the command registers are one flat word of 64 bits a slice
  set east_command [expr {[regexp {^u_sequencer\.maint_data\[(\d+)\]} $name -> bit] && ($bit / 64) % 2 == 1}]
  if {$east_command || [regexp $east_pattern $name]} {
    $region addInst $inst
    incr members
  }
}
if {$members != 4 * 64 + 2 + 8} {
  error "floorplan: east_maintenance guide found $members registers, expected 266"
}
puts "floorplan: east_maintenance guide 372.0-396.0 um, $members registers"

save_stage 2_floorplan
report_design_area > $reports/2_floorplan_area.rpt
