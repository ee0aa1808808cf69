# stlb_slice floorplan: outline, SRAM columns, pins, power grid, taps and scan flops

source flow/common/setup.tcl

read_verilog $build/1_synth.v
link_design $design

# Outline
# The width is a multiple of 0.432 um (M5 pitch and site) and the height of
# 0.54 um (two rows), so that the mirrored copies at the top keep their pins on
# track and their rails in polarity.
set die_width 202.176
set die_height 124.2
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
prepare_stage

# SRAM columns
# Each sub-bank stands in four columns along its outer edge, two macros high:
# data ways outside, tag ways next to the logic, ways 0 and 2 in the lower
# row. Sub-bank 0 is mirrored, so that the pins (left edge, M4) of both
# sub-banks face the middle, and each column has a 5 um pin channel on its pin
# side. Rows sit on multiples of 0.048 um, which puts the macro pins on M4
# tracks.
set lower_row 38.016
set upper_row 81.12
set columns {
  {data 2 3  1.080  192.166}
  {data 0 1 15.010  178.236}
  {tag  2 3 28.940  156.516}
  {tag  0 1 50.660  134.796}
}
foreach column $columns {
  lassign $column kind lower upper west_x east_x
  foreach bank {0 1} x [list $west_x $east_x] orientation {MY R0} {
    foreach way [list $lower $upper] y [list $lower_row $upper_row] {
      set macro [get_cells "g_subbank\\\[$bank\\\].u_subbank.g_way\\\[$way\\\].u_${kind}_ram.u_macro"]
      place_macro -macro_name [get_full_name $macro] -location [list $x $y] -orientation $orientation
    }
  }
}

# The large-page data macro sits between the sub-banks, pins toward sub-bank 0,
# which reads it.
set large_ram [get_full_name [get_cells u_large_page_array.u_large_ram.u_macro]]
place_macro -macro_name $large_ram -location {75.6 40.512} -orientation R0

# Rows, end caps and taps
# Row pieces under 5 um go: they are what the halo leaves in the pin channels
# between SRAM columns, which stay for routing, and they would get no tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.16 -halo_width_y 2.16 -row_min_width 5.0

# Power grid
# M1 and M2 rails, M5 straps over the whole slice, and M6 straps that are the
# slice's supply pins. The top's M7 straps cross every M6 strap, so the 5.4 um
# pin pitch puts a feed within 2.7 um of any point on M5.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name slice -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
# The offset puts a strap pair within 0.8 um of the row ends at both tag
# columns' pin edges (x = 69.54 and 132.64). The SRAM clock buffers sit there,
# and a rail end fed from one side only lost up to 3.7 mV.
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.12
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# SRAM grids
# The macros' M4 supply bars get M5 straps at 2.16 um. The large-page macro
# draws 5 mA on 6 um of bars, so its straps stand at 0.864 um.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_256x34} -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
define_pdn_grid -name large_sram -macro -cells {fakeram_32x46} -halo 1.0
add_pdn_stripe -grid large_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 0.864 -offset 0.3
add_pdn_connect -grid large_sram -layers {M4 M5}
add_pdn_connect -grid large_sram -layers {M5 M6}
pdngen

# Pins
# Every signal pin leaves on M5 along the south edge, which faces the top's
# band, at every third track: the shared ports (walks, maintenance, reports,
# reset and test) toward the sequencer, the lookup and response ports toward
# the crossbars, and the clock in the middle of the edge. Release 1.4 placed
# them with the pin placer inside those zones, which moves pins whenever the
# netlist changes: with the memory clock gates 200 of them moved. Each pin
# now stands exactly where release 1.4 put it, read from the hand-off pin
# reference (flow/pins/stlb_slice.pins, written from release 1.4's LEF), so
# that the chip's integration and the top's pin rows stay as they are.
set pin_reference [open flow/pins/stlb_slice.pins]
set placed_pins 0
foreach line [split [read $pin_reference] \n] {
  if {![regexp {^(\S+) (INPUT|OUTPUT) (M\d) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$} $line -> name direction layer \
          x0 y0 x1 y1]} {
    continue
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  incr placed_pins
}
close $pin_reference
set signal_ports [lsearch -all -inline -not -regexp [lmap port [get_ports *] {get_name $port}] {^(VDD|VSS)$}]
if {$placed_pins != [llength $signal_ports]} {
  error "pins: $placed_pins placed from the reference, [llength $signal_ports] signal ports"
}
puts "pins: $placed_pins signal pins placed as in release 1.4"

# Scan flops and clock gate test enables
source flow/common/2_floorplan_scan.tcl

save_stage 2_floorplan
report_design_area > $reports/2_floorplan_area.rpt
