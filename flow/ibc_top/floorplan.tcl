set level ibc_top
source [file dirname [info script]]/../common.tcl

# NETLIST
read_physical_views
read_timing_views
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth.v"}]
read_verilog $netlist
link_design $level
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# OUTLINE
# Two rows of four partitions face a horizontal spine that holds the top logic. The core
# is the partitions, the spine and the channels; the margin outside it carries the pins.
proc on_grid {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

set block [ord::get_db_block]
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [micron [$partition getWidth]]
set partition_height [micron [$partition getHeight]]
# The core's corner sits on the common grid of sites, rows and M5 tracks, and its size
# is rounded up to whole sites and rows, so that every partition lies inside it.
set corner_x [expr {ceil($die_margin / 0.432) * 0.432}]
set corner_y [expr {ceil($die_margin / 2.16) * 2.16}]
set core_width [expr {ceil((4 * $partition_width + 3 * $partition_channel) / 0.054) * 0.054}]
set core_height [expr {ceil((2 * $partition_height + $spine_height) / 0.27) * 0.27}]
set die_width [expr {$corner_x + $core_width + $die_margin}]
set die_height [expr {$corner_y + $core_height + $die_margin}]
puts [format "partition %.3f x %.3f um, die %.3f x %.3f um" $partition_width $partition_height $die_width $die_height]

initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $corner_x $corner_y [expr {$corner_x + $core_width}] [expr {$corner_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [micron [$core xMin]]
set core_y0 [micron [$core yMin]]
set core_x1 [micron [$core xMax]]
set core_y1 [micron [$core yMax]]

# PARTITIONS
# The lower row is upright with its pins on its upper edge; the upper row is mirrored
# about the x axis, so both rows face the spine.
set partitions [instances_of $partition_master]
if {[llength $partitions] != 8} {
  error "expected 8 $partition_master instances, found [llength $partitions]"
}
set lower_y [on_grid $core_y0 $partition_grid]
set upper_y [on_grid [expr {$core_y0 + $partition_height + $spine_height}] $partition_grid]
foreach name $partitions index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set x [on_grid [expr {$core_x0 + $column * ($partition_width + $partition_channel)}] $partition_grid]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $lower_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $upper_y] -orientation MX -exact
  }
  [$block findInst $name] setPlacementStatus FIRM
}
set spine_y0 [expr {$lower_y + $partition_height}]
set spine_y1 $upper_y

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $partition_row_halo -halo_width_y $partition_row_halo

# TOP LOGIC ON THE SPINE
# The channels between partitions are closed to cells, except the lower one that the
# clock runs up from the south edge to the spine. Their rows and taps are taken out too,
# because a tap under a hard blockage fails the placement check. The clock channel keeps
# its rows for the clock buffers, under a soft blockage that keeps logic out of it.
set row_height 0.27
set spine_row_bottom [expr {$core_y0 + floor(($spine_y0 - $core_y0) / $row_height + 1e-6) * $row_height}]
set spine_row_top [expr {$core_y0 + ceil(($spine_y1 - $core_y0) / $row_height - 1e-6) * $row_height}]
set closed_channels {}
for {set column 0} {$column < 3} {incr column} {
  set x0 [expr {[on_grid [expr {$core_x0 + $column * ($partition_width + $partition_channel)}] $partition_grid] + $partition_width}]
  set x1 [on_grid [expr {$core_x0 + ($column + 1) * ($partition_width + $partition_channel)}] $partition_grid]
  lappend closed_channels [list $x0 $spine_row_top $x1 $core_y1]
  if {$column != $clock_channel} {
    lappend closed_channels [list $x0 $core_y0 $x1 $spine_row_bottom]
  } else {
    create_blockage -region [list $x0 $core_y0 $x1 $spine_row_bottom] -soft
  }
}
foreach region $closed_channels {
  create_blockage -region $region
}

proc inside {box region} {
  lassign $region x0 y0 x1 y1
  set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}
set removed 0
foreach region $closed_channels {
  foreach row [$block getRows] {
    if {[inside [$row getBBox] $region]} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master && [inside [$inst getBBox] $region]} {
      odb::dbInst_destroy $inst
    }
  }
}
puts "closed channels: $removed row pieces removed"

# PINS
# AXI enters on the west and results leave on the east, both over the spine and the
# reserved M6 bands of the rows beside it. The CTU and CTU-done ports come from the north,
# the register port and scan from the south, and the clocks and resets take the south
# centre, under the channel that the clock runs up.
proc ports_of {group} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match ${group}_* $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

set grouped $clock_pins
foreach {edge groups} $edge_pins {
  foreach group $groups {
    set grouped [concat $grouped [ports_of $group]]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
    error "port [$bterm getName] belongs to no pin group"
  }
}

set band_y0 [expr {$spine_y0 - $partition_height / 3.0}]
set band_y1 [expr {$spine_y1 + $partition_height / 3.0}]
set centre [expr {$core_x0 + 2 * $partition_width + 1.5 * $partition_channel}]
set edge_pitch [micron [[[ord::get_db_tech] findLayer $edge_pin_layer] getPitch]]
set clock_x [expr {$centre - 2 * 4 * $edge_pitch}]
foreach name $clock_pins {
  place_pin -pin_name $name -layer $edge_pin_layer -location [list $clock_x 0] -force_to_die_boundary
  set clock_x [expr {$clock_x + 4 * $edge_pitch}]
}

foreach {edge groups} $edge_pins {
  foreach group $groups {
    set names [ports_of $group]
    switch $edge {
      left - right {
        set region [format "%s:%.3f-%.3f" $edge $band_y0 $band_y1]
      }
      top {
        set region "top:*"
      }
      bottom {
        if {$group eq "cfg"} {
          set region [format "bottom:%.3f-%.3f" $core_x0 [expr {$centre - 5.0}]]
        } else {
          set region [format "bottom:%.3f-%.3f" [expr {$centre + 5.0}] $core_x1]
        }
      }
    }
    set_io_pin_constraint -pin_names $names -region $region
    set_io_pin_constraint -pin_names $names -group -order
  }
}
place_pins -hor_layers $side_pin_layer -ver_layers $edge_pin_layer -min_distance $pin_min_distance -min_distance_in_tracks

save_stage floorplan
