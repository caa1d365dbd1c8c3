# ROW END KEEP-OUT
# A row that starts or ends at a macro halo has its rails joined to the M5 straps only
# from the first strap of each supply inside it, up to a strap pitch from its end, so a
# cell between the row's end and that strap is fed from one side. The static drop solver
# put the partition's worst VSS point at two clock buffers in such a place. Each row end
# gets a hard placement blockage up to the first strap of the later supply, and the cells
# found there are legalized out of it. The blockages stay until the fill goes in.
proc row_end_keepout_regions {} {
  set block [ord::get_db_block]
  set straps {}
  foreach net_name {VDD VSS} {
    set boxes {}
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[llength $boxes] == 0} {
      error "row end keep-out: no M5 strap of $net_name"
    }
    dict set straps $net_name $boxes
  }
  set regions {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_xlo [$row_box xMin]
    set row_xhi [$row_box xMax]
    set row_ylo [$row_box yMin]
    set row_yhi [$row_box yMax]
    set left_end $row_xlo
    set right_end $row_xhi
    foreach net_name {VDD VSS} {
      set first ""
      set last ""
      foreach box [dict get $straps $net_name] {
        lassign $box xlo ylo xhi yhi
        if {$ylo >= $row_yhi || $yhi <= $row_ylo || $xlo < $row_xlo || $xhi > $row_xhi} {
          continue
        }
        if {$first eq "" || $xlo < $first} {
          set first $xlo
        }
        if {$last eq "" || $xhi > $last} {
          set last $xhi
        }
      }
      if {$first eq ""} {
        error "row end keep-out: row [$row getName] crosses no M5 strap of $net_name"
      }
      set left_end [expr {max($left_end, $first)}]
      set right_end [expr {min($right_end, $last)}]
    }
    if {$left_end > $row_xlo} {
      lappend regions [list $row_xlo $row_ylo $left_end $row_yhi]
    }
    if {$right_end < $row_xhi} {
      lappend regions [list $right_end $row_ylo $row_xhi $row_yhi]
    }
  }
  return $regions
}

proc row_end_keepout {} {
  set block [ord::get_db_block]
  # Regions by the row's lower edge. The end caps and taps at a row's end stay where they
  # are, so a region starts past the fixed cells that it covers.
  set by_row {}
  foreach region [row_end_keepout_regions] {
    dict lappend by_row [lindex $region 1] $region
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $by_row [$box yMin]]} {
      continue
    }
    set regions {}
    foreach region [dict get $by_row [$box yMin]] {
      lassign $region xlo ylo xhi yhi
      if {[$box xMax] > $xlo && [$box xMin] < $xhi} {
        if {[$box xMin] - $xlo < $xhi - [$box xMax]} {
          set xlo [$box xMax]
        } else {
          set xhi [$box xMin]
        }
      }
      lappend regions [list $xlo $ylo $xhi $yhi]
    }
    dict set by_row [$box yMin] $regions
  }
  set count 0
  set area 0.0
  set units [$block getDbUnitsPerMicron]
  dict for {row_ylo regions} $by_row {
    foreach region $regions {
      lassign $region xlo ylo xhi yhi
      if {$xhi > $xlo} {
        odb::dbBlockage_create $block $xlo $ylo $xhi $yhi
        incr count
        set area [expr {$area + double($xhi - $xlo) * ($yhi - $ylo) / $units / $units}]
      }
    }
  }
  puts "row end keep-out: $count row ends blocked, [format %.1f $area] um2, [row_end_keepout_left] placed cells inside"
}

proc row_end_keepout_left {} {
  set block [ord::get_db_block]
  set inside 0
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blockages [$blockage getBBox]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach region $blockages {
      if {[$box xMax] > [$region xMin] && [$box xMin] < [$region xMax] && [$box yMax] > [$region yMin] && [$box yMin] < [$region yMax]} {
        incr inside
        break
      }
    }
  }
  return $inside
}
