set level ibc_part
source [file dirname [info script]]/../common.tcl
open_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The rails run on M1 and M2, M5 and M6 carry the straps, and the M6 straps are the
# partition's supply pins, which the top reaches from M7 over the whole area.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -pitch $rail_pitch -offset 0 -followpins
}
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supplies are horizontal M4 bars over the whole macro, joined by the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo $macro_grid_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# RESERVED M6 BAND
# The half of the height next to the spine carries the top's broadcast and result buses,
# so it is closed to the partition's own M6 signal wires. The grid treats any obstruction
# as a cut in its straps, so the band is closed only once the straps are in.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set band_height [expr {$reserved_fraction * [micron [$core dy]]}]
set row_height 0.27
set band_y [expr {floor(([micron [$core yMax]] - $band_height) / $row_height) * $row_height}]
create_obstruction -region [list [micron [$die xMin]] $band_y [micron [$die xMax]] [micron [$die yMax]]] \
  -layer $reserved_layer -except_pg
puts [format "reserved %s band from y = %.3f um" $reserved_layer $band_y]

save_stage pdn
