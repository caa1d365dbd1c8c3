set level $::env(LEVEL)
source [file dirname [info script]]/../common.tcl
open_stage routed 1 $timing_corners
source $::env(PNR_HOOKS)/repair_price.tcl
source $flow_dir/upsize.tcl

# TIMING ECO ON EXTRACTED WIRES
# The global route's estimate puts the long hops' wires on other layers and lengths than
# the router does, so some paths still miss on the routed wires. On the extracted
# parasitics the cells of those paths take the low threshold flavor where it gains, which
# keeps their layout and wires, and hold is repaired after it with those cells held.
# Resizing here as on the global route was tried on the previous route: 7,836 cells
# changed, 12,430 nets routed again, and the router still had 15,573 violations after six
# rounds, against 1,301 before (runs/2026-12-27-repeaters.rst). Every other placed cell is
# locked while the legalizer places the hold buffers, the fill is laid again, and the nets
# of new cells are routed on fresh guides. The layout tool's own repair after routing
# declines on this route, whose router leaves violations in the spine.
# The extraction is written out and read back for each corner, as the route stage does:
# timed straight after the extraction, the top read +77.5 ps at SS against -474.9 ps.
proc read_extraction {path} {
  global platform_dir
  source $::env(PNR_HOOKS)/extract_with_faults.tcl
  write_spef $path
  foreach spef_corner $::timing_corners {
    read_spef -corner $spef_corner $path
  }
}
read_extraction $build_dir/$level.spef
foreach report_corner $timing_corners {
  puts [format "routed corner %s worst slack max %.2f min %.2f tns max %.2f" $report_corner \
    [worst_slack -corner $report_corner -max] [worst_slack -corner $report_corner -min] \
    [total_negative_slack -corner $report_corner -max]]
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental -allow_congestion

# CLOCKS OF LATE PORT REGISTERS
# The result port's registers behind one branch of the tree came out 55 ps after the mean
# of the port registers at SS (sign-off's bound is 47.6 ps), which also cost their output
# setup; that branch's buffers take the low threshold flavor in place.
set hastened [hasten_late_port_clocks $port_clock_limit [concat $clock_pins [list $scan_enable_port]]]
set stronger [upsize_late_gates $repeater_corner $gate_rounds 1]
lappend stronger {*}$hastened
foreach report_corner $timing_corners {
  puts [format "ECO corner %s after resizing worst slack max %.2f min %.2f tns max %.2f" $report_corner \
    [worst_slack -corner $report_corner -max] [worst_slack -corner $report_corner -min] \
    [total_negative_slack -corner $report_corner -max]]
}
# The fill takes every free site of the routed rows, so it comes out before the hold
# repair, which else finds no room for its buffers.
remove_fillers
foreach inst $stronger {
  $inst setDoNotTouch 1
}
repair_timing -hold -hold_margin $hold_margin
foreach inst $stronger {
  $inst setDoNotTouch 0
}

# The cells that are new since the routed database was read, or whose layout changed; a
# cell that took only another threshold flavor keeps its place and its wires.
proc layout_of {master_name} {
  return [regsub {_ASAP7_75t_[A-Z]+$} $master_name ""]
}
set changed [dict create]
set flavors 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $before $name] || [layout_of [dict get $before $name]] ne [layout_of $master_name]} {
    dict set changed $name $inst
  } elseif {[dict get $before $name] ne $master_name} {
    incr flavors
  }
}
puts "ECO: $flavors cells took another flavor in place, [dict size $changed] cells changed or added"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $filler_cells
global_connect
check_placement

set rerouted [dict create]
dict for {name inst} $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
puts "ECO: [dict size $rerouted] nets routed again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter $route_end_iteration

# MARKER ECO
# The router stops with its last markers where pins at the spine edges crowd M6 and M7
# (more nets than tracks). Every signal net that a marker names loses its wires and is
# routed again on fresh guides, from the other nets' finished wires. On the routed
# database of commit 0f70a43 the markers named 54 nets, and routed again they left under
# ten markers on signal nets after 16 rounds.
set marked_nets [dict create]
set stream [open $build_dir/route_drc.rpt]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[regexp {^net:(.+)$} $source -> name]} {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set marked_nets [$net getName] $net
      }
    }
  }
}
close $stream
if {[dict size $marked_nets] > $route_eco_net_limit} {
  puts "marker ECO: [dict size $marked_nets] nets named, more than $route_eco_net_limit, so the markers are left to the report"
} elseif {[dict size $marked_nets] > 0} {
  puts "marker ECO: [dict size $marked_nets] nets named by router markers are routed again"
  global_route -start_incremental -allow_congestion
  dict for {name net} $marked_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter $route_end_iteration
} else {
  puts "marker ECO: no signal net named by a router marker"
}
check_placement
check_antennas
save_stage routed

# PARASITICS
read_extraction $build_dir/$level.spef
foreach spef_corner $timing_corners {
  file copy -force $build_dir/$level.spef $build_dir/${level}_$spef_corner.spef
}

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
foreach report_corner $timing_corners {
  puts [format "corner %s worst slack max %.2f min %.2f tns max %.2f" $report_corner \
    [worst_slack -corner $report_corner -max] [worst_slack -corner $report_corner -min] \
    [total_negative_slack -corner $report_corner -max]]
}
report_design_area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/route_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $build_dir/route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/route_limits.rpt
