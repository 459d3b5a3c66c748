IR_BUILD ?= $(BUILD)/ir
IR_SLICE_LAYOUT ?= $(SLICE_LAYOUT)
IR_TOP_LAYOUT ?= $(TOP_LAYOUT)
IR_SCALE ?= 1.25
IR_TOTAL_LIMIT ?= 3.0
# An SRAM's assumed power: 3 mW when active at 1200, scaled by the grade's clock rate, and
# 0.5 mW in shift, whose clocks are the same at every grade
IR_SRAM_FUNC_MW ?= $(shell awk 'BEGIN {printf "%g", 3.0 * 0.8333 / $(CORE_PERIOD_NS)}')
IR_SRAM_SHIFT_MW ?= 0.5
IR_BUMP_PITCH ?= 50
IR_BUMP_PAD ?= 16
IR_TIMEOUT ?= 3600

# Sign-off runs whose workload serves the functional mode: their activity where it exists,
# else their per-instance power.
IR_SLICE_SIGNOFF ?= $(BUILD)/signoff/xwb_slice
IR_TOP_SIGNOFF ?= $(BUILD)/signoff/xwb_top

# tighter limits at the scaled power, e.g. IR_SLICE_LIMIT=0.3
IR_LIMITS = $(if $(IR_SLICE_LIMIT),--limit xwb_slice=$(IR_SLICE_LIMIT)) $(if $(IR_TOP_LIMIT),--limit xwb_top=$(IR_TOP_LIMIT))

# ir_run (LEVEL, MODE, DIR, DEF, SDC, SRAM_MW, BLOCK_MW, FLOP_CLOCK, POWER_TSV, EXTRA_LEFS, EXTRA_LIBS, BUMPS, ACTIVITY)
# Power and grid run in two sessions, since the solver adds the timer's cell power to its own.
ir_run = for step in power grid; do \
  STEP=$$step LEVEL=$(1) MODE=$(2) OUT_DIR=$(3) RESULT=$(3)/$(1).$(2).txt DEF=$(4) SDC=$(5) \
  SRAM_MW=$(6) BLOCK_MW=$(7) FLOP_CLOCK=$(8) POWER_TSV=$(9) EXTRA_LEFS="$(10)" EXTRA_LIBS="$(11)" \
  BUMP_PITCH=$(if $(12),$(IR_BUMP_PITCH)) BUMP_PAD=$(if $(12),$(IR_BUMP_PAD)) ACTIVITY=$(13) POWER_SCALE=$(IR_SCALE) \
  timeout $(IR_TIMEOUT) openroad -no_init -threads $(THREADS) -exit scripts/ir_drop.tcl > $(3)/$(1).$(2).$$step.log 2>&1; \
  status=$$?; grep -aE '^(note|power|drop|FAIL|Error|\[ERROR)' $(3)/$(1).$(2).$$step.log; \
  [ $$status -eq 124 ] && echo "FAIL: $(1) $(2) $$step timed out after $(IR_TIMEOUT) s"; \
  [ $$status -eq 0 ] || { echo "FAIL: $(1) $(2) $$step stopped, see $(3)/$(1).$(2).$$step.log"; failed=1; break; }; \
  done

# the slice's own power in a mode, drawn by each slice instance of the top
ir_block_mw = $$(awk -v mode=$(1) '$$1 == "power" && $$2 == "xwb_slice" && $$3 == mode {print $$4}' $(2)/xwb_slice.$(1).txt 2>/dev/null)

.PHONY: ir-drop ir-drop-bad

# The layouts may be rewritten during the runs, so each run reads copies. The slice's power in
# each mode is drawn by every slice instance of the top, at the slice's supply pins.
ir-drop:
	@rm -rf $(IR_BUILD)/input $(IR_BUILD)/results && mkdir -p $(IR_BUILD)/input $(IR_BUILD)/results
	@for file in $(IR_SLICE_LAYOUT)/final.def $(IR_SLICE_LAYOUT)/xwb_slice.lef $(IR_SLICE_LAYOUT)/xwb_slice_typical.lib $(IR_TOP_LAYOUT)/final.def; do \
	  [ -f $$file ] || { echo "ir-drop: FAIL, no $$file"; exit 1; }; done
	@cp $(IR_SLICE_LAYOUT)/final.def $(IR_BUILD)/input/xwb_slice.def
	@cp $(IR_SLICE_LAYOUT)/xwb_slice.lef $(IR_SLICE_LAYOUT)/xwb_slice_typical.lib $(IR_BUILD)/input/
	@cp $(IR_TOP_LAYOUT)/final.def $(IR_BUILD)/input/xwb_top.def
	@for level in xwb_slice xwb_top; do \
	  signoff=$$([ $$level = xwb_slice ] && echo $(IR_SLICE_SIGNOFF) || echo $(IR_TOP_SIGNOFF)); \
	  if [ -f $$signoff/activity/activity.tcl ]; then \
	    cp $$signoff/activity/activity.tcl $(IR_BUILD)/input/$$level.func_activity.tcl; \
	  elif [ -f $$signoff/power/instances.tsv ]; then \
	    cp $$signoff/power/instances.tsv $(IR_BUILD)/input/$$level.func_power.tsv; \
	  else \
	    echo "note: $$level func: no workload in $$signoff, the cells' power is an upper estimate"; \
	  fi; done
	@failed=0; results=$(IR_BUILD)/results; input=$(IR_BUILD)/input; \
	for mode in func shift; do \
	  sram=$$([ $$mode = func ] && echo $(IR_SRAM_FUNC_MW) || echo $(IR_SRAM_SHIFT_MW)); \
	  tsv=$$([ $$mode = func ] && [ -f $$input/xwb_slice.func_power.tsv ] && echo $$input/xwb_slice.func_power.tsv); \
	  activity=$$([ $$mode = func ] && [ -f $$input/xwb_slice.func_activity.tcl ] && echo $$input/xwb_slice.func_activity.tcl); \
	  $(call ir_run,xwb_slice,$$mode,$$results,$$input/xwb_slice.def,constraints/xwb_slice_$$mode.sdc,$$sram,0,clk,$$tsv,,,,$$activity); \
	done; \
	for mode in func shift; do \
	  block=$(call ir_block_mw,$$mode,$$results); \
	  if [ -z "$$block" ]; then echo "FAIL: xwb_top $$mode: no slice power to draw"; failed=1; continue; fi; \
	  tsv=$$([ $$mode = func ] && [ -f $$input/xwb_top.func_power.tsv ] && echo $$input/xwb_top.func_power.tsv); \
	  activity=$$([ $$mode = func ] && [ -f $$input/xwb_top.func_activity.tcl ] && echo $$input/xwb_top.func_activity.tcl); \
	  clock=$$([ $$mode = func ] && echo clk_core || echo scan_ph0); \
	  $(call ir_run,xwb_top,$$mode,$$results,$$input/xwb_top.def,constraints/xwb_top_$$mode.sdc,$(IR_SRAM_FUNC_MW),$$block,$$clock,$$tsv,$$input/xwb_slice.lef,$$input/xwb_slice_typical.lib,bumps,$$activity); \
	done; \
	echo; python3 scripts/ir_table.py --scale $(IR_SCALE) --total $(IR_TOTAL_LIMIT) $(IR_LIMITS) --json $(IR_BUILD)/ir_drop.json \
	  $$results/xwb_slice.func.txt $$results/xwb_slice.shift.txt $$results/xwb_top.func.txt $$results/xwb_top.shift.txt || failed=1; \
	exit $$failed

# The intact small grid in tests/cases must solve, the same grid with its VDD straps cut short
# of the top rail must fail for the rows it leaves unfed, and a tighter slice limit must fail
# the last results of ir-drop. The grid's functional power must come from a workload activity
# file that names its flops' pins, and fail on one with a rate that is no number, one that names
# no pin of the grid, one that names a twelfth of them, and a missing one. The table must fail
# a level whose results are missing.
IR_CASES := $(IR_BUILD)/cases
ir_activity = printf 'set "::so::activity(%s)" {%s 0.5}\n'
ir-drop-bad:
	@rm -rf $(IR_CASES) && mkdir -p $(IR_CASES)
	@failed=0; $(call ir_run,ir_grid,shift,$(IR_CASES),tests/cases/ir_grid.def,tests/cases/ir_grid.sdc,0,0,clk,,,,,); \
	  [ $$failed -eq 0 ] || { echo "ir-drop-bad: FAIL, the intact grid did not solve"; exit 1; }
	@failed=0; $(call ir_run,ir_grid_cut,shift,$(IR_CASES),tests/cases/ir_grid_cut.def,tests/cases/ir_grid.sdc,0,0,clk,,,,,); \
	  [ $$failed -eq 1 ] || { echo "ir-drop-bad: FAIL, the grid with a cut strap passed"; exit 1; }; \
	  grep -q 'Unconnected instance flop8/VDD' $(IR_CASES)/ir_grid_cut.shift.grid.log \
	    || { echo "ir-drop-bad: FAIL, the cut grid failed without its unfed rows"; exit 1; }
	@for flop in $$(seq 0 15); do for pin in CLK D QN; do $(call ir_activity) flop$$flop.$$pin 2.5e8; done; done > $(IR_CASES)/activity.tcl
	@for flop in 0 1 2 3; do $(call ir_activity) flop$$flop.QN 2.5e8; done > $(IR_CASES)/activity_part.tcl
	@{ $(call ir_activity) flop0.QN 2.5e8; $(call ir_activity) flop1.QN fast; } > $(IR_CASES)/activity_rate.tcl
	@$(call ir_activity) nowhere.QN 2.5e8 > $(IR_CASES)/activity_names.tcl
	@failed=0; $(call ir_run,ir_grid,func,$(IR_CASES),tests/cases/ir_grid.def,tests/cases/ir_grid.sdc,0,0,clk,,,,,$(IR_CASES)/activity.tcl); \
	  [ $$failed -eq 0 ] || { echo "ir-drop-bad: FAIL, the grid did not solve with its activity"; exit 1; }; \
	  grep -q 'cell power from workload activity on 48 pins, 0 propagated' $(IR_CASES)/ir_grid.func.power.log \
	    || { echo "ir-drop-bad: FAIL, the activity file was not taken"; exit 1; }
	@for entry in activity_rate:"no numbers in" activity_names:"no pin of the layout is named" \
	  activity_part:"44 of 48 pins have no rate" missing:"no workload activity"; do \
	  case=$${entry%%:*}; expected=$${entry#*:}; mkdir -p $(IR_CASES)/$$case; \
	  failed=0; $(call ir_run,ir_grid,func,$(IR_CASES)/$$case,tests/cases/ir_grid.def,tests/cases/ir_grid.sdc,0,0,clk,,,,,$(IR_CASES)/$$case.tcl); \
	  [ $$failed -eq 1 ] || { echo "ir-drop-bad: FAIL, the grid passed with $$case.tcl"; exit 1; }; \
	  grep -q "$$expected" $(IR_CASES)/$$case/ir_grid.func.power.log || { echo "ir-drop-bad: FAIL, $$case failed without '$$expected'"; exit 1; }; \
	done
	@python3 scripts/ir_table.py --scale $(IR_SCALE) --total $(IR_TOTAL_LIMIT) --limit xwb_slice=0.05 \
	  $(IR_BUILD)/results/*.txt > $(IR_CASES)/tight.log 2>&1 \
	  && { echo "ir-drop-bad: FAIL, a slice limit of 0.05% passed"; exit 1; } || true
	@grep -E '^FAIL: xwb_slice (func|shift) (VDD|VSS): .* over 0.05%' $(IR_CASES)/tight.log \
	  || { echo "ir-drop-bad: FAIL, the tighter limit failed for another reason"; exit 1; }
	@python3 scripts/ir_table.py --scale $(IR_SCALE) --total $(IR_TOTAL_LIMIT) $(IR_BUILD)/results/xwb_slice.*.txt \
	  > $(IR_CASES)/missing.log 2>&1 && { echo "ir-drop-bad: FAIL, results without the top passed"; exit 1; } || true
	@grep -E '^FAIL: xwb_top func VDD: not computed' $(IR_CASES)/missing.log \
	  || { echo "ir-drop-bad: FAIL, the missing top was not found"; exit 1; }
	@echo "ir-drop-bad: pass, the cut strap, the bad activity files, the tighter slice limit and the missing top all failed, and the intact grid solved"
