PNR_BUILD ?= $(BUILD)/pnr
SLICE_NETLIST ?= $(BUILD)/synth/xwb_slice/synth.v
SLICE_SDC ?= constraints/xwb_slice_func.sdc
SLICE_VIEW_SDC ?= constraints/xwb_slice_views.sdc
TOP_NETLIST ?= $(BUILD)/synth/xwb_top/synth.v
TOP_SDC ?= constraints/xwb_top_func.sdc

# the stage that the final database of each level is finished from
SLICE_FINISH_FROM ?= 6_fix
TOP_FINISH_FROM ?= 7_fix

# the slice's views for the top come from its final database; 2_place gives early ones
SLICE_VIEW_STAGE ?= final

SLICE_LAYOUT := $(PNR_BUILD)/xwb_slice
TOP_LAYOUT := $(PNR_BUILD)/xwb_top
SLICE_LEF := $(SLICE_LAYOUT)/xwb_slice.lef
SLICE_VIEWS := $(SLICE_LAYOUT)/xwb_slice.lib $(SLICE_LAYOUT)/xwb_slice_typical.lib $(SLICE_LAYOUT)/xwb_slice_fast.lib
FLOW_COMMON := $(wildcard flow/common/*.tcl) $(PNR_PROCS)
SLICE_SETUP := flow/xwb_slice/setup.tcl $(FLOW_COMMON)
TOP_SETUP := flow/xwb_top/setup.tcl $(FLOW_COMMON)

export FLOW_HOME THREADS

.PHONY: place place-slice place-top floorplan-slice floorplan-top layout-ci
.PHONY: route route-slice route-top views slice-views gds gds-slice gds-top pictures

place: place-slice place-top
place-slice: $(SLICE_LAYOUT)/2_place.odb $(SLICE_LAYOUT)/2_place.png
place-top: $(TOP_LAYOUT)/2_place.odb $(TOP_LAYOUT)/2_place.png
floorplan-slice: $(SLICE_LAYOUT)/1_scan.odb
floorplan-top: $(TOP_LAYOUT)/1_scan.odb

route: route-slice route-top
route-slice: $(SLICE_LAYOUT)/final.odb
route-top: $(TOP_LAYOUT)/final.odb

views: slice-views
slice-views: $(SLICE_LEF) $(SLICE_VIEWS)

gds: gds-slice gds-top
gds-slice: $(SLICE_LAYOUT)/final.gds
gds-top: $(TOP_LAYOUT)/final.gds

pictures: doc/images/xwb_slice.png doc/images/xwb_top.png

# CI stops after global placement
layout-ci: $(SLICE_LAYOUT)/2_global.odb

# slice
$(SLICE_LAYOUT)/%.odb: export NETLIST = $(SLICE_NETLIST)
$(SLICE_LAYOUT)/%.odb: export SDC_FILE = $(SLICE_SDC)
$(SLICE_LAYOUT)/%.odb: export BLOCK_DIR = $(SLICE_LAYOUT)

$(SLICE_LAYOUT)/1_floorplan.odb: flow/xwb_slice/floorplan.tcl $(SLICE_SETUP) $(SLICE_NETLIST) $(SLICE_SDC)
	mkdir -p $(@D)
	$(call run_layout,$<,$(@D)/1_floorplan.log)

$(SLICE_LAYOUT)/1_pdn.odb: flow/xwb_slice/pdn.tcl $(SLICE_LAYOUT)/1_floorplan.odb $(SLICE_SETUP)
	$(call run_layout,$<,$(@D)/1_pdn.log)

$(SLICE_LAYOUT)/1_scan.odb: flow/xwb_slice/scan.tcl $(SLICE_LAYOUT)/1_pdn.odb $(SLICE_SETUP)
	$(call run_layout,$<,$(@D)/1_scan.log)

$(SLICE_LAYOUT)/2_global.odb: export PLACE_STEP = global
$(SLICE_LAYOUT)/2_global.odb: flow/xwb_slice/place.tcl $(SLICE_LAYOUT)/1_scan.odb $(SLICE_SETUP)
	$(call run_layout,$<,$(@D)/2_global.log)

$(SLICE_LAYOUT)/2_place.odb: export PLACE_STEP = detail
$(SLICE_LAYOUT)/2_place.odb: flow/xwb_slice/place.tcl $(SLICE_LAYOUT)/2_global.odb $(SLICE_SETUP)
	$(call run_layout,$<,$(@D)/2_place.log)

$(SLICE_LAYOUT)/3_cts.odb: flow/xwb_slice/cts.tcl $(SLICE_LAYOUT)/2_place.odb $(SLICE_SETUP)
	$(call run_layout,$<,$(@D)/3_cts.log)

$(SLICE_LAYOUT)/4_groute.odb: export ROUTE_STEP = global
$(SLICE_LAYOUT)/4_groute.odb: flow/xwb_slice/route.tcl $(SLICE_LAYOUT)/3_cts.odb $(SLICE_SETUP)
	$(call run_layout,$<,$(@D)/4_groute.log)

$(SLICE_LAYOUT)/5_route.odb: export ROUTE_STEP = detail
$(SLICE_LAYOUT)/5_route.odb: flow/xwb_slice/route.tcl $(SLICE_LAYOUT)/4_groute.odb $(SLICE_SETUP)
	$(call run_layout,$<,$(@D)/5_route.log)

$(SLICE_LAYOUT)/6_eco.odb: flow/xwb_slice/eco.tcl $(SLICE_LAYOUT)/5_route.odb $(SLICE_SETUP)
	$(call run_layout,$<,$(@D)/6_eco.log)

$(SLICE_LAYOUT)/6_fix.odb: flow/xwb_slice/fix.tcl $(SLICE_LAYOUT)/5_route.odb $(SLICE_SETUP)
	$(call run_layout,$<,$(@D)/6_fix.log)

# final database, DEF, netlist and abstract
$(SLICE_LAYOUT)/final.odb: export FINISH_FROM = $(SLICE_FINISH_FROM)
$(SLICE_LAYOUT)/final.odb: flow/xwb_slice/finish.tcl $(SLICE_LAYOUT)/$(SLICE_FINISH_FROM).odb $(SLICE_SETUP)
	$(call run_layout,$<,$(@D)/final.log)
$(SLICE_LAYOUT)/final.def $(SLICE_LAYOUT)/final.v $(SLICE_LEF): $(SLICE_LAYOUT)/final.odb

# timing views, one corner a session
$(SLICE_VIEWS): export NETLIST = $(SLICE_NETLIST)
$(SLICE_VIEWS): export SDC_FILE = $(SLICE_VIEW_SDC)
$(SLICE_VIEWS): export BLOCK_DIR = $(SLICE_LAYOUT)
$(SLICE_VIEWS): export VIEW_FILE = $@
$(SLICE_VIEWS): export VIEW_STAGE = $(SLICE_VIEW_STAGE)
$(SLICE_LAYOUT)/xwb_slice.lib: VIEW_CORNER = slow
$(SLICE_LAYOUT)/xwb_slice_typical.lib: VIEW_CORNER = typical
$(SLICE_LAYOUT)/xwb_slice_fast.lib: VIEW_CORNER = fast
$(SLICE_VIEWS): flow/xwb_slice/views.tcl $(SLICE_LAYOUT)/$(SLICE_VIEW_STAGE).odb $(SLICE_VIEW_SDC) $(SLICE_SETUP) $(PNR_VIEW_HOOK)
	VIEW_CORNER=$(VIEW_CORNER) VIEW_HOOK=$(PNR_VIEW_HOOK) $(call run_layout,$<,$(@D)/views_$(VIEW_CORNER).log)

# top
$(TOP_LAYOUT)/%.odb: export NETLIST = $(TOP_NETLIST)
$(TOP_LAYOUT)/%.odb: export SDC_FILE = $(TOP_SDC)
$(TOP_LAYOUT)/%.odb: export BLOCK_DIR = $(TOP_LAYOUT)
$(TOP_LAYOUT)/%.odb: export SLICE_DIR = $(SLICE_LAYOUT)

$(TOP_LAYOUT)/1_floorplan.odb: flow/xwb_top/floorplan.tcl $(TOP_SETUP) $(TOP_NETLIST) $(TOP_SDC) $(SLICE_LEF) $(SLICE_VIEWS)
	mkdir -p $(@D)
	$(call run_layout,$<,$(@D)/1_floorplan.log)

$(TOP_LAYOUT)/1_pdn.odb: flow/xwb_top/pdn.tcl $(TOP_LAYOUT)/1_floorplan.odb $(TOP_SETUP)
	$(call run_layout,$<,$(@D)/1_pdn.log)

$(TOP_LAYOUT)/1_scan.odb: flow/xwb_top/scan.tcl $(TOP_LAYOUT)/1_pdn.odb $(TOP_SETUP)
	$(call run_layout,$<,$(@D)/1_scan.log)

$(TOP_LAYOUT)/2_place.odb: flow/xwb_top/place.tcl $(TOP_LAYOUT)/1_scan.odb $(TOP_SETUP)
	$(call run_layout,$<,$(@D)/2_place.log)

# GDS
# The technology file's LEF paths count from the DEF's folder, so each level gets a copy that
# names every LEF by its full path. The kit has no layout of the SRAMs, which stay empty cells.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram7_64x256.lef
KIT_GDS := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY := fakeram.*
.SECONDARY: $(SLICE_LAYOUT)/klayout.lyt $(TOP_LAYOUT)/klayout.lyt

$(SLICE_LAYOUT)/klayout.lyt: LYT_LEFS = $(abspath $(KIT_LEFS))
$(TOP_LAYOUT)/klayout.lyt: LYT_LEFS = $(abspath $(KIT_LEFS) $(SLICE_LEF))
%/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt
	mkdir -p $(@D)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(LYT_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

$(SLICE_LAYOUT)/final.gds: GDS_CELLS = $(KIT_GDS)
$(TOP_LAYOUT)/final.gds: GDS_CELLS = $(KIT_GDS) $(abspath $(SLICE_LAYOUT)/final.gds)
$(TOP_LAYOUT)/final.gds: $(SLICE_LAYOUT)/final.gds
%/final.gds: %/final.odb %/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_EMPTY)' klayout -zz -rd design_name=$(notdir $*) -rd in_def=$*/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$*/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $*/gds.log 2>&1 || (tail -20 $*/gds.log; false)

# pictures
%.png: %.odb flow/common/picture.tcl
	DEF=$*.def PICTURE=$(abspath $@) PICTURE_WIDTH=$(PICTURE_WIDTH) EXTRA_LEFS="$(PICTURE_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/common/picture.tcl > $*.png.log 2>&1 || (tail -20 $*.png.log; false)

$(SLICE_LAYOUT)/%.png: PICTURE_WIDTH = 1000
$(TOP_LAYOUT)/%.png: PICTURE_WIDTH = 7200
$(TOP_LAYOUT)/%.png: PICTURE_LEFS = $(SLICE_LEF)

doc/images/xwb_slice.png: $(SLICE_LAYOUT)/final.odb flow/common/picture.tcl
	mkdir -p $(@D)
	DEF=$(SLICE_LAYOUT)/final.def PICTURE=$(abspath $@) PICTURE_WIDTH=600 EXTRA_LEFS="" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/common/picture.tcl > $(SLICE_LAYOUT)/picture.log 2>&1 || (tail -20 $(SLICE_LAYOUT)/picture.log; false)

doc/images/xwb_top.png: $(TOP_LAYOUT)/final.odb flow/common/picture.tcl
	mkdir -p $(@D)
	DEF=$(TOP_LAYOUT)/final.def PICTURE=$(abspath $@) PICTURE_WIDTH=1400 EXTRA_LEFS="$(SLICE_LEF)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/common/picture.tcl > $(TOP_LAYOUT)/picture.log 2>&1 || (tail -20 $(TOP_LAYOUT)/picture.log; false)

# top clock tree, routing and finish
$(TOP_LAYOUT)/3_cts.odb: flow/xwb_top/cts.tcl $(TOP_LAYOUT)/2_place.odb $(TOP_SETUP)
	$(call run_layout,$<,$(@D)/3_cts.log)

$(TOP_LAYOUT)/4_groute.odb: export ROUTE_STEP = global
$(TOP_LAYOUT)/4_groute.odb: flow/xwb_top/route.tcl $(TOP_LAYOUT)/3_cts.odb $(TOP_SETUP)
	$(call run_layout,$<,$(@D)/4_groute.log)

$(TOP_LAYOUT)/5_route.odb: export ROUTE_STEP = detail
$(TOP_LAYOUT)/5_route.odb: flow/xwb_top/route.tcl $(TOP_LAYOUT)/4_groute.odb $(TOP_SETUP)
	$(call run_layout,$<,$(@D)/5_route.log)

$(TOP_LAYOUT)/6_eco.odb: flow/xwb_top/eco.tcl $(TOP_LAYOUT)/5_route.odb $(TOP_SETUP)
	$(call run_layout,$<,$(@D)/6_eco.log)

# sign-off's extraction of the routed top, which the fix stage pads hold on
$(TOP_LAYOUT)/6_eco.spef: flow/xwb_top/extract.tcl $(TOP_LAYOUT)/6_eco.odb $(SLICE_LEF)
	SLICE_LEF=$(SLICE_LEF) EXTRACT_DEF=$(TOP_LAYOUT)/6_eco.def EXTRACT_SPEF=$@.tmp \
	  openroad -no_init -threads $(THREADS) -exit $< > $(@D)/6_eco_extract.log 2>&1 \
	  || (tail -20 $(@D)/6_eco_extract.log; false)
	mv $@.tmp $@

# private, so that a slice stage rebuilt on the way to this one does not read the top's parasitics
$(TOP_LAYOUT)/7_fix.odb: private export FIX_SPEF = $(TOP_LAYOUT)/6_eco.spef
$(TOP_LAYOUT)/7_fix.odb: flow/xwb_top/fix.tcl $(TOP_LAYOUT)/6_eco.odb $(TOP_LAYOUT)/6_eco.spef $(TOP_SETUP)
	$(call run_layout,$<,$(@D)/7_fix.log)

$(TOP_LAYOUT)/final.odb: export FINISH_FROM = $(TOP_FINISH_FROM)
$(TOP_LAYOUT)/final.odb: flow/xwb_top/finish.tcl $(TOP_LAYOUT)/$(TOP_FINISH_FROM).odb $(TOP_SETUP)
	$(call run_layout,$<,$(@D)/final.log)
$(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.v: $(TOP_LAYOUT)/final.odb
