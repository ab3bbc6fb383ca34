# LAYOUT
# Stages are files: each one reads the database of the stage before it and writes its
# own, with a DEF beside it. A changed script or input redoes its stage and those after.
include tools/layout.mk

LAYOUT_BUILD ?= build
# A layout repeats exactly at a fixed thread count, so the count is pinned. Release
# 1.7's layouts were judged at 6 threads (Hold 2); at 7 and 8 threads the same flow drew
# trees whose mean and skew came out up to 6 ps and 23 ps higher.
LAYOUT_THREADS ?= 6
LAYOUT_DONT_USE ?= $(LAYOUT_BUILD)/cells/dont_use.txt
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

SLICE_OUT := $(LAYOUT_BUILD)/epi_slice/layout
TOP_OUT := $(LAYOUT_BUILD)/epi_top/layout
SLICE_NETLIST ?= $(LAYOUT_BUILD)/epi_slice/synth/epi_slice.v
TOP_NETLIST ?= $(LAYOUT_BUILD)/epi_top/synth/epi_top.v
SLICE_SDC ?= constraints/epi_slice.func.sdc
TOP_SDC ?= constraints/epi_top.func.sdc
SLICE_FINAL_STAGE ?= 5_route
TOP_FINAL_STAGE ?= 6_eco

FLOW_LIB := flow/lib/common.tcl flow/lib/macros.tcl flow/lib/scan.tcl flow/lib/stage.tcl tools/layout.mk $(LAYOUT_HOOKS)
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

$(SLICE_OUT)/4_grt.sha: $(SLICE_OUT)/3_cts.odb FORCE
	$(call layout_stamp,$(SLICE_OUT)/3_cts.sha $(SLICE_SDC) flow/lib/global_route.tcl $(SLICE_SETUP))

$(SLICE_OUT)/4_grt.odb: $(SLICE_OUT)/4_grt.sha
	$(call layout_stage,epi_slice,grt,4_grt,$(SLICE_OUT),$(SLICE_NETLIST),$(SLICE_SDC))

$(SLICE_OUT)/5_route.sha: $(SLICE_OUT)/4_grt.odb FORCE
	$(call layout_stamp,$(SLICE_OUT)/4_grt.sha $(SLICE_SDC) flow/lib/detail_route.tcl $(SLICE_SETUP))

$(SLICE_OUT)/5_route.odb: $(SLICE_OUT)/5_route.sha
	$(call layout_stage,epi_slice,route,5_route,$(SLICE_OUT),$(SLICE_NETLIST),$(SLICE_SDC))

layout-slice: $(SLICE_OUT)/final.gds

# SLICE VIEWS
# The top reads the slice as a LEF abstract and one Liberty view a corner, each corner
# written in a session of its own. The views' constraints leave out set_driving_cell,
# which would otherwise be counted into every arc of the view. Views of the placed
# slice have no clock tree, so their clk pin carries the load of every register; the
# top is built on views of the routed slice (final), timed on its extracted parasitics.
SLICE_VIEW_STAGE ?= final
SLICE_CLOCK_TREE := $(if $(filter 2_place,$(SLICE_VIEW_STAGE)),0,1)
SLICE_VIEW_SPEF := $(if $(filter final 5_route,$(SLICE_VIEW_STAGE)),$(SLICE_OUT)/$(SLICE_VIEW_STAGE).spef)
SLICE_CORNERS := SS TT FF

SLICE_VIEW_STAMP := $(SLICE_OUT)/$(if $(filter final,$(SLICE_VIEW_STAGE)),$(SLICE_FINAL_STAGE),$(SLICE_VIEW_STAGE)).sha

$(SLICE_OUT)/views.sha: $(SLICE_OUT)/$(SLICE_VIEW_STAGE).odb FORCE
	$(call layout_stamp,$(SLICE_VIEW_STAMP) $(SLICE_SDC) flow/lib/views.tcl $(SLICE_SETUP))

$(SLICE_OUT)/views.sdc: $(SLICE_OUT)/views.sha
	mkdir -p $(SLICE_OUT)
	grep -v set_driving_cell $(SLICE_SDC) > $@

$(SLICE_OUT)/epi_slice_%.lib: $(SLICE_OUT)/views.sha $(SLICE_OUT)/views.sdc
	LAYOUT_LEVEL=epi_slice LAYOUT_CORNER=$* LAYOUT_OUT=$(SLICE_OUT) LAYOUT_DB=$(SLICE_OUT)/$(SLICE_VIEW_STAGE).odb \
	LAYOUT_SDC=$(SLICE_OUT)/views.sdc LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_CLOCK_TREE=$(SLICE_CLOCK_TREE) \
	LAYOUT_SPEF=$(SLICE_VIEW_SPEF) \
	$(LAYOUT_RUN) -log $(SLICE_OUT)/views_$*.log flow/lib/views.tcl

# The closed abstract covers the pins too; the top's router lands on them only once the
# pin layers are opened along the pin edges.
$(SLICE_OUT)/epi_slice.lef: $(SLICE_OUT)/epi_slice_SS.lib scripts/trim_abstract.py
	$(PYTHON) scripts/trim_abstract.py $(SLICE_OUT)/epi_slice.closed.lef --out $@

layout-views: $(SLICE_OUT)/epi_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_OUT)/epi_slice_$(corner).lib)

# TOP
TOP_VIEWS := $(SLICE_OUT)/epi_slice.lef $(SLICE_OUT)/epi_slice_SS.lib $(SLICE_OUT)/epi_slice_FF.lib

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

$(TOP_OUT)/4_grt.sha: $(TOP_OUT)/3_cts.odb FORCE
	$(call layout_stamp,$(TOP_OUT)/3_cts.sha $(TOP_SDC) flow/lib/global_route.tcl $(TOP_SETUP))

$(TOP_OUT)/4_grt.odb: $(TOP_OUT)/4_grt.sha
	$(call layout_stage,epi_top,grt,4_grt,$(TOP_OUT),$(TOP_NETLIST),$(TOP_SDC))

$(TOP_OUT)/5_route.sha: $(TOP_OUT)/4_grt.odb FORCE
	$(call layout_stamp,$(TOP_OUT)/4_grt.sha $(TOP_SDC) flow/lib/detail_route.tcl $(TOP_SETUP))

$(TOP_OUT)/5_route.odb: $(TOP_OUT)/5_route.sha
	$(call layout_stage,epi_top,route,5_route,$(TOP_OUT),$(TOP_NETLIST),$(TOP_SDC))

# The top's last misses are repaired on the routed layout with its own parasitics.
$(TOP_OUT)/6_eco.sha: $(TOP_OUT)/5_route.odb FORCE
	$(call layout_stamp,$(TOP_OUT)/5_route.sha $(TOP_SDC) flow/lib/eco.tcl $(TOP_SETUP))

$(TOP_OUT)/6_eco.odb: $(TOP_OUT)/6_eco.sha
	$(call layout_stage,epi_top,eco,6_eco,$(TOP_OUT),$(TOP_NETLIST),$(TOP_SDC))

layout-top: $(TOP_OUT)/final.gds

# FINAL RESULTS
# final.* are the last stage's database, DEF, netlist and parasitics, and the GDS
# streamed from that DEF.
KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# $(call final_copy,OUT,STAGE)
define final_copy
	cp $(1)/$(2).odb $(1)/final.odb.part && mv $(1)/final.odb.part $(1)/final.odb
	cp $(1)/$(2).def $(1)/final.def
	cp $(1)/$(2).v $(1)/final.v
	cp $(1)/$(2).spef $(1)/final.spef
endef

$(SLICE_OUT)/final.odb: $(SLICE_OUT)/$(SLICE_FINAL_STAGE).odb
	$(call final_copy,$(SLICE_OUT),$(SLICE_FINAL_STAGE))

$(TOP_OUT)/final.odb: $(TOP_OUT)/$(TOP_FINAL_STAGE).odb
	$(call final_copy,$(TOP_OUT),$(TOP_FINAL_STAGE))

$(SLICE_OUT)/final.gds: $(SLICE_OUT)/final.odb scripts/def2gds.py
	$(PYTHON) scripts/def2gds.py --def $(SLICE_OUT)/final.def --tech $(KIT_TECH) --top epi_slice \
	  $(foreach f,$(KIT_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef,--lef $(f)) \
	  $(foreach f,$(KIT_GDS),--gds $(f)) --black-box fakeram7_256x32 --black-box fakeram_256x128 --out $(@D)/final.part.gds
	mv $(@D)/final.part.gds $@

$(TOP_OUT)/final.gds: $(TOP_OUT)/final.odb $(SLICE_OUT)/final.gds scripts/def2gds.py
	$(PYTHON) scripts/def2gds.py --def $(TOP_OUT)/final.def --tech $(KIT_TECH) --top epi_top \
	  $(foreach f,$(KIT_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(SLICE_OUT)/epi_slice.lef,--lef $(f)) \
	  $(foreach f,$(KIT_GDS) $(SLICE_OUT)/final.gds,--gds $(f)) --black-box fakeram7_256x256 --black-box fakeram7_128x64 --out $(@D)/final.part.gds
	mv $(@D)/final.part.gds $@

# TRIAL ROUTE
trial-route-slice: $(SLICE_OUT)/2_place.odb
	LAYOUT_LEVEL=epi_slice LAYOUT_OUT=$(SLICE_OUT) LAYOUT_DB=$< LAYOUT_THREADS=$(LAYOUT_THREADS) \
	$(LAYOUT_RUN) -log $(SLICE_OUT)/trial_route.log flow/lib/trial_route.tcl

trial-route-top: $(TOP_OUT)/2_place.odb
	LAYOUT_LEVEL=epi_top LAYOUT_OUT=$(TOP_OUT) LAYOUT_DB=$< LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_SLICE_VIEWS=$(SLICE_OUT) \
	$(LAYOUT_RUN) -log $(TOP_OUT)/trial_route.log flow/lib/trial_route.tcl

# PICTURES
doc/epi_slice.png: $(SLICE_OUT)/final.odb flow/lib/picture.tcl
	LAYOUT_LEVEL=epi_slice LAYOUT_DEF=$(SLICE_OUT)/final.def LAYOUT_PICTURE=$@ $(PICTURE_RUN) flow/lib/picture.tcl

doc/epi_top.png: $(TOP_OUT)/final.odb $(SLICE_OUT)/epi_slice.lef flow/lib/picture.tcl
	LAYOUT_LEVEL=epi_top LAYOUT_DEF=$(TOP_OUT)/final.def LAYOUT_PICTURE=$@ LAYOUT_SLICE_VIEWS=$(SLICE_OUT) $(PICTURE_RUN) flow/lib/picture.tcl

# The placed pictures show each level before the clock tree, with its scan chains stitched.
doc/epi_slice_placed.png: $(SLICE_OUT)/2_place.odb flow/lib/picture.tcl
	LAYOUT_LEVEL=epi_slice LAYOUT_DEF=$(SLICE_OUT)/2_place.def LAYOUT_PICTURE=$@ $(PICTURE_RUN) flow/lib/picture.tcl

doc/epi_top_placed.png: $(TOP_OUT)/2_place.odb $(SLICE_OUT)/epi_slice.lef flow/lib/picture.tcl
	LAYOUT_LEVEL=epi_top LAYOUT_DEF=$(TOP_OUT)/2_place.def LAYOUT_PICTURE=$@ LAYOUT_SLICE_VIEWS=$(SLICE_OUT) $(PICTURE_RUN) flow/lib/picture.tcl

# The clock pictures show each level's routed tree alone.
doc/epi_slice_clock.png: $(SLICE_OUT)/final.odb flow/lib/picture.tcl
	LAYOUT_LEVEL=epi_slice LAYOUT_DEF=$(SLICE_OUT)/final.def LAYOUT_PICTURE=$@ LAYOUT_CLOCK_ONLY=1 $(PICTURE_RUN) flow/lib/picture.tcl

doc/epi_top_clock.png: $(TOP_OUT)/final.odb $(SLICE_OUT)/epi_slice.lef flow/lib/picture.tcl
	LAYOUT_LEVEL=epi_top LAYOUT_DEF=$(TOP_OUT)/final.def LAYOUT_PICTURE=$@ LAYOUT_CLOCK_ONLY=1 LAYOUT_SLICE_VIEWS=$(SLICE_OUT) $(PICTURE_RUN) flow/lib/picture.tcl

pictures: doc/epi_slice.png doc/epi_top.png doc/epi_slice_placed.png doc/epi_top_placed.png doc/epi_slice_clock.png doc/epi_top_clock.png

# FLOORPLAN CHECK
# Judged on the routed layouts, so that the utilization is the routed slice's and the
# reserved M7 tracks are seen with their wires.
check-floorplan: $(SLICE_OUT)/final.odb $(TOP_OUT)/final.odb
	$(PYTHON) scripts/check_floorplan.py --level epi_slice --def $(SLICE_OUT)/final.def
	$(PYTHON) scripts/check_floorplan.py --level epi_top --def $(TOP_OUT)/final.def --lef $(SLICE_OUT)/epi_slice.lef

# DROP AT PLACEMENT
# The router's own drop analysis of the placed top, fed at the bump points, to judge a
# grid before routing; the sign-off's drop check needs the routed layout.
.PHONY: ir-placed

ir-placed: $(TOP_OUT)/2_place.odb scripts/bump_sources.py flow/epi_top/ir.tcl
	mkdir -p $(TOP_OUT)/ir
	$(PYTHON) scripts/bump_sources.py --def $(TOP_OUT)/2_place.def --out $(TOP_OUT)/ir/bumps.toml --vsrc $(TOP_OUT)/ir
	LAYOUT_LEVEL=epi_top LAYOUT_CORNER=TT LAYOUT_OUT=$(TOP_OUT)/ir LAYOUT_DB=$(TOP_OUT)/2_place.odb LAYOUT_SDC=$(TOP_SDC) \
	LAYOUT_SOURCES=$(TOP_OUT)/ir LAYOUT_SLICE_VIEWS=$(SLICE_OUT) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	$(LAYOUT_RUN) -log $(TOP_OUT)/ir/ir.log flow/epi_top/ir.tcl

# BUMP FEED POINTS
# The top's IR-drop sources are written from its routed grid into a committed part of
# its sign-off configuration; CI checks that the committed file is still the one that
# the layout gives.
.PHONY: bumps check-bumps

bumps: $(TOP_OUT)/final.odb scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py --def $(TOP_OUT)/final.def --out signoff/epi_top.bumps.toml

check-bumps: $(TOP_OUT)/final.odb scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py --def $(TOP_OUT)/final.def --out $(TOP_OUT)/bumps.toml
	cmp $(TOP_OUT)/bumps.toml signoff/epi_top.bumps.toml
