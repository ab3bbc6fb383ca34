# NETLIST CHECKS
ifndef equiv_prove
include tools/equiv.mk
endif

FLOW_HOME ?= /opt/orfs/flow
CHECK_TIMEOUT_S ?= 1800

.PHONY: scan-flush scan-flush-cases equiv equiv-slice equiv-top equiv-cases
.PHONY: flat-timing flat-timing-setup flat-timing-hold flat-timing-cases clock-insertion clock-insertion-cases

# RESULTS UNDER CHECK
# The routed netlist of a level once layout has written it, else a netlist and
# estimated parasitics written from its placed database. Layout files are named by
# their absolute path, so a check reads them as they are and never starts layout.
RESULTS := $(abspath $(BUILD))
NETLIST_DIR := $(CHECKS_DIR)/netlist

routed = $(wildcard $(RESULTS)/$(1)/layout/final.v)
netlist_of = $(if $(call routed,$(1)),$(RESULTS)/$(1)/layout/final.v,$(NETLIST_DIR)/$(1)/placed.v)
spef_of = $(if $(call routed,$(1)),$(RESULTS)/$(1)/layout/final.spef,$(NETLIST_DIR)/$(1)/placed.spef)
chains_of = $(RESULTS)/$(1)/layout/scan_chains.txt
case_level = $(if $(filter %_top,$(1)),epi_top,epi_slice)

CHECK_SLICE_NETLIST := $(call netlist_of,epi_slice)
CHECK_TOP_NETLIST := $(call netlist_of,epi_top)

$(NETLIST_DIR)/%/placed.v: $(RESULTS)/%/layout/2_place.odb tests/scan/placed_results.tcl
	@mkdir -p $(@D)
	LAYOUT_LEVEL=$* LAYOUT_CORNER=SS LAYOUT_SLICE_VIEWS=$(RESULTS)/epi_slice/layout PLACED_DB=$< PLACED_NETLIST=$@ PLACED_SPEF=$(@D)/placed.spef \
	$(LAYOUT_RUN) -log $(@D)/placed.log tests/scan/placed_results.tcl > /dev/null

$(NETLIST_DIR)/%/placed.spef: $(NETLIST_DIR)/%/placed.v
	test -f $@

# SCAN SHIFT
# Every chain of each level shifts a pattern with scan_en held. The top runs with four
# copies of the slice netlist.
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_MODELS := $(filter-out models/ICG%,$(sort $(wildcard models/*.v)))
SCAN_TB_epi_slice := scan_slice_tb
SCAN_TB_epi_top := scan_top_tb

$(SCAN_DIR)/cells.v: tests/scan/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) tests/scan/cell_models.py --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $@

$(SCAN_DIR)/epi_slice_chains.txt: $(call chains_of,epi_slice) tests/scan/chain_lengths.py
	@mkdir -p $(@D)
	$(PYTHON) tests/scan/chain_lengths.py --chains $< --out $@

$(SCAN_DIR)/epi_top_chains.txt: $(call chains_of,epi_top) $(call chains_of,epi_slice) tests/scan/chain_lengths.py
	@mkdir -p $(@D)
	$(PYTHON) tests/scan/chain_lengths.py --chains $< --slice-chains $(word 2,$^) --out $@

# A run passes only when the simulator exits cleanly and every chain shifts as expected.
# $(call scan_shift,NAME,LEVEL,NETLISTS)
scan_shift = printf '%s\n' $(SCAN_DIR)/cells.v $(SCAN_MODELS) $(3) tests/scan/scan_shift_check.sv tests/scan/$(SCAN_TB_$(2)).sv > $(SCAN_DIR)/$(1).f; \
	timeout $(CHECK_TIMEOUT_S) env $(call simulate,$(SCAN_DIR)/$(1).f,$(SCAN_TB_$(2)),-nospecify +chains=$(SCAN_DIR)/$(2)_chains.txt) > $(SCAN_DIR)/$(1).log 2>&1; \
	status=$$?; grep -E '^(chain|FAIL)|passed|rror' $(SCAN_DIR)/$(1).log; \
	test $$status -eq 0 && grep -qE '^[0-9]+ passed, 0 failed$$' $(SCAN_DIR)/$(1).log

SCAN_INPUTS := $(SCAN_DIR)/cells.v $(SCAN_DIR)/epi_slice_chains.txt $(SCAN_DIR)/epi_top_chains.txt $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST)

scan-flush: $(SCAN_INPUTS)
	@echo "epi_slice: $(CHECK_SLICE_NETLIST)"
	@$(call scan_shift,epi_slice,epi_slice,$(CHECK_SLICE_NETLIST))
	@echo "epi_top: $(CHECK_TOP_NETLIST) with the slice above"
	@$(call scan_shift,epi_top,epi_top,$(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST))

# Each case cuts or swaps one scan connection in a copy of a level's netlist. The check
# has to fail on a chain, not on a crash.
SCAN_CASES := $(basename $(notdir $(wildcard tests/cases/scan_*.txt)))

scan-flush-cases: $(SCAN_CASES:%=$(SCAN_DIR)/%.detected)

$(SCAN_DIR)/%.detected: tests/cases/%.txt tests/scan/break_chain.py $(SCAN_INPUTS) FORCE
	$(PYTHON) tests/scan/break_chain.py --netlist $(call netlist_of,$(call case_level,$*)) \
	  --chains $(call chains_of,$(call case_level,$*)) --case $< --out $(SCAN_DIR)/$*.v
	@! ( $(call scan_shift,$*,$(call case_level,$*),$(if $(filter %_top,$*),$(CHECK_SLICE_NETLIST)) $(SCAN_DIR)/$*.v) ) \
	  && grep -q '^FAIL chain' $(SCAN_DIR)/$*.log
	@echo "$<: the broken chain is detected"

# EQUIVALENCE
# The reference is the RTL of the working tree, and the hints are the stages of the
# synthesis run that wrote the netlist which layout started from.
EQUIV_DIR := $(CHECKS_DIR)/equiv
EQUIV_SOURCES_epi_slice = $(SLICE_RTL)
EQUIV_SOURCES_epi_top = $(TOP_RTL)
EQUIV_COPY_epi_top := --first-slice u_slice0

# $(call equiv_level,NAME,LEVEL,NETLIST)
equiv_level = rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1)/in && \
	$(call equiv_reference,$(2),$(EQUIV_DIR)/$(1)/in/ref.v,$(EQUIV_REFERENCE_$(2)),$(EQUIV_SOURCES_$(2))) > $(EQUIV_DIR)/$(1)/reference.log 2>&1 && \
	$(PYTHON) tests/equiv/strip_scan.py --netlist $(3) --top $(2) $(EQUIV_COPY_$(2)) --out $(EQUIV_DIR)/$(1)/in/net.v && \
	{ test -d $(RESULTS)/$(2)/synth/stages || { echo "no synthesis stages for $(2): synthesize it again"; false; }; } && \
	cp -r $(RESULTS)/$(2)/synth/stages $(EQUIV_DIR)/$(1)/in/stages && \
	$(call equiv_job,$(2),$(EQUIV_DIR)/$(1)/job.yaml) && \
	{ $(call equiv_prove,$(EQUIV_DIR)/$(1)); }

equiv: equiv-slice equiv-top

equiv-slice: $(CHECK_SLICE_NETLIST)
	@echo "epi_slice: $(CHECK_SLICE_NETLIST)"
	@$(call equiv_level,epi_slice,epi_slice,$(CHECK_SLICE_NETLIST))

equiv-top: $(CHECK_TOP_NETLIST)
	@echo "epi_top: $(CHECK_TOP_NETLIST)"
	@$(call equiv_level,epi_top,epi_top,$(CHECK_TOP_NETLIST))

# Each case changes the function of one gate in a copy of a level's netlist. The check
# has to find the difference, not merely give no answer.
EQUIV_CASES := $(basename $(notdir $(wildcard tests/cases/equiv_*.txt)))

equiv-cases: $(EQUIV_CASES:%=$(EQUIV_DIR)/%.detected)

$(EQUIV_DIR)/%.detected: tests/cases/%.txt tests/equiv/change_gate.py $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) FORCE
	@mkdir -p $(EQUIV_DIR)
	$(PYTHON) tests/equiv/change_gate.py --netlist $(call netlist_of,$(call case_level,$*)) --case $< --out $(EQUIV_DIR)/$*.v
	@! ( $(call equiv_level,$*,$(call case_level,$*),$(EQUIV_DIR)/$*.v) ) && grep -q 'NOT-EQUIVALENT' $(EQUIV_DIR)/$*/run.log
	@echo "$<: the changed gate is detected"

# FLAT TIMING
# The top is linked flat with the slice netlist in its four places, each level on its
# own parasitics. Setup is timed at SS and hold at FF. A slack below -FLAT_MARGIN (ps)
# fails, and so does a loaded driver without parasitics.
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_MARGIN ?= 0
FLAT_THREADS ?= 4
FLAT_SDC ?= constraints/epi_top.func.sdc
FLAT_CLOCK_TREE ?= $(if $(call routed,epi_top),1,0)
FLAT_TOP_SPEF_SS ?= $(call spef_of,epi_top,SS)
FLAT_TOP_SPEF_FF ?= $(call spef_of,epi_top,FF)
FLAT_SLICE_SPEF_SS ?= $(call spef_of,epi_slice,SS)
FLAT_SLICE_SPEF_FF ?= $(call spef_of,epi_slice,FF)
FLAT_REFERENCE ?= $(RESULTS)/epi_top/layout/port_reference.txt

# $(call flat_timing,NAME,CORNER,SDC,TOP_SPEF,SLICE_SPEF)
# A measured miss passes only where signoff/pending lists it as flat-CHECK and
# every loaded driver has parasitics; a run that ends without its result line fails.
flat_timing = mkdir -p $(FLAT_DIR); rm -f $(FLAT_DIR)/$(1).log; \
	FLAT_CORNER=$(2) FLAT_REPORT=$(FLAT_DIR)/$(1).rpt FLAT_SDC=$(3) FLAT_TOP_SPEF=$(4) FLAT_SLICE_SPEF=$(5) \
	FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) FLAT_MARGIN=$(FLAT_MARGIN) \
	FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) FLAT_THREADS=$(FLAT_THREADS) FLAT_REFERENCE=$(FLAT_REFERENCE) \
	timeout $(CHECK_TIMEOUT_S) env $(LAYOUT_RUN) -log $(FLAT_DIR)/$(1).log scripts/flat_timing.tcl > /dev/null 2>&1; \
	status=$$?; grep -hE '^(flat |Error)' $(FLAT_DIR)/$(1).log; test $$status -eq 0 || \
	{ grep -qE '^flat .*, 0 loaded drivers without parasitics .*: FAIL$$' $(FLAT_DIR)/$(1).log && \
	  grep -q '^flat-$(1) ' signoff/pending && \
	  echo 'OPEN epi_top:flat:$(1): a measured miss, listed in signoff/pending as flat-$(1)'; }

FLAT_NETLISTS := $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST)

flat-timing: flat-timing-setup flat-timing-hold

flat-timing-setup: $(FLAT_NETLISTS)
	@$(call flat_timing,setup_SS,SS,$(FLAT_SDC),$(FLAT_TOP_SPEF_SS),$(FLAT_SLICE_SPEF_SS))

flat-timing-hold: $(FLAT_NETLISTS)
	@$(call flat_timing,hold_FF,FF,$(FLAT_SDC),$(FLAT_TOP_SPEF_FF),$(FLAT_SLICE_SPEF_FF))

# BAD INPUTS
# Slice parasitics named where no file is, a clock tighter than any layout of this
# design meets, and slice parasitics without one loaded net, each run on the whole flat
# link, and an annotation report in words the check does not know. Each has to fail for
# that reason.
$(FLAT_DIR)/drop_loaded.spef: $(FLAT_SLICE_SPEF_SS) tests/timing/spef_case.py
	@mkdir -p $(@D)
	$(PYTHON) tests/timing/spef_case.py --spef $< --out $@ --drop-loaded

flat-timing-cases: $(FLAT_NETLISTS) $(FLAT_DIR)/drop_loaded.spef
	@rm -f $(FLAT_DIR)/absent.spef
	@! ( $(call flat_timing,case_missing_spef,SS,$(FLAT_SDC),$(FLAT_TOP_SPEF_SS),$(FLAT_DIR)/absent.spef) ) \
	  && grep -q 'cannot read' $(FLAT_DIR)/case_missing_spef.log
	@echo "missing slice SPEF: detected"
	@! ( $(call flat_timing,case_tight_clock,SS,tests/cases/flat_tight_clock.sdc,$(FLAT_TOP_SPEF_SS),$(FLAT_SLICE_SPEF_SS)) ) \
	  && grep -q ': FAIL$$' $(FLAT_DIR)/case_tight_clock.log
	@echo "tests/cases/flat_tight_clock.sdc: negative slack detected"
	@! ( $(call flat_timing,case_dropped_net,SS,$(FLAT_SDC),$(FLAT_TOP_SPEF_SS),$(FLAT_DIR)/drop_loaded.spef) ) \
	  && grep -qE ', [1-9][0-9]* loaded drivers without parasitics .*: FAIL$$' $(FLAT_DIR)/case_dropped_net.log
	@echo "$(FLAT_DIR)/drop_loaded.spef: loaded drivers without parasitics detected"
	@! tclsh tests/timing/annotation_case.tcl tests/cases/flat_annotation_garbled.txt > $(FLAT_DIR)/case_garbled.log 2>&1 \
	  && grep -q 'does not parse' $(FLAT_DIR)/case_garbled.log
	@echo "tests/cases/flat_annotation_garbled.txt: unparsed annotation report detected"

# CLOCK INSERTION
# Clock arrival at the register clock pins of the slice alone, of the top alone on the
# slice's timing view and of the flat hierarchy, at SS and FF, on the router's
# extraction and without derates. Each level has one extraction for both corners. A
# bound (ps) left empty is not checked; the bounds hold for clk, and reg_clk is reported.
# The bounds are the specification's (Clock trees): the top's skew holds the 35 ps of the
# registers clocked apart on purpose.
CLOCK_DIR := $(CHECKS_DIR)/clock
CLOCK_THREADS ?= 4
CLOCK_MEAN_MAX_PS_slice_SS ?= 280
CLOCK_MEAN_MAX_PS_top_SS ?= 450
CLOCK_MEAN_MAX_PS_flat_SS ?= 450
CLOCK_SKEW_MAX_PS_slice_SS ?= 40
CLOCK_SKEW_MAX_PS_top_SS ?= 110
CLOCK_SKEW_MAX_PS_flat_SS ?= 110
CLOCK_MEAN_MAX_PS_slice_FF ?=
CLOCK_MEAN_MAX_PS_top_FF ?=
CLOCK_MEAN_MAX_PS_flat_FF ?=
CLOCK_SKEW_MAX_PS_slice_FF ?=
CLOCK_SKEW_MAX_PS_top_FF ?=
CLOCK_SKEW_MAX_PS_flat_FF ?=
CLOCK_NAMES_slice := clk
CLOCK_NAMES_top := clk reg_clk
CLOCK_NAMES_flat := clk reg_clk
CLOCK_SDC_slice := constraints/epi_slice.func.sdc
CLOCK_SDC_top := constraints/epi_top.func.sdc
CLOCK_SDC_flat := constraints/epi_top.func.sdc
CLOCK_RUNS := slice_SS slice_FF top_SS top_FF flat_SS flat_FF

# $(call clock_insertion,NAME,LEVEL,CORNER,SLICE_SPEF,CLOCKS)
# A run passes only when it exits cleanly with a PASS line for each of its clocks. A
# measured bound missed passes only where signoff/pending lists it as clock-insertion-RUN.
clock_insertion = mkdir -p $(CLOCK_DIR); rm -f $(CLOCK_DIR)/$(1).log; \
	CLOCK_LEVEL=$(2) CLOCK_CORNER=$(3) CLOCK_REPORT=$(CLOCK_DIR)/$(1).rpt CLOCK_NAMES='$(5)' CLOCK_SDC=$(CLOCK_SDC_$(2)) \
	CLOCK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CLOCK_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
	CLOCK_TOP_SPEF=$(call spef_of,epi_top) CLOCK_SLICE_SPEF=$(4) CLOCK_SLICE_LIB=$(RESULTS)/epi_slice/layout/epi_slice_$(3).lib \
	CLOCK_MEAN_MAX_PS=$(CLOCK_MEAN_MAX_PS_$(2)_$(3)) CLOCK_SKEW_MAX_PS=$(CLOCK_SKEW_MAX_PS_$(2)_$(3)) CLOCK_THREADS=$(CLOCK_THREADS) \
	timeout $(CHECK_TIMEOUT_S) env $(LAYOUT_RUN) -log $(CLOCK_DIR)/$(1).log scripts/clock_insertion.tcl > /dev/null 2>&1; \
	status=$$?; grep -hE '^(clock |Error)' $(CLOCK_DIR)/$(1).log; \
	{ test $$status -eq 0 && test $$(grep -cE '^clock .*: PASS$$' $(CLOCK_DIR)/$(1).log) -eq $(words $(5)); } || \
	{ test $$(grep -cE '^clock .*( above its bound)+: FAIL$$|^clock .*: PASS$$' $(CLOCK_DIR)/$(1).log) -eq $(words $(5)) && \
	  ! grep -qE 'without parasitics.*: FAIL$$|registers 0: FAIL$$' $(CLOCK_DIR)/$(1).log && \
	  grep -q '^clock-insertion-$(1) ' signoff/pending && \
	  echo 'OPEN epi_top:clock:$(1): a measured miss of a bound, listed in signoff/pending as clock-insertion-$(1)'; }

clock_level = $(word 1,$(subst _, ,$(1)))
clock_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: $(CLOCK_RUNS:%=clock-insertion-%)

clock-insertion: $(CLOCK_RUNS:%=clock-insertion-%)

$(CLOCK_RUNS:%=clock-insertion-%): clock-insertion-%: $(FLAT_NETLISTS)
	@$(call clock_insertion,$*,$(call clock_level,$*),$(call clock_corner,$*),$(call spef_of,epi_slice),$(CLOCK_NAMES_$(call clock_level,$*)))

# BAD INPUTS
# Slice parasitics with one leaf of the tree slowed past the skew bound, slice
# parasitics without that leaf's net, and a clock that reaches no register of the slice.
# Each run has to fail for that reason.
CLOCK_CASE_LEAF ?= clknet_leaf_63_clk
CLOCK_CASE_FACTOR ?= 20

$(CLOCK_DIR)/slow_leaf.spef: $(call spef_of,epi_slice) tests/timing/spef_case.py
	@mkdir -p $(@D)
	$(PYTHON) tests/timing/spef_case.py --spef $< --out $@ --scale $(CLOCK_CASE_LEAF) --factor $(CLOCK_CASE_FACTOR)

$(CLOCK_DIR)/no_leaf.spef: $(call spef_of,epi_slice) tests/timing/spef_case.py
	@mkdir -p $(@D)
	$(PYTHON) tests/timing/spef_case.py --spef $< --out $@ --drop $(CLOCK_CASE_LEAF)

clock-insertion-cases: $(FLAT_NETLISTS) $(CLOCK_DIR)/slow_leaf.spef $(CLOCK_DIR)/no_leaf.spef
	@! ( $(call clock_insertion,case_slow_leaf,slice,SS,$(CLOCK_DIR)/slow_leaf.spef,clk) ) \
	  && grep -qE '^clock .*skew above its bound: FAIL$$' $(CLOCK_DIR)/case_slow_leaf.log
	@echo "$(CLOCK_DIR)/slow_leaf.spef: skew above its bound detected"
	@! ( $(call clock_insertion,case_no_leaf,slice,SS,$(CLOCK_DIR)/no_leaf.spef,clk) ) \
	  && grep -qE '^clock .*, [1-9][0-9]* clock drivers without parasitics.*: FAIL$$' $(CLOCK_DIR)/case_no_leaf.log
	@echo "$(CLOCK_DIR)/no_leaf.spef: clock net without parasitics detected"
	@! ( $(call clock_insertion,case_no_register,slice,SS,$(call spef_of,epi_slice),clk reg_clk) ) \
	  && grep -qE '^clock epi_slice alone SS reg_clk .*registers 0: FAIL$$' $(CLOCK_DIR)/case_no_register.log
	@echo "reg_clk on the slice: no register detected"
