# LAYOUT
# Stages are files: each one reads the database of the stage before it and writes its
# own, with a DEF beside it. A changed script or input redoes its stage and those after.
include tools/layout.mk

LAYOUT_BUILD ?= build
LAYOUT_THREADS ?= 4
LAYOUT_DONT_USE ?= $(LAYOUT_BUILD)/cells/dont_use.txt
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

SLICE_OUT := $(LAYOUT_BUILD)/epi_slice/layout
TOP_OUT := $(LAYOUT_BUILD)/epi_top/layout
SLICE_NETLIST ?= $(LAYOUT_BUILD)/epi_slice/synth/epi_slice.v
TOP_NETLIST ?= $(LAYOUT_BUILD)/epi_top/synth/epi_top.v
SLICE_SDC ?= constraints/epi_slice.func.sdc
TOP_SDC ?= constraints/epi_top.func.sdc

FLOW_LIB := $(wildcard flow/lib/*.tcl) tools/layout.mk
SLICE_SETUP := flow/epi_slice/setup.tcl $(FLOW_LIB)
TOP_SETUP := flow/epi_top/setup.tcl $(FLOW_LIB)

# A stage's stamp changes only with the content of its inputs, and the stage follows
# the stamp, so a fresh checkout or a touched file redoes nothing.
# $(call layout_stamp,FILES)
layout_stamp = @mkdir -p $(@D); $(PYTHON) scripts/stamp.py $@ $(1)

# $(call layout_stage,LEVEL,STAGE,NAME,OUT,NETLIST,SDC)
define layout_stage
	mkdir -p $(4)
	LAYOUT_LEVEL=$(1) LAYOUT_STAGE=$(2) LAYOUT_NAME=$(3) LAYOUT_OUT=$(4) \
	LAYOUT_NETLIST=$(5) LAYOUT_SDC=$(6) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	LAYOUT_DONT_USE=$(LAYOUT_DONT_USE) LAYOUT_SLICE_VIEWS=$(SLICE_OUT) \
	$(LAYOUT_RUN) -log $(4)/$(3).log flow/lib/stage.tcl
endef

.PHONY: layout-slice layout-top layout-views pictures check-floorplan trial-route-slice trial-route-top

# SLICE
$(SLICE_OUT)/1_floorplan.sha: $(SLICE_NETLIST) FORCE
	$(call layout_stamp,$(SLICE_NETLIST) $(SLICE_SDC) flow/epi_slice/floorplan.tcl $(SLICE_SETUP))

$(SLICE_OUT)/1_floorplan.odb: $(SLICE_OUT)/1_floorplan.sha
	$(call layout_stage,epi_slice,floorplan,1_floorplan,$(SLICE_OUT),$(SLICE_NETLIST),$(SLICE_SDC))

$(SLICE_OUT)/2_place.sha: $(SLICE_OUT)/1_floorplan.odb FORCE
	$(call layout_stamp,$(SLICE_OUT)/1_floorplan.sha $(SLICE_SDC) flow/epi_slice/place.tcl $(SLICE_SETUP))

$(SLICE_OUT)/2_place.odb: $(SLICE_OUT)/2_place.sha
	$(call layout_stage,epi_slice,place,2_place,$(SLICE_OUT),$(SLICE_NETLIST),$(SLICE_SDC))

$(SLICE_OUT)/3_cts.sha: $(SLICE_OUT)/2_place.odb FORCE
	$(call layout_stamp,$(SLICE_OUT)/2_place.sha $(SLICE_SDC) flow/epi_slice/clock.tcl $(SLICE_SETUP))

$(SLICE_OUT)/3_cts.odb: $(SLICE_OUT)/3_cts.sha
	$(call layout_stage,epi_slice,cts,3_cts,$(SLICE_OUT),$(SLICE_NETLIST),$(SLICE_SDC))

layout-slice: $(SLICE_OUT)/2_place.odb

# SLICE VIEWS
# The top reads the slice as a LEF abstract and one Liberty view a corner, each corner
# written in a session of its own. The views' constraints leave out set_driving_cell,
# which would otherwise be counted into every arc of the view. Views of the placed
# slice have no clock tree, so their clk pin carries the load of every register; the
# top's tree needs views of 3_cts (SLICE_VIEW_STAGE=3_cts).
SLICE_VIEW_STAGE ?= 2_place
SLICE_CLOCK_TREE := $(if $(filter 2_place,$(SLICE_VIEW_STAGE)),0,1)
SLICE_CORNERS := SS TT FF

$(SLICE_OUT)/views.sha: $(SLICE_OUT)/$(SLICE_VIEW_STAGE).odb FORCE
	$(call layout_stamp,$(SLICE_OUT)/$(SLICE_VIEW_STAGE).sha $(SLICE_SDC) flow/lib/views.tcl $(SLICE_SETUP))

$(SLICE_OUT)/views.sdc: $(SLICE_OUT)/views.sha
	mkdir -p $(SLICE_OUT)
	grep -v set_driving_cell $(SLICE_SDC) > $@

$(SLICE_OUT)/epi_slice_%.lib: $(SLICE_OUT)/views.sha $(SLICE_OUT)/views.sdc
	LAYOUT_LEVEL=epi_slice LAYOUT_CORNER=$* LAYOUT_OUT=$(SLICE_OUT) LAYOUT_DB=$(SLICE_OUT)/$(SLICE_VIEW_STAGE).odb \
	LAYOUT_SDC=$(SLICE_OUT)/views.sdc LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_CLOCK_TREE=$(SLICE_CLOCK_TREE) \
	$(LAYOUT_RUN) -log $(SLICE_OUT)/views_$*.log flow/lib/views.tcl

$(SLICE_OUT)/epi_slice.lef: $(SLICE_OUT)/epi_slice_SS.lib

layout-views: $(SLICE_OUT)/epi_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_OUT)/epi_slice_$(corner).lib)

# TOP
TOP_VIEWS := $(SLICE_OUT)/epi_slice.lef $(SLICE_OUT)/epi_slice_SS.lib

$(TOP_OUT)/1_floorplan.sha: $(TOP_NETLIST) $(TOP_VIEWS) FORCE
	$(call layout_stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEWS) flow/epi_top/floorplan.tcl $(TOP_SETUP))

$(TOP_OUT)/1_floorplan.odb: $(TOP_OUT)/1_floorplan.sha
	$(call layout_stage,epi_top,floorplan,1_floorplan,$(TOP_OUT),$(TOP_NETLIST),$(TOP_SDC))

$(TOP_OUT)/2_place.sha: $(TOP_OUT)/1_floorplan.odb FORCE
	$(call layout_stamp,$(TOP_OUT)/1_floorplan.sha $(TOP_SDC) flow/epi_top/place.tcl $(TOP_SETUP))

$(TOP_OUT)/2_place.odb: $(TOP_OUT)/2_place.sha
	$(call layout_stage,epi_top,place,2_place,$(TOP_OUT),$(TOP_NETLIST),$(TOP_SDC))

$(TOP_OUT)/3_cts.sha: $(TOP_OUT)/2_place.odb FORCE
	$(call layout_stamp,$(TOP_OUT)/2_place.sha $(TOP_SDC) flow/epi_top/clock.tcl $(TOP_SETUP))

$(TOP_OUT)/3_cts.odb: $(TOP_OUT)/3_cts.sha
	$(call layout_stage,epi_top,cts,3_cts,$(TOP_OUT),$(TOP_NETLIST),$(TOP_SDC))

layout-top: $(TOP_OUT)/2_place.odb

# TRIAL ROUTE
trial-route-slice: $(SLICE_OUT)/2_place.odb
	LAYOUT_LEVEL=epi_slice LAYOUT_OUT=$(SLICE_OUT) LAYOUT_DB=$< LAYOUT_THREADS=$(LAYOUT_THREADS) \
	$(LAYOUT_RUN) -log $(SLICE_OUT)/trial_route.log flow/lib/trial_route.tcl

trial-route-top: $(TOP_OUT)/2_place.odb
	LAYOUT_LEVEL=epi_top LAYOUT_OUT=$(TOP_OUT) LAYOUT_DB=$< LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_SLICE_VIEWS=$(SLICE_OUT) \
	$(LAYOUT_RUN) -log $(TOP_OUT)/trial_route.log flow/lib/trial_route.tcl

# PICTURES
doc/epi_slice.png: $(SLICE_OUT)/2_place.def flow/lib/picture.tcl
	LAYOUT_LEVEL=epi_slice LAYOUT_DEF=$< LAYOUT_PICTURE=$@ $(PICTURE_RUN) flow/lib/picture.tcl

doc/epi_top.png: $(TOP_OUT)/2_place.def $(SLICE_OUT)/epi_slice.lef flow/lib/picture.tcl
	LAYOUT_LEVEL=epi_top LAYOUT_DEF=$< LAYOUT_PICTURE=$@ LAYOUT_SLICE_VIEWS=$(SLICE_OUT) $(PICTURE_RUN) flow/lib/picture.tcl

$(SLICE_OUT)/2_place.def: $(SLICE_OUT)/2_place.odb
$(TOP_OUT)/2_place.def: $(TOP_OUT)/2_place.odb

pictures: doc/epi_slice.png doc/epi_top.png

# FLOORPLAN CHECK
check-floorplan: $(SLICE_OUT)/2_place.def $(TOP_OUT)/2_place.def
	python3 scripts/check_floorplan.py --level epi_slice --def $(SLICE_OUT)/2_place.def
	python3 scripts/check_floorplan.py --level epi_top --def $(TOP_OUT)/2_place.def --lef $(SLICE_OUT)/epi_slice.lef
