# LIBRARY VIEWS
# PLATFORM_DIR is the SLVT-free copy of the ASAP7 platform that the library script builds.
if {![info exists ::env(PLATFORM_DIR)]} {
  error "PLATFORM_DIR must point at the SLVT-free ASAP7 platform copy"
}
set platform_dir $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set threshold_flavors {RVT LVT}
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}

proc read_physical_views {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $::threshold_flavors {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_[string index $flavor 0]_1x_220121a.lef
  }
  foreach master $::sram_masters {
    read_lef $::platform_dir/lef/$master.lef
  }
  foreach block $::hardened_blocks {
    read_lef $::block_dir/$block.lef
  }
}

# One file for each cell group, flavor and corner; the kit ships a second SIMPLE view at FF.
# With a list of corners each is defined and read on its own; without one, the session
# holds only FLOW_CORNER, as the timing views need.
proc read_timing_views {{corners ""}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  } else {
    set corners [list $::corner]
  }
  foreach view_corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
    foreach flavor $::threshold_flavors {
      foreach group {INVBUF SIMPLE AO OA SEQ} {
        set views [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${view_corner}_nldm_*.lib*]]
        read_liberty {*}$corner_option [lindex $views 0]
      }
    }
    foreach master $::sram_masters {
      read_liberty {*}$corner_option $::platform_dir/lib/NLDM/$master.lib
    }
    foreach block $::hardened_blocks {
      read_liberty {*}$corner_option $::block_dir/${block}_$view_corner.lib
    }
  }
}
