set level $::env(LEVEL)
source [file dirname [info script]]/common.tcl
open_stage routed 1 $timing_corners

# TIMING ON EXTRACTED WIRES
# A few lane adder ends can come out of routing some picoseconds late. The repair on
# extracted parasitics is the layout tool's own command, so it stands in a hook.
if {$routed_timing_repair} {
  source $::env(PNR_HOOKS)/routed_timing.tcl
}

# ROUTER VIOLATIONS
# The detailed router can stop with a few markers left where one cell's pin access knots
# (an M2 end-of-line keep-out against a neighbour, as seen on this kit). Each cell that a
# marker names is moved by the legalizer to a place with a free site on either side, with
# every other cell locked where it stands, and the fill is laid again. Every net of those
# cells and every net a marker names loses its wires, and the router routes them again on
# fresh guides. Mirroring the cell in place was tried first and shut in a neighbour's pin.
set block [ord::get_db_block]
set marked_nets {}
set marked_insts {}
set report $build_dir/route_drc.rpt
if {![file exists $report]} {
  error "route ECO: $report is missing"
}
set stream [open $report]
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
    } elseif {[regexp {^inst:(.+)$} $source -> name]} {
      set inst [$block findInst [string map {\\ {}} $name]]
      if {$inst ne "NULL"} {
        dict set marked_insts [$inst getName] $inst
        foreach term [$inst getITerms] {
          set net [$term getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            dict set marked_nets [$net getName] $net
          }
        }
      }
    }
  }
}
close $stream
puts "route ECO: [dict size $marked_nets] nets named by router markers"

# SLEW ON NETS HELD BY CASE ANALYSIS
# Drivers sized up by flow/held_slew.tcl join the marked cells, so that the legalizer makes
# room for them and their nets are routed again.
if {[info exists held_slew_port]} {
  source $flow_dir/held_slew.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  foreach inst [repair_held_slew $held_slew_port $held_slew_limit $repair_slew_margin] {
    dict set marked_insts [$inst getName] $inst
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set marked_nets [$net getName] $net
      }
    }
  }
}

if {[dict size $marked_nets] > $route_eco_net_limit} {
  puts "route ECO: more than $route_eco_net_limit nets named, so the markers are left to the report"
} elseif {[dict size $marked_nets] > 0} {
  global_route -start_incremental
  if {[dict size $marked_insts] > 0} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $marked_insts [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set moved [get_cells [dict keys $marked_insts]]
    set_placement_padding -instances $moved -left 1 -right 1
    detailed_placement
    set_placement_padding -instances $moved -left 0 -right 0
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    filler_placement $filler_cells
    global_connect
    dict for {name inst} $marked_insts {
      puts "route ECO: $name now at [lmap value [$inst getLocation] {micron $value}]"
    }
  }
  dict for {name net} $marked_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "route ECO: wires of $name taken off"
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter $route_end_iteration
  check_placement
  check_antennas
} else {
  puts "route ECO: no router violation left for the marker ECO"
}

# The repair on extracted wires and the marker ECO both change cells and wires, so the
# routed database and DEF are written again whenever either ran. Without this the views,
# netlist, GDS and sign-off read the route from before the repair, while the reports and
# parasitics below came from the repaired design (sign-off read -8.7 ps where the layout
# tool read +25.7 ps).
if {$routed_timing_repair || ([dict size $marked_nets] > 0 && [dict size $marked_nets] <= $route_eco_net_limit)} {
  save_stage routed
} else {
  puts "route ECO: nothing changed, the routed database stands"
}

source $flow_dir/route_results.tcl
