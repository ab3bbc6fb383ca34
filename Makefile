BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# build/ is normally a link into a cache folder; a fresh checkout gets a plain folder.
ifeq ($(wildcard $(BUILD)/.),)
$(shell if [ -L $(BUILD) ]; then mkdir -p "$$(readlink -f $(BUILD))"; else mkdir -p $(BUILD); fi)
endif

include tools/tools.mk
include tests/checks.mk
include tests/formal.mk

.DELETE_ON_ERROR:
.PHONY: all synth synth-slice synth-top cells cells-layout dont-use clean-synth FORCE

all: synth cells

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLICE_MACROS := fakeram_256x128 fakeram7_256x32
TOP_MACROS := fakeram7_256x256 fakeram7_128x64
MACROS := $(SLICE_MACROS) $(TOP_MACROS)
KIT_SS_LIBS := $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib*)
KIT_FILES := $(KIT_SS_LIBS) $(MACROS:%=$(LIB_DIR)/%.lib) \
	$(wildcard $(PLATFORM_DIR)/lef/asap7_tech_*.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*.lef) \
	$(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)

# Every stage depends on a stamp that changes only with the content of its inputs, so a
# checkout that merely touches files redoes nothing.
# $(call stamp,STAMP,FILES,TEXT)
stamp = $(PYTHON) scripts/stamp.py --text "$(3)" $(1) $(2)

# APPROVED CELL LIST
CELLS := $(BUILD)/cells
DONT_USE := $(CELLS)/dont_use.txt

$(CELLS)/inputs.sha: FORCE
	@$(call stamp,$@,scripts/yield_list.py $(KIT_SS_LIBS))

$(DONT_USE): $(CELLS)/inputs.sha
	$(PYTHON) scripts/yield_list.py --libs $(LIB_DIR) --out $@ --reasons $(CELLS)/dont_use_reasons.txt

dont-use: $(DONT_USE)

# SOURCES
WRAPPERS := $(wildcard rtl/epi_sram_*.sv) rtl/epi_clock_gate.sv rtl/epi_sync2.sv
SLICE_RTL := rtl/epi_pkg.sv $(sort $(wildcard rtl/epi_lane*.sv rtl/epi_slice*.sv)) $(WRAPPERS)
TOP_RTL := rtl/epi_pkg.sv $(sort $(wildcard rtl/epi_top*.sv)) rtl/epi_slice.sv $(WRAPPERS)
SYNTH_INPUTS := $(SYNTH_SCRIPT) tools/tools.mk $(DONT_USE) $(KIT_FILES)

# SLICE SYNTHESIS
SLICE_SYNTH := $(BUILD)/epi_slice/synth

$(SLICE_SYNTH)/inputs.sha: $(DONT_USE) FORCE
	@$(call stamp,$@,$(SYNTH_INPUTS) constraints/epi_slice.func.sdc $(SLICE_RTL),$(SYNTH_TOOL_VERSION))

$(SLICE_SYNTH)/epi_slice.v: $(SLICE_SYNTH)/inputs.sha
	$(call synthesize,epi_slice,$(@D),$(DONT_USE),$(SLICE_RTL)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log

synth-slice: $(SLICE_SYNTH)/epi_slice.v

# TOP SYNTHESIS
# The slices are black boxes until TOP_SLICE_LIB names a timing view of the slice.
TOP_SYNTH := $(BUILD)/epi_top/synth
TOP_SLICE_LIB ?=

$(TOP_SYNTH)/inputs.sha: $(DONT_USE) FORCE
	@$(call stamp,$@,$(SYNTH_INPUTS) constraints/epi_top.func.sdc $(TOP_RTL) $(TOP_SLICE_LIB),$(SYNTH_TOOL_VERSION))

$(TOP_SYNTH)/epi_top.v: $(TOP_SYNTH)/inputs.sha
	SLICE_LIB=$(TOP_SLICE_LIB) $(call synthesize,epi_top,$(@D),$(DONT_USE),$(TOP_RTL)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log

synth-top: $(TOP_SYNTH)/epi_top.v

synth: synth-slice synth-top

# CELL REPORTS
# Macros and the hardened slice are the only instances outside the kit's cells.
CELL_REPORT = $(PYTHON) scripts/cell_report.py --dont-use $(DONT_USE) --libs $(LIB_DIR) --lefs $(PLATFORM_DIR)/lef

$(SLICE_SYNTH)/cell_report.txt: $(SLICE_SYNTH)/epi_slice.v $(DONT_USE) scripts/cell_report.py
	$(CELL_REPORT) --allow '$(SLICE_MACROS)' --out $@ $<

$(TOP_SYNTH)/cell_report.txt: $(TOP_SYNTH)/epi_top.v $(DONT_USE) scripts/cell_report.py
	$(CELL_REPORT) --allow '$(TOP_MACROS) epi_slice' --out $@ $<

cells: $(SLICE_SYNTH)/cell_report.txt $(TOP_SYNTH)/cell_report.txt

clean-synth:
	rm -rf $(CELLS) $(SLICE_SYNTH) $(TOP_SYNTH)

# SYNTHESIS AT ANOTHER LANE COUNT
# LANES is a package parameter, so make synth-lanes SYNTH_LANES=N builds both levels and
# their cell reports from a copy of the package with that count, in build/lanes<N>/. The
# top takes the slice as a black box.
SYNTH_LANES ?= 4
LANES_BUILD := $(BUILD)/lanes$(SYNTH_LANES)
LANES_PKG := $(LANES_BUILD)/epi_pkg.sv
LANES_SLICE_SYNTH := $(LANES_BUILD)/epi_slice/synth
LANES_TOP_SYNTH := $(LANES_BUILD)/epi_top/synth
LANES_SLICE_RTL = $(LANES_PKG) $(filter-out rtl/epi_pkg.sv,$(SLICE_RTL))
LANES_TOP_RTL = $(LANES_PKG) $(filter-out rtl/epi_pkg.sv,$(TOP_RTL))

.PHONY: synth-lanes

$(LANES_PKG): rtl/epi_pkg.sv
	@mkdir -p $(@D)
	sed "s/parameter int LANES = [0-9]*;/parameter int LANES = $(SYNTH_LANES);/" $< > $@
	@grep -q "parameter int LANES = $(SYNTH_LANES);" $@ || { echo "FAIL $<: no LANES line"; rm -f $@; exit 1; }

$(LANES_SLICE_SYNTH)/inputs.sha: $(DONT_USE) $(LANES_PKG) FORCE
	@mkdir -p $(@D)
	@$(call stamp,$@,$(SYNTH_INPUTS) constraints/epi_slice.func.sdc $(LANES_SLICE_RTL),$(SYNTH_TOOL_VERSION))

$(LANES_SLICE_SYNTH)/epi_slice.v: $(LANES_SLICE_SYNTH)/inputs.sha
	$(call synthesize,epi_slice,$(@D),$(DONT_USE),$(LANES_SLICE_RTL)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log

$(LANES_TOP_SYNTH)/inputs.sha: $(DONT_USE) $(LANES_PKG) FORCE
	@mkdir -p $(@D)
	@$(call stamp,$@,$(SYNTH_INPUTS) constraints/epi_top.func.sdc $(LANES_TOP_RTL),$(SYNTH_TOOL_VERSION))

$(LANES_TOP_SYNTH)/epi_top.v: $(LANES_TOP_SYNTH)/inputs.sha
	SLICE_LIB= $(call synthesize,epi_top,$(@D),$(DONT_USE),$(LANES_TOP_RTL)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log

$(LANES_SLICE_SYNTH)/cell_report.txt: $(LANES_SLICE_SYNTH)/epi_slice.v $(DONT_USE) scripts/cell_report.py
	$(CELL_REPORT) --allow '$(SLICE_MACROS)' --out $@ $<

$(LANES_TOP_SYNTH)/cell_report.txt: $(LANES_TOP_SYNTH)/epi_top.v $(DONT_USE) scripts/cell_report.py
	$(CELL_REPORT) --allow '$(TOP_MACROS) epi_slice' --out $@ $<

synth-lanes: $(LANES_SLICE_SYNTH)/cell_report.txt $(LANES_TOP_SYNTH)/cell_report.txt

# LAYOUT
# The layout stages live in flow/ and their tool in tools/; each is taken in when present.
-include flow/layout.mk
ifndef LAYOUT_RUN
-include tools/layout.mk
endif

ifdef SLICE_OUT
$(SLICE_OUT)/cell_report.txt: $(SLICE_OUT)/final.odb $(DONT_USE) scripts/cell_report.py
	$(CELL_REPORT) --allow '$(SLICE_MACROS)' --out $@ $(SLICE_OUT)/final.def

$(TOP_OUT)/cell_report.txt: $(TOP_OUT)/final.odb $(DONT_USE) scripts/cell_report.py
	$(CELL_REPORT) --allow '$(TOP_MACROS) epi_slice' --out $@ $(TOP_OUT)/final.def

cells-layout: $(SLICE_OUT)/cell_report.txt $(TOP_OUT)/cell_report.txt
endif

-include flow/handoff.mk

# CONTINUOUS INTEGRATION
# Unit and own checks, the sign-off bench with mutants at both levels, the early sign-off
# of each placed level, the flow at full size through detailed routing and GDS, the
# checks of the routed layouts and their netlists, and the macros and grid checks of the
# sign-off on both routed levels.
SIGNOFF ?= signoff
CI_LEVELS := epi_slice epi_top

.PHONY: ci ci-tests ci-units ci-bench ci-early ci-layout ci-netlist ci-signoff check-route

ci: ci-tests ci-units ci-bench ci-early ci-layout ci-netlist ci-signoff

ci-tests:
	$(PYTHON) -m pytest -q tests

ci-units: lane-test slice-test latency xprop elaborate-lanes bench-assertions bench-lanes

ci-bench:
	$(foreach level,$(CI_LEVELS),$(SIGNOFF) run signoff/$(level).toml --only lock,design,bench,coverage,mutants &&) true

# Constraints and taps of each placed level, before routing; a failure stops CI.
ci-early: $(SLICE_OUT)/2_place.odb $(TOP_OUT)/2_place.odb
	$(SIGNOFF) run signoff/epi_slice.toml --early $(SLICE_OUT)/2_place.def
	$(SIGNOFF) run signoff/epi_top.toml --early $(TOP_OUT)/2_place.def

# Router markers, unrouted nets and negative slack fail unless signoff/pending lists them.
check-route: $(SLICE_OUT)/final.odb $(TOP_OUT)/final.odb
	$(PYTHON) scripts/check_route.py --level epi_slice --metrics $(SLICE_OUT)/$(SLICE_FINAL_STAGE).metrics
	$(PYTHON) scripts/check_route.py --level epi_top --metrics $(TOP_OUT)/$(TOP_FINAL_STAGE).metrics

ci-layout: synth cells layout-slice layout-views layout-top cells-layout check-floorplan check-route check-bumps

ci-netlist: ci-layout
	$(MAKE) scan-flush scan-flush-cases equiv equiv-cases flat-timing flat-timing-cases clock-insertion clock-insertion-cases

ci-signoff: ci-layout
	$(foreach level,$(CI_LEVELS),$(SIGNOFF) run signoff/$(level).toml --only macros,grid --out $(BUILD)/signoff/$(level).layout &&) true

# SIGN-OFF
# Every level from the RTL to GDS, the own checks of the routed layouts and netlists,
# and the whole sign-off of the slice and then of the top, which needs the slice's pass.
.PHONY: signoff

# A release run holds every check to the release bars (SIGNOFF_FLAGS=--release).
SIGNOFF_FLAGS ?=

signoff: ci-layout
	$(MAKE) scan-flush equiv flat-timing clock-insertion
	$(SIGNOFF) run signoff/epi_slice.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/epi_top.toml $(SIGNOFF_FLAGS)
