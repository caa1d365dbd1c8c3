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

# CHANNEL ROWS
# The spine alone is too small for the top logic once it is repaired, so each channel
# between partitions keeps its rows for a short reach beside the spine, next to the pins at
# the ends of its two partitions. Further out the rows and taps are taken away, which
# closes the channel to cells, because logic strung along a 10 um channel crowds its
# vertical tracks.
proc inside {box region} {
  lassign $region x0 y0 x1 y1
  set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

set closed_channels {}
for {set column 0} {$column < 3} {incr column} {
  set x0 [expr {[on_grid [expr {$core_x0 + $column * ($partition_width + $partition_channel)}] $partition_grid] + $partition_width}]
  set x1 [on_grid [expr {$core_x0 + ($column + 1) * ($partition_width + $partition_channel)}] $partition_grid]
  lappend closed_channels [list $x0 $core_y0 $x1 [expr {$spine_y0 - $channel_cell_reach}]]
  lappend closed_channels [list $x0 [expr {$spine_y1 + $channel_cell_reach}] $x1 $core_y1]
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
puts "channels beyond [format %.0f $channel_cell_reach] um of the spine: $removed row pieces removed"

# PINS
# AXI enters on the west and results leave on the east, both over the spine and the
# reserved M6 bands of the rows beside it. The CTU and CTU-done ports come from the north,
# above the dispatcher at the centre. The register port and scan are on the south edge,
# with the clocks and resets at its centre.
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

# PARTITION CHAIN PORTS
# A scan port that reaches a partition belongs to that partition's column.
set chain_column {}
set chain_ports {}
set chain_pin_span {}
foreach name [ports_of scan] {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL" || $name eq $scan_enable_port} {
    continue
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    set box [$inst getBBox]
    set column [expr {int(([micron [$box xMin]] - $core_x0) / ($partition_width + $partition_channel) + 0.5)}]
    dict set chain_column $name $column
    dict lappend chain_ports $column $name
    set pin_x [micron [[$term getBBox] xMin]]
    if {[dict exists $chain_pin_span $column]} {
      lassign [dict get $chain_pin_span $column] x0 x1
      dict set chain_pin_span $column [list [expr {min($x0, $pin_x)}] [expr {max($x1, $pin_x)}]]
    } else {
      dict set chain_pin_span $column [list $pin_x $pin_x]
    }
  }
}

foreach {edge groups} $edge_pins {
  foreach group $groups {
    set names [ports_of $group]
    switch $edge {
      left - right {
        set region [format "%s:%.3f-%.3f" $edge $band_y0 $band_y1]
      }
      top {
        set region [format "top:%.3f-%.3f" [expr {$centre - $ctu_pin_span / 2}] [expr {$centre + $ctu_pin_span / 2}]]
      }
      bottom {
        if {$group eq "cfg"} {
          set region [format "bottom:%.3f-%.3f" [expr {$centre - $south_pin_span - 5.0}] [expr {$centre - 5.0}]]
        } else {
          set names [lmap name $names {expr {[dict exists $chain_column $name] ? [continue] : $name}}]
          set region [format "bottom:%.3f-%.3f" [expr {$centre + 5.0}] [expr {$centre + $south_pin_span + 5.0}]]
        }
      }
    }
    set_io_pin_constraint -pin_names $names -region $region
    set_io_pin_constraint -pin_names $names -group -order
  }
}

# Each partition's chain ports stand on the south edge below its own scan pins, which
# the upper and lower partition of a column have at the same x. Gathered at one end of
# the edge, the chains of half the partitions crossed the centre of the die, some 400
# nets on the spine and its bands, which had no room for them.
foreach {column names} $chain_ports {
  lassign [dict get $chain_pin_span $column] x0 x1
  set middle [expr {($x0 + $x1) / 2}]
  set region [format "bottom:%.3f-%.3f" [expr {$middle - $chain_pin_span_width / 2}] [expr {$middle + $chain_pin_span_width / 2}]]
  set_io_pin_constraint -pin_names [lsort -dictionary $names] -region $region
}
place_pins -hor_layers $side_pin_layer -ver_layers $edge_pin_layer -min_distance $pin_min_distance -min_distance_in_tracks

save_stage floorplan
