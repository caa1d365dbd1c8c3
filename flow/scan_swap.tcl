set level $::env(LEVEL)
source [file dirname [info script]]/common.tcl
open_stage pdn

# SCAN FLOP SWAP
# Every plain flop becomes the scan flop of the same drive. The kit's scan flops all have
# QN only, so a flop with a Q output gets an inverter to keep its output polarity. The
# reset synchronizers use the asynchronous-reset flop, which has no scan twin and stays
# off the chains. Scan inputs stay open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set inverted 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([RL])$} $master_name -> cell flavor]} {
    continue
  }
  if {![dict exists $scan_flop_map $cell]} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $cell]_ASAP7_75t_$flavor]
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_term [$inst findITerm QN]
  if {$output_term eq "NULL"} {
    set output_term [$inst findITerm Q]
  }
  set output_net [$output_term getNet]
  set output_pin [[$output_term getMTerm] getName]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm SE] connect $scan_enable
  if {$output_pin eq "QN"} {
    if {$output_net ne "NULL"} {
      [$scan_inst findITerm QN] connect $output_net
    }
  } else {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$flavor] ${name}_q_inv]
    set inner_net [odb::dbNet_create $block ${name}_qn]
    [$scan_inst findITerm QN] connect $inner_net
    [$inverter findITerm A] connect $inner_net
    if {$output_net ne "NULL"} {
      [$inverter findITerm Y] connect $output_net
    }
    incr inverted
  }
  incr swapped
}
global_connect
puts "scan flops: $swapped swapped, $inverted with an output inverter"

save_stage scan
