# POWER VIA KEEP-OUTS
# The power grid's via stacks leave landings on the routing layers whose edges the router
# measures by its own end-of-line rules, which are shorter than the manual's spacings at
# short edges. Each landing on a listed layer gets an obstruction grown by the difference,
# so the router keeps its signal wires at the manual's distance from it.
proc keep_signals_off_power_vias {margins} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        foreach shape [$sbox getViaBoxes] {
          set layer [$shape getTechLayer]
          set name [$layer getName]
          if {![dict exists $margins $name]} {
            continue
          }
          lassign [dict get $margins $name] grow_x grow_y
          set dx [expr {round($grow_x * $units)}]
          set dy [expr {round($grow_y * $units)}]
          odb::dbObstruction_create $block $layer \
            [expr {[$shape xMin] - $dx}] [expr {[$shape yMin] - $dy}] \
            [expr {[$shape xMax] + $dx}] [expr {[$shape yMax] + $dy}]
          incr count
        }
      }
    }
  }
  puts "power via keep-outs: $count"
}

# OUTLINE KEEP-OUT
# The parent's router keeps only its least spacing from a block's abstract, which is less
# than the manual's spacing between two line ends. A ring inside the outline, as wide as
# the abstract leaves open to the parent on that layer, keeps the block's own wires off
# it; on a layer with pins, which all sit on the top edge, the ring opens at each pin. Each
# layer has three widths: at the left and right edges, the top and the bottom.
proc keep_signals_off_outline {widths} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x0 y0 x1 y1
  foreach {layer_name width} $widths {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lassign $width width top_width bottom_width
    set ring [expr {round($width * $units)}]
    set top_ring [expr {round($top_width * $units)}]
    set bottom_ring [expr {round($bottom_width * $units)}]
    set clearance [expr {2 * [$layer getSpacing]}]
    set windows {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          if {[[$pin_box getTechLayer] getName] ne $layer_name} {
            continue
          }
          if {[$pin_box yMax] < $y1} {
            error "pin [$bterm getName] on $layer_name is off the top edge"
          }
          lappend windows [list [expr {[$pin_box xMin] - $clearance}] [expr {[$pin_box xMax] + $clearance}]]
        }
      }
    }
    set start $x0
    foreach window [lsort -integer -index 0 $windows] {
      lassign $window low high
      if {$low > $start} {
        odb::dbObstruction_create $block $layer $start [expr {$y1 - $top_ring}] $low $y1
      }
      set start [expr {max($start, $high)}]
    }
    if {$start < $x1} {
      odb::dbObstruction_create $block $layer $start [expr {$y1 - $top_ring}] $x1 $y1
    }
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 [expr {$y0 + $bottom_ring}]
    odb::dbObstruction_create $block $layer $x0 $y0 [expr {$x0 + $ring}] $y1
    odb::dbObstruction_create $block $layer [expr {$x1 - $ring}] $y0 $x1 $y1
    puts [format "outline keep-out on %s, %.3f um at the sides, %.3f um at the top, %.3f um at the bottom, %d pin windows" \
      $layer_name $width $top_width $bottom_width [llength $windows]]
  }
}
