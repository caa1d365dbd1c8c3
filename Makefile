SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := synth

THREADS ?= 4
PLATFORM_DIR := $(CURDIR)/build/platform/asap7
export PLATFORM_DIR

include tools/tools.mk

# SOURCES
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))
PART_FILES := $(call json_list,designs/ibc_part.json,["files"])
TOP_FILES := $(call json_list,design.json,["files"])
BENCH_FILES := $(call json_list,design.json,["bench"]["files"])
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
MACRO_MODELS := $(wildcard tb/macros/*.v)

# CONTENT STAMPS
# A stage reruns when the digest of its inputs, its command and the tool versions differs
# from the digest in its stamp, or when the stamp is missing. File dates are never read.
# stage STAMP, INPUTS, COMMAND_VARIABLE
define stage
	@mkdir -p $(dir $(1))
	@digest=$$( { sha256sum $(2); printf '%s\n' "$$$(3)" "$(TOOL_VERSIONS)"; } | sha256sum | cut -c1-64 ); \
	if [[ -f $(1) && $$(cat $(1)) == "$$digest" ]]; then \
	  echo "$@: inputs unchanged"; \
	else \
	  rm -f $(1); \
	  eval "$$$(3)"; \
	  echo "$$digest" > $(1); \
	  echo "$@: done"; \
	fi
endef

.PHONY: platform synth synth-part synth-top lint bench cases no-slvt early signoff clean

# PLATFORM
platform:
	bash flow/make_platform.sh

PLATFORM_STAMP := build/platform/asap7.sha256

# SYNTHESIS
SIGNOFF_SDC := /opt/signoff/sdc.tcl
PART_SDC := constraints/ibc_part_func.sdc constraints/ibc_part_common.sdc $(SIGNOFF_SDC)
TOP_SDC := constraints/ibc_top_func.sdc constraints/ibc_top_common.sdc $(SIGNOFF_SDC)
PART_SLOW_VIEW := build/ibc_part/ibc_part_SS.lib

export SYNTH_PART_COMMAND = $(call synth_run,ibc_part,ibc_part,$(PART_FILES),constraints/ibc_part_func.sdc,,) && $(call synth_summary,ibc_part)
export SYNTH_TOP_COMMAND = $(call synth_run,ibc_top,ibc_top,$(TOP_FILES),constraints/ibc_top_func.sdc,ibc_part,$(PART_SLOW_VIEW)) \
  && $(call synth_summary,ibc_top) && $(call synth_block_check,ibc_top,ibc_top,ibc_part,8)

synth: synth-part synth-top

synth-part: platform
	$(call stage,build/ibc_part/synth.sha256,$(PART_FILES) $(PART_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(PLATFORM_STAMP),SYNTH_PART_COMMAND)

# The partitions are black boxes at the top, timed and sized by the partition's slow view,
# so its views come first. The view is named by its path, not by a wildcard, which make
# would expand before views-part has written the file.
synth-top: platform views-part
	$(call stage,build/ibc_top/synth.sha256,$(TOP_FILES) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(PLATFORM_STAMP) $(PART_SLOW_VIEW),SYNTH_TOP_COMMAND)

# The top synthesized without the partition's view, as a clean checkout once did, must fail
# the check of the partitions' area.
.PHONY: synth-blackbox-bad
synth-blackbox-bad: platform
	mkdir -p build/cases/synth_blackbox
	$(call synth_run,cases/synth_blackbox,ibc_top,$(TOP_FILES),constraints/ibc_top_func.sdc,ibc_part,)
	$(call synth_block_check,cases/synth_blackbox,ibc_top,ibc_part,8)

# LAYOUT
# Each stage runs its steps in order, one layout session a step. A step's script is
# flow/LEVEL/STEP.tcl where the level has its own, else flow/STEP.tcl. Each stage saves a
# database that the next one opens.
floorplan_steps := floorplan pdn scan_swap
place_steps := place
cts_steps := cts
route_steps := route route_eco
views_steps := views
PART_VIEW_STAGE ?= route

step_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)
step_scripts = $(foreach step,$(2),$(call step_script,$(1),$(step)))
layout_inputs = $(call step_scripts,$(1),$(2)) flow/common.tcl flow/platform.tcl flow/$(1)/settings.tcl \
  $(wildcard flow/scan_stitch.tcl flow/row_end_keepout.tcl flow/port_registers.tcl flow/route_keepouts.tcl) constraints/$(1)_func.sdc constraints/$(1)_common.sdc $(SIGNOFF_SDC) $(PLATFORM_STAMP)
layout_command = mkdir -p build/$(1)/logs && export SDC_FILE=constraints/$(1)_func.sdc && \
  $(foreach step,$(2),$(call pnr_run,$(1),$(call step_script,$(1),$(step)),build/$(1)/logs/$(step).log) &&) true

# layout_stage NAME, LEVEL, SHORT, STEPS, UPSTREAM TARGETS, UPSTREAM STAMPS
define layout_stage
.PHONY: $(1)-$(3)
export LAYOUT_$(1)_$(3)_COMMAND = $$(call layout_command,$(2),$(4))
$(1)-$(3): $(5)
	$$(call stage,build/$(2)/$(1).sha256,$$(call layout_inputs,$(2),$(4)) $(6),LAYOUT_$(1)_$(3)_COMMAND)
endef

PART_STAMP = build/ibc_part/$(1).sha256
TOP_STAMP = build/ibc_top/$(1).sha256

$(eval $(call layout_stage,floorplan,ibc_part,part,$(floorplan_steps),synth-part,$(call PART_STAMP,synth)))
$(eval $(call layout_stage,place,ibc_part,part,$(place_steps),floorplan-part,$(call PART_STAMP,floorplan)))
$(eval $(call layout_stage,cts,ibc_part,part,$(cts_steps),place-part,$(call PART_STAMP,place)))
$(eval $(call layout_stage,route,ibc_part,part,$(route_steps),cts-part,$(call PART_STAMP,cts) flow/route_results.tcl flow/held_slew.tcl tools/hooks/routed_timing.tcl))

# The top is built from the partition's abstract and timing views, written from the routed
# partition; PART_VIEW_STAGE=place writes them from its placed database, so that the top
# can start before the partition is routed.
place_database := placed
route_database := routed
# Each corner's view is written in a session of its own, so that no view takes another
# corner's delays.
view_corners := SS TT FF
export LAYOUT_views_part_COMMAND = mkdir -p build/ibc_part/logs && export SDC_FILE=constraints/ibc_part_func.sdc \
  VIEW_STAGE=$($(PART_VIEW_STAGE)_database) && $(foreach corner,$(view_corners),FLOW_CORNER=$(corner) \
  $(call pnr_run,ibc_part,$(call step_script,ibc_part,views),build/ibc_part/logs/views_$(corner).log) &&) true
.PHONY: views-part
views-part: $(PART_VIEW_STAGE)-part
	$(call stage,$(call PART_STAMP,views),$(call layout_inputs,ibc_part,$(views_steps)) $(call PART_STAMP,$(PART_VIEW_STAGE)),LAYOUT_views_part_COMMAND)

$(eval $(call layout_stage,floorplan,ibc_top,top,$(floorplan_steps),synth-top views-part,$(call TOP_STAMP,synth) $(call PART_STAMP,views)))
$(eval $(call layout_stage,place,ibc_top,top,$(place_steps),floorplan-top,$(call TOP_STAMP,floorplan) tools/hooks/repair_price.tcl))
$(eval $(call layout_stage,cts,ibc_top,top,$(cts_steps),place-top,$(call TOP_STAMP,place) tools/hooks/repair_price.tcl))
# The top's ECO after the router changes cells' flavors in place and routes only hold
# buffers, since the router leaves violations in the spine.
top_route_steps := route route_eco
$(eval $(call layout_stage,route,ibc_top,top,$(top_route_steps),cts-top,$(call TOP_STAMP,cts) flow/upsize.tcl tools/hooks/repair_price.tcl tools/hooks/extract_with_faults.tcl))

# WIRE DEMAND
# Horizontal wire demand of the top after its clock tree, by the unit or partition pin
# that drives it (runs/2026-12-24-top-demand.rst)
.PHONY: wire-demand
wire-demand: cts-top
	mkdir -p build/wire_demand
	DEMAND_OUT=build/wire_demand/pins.tsv $(call pnr_run,ibc_top,flow/wire_demand.tcl,build/wire_demand/pins.log)
	python3 flow/wire_demand.py build/wire_demand/pins.tsv

# GDS
# KLayout streams the routed DEF with the platform's layer map and merges the cells'
# layouts; every cell stays an instance, and the top takes each partition's own GDS.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
# gds_command LEVEL, EXTRA LEFS, BLOCK GDS
gds_command = mkdir -p build/$(1)/logs && python3 flow/gds_merge.py --def build/$(1)/routed.def --top $(1) \
  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) $(2) --cells $(GDS_CELLS) $(if $(3),--blocks $(3)) \
  --allow-empty 'fakeram.*' --out build/$(1)/$(1).gds > build/$(1)/logs/gds.log 2>&1 \
  || { tail -20 build/$(1)/logs/gds.log; exit 1; }
export GDS_PART_COMMAND = $(call gds_command,ibc_part,,)
export GDS_TOP_COMMAND = $(call gds_command,ibc_top,build/ibc_part/ibc_part.lef,build/ibc_part/ibc_part.gds)
.PHONY: gds-part gds-top
gds-part: route-part
	$(call stage,$(call PART_STAMP,gds),flow/gds_merge.py $(call PART_STAMP,route) $(PLATFORM_STAMP),GDS_PART_COMMAND)
gds-top: route-top gds-part
	$(call stage,$(call TOP_STAMP,gds),flow/gds_merge.py $(call TOP_STAMP,route) build/ibc_part/ibc_part.gds \
	  build/ibc_part/ibc_part.lef $(PLATFORM_STAMP),GDS_TOP_COMMAND)

# The scripts of one stage, for CI: make print-steps LEVEL=ibc_part STAGE=place
print-steps:
	@echo $(call step_scripts,$(LEVEL),$($(STAGE)_steps))

.PHONY: floorplan place cts route gds views print-steps
floorplan: floorplan-part floorplan-top
place: place-part place-top
cts: cts-part cts-top
route: route-part route-top
gds: gds-part gds-top
views: views-part

# CHECKS
no-slvt:
	python3 flow/check_no_slvt.py

lint:
	verilator --lint-only -Wall --top-module ibc_top $(TOP_FILES) $(MACRO_MODELS)
	verilator --lint-only -Wall --top-module ibc_part $(PART_FILES) $(MACRO_MODELS)

# The testbench in Verilator with its assertions, one run for each entry of the bench's plusargs
BENCH_DIR := build/bench
export BENCH_COMMAND = rm -rf $(BENCH_DIR)/obj && verilator --binary --timing --assert -j $(THREADS) -Wno-fatal \
  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj $(TOP_FILES) $(MACRO_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }
bench:
	$(call stage,$(BENCH_DIR)/build.sha256,$(TOP_FILES) $(MACRO_MODELS) $(BENCH_FILES),BENCH_COMMAND)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | while read -r run; do \
	  name=$${run//[^A-Za-z0-9=]/_}; \
	  status=0; $(BENCH_DIR)/obj/V$(BENCH_TOP) $$run +period_ns=0.952 > $(BENCH_DIR)/$$name.log 2>&1 || status=$$?; \
	  if [[ $$status == 0 ]] && grep -qx 'BENCH PASS' $(BENCH_DIR)/$$name.log; then echo "bench $$run: pass"; \
	  else echo "bench $$run: FAIL, see $(BENCH_DIR)/$$name.log"; exit 1; fi; \
	done

cases:
	python3 model/gen_cases.py

# Sign-off on the constraints and taps of what the flow has placed so far
early_input = $(firstword $(wildcard build/$(1)/placed.def) build/$(1)/synth.v)
early:
	signoff run signoff/ibc_part.toml --early $(call early_input,ibc_part)
	signoff run signoff/ibc_top.toml --early $(call early_input,ibc_top)

# FINAL NETLISTS
# The Verilog netlist of the last stage that each level has reached, for the checks below
last_stage = $(firstword $(foreach stage,routed cts placed,$(if $(wildcard build/$(1)/$(stage).odb),$(stage))))
netlist_command = mkdir -p build/$(1)/logs && NETLIST_STAGE=$(call last_stage,$(1)) \
  $(call pnr_run,$(1),flow/netlist.tcl,build/$(1)/logs/netlist.log)
export NETLIST_PART_COMMAND = $(call netlist_command,ibc_part)
export NETLIST_TOP_COMMAND = $(call netlist_command,ibc_top)
netlist_inputs = flow/netlist.tcl flow/common.tcl $(wildcard build/$(1)/$(call last_stage,$(1)).odb)

.PHONY: netlist-part netlist-top equiv-part equiv-top scan-shift-part scan-shift-top scan-shift-bad \
  reset-x reset-x-bad flat-timing flat-timing-bad ir-sum ir-sum-bad
netlist-part:
	$(call stage,build/ibc_part/netlist.sha256,$(call netlist_inputs,ibc_part),NETLIST_PART_COMMAND)
netlist-top:
	$(call stage,build/ibc_top/netlist.sha256,$(call netlist_inputs,ibc_top),NETLIST_TOP_COMMAND)

# EQUIVALENCE
# The last netlist of each level against its RTL, in functional mode
equiv-part: netlist-part
	$(call equiv_run,ibc_part,designs/ibc_part.json,,build/ibc_part/final.v,)
equiv-top: netlist-top
	$(call equiv_run,ibc_top,design.json,ibc_part,build/ibc_top/final.v,build/ibc_part/ibc_part_SS.lib)

# SCAN SHIFT
# A pattern through every chain of the last netlist, with cells modelled from Liberty
scan_shift = python3 tests/scan_shift/scan_shift.py --threads $(THREADS) --platform $(PLATFORM_DIR)
scan-shift-part: netlist-part
	$(scan_shift) --level ibc_part --netlist build/ibc_part/final.v --out build/ibc_part/scan_shift
scan-shift-top: netlist-top netlist-part
	$(scan_shift) --level ibc_top --netlist build/ibc_top/final.v --block build/ibc_part/final.v \
	  --out build/ibc_top/scan_shift
scan-shift-bad:
	mkdir -p build/cases/scan_broken
	python3 tests/cases/scan_broken/make_case.py build/cases/scan_broken/broken.v
	$(scan_shift) --level scan_case --netlist build/cases/scan_broken/broken.v --out build/cases/scan_broken/run

# FOUR-STATE RESET CHECK
# The top's control outputs after each reset, in the four-state simulator
RESET_X_FILES := $(TOP_FILES) $(MACRO_MODELS) tests/reset_x/reset_x_tb.sv
reset-x:
	mkdir -p build/reset_x
	printf '%s\n' $(RESET_X_FILES) > build/reset_x/files.f
	$(call xsim_run,build/reset_x/files.f,reset_x_tb,build/reset_x/sim.log)
reset-x-bad:
	mkdir -p build/cases/reset_x_bad
	python3 tests/cases/reset_x_bad/make_case.py build/cases/reset_x_bad
	printf '%s\n' $(filter-out rtl/ibc_reset_sync.sv,$(RESET_X_FILES)) build/cases/reset_x_bad/ibc_reset_sync.sv \
	  > build/cases/reset_x_bad/files.f
	$(call xsim_run,build/cases/reset_x_bad/files.f,reset_x_tb,build/cases/reset_x_bad/sim.log)

# FLAT TIMING
# Both levels' final netlists and parasitics, each partition's by its instance path, in one
# session a corner and mode
flat_modes := func shift
flat_corners := SS FF
flat-timing: netlist-part netlist-top
	mkdir -p build/flat_timing
	$(foreach corner,$(flat_corners),$(foreach mode,$(flat_modes),FLOW_CORNER=$(corner) FLAT_MODE=$(mode) \
	  $(call pnr_run,ibc_top,flow/flat_timing.tcl,build/flat_timing/$(corner)_$(mode).log) &&)) true
	python3 flow/flat_timing_summary.py build/flat_timing

flat-timing-bad:
	python3 tests/cases/flat_timing_bad/make_case.py build/cases/flat_timing_bad
	python3 flow/flat_timing_summary.py build/cases/flat_timing_bad

# METAL SPACING
# Every gap on each metal against the manual's spacing rules, the longer ones at short
# edges included, over each level's whole GDS (sign-off's drc reads windows of the top, and
# its deck measures the rules at short edges only where no edge of the other class touches)
spacing_layers_part := M1,M2,M3,M4,M5,M6
spacing_layers_top := M1,M2,M3,M4,M5,M6,M7,M8,M9
spacing_run = mkdir -p build/spacing && python3 flow/check_spacing.py $(1) --layers $(2) \
  --jobs $(THREADS) --markers build/spacing/$(3).txt
spacing-part: gds-part
	$(call spacing_run,build/ibc_part/ibc_part.gds,$(spacing_layers_part),ibc_part)
spacing-top: gds-top
	$(call spacing_run,build/ibc_top/ibc_top.gds,$(spacing_layers_top),ibc_top)
# The bad case is cut into 3 um tiles, so that its gaps meet tile edges and halos.
spacing-bad:
	mkdir -p build/cases/spacing_bad
	python3 tests/cases/spacing_bad/make_case.py build/cases/spacing_bad/spacing_bad.gds
	$(call spacing_run,build/cases/spacing_bad/spacing_bad.gds,$(spacing_layers_top) --tile 3,spacing_bad)
.PHONY: spacing-part spacing-top spacing-bad

# IR SUM
# Each rail's static drop at the partition, from its whole sign-off run, and at the top,
# from the top's own analysis (sign-off's draws each partition's current at its centre line)
ir-sum:
	python3 tests/ir_sum.py build/signoff/ibc_part/report.json build/ir_top/drops.json
ir-sum-bad:
	mkdir -p build/cases/ir_sum_bad
	python3 tests/cases/ir_sum_bad/make_case.py build/cases/ir_sum_bad
	python3 tests/ir_sum.py build/cases/ir_sum_bad/ibc_part.json build/cases/ir_sum_bad/ibc_top.json

# TOP IR DROP
# The top's static drop with each partition's current drawn along its supply straps, at
# the workload's power of the top's whole sign-off run and the partition's own run's power
IR_TOP_POWER ?= build/signoff/ibc_top/power/instances.tsv
IR_BLOCK_MW = $(shell awk -F, '$$1 == "ibc_part" && $$2 == "power_mw" {print $$3}' runs/signoff.csv)
# OpenROAD runs it, since the layout tool's Tcl can't add pin shapes to a master.
ir_top_run = mkdir -p $(1) && $(foreach net,$(2),IR_NET=$(net) IR_OUT=$(1) IR_SOURCES=$(3) IR_POWER=$(4) \
  IR_BLOCK_MW=$(IR_BLOCK_MW) openroad -no_init -no_splash -exit -threads $(THREADS) -log $(1)/$(net).log \
  flow/ir_top.tcl > /dev/null || { tail -30 $(1)/$(net).log; exit 1; };) true
.PHONY: ir-top ir-top-bad
ir-top:
	test -f $(IR_TOP_POWER) || { echo "ir_top: FAIL, $(IR_TOP_POWER) is missing; run the top's whole sign-off first"; exit 1; }
	mkdir -p build/ir_top
	python3 flow/bump_sources.py build/ibc_top/routed.def --list > build/ir_top/sources.txt
	$(call ir_top_run,build/ir_top,VDD VSS,build/ir_top/sources.txt,$(IR_TOP_POWER))
	python3 flow/ir_top_summary.py build/ir_top --limits signoff/ibc_top.limits.toml
ir-top-bad:
	mkdir -p build/cases/ir_top_bad
	$(call ir_top_run,build/cases/ir_top_bad,VDD,tests/cases/ir_top_bad/sources.txt,tests/cases/ir_top_bad/power.tsv)
	python3 flow/ir_top_summary.py build/cases/ir_top_bad --rails VDD --limits signoff/ibc_top.limits.toml

# HAND-OFF VIEWS
# Each level's GDS, abstract, timing models, netlist, parasitics and constraints, gathered
# in build/handoff/LEVEL. The partition's abstract and timing models are also committed in
# views/ibc_part (make commit-views), and sign-off's [[rebuilt]] holds them to the built ones.
PART_VIEWS := ibc_part.lef ibc_part_SS.lib ibc_part_TT.lib ibc_part_FF.lib
handoff_files = build/$(1)/$(1).gds build/$(1)/final.v build/$(1)/$(1).spef

# The constraints of each mode are written by the timer from the routed database, as
# sign-off reads them, with every port budget resolved. Each file is then read on its own
# from its folder with the hand-off netlist, once for each corner.
handoff_modes := func shift
handoff_corners := SS TT FF
handoff_sdc = $(foreach mode,$(handoff_modes),HANDOFF_MODE=$(mode) HANDOFF_DIR=build/handoff/$(1) \
  $(call pnr_run,$(1),flow/handoff_sdc.tcl,build/$(1)/logs/handoff_sdc_$(mode).log) &&) true
handoff_check = $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),HANDOFF_MODE=$(mode) \
  HANDOFF_DIR=build/handoff/$(1) FLOW_CORNER=$(corner) \
  $(call pnr_run,$(1),flow/handoff_check.tcl,build/$(1)/logs/handoff_check_$(mode)_$(corner).log) &&)) true

.PHONY: handoff handoff-sdc-bad commit-views
handoff: gds-part gds-top netlist-part netlist-top
	$(MAKE) views-part PART_VIEW_STAGE=route
	rm -rf build/handoff/ibc_part build/handoff/ibc_top
	mkdir -p build/handoff/ibc_part build/handoff/ibc_top
	cp $(call handoff_files,ibc_part) $(addprefix build/ibc_part/,$(PART_VIEWS)) build/handoff/ibc_part/
	cp $(call handoff_files,ibc_top) build/handoff/ibc_top/
	$(call handoff_sdc,ibc_part)
	$(call handoff_sdc,ibc_top)
	$(call handoff_check,ibc_part)
	$(call handoff_check,ibc_top)
	grep -h '^handoff check' build/ibc_part/logs/handoff_check_*.log build/ibc_top/logs/handoff_check_*.log
	ls -l build/handoff/ibc_part build/handoff/ibc_top

# An SDC that sources a project file, names ports that the netlist lacks, leaves its clock
# ideal and a port without a budget
handoff-sdc-bad:
	mkdir -p build/cases/handoff_sdc_bad
	HANDOFF_MODE=func HANDOFF_DIR=tests/cases/handoff_sdc_bad \
	  $(call pnr_run,handoff_case,flow/handoff_check.tcl,build/cases/handoff_sdc_bad/check.log)

commit-views:
	$(MAKE) views-part PART_VIEW_STAGE=route
	mkdir -p views/ibc_part
	cp $(addprefix build/ibc_part/,$(PART_VIEWS)) views/ibc_part/

# PICTURES
# runs/ibc_part_routed.png from the partition's GDS, runs/ibc_top_cts.png from the top's
# last DEF with its abstracts (the top is not routed yet)
PICTURE_LEFS := $(GDS_LEFS) build/ibc_part/ibc_part.lef
.PHONY: pictures
pictures:
	python3 flow/picture.py --gds build/ibc_part/ibc_part.gds --out runs/ibc_part_routed.png --width 900 --height 460
	python3 flow/picture.py --def build/ibc_top/routed.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PICTURE_LEFS) --out runs/ibc_top_routed.png --width 1400 --height 400

# WHOLE SIGN-OFF
# Every level from the sources to GDS, the partition routed before its views feed the top,
# then the sign-off runs one at a time and the project's own checks. Not for CI.
signoff:
	$(MAKE) gds-part
	$(MAKE) views-part PART_VIEW_STAGE=route
	$(MAKE) gds-top PART_VIEW_STAGE=route
	signoff run signoff/ibc_part.toml -j $(THREADS)
	signoff run signoff/ibc_top.toml -j $(THREADS)
	$(MAKE) equiv-part equiv-top scan-shift-part scan-shift-top reset-x flat-timing ir-top ir-sum

clean:
	rm -rf build/ibc_part build/ibc_top build/bench build/reset_x build/flat_timing build/cases
