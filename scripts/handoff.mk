HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)_work
HANDOFF_BAD ?= $(HANDOFF_DIR)_bad
HANDOFF_TIMEOUT ?= 900
HANDOFF_MODES := func shift capture
HANDOFF_IR_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_LEVELS := xwb_slice xwb_top

# largest difference in slack at a port between the top's timing model and flat timing, ps
MODEL_LIMIT ?= 5

# views that are built again when they are missing or come from another layout
HANDOFF_REFRESH ?= spef ir

# the databases that the abstracts are written from, and the merged GDS
HANDOFF_SLICE_DB ?= $(SLICE_LAYOUT)/final.odb
HANDOFF_TOP_DB ?= $(TOP_LAYOUT)/final.odb
HANDOFF_TOP_GDS ?= $(TOP_LAYOUT)/final.gds
HANDOFF_TOP_CHAINS ?= $(TOP_LAYOUT)/scan_chains.txt
HANDOFF_IR_INPUT ?= $(IR_BUILD)/input
HANDOFF_IR_RESULTS ?= $(IR_BUILD)/results
HANDOFF_IR_FILES = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_IR_MODES),$(HANDOFF_IR_RESULTS)/$(level).$(mode).txt))

HANDOFF_VIEWS := $(HANDOFF_WORK)/views
HANDOFF_CHECK := $(HANDOFF_WORK)/model_check
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_SOURCES := $(HANDOFF_WORK)/sources

# Files of the run that a view may be made from. Each view names them with their checksums in
# its first lines, and the manifest step compares those with the run's own files.
handoff_role.xwb_slice.odb = $(SLICE_LAYOUT)/final.odb
handoff_role.xwb_top.odb = $(TOP_LAYOUT)/final.odb
handoff_role.xwb_slice.def = $(SLICE_LAYOUT)/final.def
handoff_role.xwb_top.def = $(TOP_LAYOUT)/final.def
handoff_role.xwb_slice.v = $(SLICE_LAYOUT)/final.v
handoff_role.xwb_top.v = $(TOP_LAYOUT)/final.v
handoff_role.xwb_slice.chains = $(SLICE_LAYOUT)/scan_chains.txt
handoff_role.xwb_top.chains = $(TOP_LAYOUT)/scan_chains.txt
handoff_role.xwb_top.gds = $(TOP_LAYOUT)/final.gds
HANDOFF_ROLES := $(foreach level,$(HANDOFF_LEVELS),$(level).odb $(level).def $(level).v $(level).chains) xwb_top.gds

# A checksum file changes only when its file does, so the views are written again only then.
$(HANDOFF_SOURCES)/%.sha256: handoff-force
	@mkdir -p $(@D)
	@[ -f $(SOURCE_FILE) ] || { echo "handoff: FAIL, no $(SOURCE_FILE)"; exit 1; }
	@sha256sum $(SOURCE_FILE) | cut -d' ' -f1 > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
$(HANDOFF_SOURCES)/xwb_slice.odb.sha256: SOURCE_FILE = $(HANDOFF_SLICE_DB)
$(HANDOFF_SOURCES)/xwb_top.odb.sha256: SOURCE_FILE = $(HANDOFF_TOP_DB)
$(HANDOFF_SOURCES)/xwb_slice.v.sha256: SOURCE_FILE = $(FLAT_INPUTS)/xwb_slice.v
$(HANDOFF_SOURCES)/xwb_top.v.sha256: SOURCE_FILE = $(FLAT_INPUTS)/xwb_top.v
$(HANDOFF_SOURCES)/xwb_slice.chains.sha256: SOURCE_FILE = $(SLICE_LAYOUT)/scan_chains.txt
$(HANDOFF_SOURCES)/xwb_top.chains.sha256: SOURCE_FILE = $(HANDOFF_TOP_CHAINS)

.PHONY: handoff-tree-bad handoff handoff-views handoff-model-check handoff-collect handoff-bad handoff-bad-case model-check-bad handoff-force

# The layouts are not prerequisites, because the flow's rules would then rebuild a layout whose
# scripts changed. Parasitics follow the flat timing's copies of the layouts, and IR drop runs
# again only when its results are missing or come from another layout.
HANDOFF_LAYOUT_FILES = $(foreach level,$(SLICE_LAYOUT) $(TOP_LAYOUT),$(level)/final.odb $(level)/final.def $(level)/final.v $(level)/scan_chains.txt) \
  $(SLICE_LAYOUT)/xwb_slice.lef $(HANDOFF_TOP_GDS)
handoff:
	@scripts/tree_commit.sh > /dev/null || { echo "handoff: FAIL, the manifest needs the commit that built the layouts"; exit 1; }
	@for file in $(HANDOFF_LAYOUT_FILES); do [ -f $$file ] || { echo "handoff: FAIL, no $$file"; exit 1; }; done
	$(if $(filter spef,$(HANDOFF_REFRESH)),@$(MAKE) --no-print-directory flat-inputs)
	$(if $(filter spef,$(HANDOFF_REFRESH)),@$(MAKE) --no-print-directory $(FLAT_INPUTS)/xwb_slice.spef $(FLAT_INPUTS)/xwb_top.spef)
	$(if $(filter ir,$(HANDOFF_REFRESH)),@$(call handoff_ir_refresh,$(MAKE)))
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory -k handoff-model-check; status=$$?; \
	  $(MAKE) --no-print-directory handoff-collect || exit 1; \
	  [ $$status -eq 0 ] || { echo "handoff: FAIL, a timing model of the top differs from flat timing, see $(HANDOFF_DIR)/model_check"; exit 1; }
	@echo "handoff: pass, $(HANDOFF_DIR) holds the views of $(SLICE_LAYOUT) and $(TOP_LAYOUT)"

# The IR drop target judges its results against the limits, and its verdict is not the hand-off's.
handoff_ir_refresh = ( for file in $(HANDOFF_IR_FILES); do [ -f $$file ] || exit 1; done; \
  cmp -s $(HANDOFF_IR_INPUT)/xwb_slice.def $(SLICE_LAYOUT)/final.def && cmp -s $(HANDOFF_IR_INPUT)/xwb_top.def $(TOP_LAYOUT)/final.def ) \
  || { echo "handoff: IR drop runs again for this layout"; $(1) --no-print-directory ir-drop || echo "handoff: ir-drop failed, its results are checked below"; }

# views
HANDOFF_VIEW_FILES := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_VIEWS)/$(level).lef $(HANDOFF_VIEWS)/$(level).lvs.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/$(level)_$(corner).lib) $(HANDOFF_VIEWS)/$(level).spef \
  $(HANDOFF_VIEWS)/$(level).chains.txt $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_VIEWS)/sdc/$(level)_$(mode).sdc))
handoff-views: $(HANDOFF_VIEW_FILES)

STAMP = scripts/stamp_view.sh
handoff_source = --source $(1)=$(2)

# abstract and LVS netlist of each level, from its final database
$(HANDOFF_VIEWS)/%.lvs.v: $(HANDOFF_VIEWS)/%.lef ;
$(HANDOFF_VIEWS)/xwb_slice.lef: flow/xwb_slice/abstract.tcl $(SLICE_SETUP) $(HANDOFF_SOURCES)/xwb_slice.odb.sha256
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "handoff: abstract and LVS netlist of xwb_slice"
	@SOURCE_DB=$(HANDOFF_SLICE_DB) ABSTRACT_FILE=$@ LVS_NETLIST=$(@D)/xwb_slice.lvs.v NETLIST= SDC_FILE= BLOCK_DIR=$(SLICE_LAYOUT) \
	  $(STAMP) $(HANDOFF_LOGS)/abstract_xwb_slice.log --out $@ --out $(@D)/xwb_slice.lvs.v \
	  $(call handoff_source,xwb_slice.odb,$(HANDOFF_SLICE_DB)) -- $(PNR_RUN) flow/xwb_slice/abstract.tcl

$(HANDOFF_VIEWS)/xwb_top.lef: flow/xwb_top/abstract.tcl $(TOP_SETUP) $(HANDOFF_SOURCES)/xwb_top.odb.sha256
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "handoff: abstract and LVS netlist of xwb_top"
	@SOURCE_DB=$(HANDOFF_TOP_DB) ABSTRACT_FILE=$@ LVS_NETLIST=$(@D)/xwb_top.lvs.v BUMP_PAD=$(IR_BUMP_PAD) NETLIST= SDC_FILE= \
	  BLOCK_DIR=$(TOP_LAYOUT) SLICE_DIR=$(SLICE_LAYOUT) \
	  $(STAMP) $(HANDOFF_LOGS)/abstract_xwb_top.log --out $@ --out $(@D)/xwb_top.lvs.v \
	  $(call handoff_source,xwb_top.odb,$(HANDOFF_TOP_DB)) -- $(PNR_RUN) flow/xwb_top/abstract.tcl

# The slice's timing views are made as the flow makes them for the top, from its final
# database. The top's come from the routed top read flat, with the parasitics handed off.
$(HANDOFF_VIEWS)/xwb_slice_%.lib: flow/xwb_slice/views.tcl $(SLICE_VIEW_SDC) $(SLICE_SETUP) $(PNR_VIEW_HOOK) $(HANDOFF_SOURCES)/xwb_slice.odb.sha256
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "handoff: xwb_slice timing view at the $* corner"
	@VIEW_CORNER=$* VIEW_FILE=$@ VIEW_HOOK=$(PNR_VIEW_HOOK) VIEW_STAGE=$(basename $(notdir $(HANDOFF_SLICE_DB))) NETLIST= SDC_FILE=$(SLICE_VIEW_SDC) \
	  BLOCK_DIR=$(dir $(HANDOFF_SLICE_DB)) \
	  $(STAMP) $(HANDOFF_LOGS)/views_xwb_slice_$*.log --out $@ \
	  $(call handoff_source,xwb_slice.odb,$(HANDOFF_SLICE_DB)) -- $(PNR_RUN) flow/xwb_slice/views.tcl

TOP_VIEW_SDC ?= constraints/xwb_top_views.sdc
$(HANDOFF_VIEWS)/xwb_top_%.lib: flow/xwb_top/views.tcl $(TOP_VIEW_SDC) $(TOP_SETUP) $(PNR_VIEW_HOOK) $(HANDOFF_VIEWS)/xwb_top.spef $(HANDOFF_VIEWS)/xwb_slice.spef \
  $(HANDOFF_SOURCES)/xwb_top.v.sha256 $(HANDOFF_SOURCES)/xwb_slice.v.sha256
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "handoff: xwb_top timing view at the $* corner"
	@VIEW_CORNER=$* VIEW_FILE=$@ VIEW_HOOK=$(PNR_VIEW_HOOK) NETLIST=$(FLAT_INPUTS)/xwb_top.v SLICE_NETLIST=$(FLAT_INPUTS)/xwb_slice.v \
	  TOP_SPEF=$(HANDOFF_VIEWS)/xwb_top.spef SLICE_SPEF=$(HANDOFF_VIEWS)/xwb_slice.spef SDC_FILE=$(TOP_VIEW_SDC) \
	  BLOCK_DIR=$(HANDOFF_WORK) SLICE_DIR=$(SLICE_LAYOUT) \
	  $(STAMP) $(HANDOFF_LOGS)/views_xwb_top_$*.log --out $@ \
	  $(call handoff_source,xwb_top.v,$(FLAT_INPUTS)/xwb_top.v) $(call handoff_source,xwb_slice.v,$(FLAT_INPUTS)/xwb_slice.v) \
	  $(call handoff_source,xwb_top.def,$(FLAT_INPUTS)/xwb_top.def) $(call handoff_source,xwb_slice.def,$(FLAT_INPUTS)/xwb_slice.def) \
	  -- $(PNR_RUN) flow/xwb_top/views.tcl

# parasitics, from the flat timing's extraction of a copy of each level's DEF; the kit has one
# set of RC rules, so one file serves every corner
$(HANDOFF_VIEWS)/%.spef: $(FLAT_INPUTS)/%.spef
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@$(STAMP) $(HANDOFF_LOGS)/spef_$*.log --out $@ $(call handoff_source,$*.def,$(FLAT_INPUTS)/$*.def) -- cp $< $@

# chain maps, traced from the final netlists and held to the order in which the flow stitched
$(HANDOFF_VIEWS)/xwb_slice.chains.txt: scripts/chain_map.py scripts/scan_chains.py $(HANDOFF_SOURCES)/xwb_slice.v.sha256 $(HANDOFF_SOURCES)/xwb_slice.chains.sha256
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@$(STAMP) $(HANDOFF_LOGS)/chains_xwb_slice.log --out $@ $(call handoff_source,xwb_slice.v,$(FLAT_INPUTS)/xwb_slice.v) \
	  $(call handoff_source,xwb_slice.chains,$(SLICE_LAYOUT)/scan_chains.txt) -- python3 scripts/chain_map.py --top xwb_slice \
	  --stitched xwb_slice=$(SLICE_LAYOUT)/scan_chains.txt --output $@ $(FLAT_INPUTS)/xwb_slice.v
	@grep -c '^chain ' $(HANDOFF_LOGS)/chains_xwb_slice.log | sed 's/^/handoff: xwb_slice chain map, chains: /'

$(HANDOFF_VIEWS)/xwb_top.chains.txt: scripts/chain_map.py scripts/scan_chains.py $(HANDOFF_SOURCES)/xwb_top.v.sha256 $(HANDOFF_SOURCES)/xwb_slice.v.sha256 \
  $(HANDOFF_SOURCES)/xwb_top.chains.sha256 $(HANDOFF_SOURCES)/xwb_slice.chains.sha256
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@$(STAMP) $(HANDOFF_LOGS)/chains_xwb_top.log --out $@ $(call handoff_source,xwb_top.v,$(FLAT_INPUTS)/xwb_top.v) \
	  $(call handoff_source,xwb_slice.v,$(FLAT_INPUTS)/xwb_slice.v) $(call handoff_source,xwb_top.chains,$(HANDOFF_TOP_CHAINS)) \
	  $(call handoff_source,xwb_slice.chains,$(SLICE_LAYOUT)/scan_chains.txt) -- python3 scripts/chain_map.py --top xwb_top \
	  --stitched xwb_top=$(HANDOFF_TOP_CHAINS) --stitched xwb_slice=$(SLICE_LAYOUT)/scan_chains.txt \
	  --output $@ $(FLAT_INPUTS)/xwb_slice.v $(FLAT_INPUTS)/xwb_top.v
	@grep -c '^chain ' $(HANDOFF_LOGS)/chains_xwb_top.log | sed 's/^/handoff: xwb_top chain map, chains: /'

# timer session that writes one level's constraints of one mode, as read on the final netlist
define handoff_sdc_script
set kit $$env(FLOW_HOME)/platforms/asap7
set level $$env(HANDOFF_LEVEL)
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $$kit/lib/NLDM/asap7sc7p5t_$${group}_$${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $$kit/lib/NLDM/fakeram_256x128.lib
read_liberty $$kit/lib/NLDM/fakeram7_64x256.lib

# the top as the sign-off sees it, each slice by its view
if {$$level eq "xwb_top"} {
  read_liberty $$env(HANDOFF_SLICE_LIB)
}
read_verilog $$env(HANDOFF_NETLIST)
link_design $$level
read_spef $$env(HANDOFF_SPEF)

# Port delays count from a register at the tree's mean clock arrival, which the SDC looks up
# once the tree is built. The written file names that register as the reference pin.
set clock_tree_built 1
source constraints/$${level}_$$env(HANDOFF_MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $$env(HANDOFF_SDC)
endef

# written again only when its text changes, so that other edits of this file keep the SDC
$(HANDOFF_WORK)/write_sdc.tcl: export HANDOFF_SDC_SCRIPT = $(handoff_sdc_script)
$(HANDOFF_WORK)/write_sdc.tcl: scripts/handoff.mk
	@mkdir -p $(@D)
	@printf '%s\n' "$$HANDOFF_SDC_SCRIPT" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(HANDOFF_VIEWS)/sdc/xwb_slice_%.sdc: $(HANDOFF_WORK)/write_sdc.tcl $(filter-out $(SLICE_VIEW_SDC),$(wildcard constraints/xwb_slice_*.sdc)) constraints/xwb_derates.sdc $(HANDOFF_VIEWS)/xwb_slice.spef \
  $(HANDOFF_SOURCES)/xwb_slice.v.sha256
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@start=$$SECONDS; HANDOFF_LEVEL=xwb_slice HANDOFF_MODE=$* HANDOFF_NETLIST=$(FLAT_INPUTS)/xwb_slice.v HANDOFF_SPEF=$(HANDOFF_VIEWS)/xwb_slice.spef \
	  HANDOFF_SDC=$@ $(STAMP) $(HANDOFF_LOGS)/sdc_xwb_slice_$*.log --out $@ $(call handoff_source,xwb_slice.v,$(FLAT_INPUTS)/xwb_slice.v) \
	  $(call handoff_source,xwb_slice.def,$(FLAT_INPUTS)/xwb_slice.def) -- timeout $(HANDOFF_TIMEOUT) \
	  sta -no_init -no_splash -threads $(THREADS) -exit $(HANDOFF_WORK)/write_sdc.tcl && echo "handoff: sdc/xwb_slice_$*.sdc written in $$((SECONDS - start)) s"

$(HANDOFF_VIEWS)/sdc/xwb_top_%.sdc: $(HANDOFF_WORK)/write_sdc.tcl $(filter-out $(TOP_VIEW_SDC),$(wildcard constraints/xwb_top_*.sdc)) constraints/xwb_derates.sdc $(HANDOFF_VIEWS)/xwb_top.spef \
  $(HANDOFF_VIEWS)/xwb_slice_slow.lib $(HANDOFF_SOURCES)/xwb_top.v.sha256
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@start=$$SECONDS; HANDOFF_LEVEL=xwb_top HANDOFF_MODE=$* HANDOFF_NETLIST=$(FLAT_INPUTS)/xwb_top.v HANDOFF_SPEF=$(HANDOFF_VIEWS)/xwb_top.spef \
	  HANDOFF_SLICE_LIB=$(HANDOFF_VIEWS)/xwb_slice_slow.lib HANDOFF_SDC=$@ $(STAMP) $(HANDOFF_LOGS)/sdc_xwb_top_$*.log --out $@ \
	  $(call handoff_source,xwb_top.v,$(FLAT_INPUTS)/xwb_top.v) $(call handoff_source,xwb_top.def,$(FLAT_INPUTS)/xwb_top.def) \
	  $(call handoff_source,xwb_slice.odb,$(HANDOFF_SLICE_DB)) -- timeout $(HANDOFF_TIMEOUT) \
	  sta -no_init -no_splash -threads $(THREADS) -exit $(HANDOFF_WORK)/write_sdc.tcl && echo "handoff: sdc/xwb_top_$*.sdc written in $$((SECONDS - start)) s"

# the top's timing models against flat timing of the routed top, port by port
handoff-model-check: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(corner).report)
.SECONDARY: $(HANDOFF_CHECK)/wrapper.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/flat_$(corner).txt $(HANDOFF_CHECK)/model_$(corner).txt)

$(HANDOFF_CHECK)/wrapper.v: scripts/model_compare.py $(HANDOFF_SOURCES)/xwb_top.v.sha256
	@mkdir -p $(@D)
	@python3 scripts/model_compare.py wrapper $(FLAT_INPUTS)/xwb_top.v $@

$(HANDOFF_CHECK)/flat_%.txt: scripts/model_check.tcl $(TOP_VIEW_SDC) $(HANDOFF_VIEWS)/xwb_top.spef $(HANDOFF_VIEWS)/xwb_slice.spef \
  $(HANDOFF_SOURCES)/xwb_top.v.sha256 $(HANDOFF_SOURCES)/xwb_slice.v.sha256
	@mkdir -p $(@D)
	@echo "handoff: flat timing of the top's ports at the $* corner"
	@CHECK_CORNER=$* CHECK_INPUTS=$(FLAT_INPUTS) CHECK_TABLE=$@.part timeout $(HANDOFF_TIMEOUT) \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/model_check.tcl > $(@D)/flat_$*.log 2>&1 \
	  || { tail -5 $(@D)/flat_$*.log; echo "handoff: FAIL, no flat timing at the $* corner"; exit 1; }
	@mv $@.part $@

$(HANDOFF_CHECK)/model_%.txt: scripts/model_check.tcl $(HANDOFF_VIEWS)/xwb_top_%.lib $(HANDOFF_CHECK)/wrapper.v
	@CHECK_CORNER=$* CHECK_MODEL=$(HANDOFF_VIEWS)/xwb_top_$*.lib CHECK_WRAPPER=$(HANDOFF_CHECK)/wrapper.v CHECK_TABLE=$@.part \
	  timeout $(HANDOFF_TIMEOUT) sta -no_init -no_splash -threads $(THREADS) -exit scripts/model_check.tcl > $(@D)/model_$*.log 2>&1 \
	  || { tail -5 $(@D)/model_$*.log; echo "handoff: FAIL, the $* model could not be timed"; exit 1; }
	@mv $@.part $@

# A report that fails is kept beside the target, so that the comparison runs again next time.
$(HANDOFF_CHECK)/%.report: $(HANDOFF_CHECK)/flat_%.txt $(HANDOFF_CHECK)/model_%.txt scripts/model_compare.py
	@rm -f $@ $@.failed; python3 scripts/model_compare.py compare --limit $(MODEL_LIMIT) --corner $* --report $@.part \
	  $(HANDOFF_CHECK)/flat_$*.txt $(HANDOFF_CHECK)/model_$*.txt > /dev/null; status=$$?; \
	  [ -f $@.part ] || { echo "handoff: FAIL, no comparison at the $* corner"; exit 1; }; \
	  grep -v '^FAIL' $@.part; grep -m10 '^FAIL' $@.part; \
	  if [ $$status -eq 0 ]; then mv $@.part $@; else mv $@.part $@.failed; exit 1; fi

# The manifest step fails on any view that is missing, empty, or made from a file that is not
# the run's own. Each IR result comes from a copy of a layout's DEF, which must equal it.
HANDOFF_IR_ORIGINS = $(foreach level,$(HANDOFF_LEVELS),--origin ir/$(level)=$(HANDOFF_IR_INPUT)/$(level).def=$(level).def)
HANDOFF_STAMPED = $(foreach level,$(HANDOFF_LEVELS),$(level).lef $(level).lvs.v $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib) \
  $(level).nominal.spef $(level).chains.txt $(foreach mode,$(HANDOFF_MODES),sdc/$(level)_$(mode).sdc))
HANDOFF_PLAIN = $(foreach file,$(wildcard constraints/*.sdc),$(file)) $(foreach corner,$(HANDOFF_CORNERS),model_check/$(corner).txt) \
  $(foreach file,$(HANDOFF_IR_FILES),ir/$(notdir $(file))) ir/ir_drop.txt

handoff-collect:
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/ir $(HANDOFF_DIR)/constraints $(HANDOFF_DIR)/model_check
	@for level in $(HANDOFF_LEVELS); do \
	  for file in $$level.lef $$level.lvs.v $$level.chains.txt $(foreach corner,$(HANDOFF_CORNERS),$$level\_$(corner).lib) \
	    $(foreach mode,$(HANDOFF_MODES),sdc/$$level\_$(mode).sdc); do \
	    [ -f $(HANDOFF_VIEWS)/$$file ] && cp $(HANDOFF_VIEWS)/$$file $(HANDOFF_DIR)/$$file; \
	  done; \
	  [ -f $(HANDOFF_VIEWS)/$$level.spef ] && cp $(HANDOFF_VIEWS)/$$level.spef $(HANDOFF_DIR)/$$level.nominal.spef; \
	done; true
	@[ -f $(HANDOFF_TOP_GDS) ] && cp $(HANDOFF_TOP_GDS) $(HANDOFF_DIR)/xwb_top.gds; \
	  for level in $(SLICE_LAYOUT) $(TOP_LAYOUT); do [ -f $$level/final.v ] && cp $$level/final.v $(HANDOFF_DIR)/$$(basename $$level).v; done; \
	  cp constraints/*.sdc $(HANDOFF_DIR)/constraints/; \
	  for corner in $(HANDOFF_CORNERS); do for report in $(HANDOFF_CHECK)/$$corner.report*; do \
	    cp $$report $(HANDOFF_DIR)/model_check/$$corner.txt; done; done 2>/dev/null; \
	  for file in $(HANDOFF_IR_RESULTS)/*; do \
	    case $$file in *.csv) gzip -1 -c $$file > $(HANDOFF_DIR)/ir/$$(basename $$file).gz ;; *) cp $$file $(HANDOFF_DIR)/ir/ ;; esac; \
	  done 2>/dev/null; \
	  python3 scripts/ir_table.py --scale $(IR_SCALE) --total $(IR_TOTAL_LIMIT) $(IR_LIMITS) $(HANDOFF_IR_FILES) > $(HANDOFF_DIR)/ir/ir_drop.txt 2>&1; true
	@commit=$$(scripts/tree_commit.sh) || { echo "handoff: FAIL, the manifest needs the commit that built the layouts"; exit 1; }; \
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --manifest $(HANDOFF_DIR)/MANIFEST.txt \
	  --header "commit $$commit" --header "grade $(GRADE), clk_core $(CORE_PERIOD_NS) ns" --header "slice layout $(SLICE_LAYOUT)" --header "top layout $(TOP_LAYOUT)" \
	  --header "each stamped view names the files it was made from, with their sha256, in its first lines" \
	  --header "parasitics: one RC corner (the kit's single set of extraction rules) serves SS, TT and FF" \
	  --header "sdc/ written by the timer from constraints/ on each level's final netlist and parasitics, slow corner" \
	  --header "timing models: functional mode (constraints/xwb_top_views.sdc); model_check/ holds their slack against flat timing" \
	  --header "IR drop: func and shift, as ir-drop writes them; voltage maps gzipped" \
	  $(foreach role,$(HANDOFF_ROLES),--role $(role)=$(handoff_role.$(role))) \
	  $(foreach file,$(HANDOFF_STAMPED),--stamped $(file)) $(foreach file,$(HANDOFF_PLAIN),--present $(file)) \
	  --copy xwb_top.gds=xwb_top.gds --copy xwb_top.v=xwb_top.v --copy xwb_slice.v=xwb_slice.v \
	  $(HANDOFF_IR_ORIGINS) --gds xwb_top.gds=xwb_top:xwb_slice:$$(grep -c '^ *xwb_slice ' $(TOP_LAYOUT)/final.v)

handoff-force:

# Each case runs on hard links to the views of the last hand-off and must fail for its own
# reason: the top's abstract written from the database before the finish stage, a slice view
# missing, a top GDS without the slices, IR drop of another layout, slice parasitics cut short,
# and a chain map held to the slice's stitch order in place of the top's.
HANDOFF_BAD_DB ?= $(TOP_LAYOUT)/$(TOP_FINISH_FROM).odb
HANDOFF_BAD_CASES = "stale|HANDOFF_BAD_TARGET=$(HANDOFF_BAD)/stale/work/views/xwb_top.lef HANDOFF_TOP_DB=$(HANDOFF_BAD_DB)|xwb_top.lef is stale" \
  "missing|HANDOFF_MISSING=xwb_slice_typical.lib|xwb_slice_typical.lib is missing" \
  "unmerged|HANDOFF_TOP_GDS=$(firstword $(KIT_GDS))|has no cell xwb_top" \
  "stale_ir|HANDOFF_IR_INPUT=$(HANDOFF_BAD)/stale_ir|ir/xwb_top comes from $(HANDOFF_BAD)/stale_ir/xwb_top.def" \
  "cut|HANDOFF_BAD_TARGET=$(HANDOFF_BAD)/cut/work/views/sdc/xwb_slice_func.sdc HANDOFF_CUT_SPEF=tests/cases/flat_slice_cut.spef|see $(HANDOFF_BAD)/cut/work/logs/sdc_xwb_slice_func.log" \
  "chains|HANDOFF_BAD_TARGET=$(HANDOFF_BAD)/chains/work/views/xwb_top.chains.txt HANDOFF_TOP_CHAINS=$(SLICE_LAYOUT)/scan_chains.txt|the flops of xwb_top are not in the order"
handoff-bad:
	@[ -d $(HANDOFF_VIEWS) ] || { echo "handoff-bad: FAIL, no views in $(HANDOFF_VIEWS); run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/stale_ir
	@for level in $(HANDOFF_LEVELS); do cp tests/cases/ir_grid.def $(HANDOFF_BAD)/stale_ir/$$level.def; done
	@for entry in $(HANDOFF_BAD_CASES); do \
	  case=$${entry%%|*}; rest=$${entry#*|}; settings=$${rest%%|*}; expected=$${rest#*|}; \
	  work=$(HANDOFF_BAD)/$$case/work; mkdir -p $$work; cp -al $(HANDOFF_WORK)/. $$work/; \
	  $(MAKE) --no-print-directory handoff-bad-case $$settings HANDOFF_WORK=$$work \
	    HANDOFF_DIR=$(HANDOFF_BAD)/$$case/out > $(HANDOFF_BAD)/$$case.log 2>&1 \
	    && { echo "handoff-bad: FAIL, the $$case case passed"; exit 1; }; \
	  grep -F -- "$$expected" $(HANDOFF_BAD)/$$case.log | head -3 | sed "s/^/$$case: /" | grep . \
	    || { echo "handoff-bad: FAIL, the $$case case failed without '$$expected'"; exit 1; }; \
	done
	@grep -q 'syntax error' $(HANDOFF_BAD)/cut/work/logs/sdc_xwb_slice_func.log || { echo "handoff-bad: FAIL, the cut parasitics were not found"; exit 1; }
	@echo "handoff-bad: pass, the hand-off failed a view of another database, a missing view, a top GDS without slices, IR drop of another layout, cut parasitics and chains out of stitch order"

# one bad case: a view made again where its sources changed, then the manifest step
handoff-bad-case:
	$(if $(HANDOFF_MISSING),rm -f $(HANDOFF_VIEWS)/$(HANDOFF_MISSING))
	$(if $(HANDOFF_CUT_SPEF),rm -f $(HANDOFF_VIEWS)/sdc/xwb_slice_*.sdc && \
	  $(STAMP) $(HANDOFF_LOGS)/spef_cut.log --out $(HANDOFF_VIEWS)/xwb_slice.spef \
	  $(call handoff_source,xwb_slice.def,$(FLAT_INPUTS)/xwb_slice.def) -- cp $(HANDOFF_CUT_SPEF) $(HANDOFF_VIEWS)/xwb_slice.spef)
	$(if $(HANDOFF_BAD_TARGET),@$(MAKE) --no-print-directory $(HANDOFF_BAD_TARGET))
	@$(MAKE) --no-print-directory handoff-collect

# The comparison must fail on a model of another corner against the same flat timing, and on a
# table that was cut short.
model-check-bad:
	@for corner in slow fast; do [ -f $(HANDOFF_CHECK)/flat_$$corner.txt ] && [ -f $(HANDOFF_CHECK)/model_$$corner.txt ] \
	  || { echo "model-check-bad: FAIL, no tables of the $$corner corner in $(HANDOFF_CHECK); run make handoff first"; exit 1; }; done
	@mkdir -p $(HANDOFF_CHECK)/bad
	@python3 scripts/model_compare.py compare --limit $(MODEL_LIMIT) --corner fast-against-slow \
	  $(HANDOFF_CHECK)/flat_slow.txt $(HANDOFF_CHECK)/model_fast.txt > $(HANDOFF_CHECK)/bad/corner.log \
	  && { echo "model-check-bad: FAIL, the fast model passed against slow flat timing"; exit 1; }; \
	  tail -1 $(HANDOFF_CHECK)/bad/corner.log; grep -m1 '^FAIL' $(HANDOFF_CHECK)/bad/corner.log
	@head -300 $(HANDOFF_CHECK)/model_slow.txt > $(HANDOFF_CHECK)/bad/cut.txt; printf 'ch0_data[3] output clk_co' >> $(HANDOFF_CHECK)/bad/cut.txt
	@python3 scripts/model_compare.py compare --limit $(MODEL_LIMIT) --corner slow \
	  $(HANDOFF_CHECK)/flat_slow.txt $(HANDOFF_CHECK)/bad/cut.txt > $(HANDOFF_CHECK)/bad/cut.log \
	  && { echo "model-check-bad: FAIL, a cut table passed"; exit 1; }; \
	  grep -m1 'cannot read' $(HANDOFF_CHECK)/bad/cut.log || { echo "model-check-bad: FAIL, the cut table failed for another reason"; exit 1; }
	@echo "model-check-bad: pass, the comparison failed a model of another corner and a cut table"

# The commit check must pass on a clean clone and fail on a changed file, on a new file and on
# layouts built at another commit.
HANDOFF_TREE_BAD ?= $(BUILD)/handoff_tree_bad
handoff-tree-bad:
	@rm -rf $(HANDOFF_TREE_BAD) && git clone --quiet . $(HANDOFF_TREE_BAD)
	@cd $(HANDOFF_TREE_BAD) && commit=$$(scripts/tree_commit.sh) && [ "$$commit" = "$$(git rev-parse HEAD)" ] \
	  || { echo "handoff-tree-bad: FAIL, a clean clone was refused"; exit 1; }
	@cd $(HANDOFF_TREE_BAD) && echo "# changed" >> README.rst && scripts/tree_commit.sh 2>&1 \
	  && { echo "handoff-tree-bad: FAIL, a changed file passed"; exit 1; }; true
	@cd $(HANDOFF_TREE_BAD) && git checkout --quiet README.rst && touch extra.txt && scripts/tree_commit.sh 2>&1 \
	  && { echo "handoff-tree-bad: FAIL, a new file passed"; exit 1; }; true
	@cd $(HANDOFF_TREE_BAD) && rm extra.txt && BUILT_COMMIT=0000000 scripts/tree_commit.sh 2>&1 \
	  && { echo "handoff-tree-bad: FAIL, layouts of another commit passed"; exit 1; }; true
	@rm -rf $(HANDOFF_TREE_BAD)
	@echo "handoff-tree-bad: pass, the commit check refused a changed file, a new file and another commit's layouts"
