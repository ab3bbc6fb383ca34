# SIMULATOR
ifndef simulate
include tools/sim.mk
endif

BUILD ?= build
PYTHON ?= python3
CHECKS_DIR ?= $(BUILD)/checks

.PHONY: latency xprop

# BLOCK FILE LIST
# The design description's list, then the behavioural models of the macros and the clock gate.
$(CHECKS_DIR)/epi_top.f: designs/epi_top.json $(wildcard models/*.v)
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@
	printf '%s\n' $(sort $(wildcard models/*.v)) >> $@

# A run passes only when the simulator exits cleanly and the testbench reports no failure.
# $(call run_check,FILE_LIST,TOP,PLUSARGS,LOG)
run_check = $(call simulate,$(1),$(2),$(3)) > $(4) 2>&1; status=$$?; \
	grep -E '^(FAIL|FIGURE|ERROR|layer|port|token|clk|reg_clk| +[0-9]+ cycles)|passed|error' $(4); \
	test $$status -eq 0 && grep -qE '^[0-9]+ passed, 0 failed$$' $(4)

# LATENCY
# Port register to staging write and the token-scale loop, measured inside the slices.
LATENCY_DIR := $(CHECKS_DIR)/latency
LATENCY_PLUSARGS ?=
LATENCY_SOURCES := tests/latency/latency_pkg.sv tests/latency/latency_probe.sv tests/latency/latency_tb.sv

$(LATENCY_DIR)/layers.txt: tests/latency/gen_layers.py model/epi_arith.py model/epi_model.py
	@mkdir -p $(@D)
	$(PYTHON) tests/latency/gen_layers.py --out $(@D)

$(LATENCY_DIR)/latency.f: $(CHECKS_DIR)/epi_top.f
	@mkdir -p $(@D)
	cat $< > $@
	printf '%s\n' $(LATENCY_SOURCES) >> $@

latency: $(LATENCY_DIR)/layers.txt $(LATENCY_DIR)/latency.f
	@$(call run_check,$(LATENCY_DIR)/latency.f,latency_tb,+layers=$(LATENCY_DIR)/layers.txt $(LATENCY_PLUSARGS),$(LATENCY_DIR)/sim.log)

# CONTROL OUTPUTS AFTER RESET
XPROP_DIR := $(CHECKS_DIR)/xprop
XPROP_PLUSARGS ?=

$(XPROP_DIR)/xprop.f: $(CHECKS_DIR)/epi_top.f
	@mkdir -p $(@D)
	cat $< > $@
	printf '%s\n' tests/xprop/xprop_tb.sv >> $@

xprop: $(XPROP_DIR)/xprop.f
	@$(call run_check,$(XPROP_DIR)/xprop.f,xprop_tb,$(XPROP_PLUSARGS),$(XPROP_DIR)/sim.log)

# ELABORATION AT EVERY LANE COUNT
# LANES is a package parameter, so each count is elaborated with its own copy of the
# package. The models' latches, unused bits and file names are waived; every other
# warning fails, and so does the top's check of the lane count.
VERILATOR ?= verilator
ELABORATE_DIR := $(CHECKS_DIR)/lanes
ELABORATE_LANES ?= 2 3 4
ELABORATE_WAIVERS := -Wno-DECLFILENAME -Wno-UNUSED -Wno-PROCASSINIT -Wno-PINCONNECTEMPTY -Wno-LATCH

.PHONY: elaborate-lanes
elaborate-lanes: $(CHECKS_DIR)/epi_top.f
	@mkdir -p $(ELABORATE_DIR)
	@for lanes in $(ELABORATE_LANES); do \
	  package=$(ELABORATE_DIR)/epi_pkg_$$lanes.sv; \
	  sed "s/parameter int LANES = [0-9]*;/parameter int LANES = $$lanes;/" rtl/epi_pkg.sv > $$package; \
	  grep -q "parameter int LANES = $$lanes;" $$package || { echo "FAIL LANES = $$lanes: rtl/epi_pkg.sv has no LANES line"; exit 1; }; \
	  grep -v '^rtl/epi_pkg.sv$$' $< > $(ELABORATE_DIR)/lanes_$$lanes.f; \
	  if $(VERILATOR) --lint-only -Wall $(ELABORATE_WAIVERS) --top-module epi_top $$package \
	       -f $(ELABORATE_DIR)/lanes_$$lanes.f > $(ELABORATE_DIR)/lanes_$$lanes.log 2>&1; then \
	    echo "PASS LANES = $$lanes"; \
	  else \
	    grep '^%' $(ELABORATE_DIR)/lanes_$$lanes.log | head -5; echo "FAIL LANES = $$lanes"; exit 1; \
	  fi; \
	done

# UNIT TESTS
# The lane against the arithmetic reference, and the slice with the top played by its bench.
.PHONY: lane-test slice-test
UNIT_DIR := $(CHECKS_DIR)/unit

$(UNIT_DIR)/lane.f: tests/unit/lane/epi_lane_tb.f
	@mkdir -p $(@D)
	sed -e 's#^\.\./\.\./\.\./##' -e 's#^epi_lane_tb\.sv#tests/unit/lane/epi_lane_tb.sv#' $< > $@

lane-test: $(UNIT_DIR)/lane.f
	$(call simulate,$<,epi_lane_tb,) > $(UNIT_DIR)/lane.log 2>&1; status=$$?; tail -2 $(UNIT_DIR)/lane.log; \
	test $$status -eq 0 && grep -q 'epi_lane_tb PASSED' $(UNIT_DIR)/lane.log

$(UNIT_DIR)/slice_vectors/params.hex: tests/unit/slice/slice_vectors.py model/epi_arith.py
	@mkdir -p $(@D)
	$(PYTHON) tests/unit/slice/slice_vectors.py --slice-index 2 $(@D)

slice-test: $(UNIT_DIR)/slice_vectors/params.hex
	for gaps in 0 1; do \
	  $(call simulate,tests/unit/slice/slice.f,slice_tb,+vectors=$(UNIT_DIR)/slice_vectors +gaps=$$gaps) > $(UNIT_DIR)/slice_$$gaps.log 2>&1; status=$$?; \
	  tail -2 $(UNIT_DIR)/slice_$$gaps.log; \
	  test $$status -eq 0 && grep -q 'PASS slice smoke' $(UNIT_DIR)/slice_$$gaps.log || exit 1; \
	done

# NETLIST CHECKS
include tests/netlist.mk

# BENCH WITH ASSERTIONS
# The sign-off's bench is built without the design's assertions, so every run of the top's
# bench runs here again in the simulator, which evaluates them. The sign-off takes twelve
# runs at most, so the directed tests beyond them run here only.
BENCH_DIR := $(CHECKS_DIR)/bench
BENCH_TESTS := $(shell $(PYTHON) -c 'import json; print(" ".join(arg.split("=")[1] for arg in json.load(open("designs/epi_top.json"))["bench"]["plusargs"]))')
BENCH_DIRECTED_TESTS := duplicates uncredited reset_reads

.PHONY: bench-assertions
bench-assertions: $(BENCH_TESTS:%=$(BENCH_DIR)/%.pass) $(BENCH_DIRECTED_TESTS:%=$(BENCH_DIR)/%.pass)

$(BENCH_DIR)/bench.f: $(CHECKS_DIR)/epi_top.f tb/epi_tb.sv
	@mkdir -p $(@D)
	cat $< > $@
	echo tb/epi_tb.sv >> $@

$(BENCH_DIR)/%.pass: $(BENCH_DIR)/bench.f FORCE
	@rm -f $@
	$(call simulate,$<,epi_tb,+test=$* +period_ns=0.87) > $(BENCH_DIR)/$*.log 2>&1; status=$$?; \
	grep -E 'BENCH|Assertion|ERROR' $(BENCH_DIR)/$*.log | head -5; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(BENCH_DIR)/$*.log
	touch $@

# BENCH AT TWO AND THREE LANES
# Each lane count gets its own package copy and its own cases. The cases are generated
# afresh from the model and must equal the committed ones, every run must end with the
# bench's pass line, and a sustained run must measure L partial sums and results a cycle.
# The workload and the special values run at four lanes only.
BENCH_LANES ?= 2 3
BENCH_LANES_TESTS ?= small sustain32 sustain256 registers layers outliers credits resets streams tables \
	$(BENCH_DIRECTED_TESTS)
BENCH_LANES_DIR := $(CHECKS_DIR)/bench-lanes
BENCH_LANES_CASES = tests/cases_lanes$(1)

.PHONY: bench-lanes
bench-lanes: $(foreach lanes,$(BENCH_LANES),$(BENCH_LANES_TESTS:%=$(BENCH_LANES_DIR)/$(lanes)/%.pass))

$(BENCH_LANES_DIR)/%/bench.f: $(CHECKS_DIR)/epi_top.f tb/epi_tb.sv rtl/epi_pkg.sv
	@mkdir -p $(@D)
	sed "s/parameter int LANES = [0-9]*;/parameter int LANES = $*;/" rtl/epi_pkg.sv > $(@D)/epi_pkg.sv
	grep -q "parameter int LANES = $*;" $(@D)/epi_pkg.sv || { echo "FAIL LANES = $*: rtl/epi_pkg.sv has no LANES line"; exit 1; }
	{ echo $(@D)/epi_pkg.sv; grep -v '^rtl/epi_pkg.sv$$' $<; echo tb/epi_tb.sv; } > $@

$(BENCH_LANES_DIR)/%/cases.done: model/gen_cases.py model/epi_model.py model/epi_arith.py FORCE
	@rm -f $@
	rm -rf $(@D)/cases && mkdir -p $(@D)
	$(PYTHON) model/gen_cases.py --lanes $* $(@D)/cases > $(@D)/cases.log
	diff -r -q $(@D)/cases $(call BENCH_LANES_CASES,$*) || { echo "FAIL LANES = $*: $(call BENCH_LANES_CASES,$*) differs from the model's cases"; exit 1; }
	touch $@

# $(call bench_lanes_rule,LANES)
define bench_lanes_rule
$(BENCH_LANES_DIR)/$(1)/%.pass: $(BENCH_LANES_DIR)/$(1)/bench.f $(BENCH_LANES_DIR)/$(1)/cases.done FORCE
	@rm -f $$@
	$$(call simulate,$$<,epi_tb,+test=$$* +cases=$(call BENCH_LANES_CASES,$(1)) +period_ns=0.87) > $$(@D)/$$*.log 2>&1; status=$$$$?; \
	grep -E '^(FIGURE psums|FIGURE results|BENCH)|Assertion|ERROR' $$(@D)/$$*.log | head -4 | sed 's/^/LANES = $(1) $$*: /'; \
	test $$$$status -eq 0 && grep -q '^BENCH PASS' $$(@D)/$$*.log
	@case $$* in sustain*|workload) \
	  grep -qx 'FIGURE psums_per_cycle $(word $(1),4 8 12 16).000' $$(@D)/$$*.log && \
	  grep -qx 'FIGURE results_per_cycle $(word $(1),4 8 12 16).000' $$(@D)/$$*.log || \
	  { echo "FAIL LANES = $(1) $$*: not $(word $(1),4 8 12 16) partial sums and results a cycle"; exit 1; };; \
	esac
	touch $$@
endef
$(foreach lanes,$(BENCH_LANES),$(eval $(call bench_lanes_rule,$(lanes))))

# RTL AGAINST AN EARLIER REVISION
# The RTL of each level at EQUIV_RTL_BASE (release 1.7's commit) is the golden and the working tree's RTL the
# candidate, register by register, at the lane count of the package. Every register has
# to find its partner by name. The case copies the working tree's RTL with one line
# changed by EQUIV_RTL_CASE_EDIT, and the proof of the top has to find the difference.
EQUIV_RTL_BASE ?= 19355d1
EQUIV_RTL_DIR := $(CHECKS_DIR)/equiv_rtl
EQUIV_RTL_CASE_FILE ?= rtl/epi_top_layer.sv
EQUIV_RTL_CASE_EDIT ?= s/columns\[12:4\]/columns[11:3]/

.PHONY: equiv-rtl equiv-rtl-slice equiv-rtl-top equiv-rtl-cases equiv-rtl-base

equiv-rtl-base:
	rm -rf $(EQUIV_RTL_DIR)/base && mkdir -p $(EQUIV_RTL_DIR)/base
	git archive $(EQUIV_RTL_BASE) rtl | tar -x -C $(EQUIV_RTL_DIR)/base

# $(call equiv_rtl_level,NAME,LEVEL,CANDIDATE_TREE)
equiv_rtl_level = rm -rf $(EQUIV_RTL_DIR)/$(1) && mkdir -p $(EQUIV_RTL_DIR)/$(1)/in && \
	$(call equiv_rtl_reference,$(2),$(EQUIV_RTL_DIR)/$(1)/golden_reference.v,$(EQUIV_REFERENCE_$(2)),$(addprefix $(EQUIV_RTL_DIR)/base/,$(EQUIV_SOURCES_$(2)))) \
	  > $(EQUIV_RTL_DIR)/$(1)/golden_reference.log 2>&1 && \
	$(call equiv_rtl_reference,$(2),$(EQUIV_RTL_DIR)/$(1)/candidate_reference.v,$(EQUIV_REFERENCE_$(2)),$(addprefix $(3)/,$(EQUIV_SOURCES_$(2)))) \
	  > $(EQUIV_RTL_DIR)/$(1)/candidate_reference.log 2>&1 && \
	$(call equiv_lower,$(2),$(EQUIV_RTL_DIR)/$(1)/golden_reference.v,$(EQUIV_RTL_DIR)/$(1)/in/golden.v) && \
	$(call equiv_lower,$(2),$(EQUIV_RTL_DIR)/$(1)/candidate_reference.v,$(EQUIV_RTL_DIR)/$(1)/in/candidate.v) && \
	$(call equiv_rtl_job,$(2),$(EQUIV_RTL_DIR)/$(1)/job.yaml) && \
	{ $(call equiv_prove,$(EQUIV_RTL_DIR)/$(1)); } && $(call equiv_all_paired,$(EQUIV_RTL_DIR)/$(1))

equiv-rtl: equiv-rtl-slice equiv-rtl-top

equiv-rtl-slice: equiv-rtl-base
	@echo "epi_slice: $(EQUIV_RTL_BASE) against the working tree"
	@$(call equiv_rtl_level,epi_slice,epi_slice,.)

equiv-rtl-top: equiv-rtl-base
	@echo "epi_top: $(EQUIV_RTL_BASE) against the working tree"
	@$(call equiv_rtl_level,epi_top,epi_top,.)

equiv-rtl-cases: equiv-rtl-base
	rm -rf $(EQUIV_RTL_DIR)/case_tree && mkdir -p $(EQUIV_RTL_DIR)/case_tree && cp -r rtl $(EQUIV_RTL_DIR)/case_tree/
	sed -i '$(EQUIV_RTL_CASE_EDIT)' $(EQUIV_RTL_DIR)/case_tree/$(EQUIV_RTL_CASE_FILE)
	@! cmp -s $(EQUIV_RTL_CASE_FILE) $(EQUIV_RTL_DIR)/case_tree/$(EQUIV_RTL_CASE_FILE) || { echo "FAIL the case edit changed nothing"; exit 1; }
	@! ( $(call equiv_rtl_level,case_top,epi_top,$(EQUIV_RTL_DIR)/case_tree) ) && grep -q 'NOT-EQUIVALENT' $(EQUIV_RTL_DIR)/case_top/run.log
	@echo "$(EQUIV_RTL_CASE_FILE) with '$(EQUIV_RTL_CASE_EDIT)': the difference is detected"
