# SLEW ON NETS HELD BY CASE ANALYSIS
# Case analysis holds the scan enable constant in both modes, and the layout tool's repairs
# pass such nets by; sign-off still checks their slew, and its extraction reads a long
# enable net's slew about 30% above the layout tool's (375.6 ps against 290.9 ps at a
# clock gate's SE pin). Each driver in the enable's buffer tree whose loads read above the
# limit less the repair margin is sized up one step, and its nets are routed again.
proc held_net_tree {port_name} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [[$block findBTerm $port_name] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $nets $net] >= 0} {
      continue
    }
    lappend nets $net
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc next_buffer_size {master_name} {
  set steps {BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
  regsub {_ASAP7_75t_[RL]$} $master_name {_ASAP7_75t_R} base
  regsub {^BUFx3_} $base {BUFx4f_} base
  regsub {^BUFx4_} $base {BUFx4f_} base
  set index [lsearch -exact $steps $base]
  if {$index < 0 || $index == [llength $steps] - 1} {
    return ""
  }
  return [lindex $steps [expr {$index + 1}]]
}

proc repair_held_slew {port_name limit_ps margin_pct} {
  set bound [expr {$limit_ps * (1.0 - $margin_pct / 100.0)}]
  set sized {}
  foreach net [held_net_tree $port_name] {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $bound} {
      continue
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      puts "held slew: [$net getName] reads [format %.1f $worst] ps and is driven by a port"
      continue
    }
    set bigger [next_buffer_size [[$driver getMaster] getName]]
    if {$bigger eq ""} {
      puts "held slew: [$net getName] reads [format %.1f $worst] ps; [[$driver getMaster] getName] has no larger step"
      continue
    }
    puts "held slew: [$net getName] reads [format %.1f $worst] ps against [format %.1f $bound]; [$driver getName] [[$driver getMaster] getName] -> $bigger"
    replace_cell [$driver getName] $bigger
    lappend sized $driver
  }
  return $sized
}
