set level $::env(LEVEL)
source [file dirname [info script]]/common.tcl
open_stage placed 0 $timing_corners

# SRAM CLOCK PINS OFF THE TREE
# The tree builder gives macro clock pins a tree of their own, which clocked the SRAMs well
# ahead of the registers around them. Their pins are taken off before the tree is built and
# put back on their gate's output afterwards, so that each SRAM hangs on the register tree
# through its clock gate.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin [$pin getNet]
    $pin disconnect
  }
}

# CLOCK TREE
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# An SRAM clock pin takes 25 fF, which the smallest gate of the netlist drives with a slew
# of about 400 ps, and repairs leave clock gates alone, so the gates of the SRAMs are sized
# up here.
foreach {pin net} $sram_clock_pins {
  $pin connect $net
  foreach term [$net getITerms] {
    set gate [$term getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate]
    }
  }
}
puts "SRAM clock pins back on their gates: [expr {[llength $sram_clock_pins] / 2}]"

# SRAM INPUT BUFFERS
# The two SRAMs of a buffer pair share their address and data nets. Hold repair puts its
# weak delay cells at the front of such a net, where they then drive both macro pins far
# over their load limit, so each shared SRAM input first gets a buffer of its own.
set units [$block getDbUnitsPerMicron]
set split 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL" || [[$term getMTerm] getName] eq "clk"} {
      continue
    }
    set macro_sinks 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && [[[$other getInst] getMaster] isBlock]} {
        incr macro_sinks
      }
    }
    if {$macro_sinks < 2} {
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_input_buffer] sram_input_buffer_$split]
    set own_net [odb::dbNet_create $block sram_input_net_$split]
    $term disconnect
    $term connect $own_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $own_net
    set pin_box [$term getBBox]
    set macro_box [$inst getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
      set x [expr {[$macro_box xMin] - 2 * $units}]
    } else {
      set x [expr {[$macro_box xMax] + $units}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr split
  }
}
if {$split > 0} {
  global_connect
  set_dont_touch [get_cells sram_input_buffer_*]
}
puts "shared SRAM inputs buffered: $split"

# ROW ENDS FED FROM ONE SIDE
if {$row_end_keepout} {
  source $flow_dir/row_end_keepout.tcl
  row_end_keepout
  detailed_placement
  set left [row_end_keepout_left]
  if {$left > 0} {
    error "row end keep-out: $left cells still inside after legalization"
  }
}

# PORT BUDGETS BEHIND THE TREE
# The port delays count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_skew
set sram_paths $build_dir/cts_sram_clocks.rpt
file delete $sram_paths
foreach {pin net} $sram_clock_pins {
  report_checks -path_delay min -from [get_cells [[$pin getInst] getName]] >> $sram_paths
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $build_dir/cts_paths.rpt

save_stage cts
