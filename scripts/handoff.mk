HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)_work
HANDOFF_BAD ?= $(HANDOFF_WORK)/bad
HANDOFF_TIMEOUT ?= 900
HANDOFF_MODES := func shift capture
HANDOFF_IR_MODES := func shift

# views that are built again when they are missing or come from another layout
HANDOFF_REFRESH ?= spef ir

# fail: a view from another layout fails the hand-off; keep: it is handed off and marked so
HANDOFF_STALE ?= fail

HANDOFF_TOP_GDS ?= $(TOP_LAYOUT)/final.gds
HANDOFF_SLICE_SPEF ?= $(FLAT_INPUTS)/xwb_slice.spef
HANDOFF_TOP_SPEF ?= $(FLAT_INPUTS)/xwb_top.spef
HANDOFF_IR_INPUT ?= $(IR_BUILD)/input
HANDOFF_IR_RESULTS ?= $(IR_BUILD)/results
HANDOFF_IR_FILES = $(foreach level,xwb_slice xwb_top,$(foreach mode,$(HANDOFF_IR_MODES),$(HANDOFF_IR_RESULTS)/$(level).$(mode).txt))

# source:name in the hand-off folder
HANDOFF_COPIES = $(HANDOFF_TOP_GDS):xwb_top.gds $(TOP_LAYOUT)/final.v:xwb_top.v $(SLICE_LAYOUT)/final.v:xwb_slice.v \
  $(SLICE_LEF):xwb_slice.lef $(foreach view,$(SLICE_VIEWS),$(view):$(notdir $(view))) \
  $(HANDOFF_TOP_SPEF):xwb_top.spef $(HANDOFF_SLICE_SPEF):xwb_slice.spef \
  $(TOP_LAYOUT)/scan_chains.txt:xwb_top.scan_chains.txt $(SLICE_LAYOUT)/scan_chains.txt:xwb_slice.scan_chains.txt \
  $(foreach file,$(wildcard constraints/*.sdc),$(file):$(file)) \
  $(foreach file,$(HANDOFF_IR_FILES),$(file):ir/$(notdir $(file)))

# Parasitics and IR drop are worked out on copies of the layout's DEF. A copy that differs from
# the layout's own DEF shows a view of another layout. name:copy:layout
HANDOFF_ORIGINS = xwb_slice.spef:$(FLAT_INPUTS)/xwb_slice.def:$(SLICE_LAYOUT)/final.def \
  xwb_top.spef:$(FLAT_INPUTS)/xwb_top.def:$(TOP_LAYOUT)/final.def \
  ir/xwb_slice:$(HANDOFF_IR_INPUT)/xwb_slice.def:$(SLICE_LAYOUT)/final.def \
  ir/xwb_top:$(HANDOFF_IR_INPUT)/xwb_top.def:$(TOP_LAYOUT)/final.def

HANDOFF_SDC_FILES := $(foreach level,xwb_slice xwb_top,$(foreach mode,$(HANDOFF_MODES),sdc/$(level)_$(mode).sdc))

.PHONY: handoff handoff-collect handoff-bad

# The layouts are prerequisites, so a fresh tree is built up to GDS first. The parasitics follow
# the flat timing's copies of the layouts, and IR drop runs again only when its results are
# missing or come from another layout.
handoff: $(SLICE_LAYOUT)/final.gds $(TOP_LAYOUT)/final.gds $(SLICE_LAYOUT)/final.v $(TOP_LAYOUT)/final.v $(SLICE_LEF) $(SLICE_VIEWS)
	$(if $(filter spef,$(HANDOFF_REFRESH)),@$(MAKE) --no-print-directory flat-inputs)
	$(if $(filter spef,$(HANDOFF_REFRESH)),@$(MAKE) --no-print-directory $(FLAT_INPUTS)/xwb_slice.spef $(FLAT_INPUTS)/xwb_top.spef)
	$(if $(filter ir,$(HANDOFF_REFRESH)),@$(call handoff_ir_refresh,$(MAKE)))
	@$(MAKE) --no-print-directory handoff-collect

# The IR drop target judges its results against the limits, and its verdict is not the hand-off's.
handoff_ir_refresh = ( for file in $(HANDOFF_IR_FILES); do [ -f $$file ] || exit 1; done; \
  cmp -s $(HANDOFF_IR_INPUT)/xwb_slice.def $(SLICE_LAYOUT)/final.def && cmp -s $(HANDOFF_IR_INPUT)/xwb_top.def $(TOP_LAYOUT)/final.def ) \
  || { echo "handoff: IR drop runs again for this layout"; $(1) --no-print-directory ir-drop || echo "handoff: ir-drop failed, its results are checked below"; }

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

$(HANDOFF_WORK)/write_sdc.tcl: export HANDOFF_SDC_SCRIPT = $(handoff_sdc_script)
$(HANDOFF_WORK)/write_sdc.tcl: scripts/handoff.mk
	@mkdir -p $(@D)
	@printf '%s\n' "$$HANDOFF_SDC_SCRIPT" > $@

handoff-collect: $(HANDOFF_WORK)/write_sdc.tcl
	@rm -rf $(HANDOFF_DIR); failed=0; \
	for pair in $(HANDOFF_COPIES); do \
	  [ -f $${pair%%:*} ] || { echo "handoff: FAIL, no $${pair%%:*} for $${pair#*:}"; failed=1; }; \
	done; \
	if [ -f $(HANDOFF_TOP_GDS) ] && ! LC_ALL=C grep -qaP '\x06\x06xwb_slice\x00' $(HANDOFF_TOP_GDS); then \
	  echo "handoff: FAIL, $(HANDOFF_TOP_GDS) defines no xwb_slice cell, so the slices were not merged into it"; failed=1; \
	fi; \
	rm -f $(HANDOFF_WORK)/stale; \
	for entry in $(HANDOFF_ORIGINS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; copy=$${rest%%:*}; layout=$${rest#*:}; \
	  cmp -s $$copy $$layout && continue; \
	  echo "$$name comes from $$copy, which is not $$layout" >> $(HANDOFF_WORK)/stale; \
	  if [ "$(HANDOFF_STALE)" = keep ]; then echo "handoff: note, $$name comes from $$copy, which is not $$layout"; \
	  else echo "handoff: FAIL, $$name comes from $$copy, which is not $$layout"; failed=1; fi; \
	done; \
	exit $$failed

	@mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/ir $(HANDOFF_DIR)/constraints
	@for level in xwb_slice xwb_top; do \
	  layout=$$([ $$level = xwb_slice ] && echo $(SLICE_LAYOUT) || echo $(TOP_LAYOUT)); \
	  spef=$$([ $$level = xwb_slice ] && echo $(HANDOFF_SLICE_SPEF) || echo $(HANDOFF_TOP_SPEF)); \
	  for mode in $(HANDOFF_MODES); do \
	    start=$$SECONDS; log=$(HANDOFF_WORK)/sdc_$${level}_$$mode.log; sdc=$(HANDOFF_DIR)/sdc/$${level}_$$mode.sdc; \
	    HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_NETLIST=$$layout/final.v HANDOFF_SPEF=$$spef \
	      HANDOFF_SLICE_LIB=$(SLICE_LAYOUT)/xwb_slice.lib HANDOFF_SDC=$$sdc timeout $(HANDOFF_TIMEOUT) \
	      sta -no_init -no_splash -threads $(THREADS) -exit $(HANDOFF_WORK)/write_sdc.tcl > $$log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] || [ ! -s $$sdc ]; then \
	      grep -m3 -E '^(Error|FAIL)' $$log; [ $$status -eq 124 ] && echo "handoff: timed out after $(HANDOFF_TIMEOUT) s"; \
	      echo "handoff: FAIL, no sdc/$${level}_$$mode.sdc written, see $$log"; exit 1; \
	    fi; \
	    echo "handoff: sdc/$${level}_$$mode.sdc written in $$((SECONDS - start)) s"; \
	  done; \
	done

	@for pair in $(HANDOFF_COPIES); do cp $${pair%%:*} $(HANDOFF_DIR)/$${pair#*:} || exit 1; done
	@failed=0; \
	for name in $(foreach pair,$(HANDOFF_COPIES),$(lastword $(subst :, ,$(pair)))) $(HANDOFF_SDC_FILES); do \
	  [ -s $(HANDOFF_DIR)/$$name ] || { echo "handoff: FAIL, $(HANDOFF_DIR)/$$name is missing or empty"; failed=1; }; \
	done; \
	exit $$failed

	@commit=$$(git rev-parse HEAD); git diff --quiet HEAD -- || commit=$$commit-dirty; \
	{ echo "commit $$commit"; echo "slice layout $(SLICE_LAYOUT)"; echo "top layout $(TOP_LAYOUT)"; \
	  echo "sdc/ written by the timer from constraints/ on each level's final netlist and parasitics, slow corner"; \
	  [ -s $(HANDOFF_WORK)/stale ] && sed 's/^/stale /' $(HANDOFF_WORK)/stale; echo; \
	  printf '%-34s %10s  %s\n' file bytes sha256; \
	  cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST.txt | sed 's|^\./||' | LC_ALL=C sort | while read -r name; do \
	    printf '%-34s %10d  %s\n' $$name $$(stat -c %s $$name) $$(sha256sum $$name | cut -d' ' -f1); \
	  done; } > $(HANDOFF_DIR)/MANIFEST.txt
	@echo "handoff: pass, $$(find $(HANDOFF_DIR) -type f ! -name MANIFEST.txt | wc -l) files in $(HANDOFF_DIR), listed in MANIFEST.txt"

# Each case must fail for its own reason: a missing GDS, a top GDS without the slices, IR drop
# results of another layout and slice parasitics cut short.
HANDOFF_BAD_CASES = "missing|HANDOFF_TOP_GDS=$(HANDOFF_BAD)/missing.gds|no $(HANDOFF_BAD)/missing.gds for xwb_top.gds" \
  "unmerged|HANDOFF_TOP_GDS=$(firstword $(KIT_GDS))|defines no xwb_slice cell" \
  "stale|HANDOFF_IR_INPUT=$(HANDOFF_BAD)/stale_ir HANDOFF_STALE=fail|ir/xwb_top comes from $(HANDOFF_BAD)/stale_ir/xwb_top.def" \
  "cut|HANDOFF_SLICE_SPEF=tests/cases/flat_slice_cut.spef HANDOFF_STALE=keep|no sdc/xwb_slice_func.sdc written"
handoff-bad:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/stale_ir
	@for level in xwb_slice xwb_top; do cp tests/cases/ir_grid.def $(HANDOFF_BAD)/stale_ir/$$level.def; done
	@for entry in $(HANDOFF_BAD_CASES); do \
	  case=$${entry%%|*}; rest=$${entry#*|}; settings=$${rest%%|*}; expected=$${rest#*|}; \
	  $(MAKE) --no-print-directory handoff-collect $$settings HANDOFF_DIR=$(HANDOFF_BAD)/$$case/out \
	    HANDOFF_WORK=$(HANDOFF_BAD)/$$case > $(HANDOFF_BAD)/$$case.log 2>&1 \
	    && { echo "handoff-bad: FAIL, the $$case case passed"; exit 1; }; \
	  grep -F -- "$$expected" $(HANDOFF_BAD)/$$case.log | sed "s/^/$$case: /" | grep . \
	    || { echo "handoff-bad: FAIL, the $$case case failed without '$$expected'"; exit 1; }; \
	done
	@grep -q 'syntax error' $(HANDOFF_BAD)/cut/sdc_xwb_slice_func.log || { echo "handoff-bad: FAIL, the cut parasitics were not found"; exit 1; }
	@echo "handoff-bad: pass, the hand-off failed a missing GDS, a top GDS without slices, IR drop of another layout and cut parasitics"
