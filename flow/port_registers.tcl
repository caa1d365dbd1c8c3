# Registers at a block's ports: the registers that drive or take a port's net through a
# few gates, and a move of output registers to their pins.

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}
proc is_gate {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![is_register $inst] && [$master getMTermCount] <= 6}]
}
# Registers that drive the net, through at most DEPTH gates
proc drivers_of {net depth} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && [is_gate $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[drivers_of [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}
# Registers whose data input the net reaches, through at most DEPTH gates
proc loads_of {net depth} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[is_register $inst]} {
      if {[[$term getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0 && [is_gate $inst]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[loads_of [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# OUTPUT REGISTERS BESIDE THEIR PINS
# Each register that drives an output port matching PATTERN, alone or through at most two
# gates, is put beside its pin and then legalized with the other cells where they lie.
# The registers of neighbouring pins are dealt out in a block of PER_ROW a row, rows going
# inwards from the pins' edge, so that each finds free sites near its target: put on their
# pins alone, the last two of 64 found none and went back to where they were.
proc move_output_registers {pattern {per_row 8}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![regexp $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set registers [lsort -unique [drivers_of [$bterm getNet] 2]]
    if {[llength $registers] != 1} {
      continue
    }
    set pin [$bterm getBBox]
    lappend found [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] \
      [lindex $registers 0]]
  }
  if {[llength $found] == 0} {
    return 0
  }
  set found [lsort -integer -index 0 $found]
  set centre_x 0
  set pin_y 0
  foreach entry $found {
    set centre_x [expr {$centre_x + [lindex $entry 0]}]
    set pin_y [expr {$pin_y + [lindex $entry 1]}]
  }
  set centre_x [expr {$centre_x / [llength $found]}]
  set pin_y [expr {$pin_y / [llength $found]}]
  # rows go down from a pin on the upper half's edge, up from one on the lower half's
  set down [expr {$pin_y > ([$core yMin] + [$core yMax]) / 2}]
  set index 0
  foreach entry $found {
    set inst [lindex $entry 2]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set column [expr {$index % $per_row}]
    set row [expr {$index / $per_row}]
    set x [expr {round($centre_x + ($column - ($per_row - 1) / 2.0) * $width)}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    if {$down} {
      set y [expr {[$core yMax] - ($row + 1) * $height}]
    } else {
      set y [expr {[$core yMin] + $row * $height}]
    }
    $inst setLocation $x $y
    incr index
  }
  detailed_placement
  return $index
}
