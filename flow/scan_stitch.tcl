# SCAN CHAINS
# Chains are stitched by location once the cells have places. The flops of each clock
# domain are cut into stripes of equal count across the width, one chain a stripe; a chain
# runs down the left half of its stripe and back up the right half, so that both of its
# ends lie near the pin edge. A synchronizer's second stage always follows its first stage,
# so that no chain ends on a first stage and no first stage feeds any other flop.
set block [ord::get_db_block]
set db [ord::get_db]

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc output_net {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_qn_scan]
    $term connect $net
  }
  return $net
}

# Second stage of a synchronizer: the flop whose D is fed by the first stage, directly or
# through one inverter or buffer.
proc second_stage {first} {
  set net [[$first findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "D" && [[$term getInst] findITerm SI] ne "NULL"} {
      return [$term getInst]
    }
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set out [$inst findITerm Y]
    if {[regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]] && $out ne "NULL" && [$out getNet] ne "NULL"} {
      foreach next [[$out getNet] getITerms] {
        if {[[$next getMTerm] getName] eq "D" && [[$next getInst] findITerm SI] ne "NULL"} {
          return [$next getInst]
        }
      }
    }
  }
  return ""
}

# FLOPS BY CLOCK DOMAIN
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
    dict set scan_flops [$inst getName] $inst
  }
}
set domains {}
foreach clock [all_clocks] {
  set members {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $scan_flops [$inst getName]]} {
      lappend members $inst
      dict unset scan_flops [$inst getName]
    }
  }
  if {[llength $members] > 0} {
    dict set domains [get_name $clock] $members
  }
}
if {[dict size $scan_flops] > 0} {
  if {[dict size $domains] == 0} {
    dict set domains unclocked [dict values $scan_flops]
  } else {
    error "[dict size $scan_flops] scan flops have no clock"
  }
}

# SYNCHRONIZER PAIRS
set follower {}
set followers {}
dict for {clock members} $domains {
  foreach inst $members {
    set name [$inst getName]
    foreach pattern $synchronizer_first_stage {
      if {[string match $pattern $name]} {
        set next [second_stage $inst]
        if {$next eq ""} {
          error "synchronizer first stage $name has no second stage"
        }
        dict set follower $name $next
        lappend followers [$next getName]
        break
      }
    }
  }
}
puts "scan: [dict size $follower] synchronizer pairs kept adjacent"

# CHAIN PORTS
# A chain port is free when its scan_in bit drives nothing and its scan_out bit is tied
# low, directly or through the port buffer that synthesis put in; at the top the
# partitions' chains already use the other bits.
proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
      return [$term getInst]
    }
  }
  return ""
}

set free_ports {}
set tie_cells {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set driver [net_driver [$bterm getNet]]
  set port_buffer ""
  if {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set port_buffer $driver
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  if {$driver ne "" && ![string match TIELO* [[$driver getMaster] getName]]} {
    continue
  }
  if {$driver ne ""} {
    dict set tie_cells [$driver getName] $driver
  }
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$in_net ne "NULL" && [llength [$in_net getITerms]] > 0} {
    continue
  }
  lappend free_ports [list [micron [[$bterm getBBox] xMin]] $index $port_buffer]
}
set free_ports [lsort -real -index 0 $free_ports]

# CHAIN COUNT
# Domains named in scan_port_ranges take the free ports of their index range; the other
# domains share what is left by flop count. Every domain uses all of its ports.
set domain_ports {}
set pool $free_ports
dict for {clock range} $scan_port_ranges {
  lassign $range low high
  set mine {}
  set rest {}
  foreach port $pool {
    if {[lindex $port 1] >= $low && [lindex $port 1] <= $high} {
      lappend mine $port
    } else {
      lappend rest $port
    }
  }
  dict set domain_ports $clock $mine
  set pool $rest
}
set pooled_flops 0
dict for {clock members} $domains {
  if {![dict exists $domain_ports $clock]} {
    incr pooled_flops [llength $members]
  }
}
set first 0
set pooled_domains {}
foreach clock [lsort [dict keys $domains]] {
  if {![dict exists $domain_ports $clock]} {
    lappend pooled_domains $clock
  }
}
foreach clock $pooled_domains {
  set members [dict get $domains $clock]
  set share [expr {$clock eq [lindex $pooled_domains end] ? [llength $pool] - $first :
                   max(1, int(floor([llength $pool] * [llength $members] / double($pooled_flops))))}]
  dict set domain_ports $clock [lrange $pool $first [expr {$first + $share - 1}]]
  incr first $share
}

# Too few ports stops the stitch only when a domain has none; longer chains than planned
# are stitched and reported, and the floorplan check fails on them.
dict for {clock members} $domains {
  set ports [dict get $domain_ports $clock]
  if {[llength $ports] == 0} {
    error "$clock has [llength $members] scan flops and no chain port"
  }
  set needed [expr {int(ceil([llength $members] / double($scan_chain_plan)))}]
  if {$needed > [llength $ports]} {
    puts "warning: $clock has [llength $members] scan flops and [llength $ports] chain ports;\
      chains of at most $scan_chain_plan flops need $needed ports"
  }
}

# ORDER BY LOCATION
set stripes {}
dict for {clock members} $domains {
  set units {}
  foreach inst $members {
    set name [$inst getName]
    if {$name in $followers} {
      continue
    }
    set chain_part [list $inst]
    if {[dict exists $follower $name]} {
      lappend chain_part [dict get $follower $name]
    }
    lassign [inst_centre $inst] x y
    lappend units [list $x $y $chain_part]
  }
  set units [lsort -real -index 0 $units]
  set count [llength [dict get $domain_ports $clock]]
  set flops [llength $members]
  set start 0
  set taken 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set target [expr {int(round(($chain + 1) * $flops / double($count)))}]
    set stripe {}
    set end $start
    while {$end < [llength $units] && ($taken < $target || $chain == $count - 1)} {
      set unit [lindex $units $end]
      lappend stripe $unit
      incr taken [llength [lindex $unit 2]]
      incr end
    }
    set start $end
    set half [expr {[llength $stripe] / 2}]
    set down [lsort -real -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set up [lsort -real -index 1 [lrange $stripe $half end]]
    set order {}
    foreach unit [concat $down $up] {
      set order [concat $order [lindex $unit 2]]
    }
    set mean_x [expr {[llength $stripe] ? ([lindex $stripe 0 0] + [lindex $stripe end 0]) / 2.0 : 0}]
    lappend stripes [list $mean_x $clock $order]
  }
}

# STITCH
set chains {}
dict for {clock ports} $domain_ports {
  set own {}
  foreach stripe $stripes {
    if {[lindex $stripe 1] eq $clock} {
      lappend own $stripe
    }
  }
  set own [lsort -real -index 0 $own]
  foreach stripe $own port [lsort -real -index 0 $ports] {
    lappend chains [concat $port [lrange $stripe 1 2]]
  }
}
set chain_report {}
foreach chain $chains {
  lassign $chain port_x index port_buffer clock order
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $in_net
  }
  set previous $in_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The chain end drives its port through a buffer, so that the port's load never sits
  # on a functional net. The port buffer of synthesis serves where there is one.
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_term getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $out_term connect $out_net
  }
  set buffer $port_buffer
  if {$buffer eq ""} {
    foreach term [$out_net getITerms] {
      $term disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
    [$buffer findITerm Y] connect $out_net
  } else {
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $previous
  lassign [inst_centre [lindex $order end]] x y
  $buffer setLocation [expr {int($x * [$block getDbUnitsPerMicron])}] [expr {int($y * [$block getDbUnitsPerMicron])}]
  $buffer setPlacementStatus PLACED
  lappend chain_report [list $index $clock [llength $order]]
}
# The tie cells that held the chain ports low go once nothing reads them.
dict for {name tie_cell} $tie_cells {
  set net [[$tie_cell findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie_cell
  }
}
foreach entry [lsort -integer -index 0 $chain_report] {
  lassign $entry index clock length
  puts "scan chain $index: $clock, $length flops"
}

# SCAN ENABLE TREE
# The enable reaches every scan flop, so it gets a tree of buffers, each near the sinks it
# drives: sinks are taken in chain order, which is already local, and grouped by fanout.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set level_sinks {}
foreach chain $chains {
  foreach inst [lindex $chain 4] {
    lappend level_sinks [$inst findITerm SE]
  }
}
# Clock gates take the enable too. Each joins the list right after the flop nearest to
# it, so that it shares a buffer with its neighbours: appended after the flops, the gates
# of one group lay across the whole block, and a gate's SE pin saw 350 ps of slew.
set gate_after {}
set sink_centres [lmap sink $level_sinks {inst_centre [$sink getInst]}]
foreach term [$enable_net getITerms] {
  if {[$term isInputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
    lassign [inst_centre [$term getInst]] gx gy
    set best -1
    set best_distance 1e30
    set position 0
    foreach centre $sink_centres {
      lassign $centre x y
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $position
      }
      incr position
    }
    dict lappend gate_after $best $term
  }
}
set ordered {}
if {[dict exists $gate_after -1]} {
  lappend ordered {*}[dict get $gate_after -1]
}
set position 0
foreach sink $level_sinks {
  lappend ordered $sink
  if {[dict exists $gate_after $position]} {
    lappend ordered {*}[dict get $gate_after $position]
  }
  incr position
}
set level_sinks $ordered
set tree_level 0
while {[llength $level_sinks] > $scan_enable_fanout} {
  set next_sinks {}
  for {set first 0} {$first < [llength $level_sinks]} {incr first $scan_enable_fanout} {
    set group [lrange $level_sinks $first [expr {$first + $scan_enable_fanout - 1}]]
    set index [llength $next_sinks]
    set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] scan_enable_buffer_${tree_level}_$index]
    set net [odb::dbNet_create $block scan_enable_${tree_level}_$index]
    set sum_x 0.0
    set sum_y 0.0
    foreach term $group {
      $term disconnect
      $term connect $net
      lassign [inst_centre [$term getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    set units [$block getDbUnitsPerMicron]
    $buffer setLocation [expr {int($sum_x / [llength $group] * $units)}] [expr {int($sum_y / [llength $group] * $units)}]
    $buffer setPlacementStatus PLACED
    lappend next_sinks [$buffer findITerm A]
  }
  set level_sinks $next_sinks
  incr tree_level

  # Above the first level the buffers of consecutive chains can lie far apart, so at the
  # top, where the flops spread along a 1.3 mm spine, they are grouped by position.
  if {$scan_enable_group_by_x} {
    set level_sinks [lmap entry [lsort -real -index 0 [lmap sink $level_sinks {
      list [lindex [inst_centre [$sink getInst]] 0] $sink
    }]] {lindex $entry 1}]
  }
}
puts "scan enable: $tree_level buffer levels, [llength $level_sinks] loads on the port"
global_connect
