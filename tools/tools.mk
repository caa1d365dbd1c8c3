# TOOLS
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# A change of any tool version reruns every stage.
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version)

# SYNTHESIS
# synth_run LEVEL, TOP, FILES, SDC, BLACKBOXES, BLOCK_LIBS
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= high
synth_run = SYNTH_TOP=$(2) SYNTH_OUT=build/$(1) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) \
  SYNTH_BLACKBOXES="$(5)" SYNTH_BLOCK_LIBS="$(6)" SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  $(SYNTH_TOOL) $(SYNTH_SCRIPT) > build/$(1)/synth.log 2>&1 \
  || { tail -30 build/$(1)/synth.log; exit 1; }

# Cell count, area and estimated slack from the synthesis log
synth_summary = grep -E '^Note: \[FLOW-040\]' build/$(1)/synth.log || true

# synth_block_check LEVEL, TOP, BLOCK, COUNT: the block's instances in the top's cell
# table, with the area of its timing view
synth_block_check = python3 tools/check_block_area.py build/$(1)/synth.log --top $(2) --block $(3) --count $(4)

# LAYOUT
# Steps that use the layout tool's own commands live in hooks, which the flow sources.
export PNR_HOOKS := $(CURDIR)/tools/hooks
# pnr_run LEVEL, SCRIPT, LOG: one session of the layout tool on one script of the flow.
pnr_run = LEVEL=$(1) $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS) -log $(3) $(2) > /dev/null \
  || { tail -30 $(3); exit 1; }

# SIMULATION
# xsim_run FILE_LIST, TOP, LOG: a four-state run that fails on $error or a failed assertion
xsim_run = status=0; $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1 || status=$$?; tail -20 $(3); exit $$status

# EQUIVALENCE
# equiv_run LEVEL, DESIGN, BLACKBOXES, NETLIST, BLOCK_LIBS
equiv_run = python3 tools/equiv.py --level $(1) --design $(2) --blackboxes "$(3)" --synth build/$(1)/synth.v --netlist $(4) \
  --block-libs "$(5)" --platform $(PLATFORM_DIR) --threads $(THREADS) --out build/$(1)/equiv

# TOOL NAMES FOR THE CI CHECK
.PHONY: print-tools
print-tools:
	@echo $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)
