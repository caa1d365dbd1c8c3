set level $::env(LEVEL)
source [file dirname [info script]]/common.tcl
set stage $::env(NETLIST_STAGE)
read_db $build_dir/$stage.odb

# Taps, fill and decaps have no logic, so the netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
set netlist [expr {[info exists ::env(NETLIST_OUT)] ? $::env(NETLIST_OUT) : "$build_dir/final.v"}]
write_verilog -remove_cells $physical $netlist
puts "netlist: $netlist from $stage.odb"
