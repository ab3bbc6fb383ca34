# HAND-OFF VIEWS
# The views that chip integration reads, for each level, from its routed layout alone.
# Each is loaded once more as the next level would load it: the abstract by the router
# with a one-instance netlist, each timing view by the timer, the GDS by KLayout, the LVS
# netlist by netgen. The pins of every view must be the ports of the level's netlist.
ifdef SLICE_OUT

.PHONY: handoff handoff-slice handoff-top

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
TIMER ?= sta
TIMER_RUN = $(TIMER) -no_init -no_splash -exit
NETGEN ?= netgen
KIT_CDL ?= $(wildcard $(PDK_ROOT)/asap7/netlist/asap7sc7p5t_28_*.cdl)
HANDOFF_SLICE := $(HANDOFF_DIR)/epi_slice
HANDOFF_TOP := $(HANDOFF_DIR)/epi_top

# $(call handoff_copy,SOURCE)
handoff_copy = mkdir -p $(@D) && cp $(1) $@.part && mv $@.part $@

# VIEWS OF EITHER LEVEL
# $(call handoff_level,LEVEL,LAYOUT_FOLDER,HANDOFF_FOLDER)
define handoff_level
$(3)/$(1).gds: $(2)/final.gds
	$$(call handoff_copy,$$<)

$(3)/$(1).v: $(2)/final.odb
	$$(call handoff_copy,$(2)/final.v)

$(3)/$(1).lvs.v: $(2)/final.odb flow/lib/handoff_netlist.tcl
	mkdir -p $(3)
	LAYOUT_LEVEL=$(1) LAYOUT_CORNER=TT LAYOUT_DB=$(2)/final.odb LAYOUT_NETLIST_OUT=$$@ \
	LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_SLICE_VIEWS=$(SLICE_OUT) \
	$(LAYOUT_RUN) -log $(3)/lvs_netlist.log flow/lib/handoff_netlist.tcl

# The kit's extraction rules hold one RC corner, so every corner's parasitics are the
# routed layout's one extraction.
$(3)/$(1)_%.spef: $(2)/final.odb
	$$(call handoff_copy,$(2)/final.spef)

$(3)/$(1).%.sdc: constraints/$(1).%.sdc
	$$(call handoff_copy,$$<)

$(3)/$(1).limits.toml: signoff/$(1).limits.toml
	$$(call handoff_copy,$$<)

# READ-BACK
$(3)/readback/wrapper.v: $(3)/$(1).v scripts/check_handoff.py
	mkdir -p $$(@D)
	$(PYTHON) scripts/check_handoff.py --level $(1) --netlist $$< --write-wrapper $$@

$(3)/readback/router.txt: $(3)/$(1).lef $(3)/readback/wrapper.v flow/lib/handoff_router.tcl
	LAYOUT_LEVEL=$(1) LAYOUT_ABSTRACT=$(3)/$(1).lef LAYOUT_WRAPPER=$(3)/readback/wrapper.v LAYOUT_REPORT=$$@ \
	$(LAYOUT_RUN) -log $(3)/readback/router.log flow/lib/handoff_router.tcl

$(3)/readback/timer_%.txt: $(3)/$(1)_%.lib $(3)/readback/wrapper.v flow/lib/handoff_timer.tcl $(HANDOFF_INTEGRATION_$(1))
	HANDOFF_LEVEL=$(1) HANDOFF_LIBERTY=$$< HANDOFF_WRAPPER=$(3)/readback/wrapper.v HANDOFF_REPORT=$$@ \
	HANDOFF_INTEGRATION_SDC=$(HANDOFF_INTEGRATION_$(1)) \
	$(TIMER_RUN) flow/lib/handoff_timer.tcl > $(3)/readback/timer_$$*.log 2>&1 || { tail -5 $(3)/readback/timer_$$*.log; exit 1; }

# Netgen ends with status 0 after most faults, so its output is judged by the check below.
$(3)/readback/netgen.txt: $(3)/$(1).lvs.v flow/lib/handoff_lvs.tcl
	$$(if $$(KIT_CDL),,$$(error no cell netlists of the kit under $$(PDK_ROOT)/asap7/netlist))
	mkdir -p $$(@D)
	HANDOFF_LEVEL=$(1) HANDOFF_LVS_NETLIST=$$< HANDOFF_CDL="$$(KIT_CDL)" \
	$$(NETGEN) -batch source flow/lib/handoff_lvs.tcl > $$@.part 2>&1 || { tail -5 $$@.part; exit 1; }
	mv $$@.part $$@

$(3)/check.txt: $(3)/$(1).gds $(3)/$(1).v $(3)/$(1).lvs.v $(3)/$(1).lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(3)/$(1)_$(corner).lib $(3)/readback/timer_$(corner).txt) \
		$(3)/readback/router.txt $(3)/readback/netgen.txt scripts/check_handoff.py
	$(PYTHON) scripts/check_handoff.py --level $(1) --netlist $(3)/$(1).v --lvs-netlist $(3)/$(1).lvs.v \
	  --lef $(3)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),--lib $(3)/$(1)_$(corner).lib --timer $(3)/readback/timer_$(corner).txt) \
	  --gds $(3)/$(1).gds --router $(3)/readback/router.txt \
	  --netgen $(3)/readback/netgen.txt $(foreach cell,$(HANDOFF_BLACK_BOXES_$(1)),--black-box $(cell)) \
	  $(HANDOFF_CHECK_$(1)) > $$@.part || { cat $$@.part; exit 1; }
	mv $$@.part $$@
	cat $$@

# CONTENTS
# Names each view with the layout and the commit that it comes from.
$(3)/contents.txt: $(3)/check.txt $(3)/$(1).views.sdc $(3)/$(1).cells.txt $(3)/$(1).limits.toml \
		$(foreach mode,func shift,$(3)/$(1).$(mode).sdc) $(foreach corner,$(HANDOFF_CORNERS),$(3)/$(1)_$(corner).spef) \
		$(HANDOFF_INTEGRATION_$(1))
	{ echo "level $(1)"; \
	  echo "commit $$$$(git rev-parse --short HEAD)$$$$(git diff --quiet HEAD -- || echo ', with uncommitted changes')"; \
	  echo "layout $(2)/final.odb"; \
	  echo; \
	  printf '%-30s %s\n' \
	    $(1).gds "layout merged with the kit's cells, SRAMs as their abstracts$(HANDOFF_GDS_NOTE_$(1))" \
	    $(1).lvs.v "netlist for LVS, with VDD and VSS, without fill and tap cells" \
	    $(1).v "netlist for timing, without fill, decap and tap cells" \
	    $(1).lef "abstract with pins, supply pins and obstructions$(HANDOFF_LEF_NOTE_$(1))" \
	    "$(1)_{SS,TT,FF}.lib" "timing models, one session a corner, from the extracted parasitics" \
	    "" "and $(1).views.sdc (functional mode, port budgets of $(1).func.sdc);" \
	    "" "the SRAMs have typical views only, derated in the constraints" \
	    "$(1)_{SS,TT,FF}.spef" "extracted parasitics; the kit has one RC corner, so all three are the same" \
	    "$(1).{func,shift}.sdc" "constraints of each mode" \
	    $(if $(HANDOFF_INTEGRATION_$(1)),$(1).integration.sdc "chip-level bounds at the reset pins that the timing models cannot hold") \
	    $(1).limits.toml "limits of the level" \
	    $(1).cells.txt "cell list with the Vt mix, against the approved list" \
	    check.txt "pins of every view against the netlist's ports"; \
	} > $$@

handoff-$(1): $(3)/contents.txt
endef

# SLICE
HANDOFF_BLACK_BOXES_epi_slice := $(SLICE_MACROS)

# The slice's abstract and timing views are the ones that the top was built on.
$(HANDOFF_SLICE)/epi_slice.lef: $(SLICE_OUT)/epi_slice.lef
	$(if $(filter final,$(SLICE_VIEW_STAGE)),,$(error the hand-off needs the views of the routed slice, not SLICE_VIEW_STAGE=$(SLICE_VIEW_STAGE)))
	$(call handoff_copy,$<)

$(HANDOFF_SLICE)/epi_slice_%.lib: $(SLICE_OUT)/epi_slice_%.lib
	$(call handoff_copy,$<)

$(HANDOFF_SLICE)/epi_slice.views.sdc: $(SLICE_OUT)/views.sdc
	$(call handoff_copy,$<)

$(HANDOFF_SLICE)/epi_slice.cells.txt: $(SLICE_OUT)/final.odb $(DONT_USE) scripts/cell_report.py
	mkdir -p $(@D)
	$(CELL_REPORT) --allow '$(SLICE_MACROS)' --out $@ $(SLICE_OUT)/final.def

# TOP
HANDOFF_BLACK_BOXES_epi_top := $(TOP_MACROS) epi_slice

# The timing models cannot hold the bound of the reset pins, so the chip is given it as
# constraints of their own.
HANDOFF_INTEGRATION_epi_top := $(HANDOFF_TOP)/epi_top.integration.sdc

$(HANDOFF_TOP)/epi_top.integration.sdc: constraints/epi_top.integration.sdc
	$(call handoff_copy,$<)

$(HANDOFF_TOP)/epi_top.views.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# Each corner in a session of its own, with the slice's view of that corner.
$(HANDOFF_TOP)/epi_top_%.lib: $(TOP_OUT)/final.odb $(HANDOFF_TOP)/epi_top.views.sdc $(SLICE_OUT)/epi_slice.lef \
		$(SLICE_OUT)/epi_slice_%.lib flow/lib/views.tcl
	mkdir -p $(HANDOFF_TOP)/views_$*
	LAYOUT_LEVEL=epi_top LAYOUT_CORNER=$* LAYOUT_OUT=$(HANDOFF_TOP)/views_$* LAYOUT_DB=$(TOP_OUT)/final.odb \
	LAYOUT_SDC=$(HANDOFF_TOP)/epi_top.views.sdc LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_CLOCK_TREE=1 \
	LAYOUT_SPEF=$(TOP_OUT)/final.spef LAYOUT_SLICE_VIEWS=$(SLICE_OUT) \
	$(LAYOUT_RUN) -log $(HANDOFF_TOP)/views_$*/views.log flow/lib/views.tcl
	mv $(HANDOFF_TOP)/views_$*/epi_top_$*.lib $@

$(HANDOFF_TOP)/epi_top.closed.lef: $(TOP_OUT)/final.odb $(SLICE_OUT)/epi_slice.lef $(SLICE_OUT)/epi_slice_TT.lib \
		flow/lib/handoff_abstract.tcl
	mkdir -p $(@D)
	LAYOUT_LEVEL=epi_top LAYOUT_CORNER=TT LAYOUT_DB=$(TOP_OUT)/final.odb LAYOUT_ABSTRACT_OUT=$@ \
	LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_SLICE_VIEWS=$(SLICE_OUT) \
	$(LAYOUT_RUN) -log $(HANDOFF_TOP)/abstract.log flow/lib/handoff_abstract.tcl

$(HANDOFF_TOP)/epi_top.lef: $(HANDOFF_TOP)/epi_top.closed.lef scripts/trim_abstract.py
	$(PYTHON) scripts/trim_abstract.py $< --out $@

$(HANDOFF_TOP)/epi_top.cells.txt: $(TOP_OUT)/final.odb $(DONT_USE) scripts/cell_report.py
	mkdir -p $(@D)
	$(CELL_REPORT) --allow '$(TOP_MACROS) epi_slice' --out $@ $(TOP_OUT)/final.def

# The top's abstract is also held to the reserved M7 tracks of the routed layout, and its
# GDS must hold the slice's own layout.
HANDOFF_CHECK_epi_top = --def $(TOP_OUT)/final.def --reserved-tracks --gds-block epi_slice \
  --integration-sdc $(HANDOFF_INTEGRATION_epi_top)
HANDOFF_GDS_NOTE_epi_top := , with the slice's layout
HANDOFF_LEF_NOTE_epi_top := , every reserved M7 track open
$(HANDOFF_TOP)/check.txt: $(TOP_OUT)/final.odb scripts/check_floorplan.py $(HANDOFF_INTEGRATION_epi_top)
$(HANDOFF_TOP)/epi_top.lvs.v: $(SLICE_OUT)/epi_slice.lef $(SLICE_OUT)/epi_slice_TT.lib

$(eval $(call handoff_level,epi_slice,$(SLICE_OUT),$(HANDOFF_SLICE)))
$(eval $(call handoff_level,epi_top,$(TOP_OUT),$(HANDOFF_TOP)))

handoff-slice: handoff-epi_slice
handoff-top: handoff-epi_top
handoff: handoff-slice handoff-top

endif
