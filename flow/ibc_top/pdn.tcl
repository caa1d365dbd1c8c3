set level ibc_top
source [file dirname [info script]]/../common.tcl
open_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps serve the spine and the clock channel. M7 straps run over the
# whole die, M8 and M9 carry the block's current from the bumps, and the M9 straps are the
# supply pins. The grid stops its M5 and M6 straps at the partitions, which have their own.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -pitch $rail_pitch -offset 0 -followpins
}
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# PARTITION GRID
# A partition's supply pins are its M6 straps; the M7 straps over it join them.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
