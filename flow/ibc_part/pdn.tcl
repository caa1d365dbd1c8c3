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

# SRAM VIAS BESIDE PINS
# Where an M5 strap crosses a supply bar next to an SRAM pin, the via's M4 landing ends
# 36 nm from the wire that leaves the pin, under the manual's 40 nm between line ends, so
# that via is left out; every bar keeps the vias of the other straps that cross it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach_x [expr {round($sram_pin_via_clearance * $units)}]
set reach_y [expr {round($sram_pin_via_track_reach * $units)}]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      lappend pins [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
        [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
    }
  }
  set outline [$inst getBBox]
  lappend macro_pins [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax] $pins]
}
set dropped 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      foreach shape [$sbox getViaBoxes] {
        if {[[$shape getTechLayer] getName] ne "M4"} {
          continue
        }
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        set near 0
        foreach macro $macro_pins {
          lassign $macro mx0 my0 mx1 my1 pins
          if {$x1 < $mx0 || $x0 > $mx1 || $y1 < $my0 || $y0 > $my1} {
            continue
          }
          foreach pin $pins {
            lassign $pin px0 py0 px1 py1
            if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
              set near 1
              break
            }
          }
        }
        if {$near} {
          odb::dbSBox_destroy $sbox
          incr dropped
          break
        }
      }
    }
  }
}
puts "SRAM supply vias left out beside pins: $dropped"
check_power_grid -net VDD
check_power_grid -net VSS

# RESERVED M6 BAND
# The half of the height next to the spine carries the top's broadcast and result buses,
# so it is closed to the partition's own M6 signal wires. The grid treats any obstruction
# as a cut in its straps, so the band is closed only once the straps are in.
set core [$block getCoreArea]
set die [$block getDieArea]
set band_height [expr {$reserved_fraction * [micron [$core dy]]}]
set row_height 0.27
set band_y [expr {floor(([micron [$core yMax]] - $band_height) / $row_height) * $row_height}]
create_obstruction -region [list [micron [$die xMin]] $band_y [micron [$die xMax]] [micron [$die yMax]]] \
  -layer $reserved_layer -except_pg
puts [format "reserved %s band from y = %.3f um" $reserved_layer $band_y]

save_stage pdn
