# SETTINGS
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Slow corner, LVT and RVT only. The regular cells go first, since the first library
# sets the run's units (ps, fF); the SRAM views are in ns and pF and come last.
foreach flavor {RVT LVT} {
  read_liberty $libs/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
set srams {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
foreach sram $srams {
  read_liberty $libs/$sram.lib
}
foreach view $::env(SYNTH_BLOCK_LIBS) {
  read_liberty $view
}

# Scan flops are swapped in after the floorplan. DFFHQx4 has no scan twin, so it is never
# used, and the clock gates are the ones that the RTL instantiates.
set_dont_use {*x1p*_ASAP7* *xp33_ASAP7* SDF* ICG* DFFHQx4_*}

# WIRES
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach sram $srams {
  read_lef -library $platform/lef/$sram.lef
}
flow_source $platform/setRC.tcl

# REGISTERS
# Registers keep their names and stored polarity, and none is dropped or joined as constant
# or equal, so that sign-off can pair every register of the netlist with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set boxes {}
foreach block $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $block
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)
link_design $top

# Every clock gate sits in the wrapper as u_icg. A gate that is always open would
# otherwise go.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -effort $::env(SYNTH_EFFORT)
write_netlist $out/synth.v

# REPORTS
report_results
report_estimate -path_count 4
report_cell_usage
report_checks -path_count 200 -format end
report_checks -path_count 3
