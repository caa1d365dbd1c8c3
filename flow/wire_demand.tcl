# Pins of every signal net of the top after its clock tree, for flow/wire_demand.py
read_db [expr {[info exists ::env(DEMAND_DB)] ? $::env(DEMAND_DB) : "build/ibc_top/cts.odb"}]
set block [ord::get_db_block]
set out [open $::env(DEMAND_OUT) w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set pins {}
  foreach term [$net getITerms] {
    set box [$term getBBox]
    set inst [$term getInst]
    set kind [expr {[[$inst getMaster] isBlock] ? "P" : "C"}]
    lappend pins [format "%.3f,%.3f,%s,%s,%s,%d" [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
      [expr {([$box yMin] + [$box yMax]) / 2000.0}] $kind [$inst getName] [[$term getMTerm] getName] \
      [$term isOutputSignal]]
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    lappend pins [format "%.3f,%.3f,B,%s,,0" [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
      [expr {([$box yMin] + [$box yMax]) / 2000.0}] [$term getName]]
  }
  puts $out "[$net getName]\t[join $pins \t]"
}
close $out
