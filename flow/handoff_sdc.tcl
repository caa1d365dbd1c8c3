set level $::env(LEVEL)
source [file dirname [info script]]/common.tcl
set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)

# ROUTED LAYOUT AT SIGN-OFF'S CORNERS
# With every corner read, at_mean_arrival picks the register that lies nearest the mean
# clock arrival at all of them, so that one file serves each corner's session.
set signoff_corners {SS TT FF}
read_timing_views $signoff_corners
read_db $build_dir/routed.odb
foreach spef_corner $signoff_corners {
  read_spef -corner $spef_corner $build_dir/$level.spef
}

# CONSTRAINTS AS SIGN-OFF READS THEM
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# HAND-OFF FILE
# The written file carries no units, so it is written in ps and fF and says so on its first
# line, to avoid a reader taking the units of an SRAM view (ns, pF).
set_cmd_units -time ps -capacitance fF
set written $handoff_dir/${level}_$mode.sdc.written
write_sdc -no_timestamp $written
set handle [open $written]
set text [read $handle]
close $handle
file delete $written

# With a library for each corner the driving cell is written with the slow corner's library
# name, which a session at another corner does not hold, so the name is taken out.
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set handle [open $handoff_dir/${level}_$mode.sdc w]
puts $handle "set_cmd_units -time ps -capacitance fF"
puts -nonewline $handle $text
close $handle
puts "handoff: $handoff_dir/${level}_$mode.sdc from routed.odb"
