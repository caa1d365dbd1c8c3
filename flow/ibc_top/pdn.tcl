set level ibc_top
source [file dirname [info script]]/../common.tcl
open_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# OVERLAPPING SUPPLY VIAS
# Where an M6 strap of the core grid ends inside an M7 strap (over the partitions, at the
# end of the reserved band's opening), the grid lays three M6-M7 arrays that overlap: one
# over the crossing and a column at each of its edges, their cuts 1 nm apart (40 of the
# router's V6 cut spacing markers on the layout of commit 0f70a43). Of two supply vias of
# one net that overlap on one cut layer, the smaller goes; the larger joins the same two
# straps.
proc drop_overlapping_supply_vias {nets} {
  set block [ord::get_db_block]
  set bin 2000
  set dropped 0
  foreach net_name $nets {
    set bins [dict create]
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set cut ""
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getType] eq "CUT"} {
            set cut [[$shape getTechLayer] getName]
          }
        }
        set keys {}
        for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
          for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
            dict lappend bins "$cut $x $y" $box
            lappend keys "$cut $x $y"
          }
        }
        lappend vias [list $box $keys]
      }
    }
    set gone [dict create]
    foreach entry $vias {
      lassign $entry box keys
      set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
      set smaller 0
      foreach key $keys {
        foreach other [dict get $bins $key] {
          if {$other eq $box || [dict exists $gone $other]} {
            continue
          }
          set across [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
          set along [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
          if {$across <= 0 || $along <= 0} {
            continue
          }
          set other_area [expr {double([$other xMax] - [$other xMin]) * ([$other yMax] - [$other yMin])}]
          if {$other_area > $area || ($other_area == $area && [$other getId] < [$box getId])} {
            set smaller 1
          }
        }
      }
      if {$smaller} {
        dict set gone $box 1
      }
    }
    foreach box [dict keys $gone] {
      odb::dbSBox_destroy $box
      incr dropped
    }
  }
  return $dropped
}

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
puts "overlapping supply vias dropped: [drop_overlapping_supply_vias {VDD VSS}]"
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
