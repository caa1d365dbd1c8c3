set level ibc_part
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

# CORE SIZE
# The outline is sized from the synthesized netlist so that cells, taps and macros fill
# the core to the starting utilization. Taps depend on the outline, so the size is solved in a few rounds.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach library [[ord::get_db] getLibs] {
  set found [$library findSite $site_name]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [micron [$site getWidth]]
set row_height [micron [$site getHeight]]
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[micron [$tap getWidth]] * $row_height}]
set tap_estimate 0.0
for {set round 0} {$round < 3} {incr round} {
  set core_area [expr {($cell_area + $macro_area + $tap_estimate) / $core_utilization}]
  set core_height [expr {sqrt($core_area * $core_aspect)}]
  set core_width [expr {$core_area / $core_height}]
  set rows [expr {int(ceil($core_height / $row_height))}]
  set taps_per_row [expr {ceil($core_width / $tap_distance) + 2}]
  set tap_estimate [expr {$rows * $taps_per_row * $tap_area}]
}
set sites [expr {int(ceil($core_width / $site_width))}]
puts [format "core: %d rows x %d sites, cells %.0f um2, macros %.0f um2, taps about %.0f um2" \
  $rows $sites $cell_area $macro_area $tap_estimate]

initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $die_margin
source $platform_dir/openRoad/make_tracks.tcl
align_tracks

set core [$block getCoreArea]
set core_x0 [micron [$core xMin]]
set core_y0 [micron [$core yMin]]
set core_x1 [micron [$core xMax]]
set core_y1 [micron [$core yMax]]
set die [$block getDieArea]
set die_x0 [micron [$die xMin]]
set die_y0 [micron [$die yMin]]
set die_x1 [micron [$die xMax]]
set die_y1 [micron [$die yMax]]

# MACRO BAND
# The tile SRAMs stand along the far edge as four pairs whose pin edges face each other
# (MY on the left, R0 on the right). The CTU buffer closes the band on the left with its
# pins facing right, and the decimated-plane buffer closes it on the right.
proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [micron [$master getWidth]] [micron [$master getHeight]]]
}

proc on_grid {value step direction} {
  set units [expr {$value / $step}]
  set units [expr {$direction eq "up" ? ceil($units - 1e-6) : floor($units + 1e-6)}]
  return [expr {$units * $step}]
}

set tile_cells [instances_of $tile_master]
set decimated_cells [instances_of $decimated_master]
set ctu_cells [instances_of $ctu_master]
if {[llength $tile_cells] != 8 || [llength $decimated_cells] != 2 || [llength $ctu_cells] != 2} {
  error "expected 8 $tile_master, 2 $decimated_master and 2 $ctu_master instances"
}
lassign [macro_size $tile_master] tile_width tile_height
lassign [macro_size $decimated_master] decimated_width decimated_height
lassign [macro_size $ctu_master] ctu_width ctu_height

set pair_width [expr {2 * $tile_width + $pair_channel}]
set band_width [expr {4 * $pair_width + 3 * $back_gap}]
set band_left [expr {$core_x0 + $ctu_width}]
set band_right [expr {$core_x1 - $decimated_width}]
set end_channel [expr {($band_right - $band_left - $band_width) / 2.0}]
if {$end_channel < $end_channel_min} {
  error [format "core too narrow for the macro band: end channels of %.2f um" $end_channel]
}
set band_x [on_grid [expr {$band_left + $end_channel}] $macro_grid_x down]
set macro_y [on_grid $core_y0 $macro_grid_y up]

set macro_plan {}
foreach {pair} {0 1 2 3} {
  set left_x [on_grid [expr {$band_x + $pair * ($pair_width + $back_gap)}] $macro_grid_x down]
  set right_x [on_grid [expr {$left_x + $tile_width + $pair_channel}] $macro_grid_x down]
  lappend macro_plan [lindex $tile_cells [expr {2 * $pair}]] $left_x $macro_y MY
  lappend macro_plan [lindex $tile_cells [expr {2 * $pair + 1}]] $right_x $macro_y R0
}
set ctu_x [on_grid $core_x0 $macro_grid_x up]
set decimated_x [on_grid [expr {$core_x1 - $decimated_width}] $macro_grid_x down]
foreach name $ctu_cells level_index {0 1} {
  set y [on_grid [expr {$core_y0 + $level_index * ($ctu_height + $stack_gap)}] $macro_grid_y up]
  lappend macro_plan $name $ctu_x $y MY
}
foreach name $decimated_cells level_index {0 1} {
  set y [on_grid [expr {$core_y0 + $level_index * ($decimated_height + $stack_gap)}] $macro_grid_y up]
  lappend macro_plan $name $decimated_x $y R0
}

foreach {name x y orientation} $macro_plan {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# HOLD BUFFER KEEP-OUT
set hold_cell [[ord::get_db] findMaster $hold_cell_master]
set hold_cell_area [expr {[micron [$hold_cell getWidth]] * $row_height}]
foreach {name x y orientation} $macro_plan {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set height [micron [$box getDY]]
  set strip [expr {$inputs * $hold_cells_per_input * $hold_cell_area / ($height * $hold_strip_fill)}]
  set y0 [micron [$box yMin]]
  set y1 [micron [$box yMax]]
  if {$orientation eq "MY"} {
    set x0 [micron [$box xMax]]
    set x1 [expr {$x0 + $macro_row_halo + $strip}]
  } else {
    set x1 [micron [$box xMin]]
    set x0 [expr {$x1 - $macro_row_halo - $strip}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  puts [format "%s: %d inputs, hold strip %.2f um" $name $inputs $strip]
}

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# PINS
# Every pin sits on the spine-facing edge. The clock and reset take the centre, the
# interfaces fed from the west (CTU load, configuration, scan) lie left of it, and the
# fetch, read-data and result interfaces lie right of it.
proc ports_of {group} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $group || [string match ${group}_* $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

set grouped $clock_pins
foreach group [concat $pin_groups_left $pin_groups_right] {
  set grouped [concat $grouped [ports_of $group]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
    error "port [$bterm getName] belongs to no pin group"
  }
}

set pin_pitch [expr {2 * [micron [[[ord::get_db_tech] findLayer $pin_layer] getPitch]]}]
set centre [on_grid [expr {($die_x0 + $die_x1) / 2.0}] $pin_pitch down]
set clock_span [expr {[llength $clock_pins] * 4 * $pin_pitch}]
foreach name $clock_pins offset {0 1} {
  place_pin -pin_name $name -layer $pin_layer \
    -location [list [expr {$centre + $offset * 2 * $pin_pitch}] $die_y1] -force_to_die_boundary
}

proc spread_groups {groups first last} {
  set total 0
  foreach group $groups {
    incr total [llength [ports_of $group]]
  }
  set start $first
  foreach group $groups {
    set names [ports_of $group]
    set end [expr {$start + ($last - $first) * [llength $names] / double($total)}]
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $::pin_edge $start $end]
    set_io_pin_constraint -pin_names $names -group -order
    set start $end
  }
}
spread_groups $pin_groups_left [expr {$core_x0 + 1.0}] [expr {$centre - $clock_span}]
spread_groups $pin_groups_right [expr {$centre + $clock_span}] [expr {$core_x1 - 1.0}]
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_min_distance -min_distance_in_tracks

save_stage floorplan
