set level $::env(LEVEL)
source [file dirname [info script]]/../common.tcl
open_stage scan
source $::env(PNR_HOOKS)/repair_price.tcl

# SYNCHRONIZER PAIRS
# The net from each synchronizer's first stage to its second is kept free of buffers, so
# that the pair stays adjacent and the chain stitch finds the second stage behind the first.
set synchronizer_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $synchronizer_first_stage [$inst getName]]} {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        [$term getNet] setDoNotTouch 1
        lappend synchronizer_nets [$term getNet]
        # Synthesis may put an inverter between the stages; its output net is kept too,
        # since timing-driven placement keeps the buffers that it inserts.
        foreach load [[$term getNet] getITerms] {
          set cell [$load getInst]
          set out [$cell findITerm Y]
          if {[regexp {^(INV|BUF)} [[$cell getMaster] getName]] && $out ne "NULL" && [$out getNet] ne "NULL"} {
            [$out getNet] setDoNotTouch 1
            lappend synchronizer_nets [$out getNet]
          }
        }
      }
    }
  }
}

# GLOBAL PLACEMENT
# The first pass leaves the netlist alone, so that no buffer is strung along a path whose
# register then moves to its pin; the pass after the port registers repairs.
if {$place_routability} {
  global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
} else {
  global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
}

# PORT REGISTERS
# Every AXI and CTU port is registered at the top, but global placement left many of
# those registers by the logic that feeds them, up to 460 um from their pins (-121 ps on
# axi_araddr, -172 ps from axi_arready). Each register that drives an output port, or that
# an input port reaches through at most two gates, is moved into the spine beside its pin
# (below it, for the CTU ports on the north edge) and held there while placement goes on
# around it. A reset synchronizer moves as a pair. The result registers stay with the
# collector: their ports have the most room (380 ps outside), and moved to the east edge
# they left the collector's own logic 290 um from its register (-35 ps).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spine_low 0
set spine_high [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  if {[$inst getOrient] eq "R0"} {
    set spine_low [expr {max($spine_low, [[$inst getBBox] yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [[$inst getBBox] yMin])}]
  }
}
source $flow_dir/port_registers.tcl
set moved {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp $port_register_groups $name] || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set registers [drivers_of [$bterm getNet] 2]
  } else {
    set registers [loads_of [$bterm getNet] 2]
  }
  if {[llength $registers] == 0 || [llength $registers] > $port_register_limit} {
    continue
  }
  set pin [$bterm getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach inst $registers {
    set partner ""
    if {[regexp {^(.*reset_sync)\.rst_n} [$inst getName] -> prefix]} {
      foreach other [$block getInsts] {
        if {[string match "${prefix}.meta*" [$other getName]]} {
          set partner $other
        }
      }
    }
    foreach cell [concat [list $inst] $partner] {
      if {[dict exists $moved [$cell getName]]} {
        continue
      }
      set width [[$cell getMaster] getWidth]
      set height [[$cell getMaster] getHeight]
      if {[$pin yMin] >= [$core yMax]} {
        # North edge: the upper edge of the spine, below the pin
        set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - $width)}]
        set y [expr {$spine_high - $height}]
      } elseif {[$pin xMin] < ([$core xMin] + [$core xMax]) / 2} {
        set x [$core xMin]
        set y [expr {min(max($pin_y, $spine_low), $spine_high - $height)}]
      } else {
        set x [expr {[$core xMax] - $width}]
        set y [expr {min(max($pin_y, $spine_low), $spine_high - $height)}]
      }
      $cell setLocation $x $y
      $cell setPlacementStatus LOCKED
      dict set moved [$cell getName] $cell
    }
  }
}
puts "port registers: [dict size $moved] moved beside their pins"

# COLUMN STAGES
# Each broadcast stage serves the two partitions of one column (their pins are at the
# same x, both rows facing the spine) and feeds the next column's stage a whole cycle
# later, while its path into the partitions has 550 ps. Along the chain the wire length
# hardly depends on where a stage lies between its neighbours, so global placement left
# stages up to a column short of their own (read-data stage 2 at x = 508 um for pins at
# 809 to 835 um), and the routed top missed setup by 816 ps on the hop from stage 2 to
# stage 3 and by 627 ps into the partitions. A stage register that lies outside its
# column's width is moved to the nearer end of it, and every stage register is held
# while placement goes on. Dealt out over the whole width, or packed at the pins, the
# stages crowded the global route more than placement's own choice did
# (runs/2026-12-25-broadcast-chain.rst).
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master && [$inst getOrient] eq "R0"} {
    dict set columns [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set column_edges [lsort -integer -stride 2 -index 0 $columns]
set stage_registers 0
set stage_moved 0
for {set column 0} {$column < [llength $column_edges] / 2} {incr column} {
  set x0 [expr {[lindex $column_edges [expr {2 * $column}]] + round($column_stage_margin * $units)}]
  set x1 [expr {[lindex $column_edges [expr {2 * $column + 1}]] - round($column_stage_margin * $units)}]
  foreach inst [$block getInsts] {
    # Names keep the netlist's escapes (col_rd_data\[2\]...), which the match drops.
    if {![regexp "^$column_stage_pattern\\\[$column\\\]" [string map {\\ {}} [$inst getName]]]
        || ![is_register $inst]} {
      continue
    }
    set x [lindex [$inst getLocation] 0]
    set width [[$inst getMaster] getWidth]
    if {$x < $x0 || $x + $width > $x1} {
      set y [lindex [$inst getLocation] 1]
      $inst setLocation [expr {min(max($x, $x0), $x1 - $width)}] $y
      incr stage_moved
    }
    $inst setPlacementStatus LOCKED
    dict set moved [$inst getName] $inst
    incr stage_registers
  }
}
puts "column stages: $stage_registers registers held, $stage_moved of them moved into their columns"
if {$place_routability} {
  global_placement -incremental -timing_driven -routability_driven -density $place_density
} else {
  global_placement -incremental -timing_driven -density $place_density
}
dict for {name cell} $moved {
  $cell setPlacementStatus PLACED
}

# The stitch connects the second stage's scan input to that same net.
foreach net $synchronizer_nets {
  $net setDoNotTouch 0
}

# SCAN STITCH
source $flow_dir/scan_stitch.tcl

# PORTS OF PARTITION PINS
# A port that runs straight to a partition pin (the partitions' chains) lies on the south
# edge, below the partitions, where there are no rows. Its port buffer was legalized up to
# 200 um aside, and the buffers that placement had strung on the net followed, so those
# nets crossed the spine lengthwise. The placement buffers come out here, and the port
# buffer is put into the spine beside its partition pin further down.
proc partition_pin_behind {net visited} {
  global partition_master
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] getName] eq $partition_master} {
      return [list $term $visited]
    }
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[lsearch -exact $visited [$inst getName]] >= 0 || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && [$other getNet] ne $net && ([$other isInputSignal] || [$other isOutputSignal])} {
        set found [partition_pin_behind [$other getNet] [concat $visited [list [$inst getName]]]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}
set strung {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set found [partition_pin_behind [$bterm getNet] {}]
  if {$found ne ""} {
    lappend strung {*}[lindex $found 1]
  }
}
if {[llength $strung] > 0} {
  remove_buffers {*}$strung
}
puts "ports of partition pins: [llength $strung] placement buffers removed"

# PORT BUFFERS
# Every switching port gets its own buffer next to the pin, as sign-off's electrical check
# asks. Clock ports and inputs held by case analysis are left out by the command. Timing
# repair had resized some to the kit's hold buffer (226 ps on ctu_ready), so they keep
# their cell.
set before [llength [get_cells -quiet {input* output*}]]
buffer_ports -buffer_cell $port_buffer_cell
set port_buffers [get_cells -quiet {input* output*}]
set_dont_touch $port_buffers
puts "port buffers: [expr {[llength $port_buffers] - $before}] inserted and kept"

# Each buffer of a port with a partition pin goes into the spine beside that pin, and
# its nets are kept, so that both run straight across the partitions on M7.
set pin_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    continue
  }
  set partition_pin ""
  set buffer_nets {}
  foreach term [$inst getITerms] {
    if {!([$term isInputSignal] || [$term isOutputSignal]) || [$term getNet] eq "NULL"} {
      continue
    }
    lappend buffer_nets [$term getNet]
    foreach other [[$term getNet] getITerms] {
      if {[[[$other getInst] getMaster] getName] eq $partition_master} {
        set partition_pin $other
      }
    }
  }
  if {$partition_pin eq ""} {
    continue
  }
  set pin [$partition_pin getBBox]
  set height [[$inst getMaster] getHeight]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {[[$partition_pin getInst] getOrient] eq "R0"} {
    set y $spine_low
  } else {
    set y [expr {$spine_high - $height}]
  }
  $inst setLocation $x $y
  foreach net $buffer_nets {
    $net setDoNotTouch 1
  }
  incr pin_buffers
}
puts "port buffers: $pin_buffers moved beside their partition pins"

# REPAIR DESIGN
estimate_parasitics -placement
repair_design
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $build_dir/place_paths_before.rpt
report_checks -path_delay max -fields {fanout cap slew} >> $build_dir/place_paths_before.rpt

# REPAIR TIMING
repair_timing -setup -setup_margin $setup_margin

# INPUTS LEFT WITHOUT A BUFFER
# The port buffer command leaves out an input that placement's repairs had already given a
# buffer, and the repairs may take that buffer out again: five register-port inputs
# (cfg_wdata[16] to [19] and [23]) then reached a gate directly. Every input that still
# reaches a gate other than a buffer gets its own buffer now, held like the others.
set guarded 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" \
      || [$bterm getName] in [concat $clock_pins [list $scan_enable_port]]} {
    continue
  }
  set gate_loads 0
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$term isInputSignal] && ![$master isBlock] && ![regexp {^(BUF|HB)} [$master getName]]} {
      incr gate_loads
    }
  }
  if {$gate_loads > 0} {
    set sta_net [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
    set_dont_touch [insert_buffer -net $sta_net -buffer_cell $port_buffer_cell -buffer_name input_guard]
    incr guarded
  }
}
puts "inputs given a buffer after the repairs: $guarded"
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $build_dir/place_paths_after.rpt
report_checks -path_delay max -fields {fanout cap slew} >> $build_dir/place_paths_after.rpt

save_stage placed
