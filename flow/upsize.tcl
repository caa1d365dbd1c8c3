# REPEATERS ON LATE PATHS
# Placement and the clock tree stage time the top's long hops on estimated wires, where
# they meet setup, and their repairs leave small repeaters on them: buffers of two or three
# fingers and the kit's hold buffer, which the hold repair on the clock tree's estimate
# gave some hops. Once the wires are routed the hops run 250 to 600 um, and a weak repeater
# takes 150 to 240 ps on each stretch. On the routed top the worst path (a collector hop,
# 368 um, five repeaters) went from -474.9 ps to +198.7 ps at SS with its repeaters made
# BUFx6f and its inverter INVx3, at no cost in hold at FF (runs/2026-12-27-repeaters.rst).
#
# upsize_late_repeaters CORNER ROUNDS: every buffer or inverter on the worst path to each
# end that misses setup at CORNER, and weaker than the target, takes the target cell in
# the low threshold flavor, in place; the rows are legalized by the caller. Clock nets and
# cells held by set_dont_touch (the port buffers) are left. Each round times again and
# follows the paths that are then the worst. Returns the changed instances.
set repeater_targets {
  {^(HB1xp67|BUFx2|BUFx3|BUFx4|BUFx4f|BUFx5)_ASAP7_75t_[RL]$} BUFx6f_ASAP7_75t_L
  {^(INVxp67|INVx1|INVx2)_ASAP7_75t_[RL]$} INVx3_ASAP7_75t_L
}

proc upsize_late_repeaters {corner rounds} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set changed [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set count 0
    foreach path_end $ends {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set name [get_full_name $pin]
        set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {$inst eq "NULL" || [dict exists $changed [$inst getName]] || [$inst isDoNotTouch]} {
          continue
        }
        set output [$inst findITerm [get_property $pin lib_pin_name]]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
          continue
        }
        set master_name [[$inst getMaster] getName]
        foreach {pattern target} $::repeater_targets {
          if {[regexp $pattern $master_name]} {
            $inst swapMaster [$db findMaster $target]
            dict set changed [$inst getName] $inst
            incr count
            break
          }
        }
      }
    }
    puts [format "repeaters round %d: %d ends miss setup at %s, %d repeaters made stronger" \
      $round [llength $ends] $corner $count]
    if {$count == 0} {
      break
    }
  }
  return [dict values $changed]
}

# GATES ON LATE PATHS
# upsize_late_gates CORNER ROUNDS ?FLAVOR_ONLY?: on the worst path to each end that still
# misses setup, every other cell tries its low threshold flavor and the stronger drives of
# its kind that the flow may use (a register, or any cell with FLAVOR_ONLY set, only its
# flavor, whose layout is the same), each timed at the path's end, and keeps the best if
# that gains more than a picosecond. Returns the changed instances.
proc drive_of {text} {
  if {[regexp {^xp(\d+)$} $text -> digits]} {
    return [expr {double("0.$digits")}]
  }
  regexp {^x(\d+)(?:p(\d+))?f?$} $text -> whole fraction
  return [expr {$whole + ($fraction eq "" ? 0.0 : double("0.$fraction"))}]
}
proc is_dont_use {master_name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}
proc cell_kind {master_name} {
  if {[regexp {^(.+?)(xp\d+|x\d+(?:p\d+)?f?)_ASAP7_75t_([A-Z]+)$} $master_name -> stem drive flavor]} {
    return [list $stem $drive $flavor]
  }
  return {}
}
proc upsize_late_gates {corner rounds {flavor_only 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set kinds [dict create]
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set kind [cell_kind [$master getName]]
      if {$kind ne ""} {
        dict lappend kinds [lindex $kind 0] $master
      }
    }
  }
  set changed [dict create]
  set tried [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set count 0
    foreach path_end $ends {
      set end_pin [get_property $path_end endpoint]
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set name [get_full_name $pin]
        set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {$inst eq "NULL" || [dict exists $tried [$inst getName]] || [$inst isDoNotTouch]} {
          continue
        }
        dict set tried [$inst getName] 1
        set output [$inst findITerm [get_property $pin lib_pin_name]]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
          continue
        }
        set now [$inst getMaster]
        set kind [cell_kind [$now getName]]
        if {$kind eq "" || [lindex $kind 0] in {HB1 HB2 HB3 HB4 TIEHI TIELO DECAP FILLER}} {
          continue
        }
        lassign $kind stem drive flavor
        set register [expr {$flavor_only || [$inst findITerm CLK] ne "NULL"}]
        set best $now
        set best_slack [get_property $end_pin slack_max]
        foreach candidate [dict get $kinds $stem] {
          lassign [cell_kind [$candidate getName]] - other_drive other_flavor
          if {$other_flavor ne "L" || $candidate eq $now} {
            continue
          }
          if {$register ? $other_drive ne $drive : [drive_of $other_drive] < [drive_of $drive]} {
            continue
          }
          if {$other_drive ne $drive && [is_dont_use [$candidate getName]]} {
            continue
          }
          $inst swapMaster $candidate
          set slack [get_property $end_pin slack_max]
          if {$slack > $best_slack + 1e-12} {
            set best $candidate
            set best_slack $slack
          }
        }
        if {[$inst getMaster] ne $best} {
          $inst swapMaster $best
        }
        if {$best ne $now} {
          dict set changed [$inst getName] $inst
          incr count
        }
      }
    }
    puts [format "gates round %d: %d ends miss setup at %s, %d cells changed" \
      $round [llength $ends] $corner $count]
    if {$count == 0} {
      break
    }
  }
  return [dict values $changed]
}

# CLOCKS OF LATE PORT REGISTERS
# Sign-off holds every port register's clock within 5% of the period of their mean. The
# result port's registers sit behind one leaf whose arrival came out about 55 ps after
# the mean on the routed top. hasten_late_port_clocks LIMIT SKIP: the registers that a port
# reaches, or that drive a port, through at most four cells (the ports in SKIP left out)
# are timed at their clock pins (the latest arrival over the loaded corners); for each that
# is more than LIMIT after the mean of its clock's port registers, the buffer that drives
# its clock pin and the one before it take the low threshold flavor, whose layout is the
# same. Times are in the constraints' unit (ps). Returns the changed buffers.
proc port_neighbours {net input depth} {
  set found {}
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return $found
  }
  foreach other [$net getITerms] {
    if {($input && ![$other isInputSignal]) || (!$input && ![$other isOutputSignal])} {
      continue
    }
    set inst [$other getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock] && [[$inst getMaster] getMTermCount] <= 8} {
      foreach next [$inst getITerms] {
        if {($input && [$next isOutputSignal]) || (!$input && [$next isInputSignal])} {
          lappend found {*}[port_neighbours [$next getNet] $input [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}
proc hasten_late_port_clocks {limit skip} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $skip || [$bterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach inst [port_neighbours [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}] 4] {
      dict set registers [$inst getName] $inst
    }
  }
  # Arrivals and their mean are taken for each clock apart, as sign-off takes them.
  set arrivals [dict create]
  set by_clock [dict create]
  dict for {name inst} $registers {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]/CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    dict set arrivals $name [list [get_property [lindex $clocks 0] name] $arrival]
    dict lappend by_clock [get_property [lindex $clocks 0] name] $arrival
  }
  set means [dict create]
  dict for {clock values} $by_clock {
    dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set changed [dict create]
  dict for {name timing} $arrivals {
    lassign $timing clock arrival
    if {$arrival - [dict get $means $clock] <= $limit} {
      continue
    }
    set term [[dict get $registers $name] findITerm CLK]
    for {set level 0} {$level < 2} {incr level} {
      set net [$term getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || $driver eq ""} {
        break
      }
      set buffer [$driver getInst]
      set faster [$db findMaster [regsub {_R$} [[$buffer getMaster] getName] _L]]
      if {$faster ne "NULL" && $faster ne [$buffer getMaster]} {
        $buffer swapMaster $faster
        dict set changed [$buffer getName] $buffer
      }
      set term [$buffer findITerm A]
      if {$term eq "NULL"} {
        break
      }
    }
  }
  dict for {clock mean} $means {
    puts [format "port registers of %s: %d, clock mean %.1f ps" $clock [llength [dict get $by_clock $clock]] $mean]
  }
  puts "[dict size $changed] clock buffers took the low threshold flavor"
  return [dict values $changed]
}
