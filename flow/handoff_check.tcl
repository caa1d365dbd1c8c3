set level $::env(LEVEL)
set mode $::env(HANDOFF_MODE)
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set sdc ${level}_$mode.sdc
set started [clock milliseconds]

# NETLIST AND LIBRARIES
# Only the platform and the hand-off folders are read. The top's partitions are read by
# the timing models in the partition's own hand-off folder.
set hardened_blocks [expr {$level eq "ibc_top" ? "ibc_part" : ""}]
set block_dir [file dirname $handoff_dir]/ibc_part
source [file dirname [info script]]/platform.tcl
read_timing_views
read_verilog $handoff_dir/final.v
link_design $level

# CONSTRAINTS ON THEIR OWN
# The file is read from its folder, and every source in it is refused and skipped, so that
# nothing of the project or of an installation can fill a gap. Every warning of the read
# counts, since a name that matches nothing is only a warning to the timer.
set problems {}
proc problem {kind text} {
  lappend ::problems [list $kind $text]
}
cd $handoff_dir
rename ::source ::handoff_source
proc ::source {args} {
  problem source "sources [lindex $args end], which the hand-off does not hold"
}
utl::teeStringBegin
if {[catch {read_sdc $sdc} message]} {
  problem error [regsub {^Error: } $message ""]
}
set messages [utl::teeStringEnd]
rename ::source {}
rename ::handoff_source ::source
foreach line [split $messages "\n"] {
  if {[regexp {^\[(WARNING|ERROR)} $line]} {
    problem message $line
  }
}

# CLOCKS
# An ideal clock would count the port budgets from the clock port, not from the tree.
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    problem clock "clock [get_name $clock] is ideal"
  }
}

# UNCONSTRAINED PORTS
# A port without a delay passes only when a path exception bounds it, as set_max_delay
# bounds the resets at the top. They reach only clear pins, so recovery is timed.
set sta_recovery_removal_checks_enabled 1
with_output_to_variable report {check_setup -verbose -no_input_delay -no_output_delay}
set direction ""
foreach line [split $report "\n"] {
  if {[regexp {missing set_(input|output)_delay} $line -> direction]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $direction eq ""} {
    continue
  }
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  if {![llength [find_timing_paths $option [get_ports $name]]]} {
    problem port "port $name has no set_${direction}_delay and no path exception"
  }
}

# VERDICT
# A file that lost its budgets leaves every port open, so only the first ten are listed.
set seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[llength $problems]} {
  set counts {}
  foreach entry $problems {
    lassign $entry kind text
    dict incr counts $kind
    if {$kind ne "port" || [dict get $counts port] <= 10} {
      puts "handoff check: $sdc at $corner: $text"
    }
  }
  set labels {error "read errors" source sources message warnings clock "ideal clocks" port "open ports"}
  set summary [join [lmap {kind count} $counts {string cat [dict get $labels $kind] ": " $count}] ", "]
  error "handoff check: $sdc at $corner FAILED ($summary; $seconds s)"
}
puts "handoff check: $sdc at $corner reads on its own, every port constrained ($seconds s)"
