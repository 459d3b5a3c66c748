FLAT_BUILD ?= $(BUILD)/timing2
FLAT_INPUTS := $(FLAT_BUILD)/input
FLAT_MODES := func shift capture
FLAT_CORNERS := slow fast
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_MIN_SLACK ?= 0.0
SKEW_LIMIT ?= 0.100
PHASE_OFFSET_LIMIT ?= 0.100
CHECK_TIMEOUT ?= 1800

.PHONY: flat-inputs flat-timing flat-timing-table flat-timing-bad clock-skew clock-skew-table clock-skew-bad
.PHONY: clock-latency clock-latency-table

# The layouts may be rewritten by a later run, so the sessions read copies. The layout files are
# not prerequisites, because the flow's rules would then rebuild a layout whose scripts changed.
FLAT_SLICE_LAYOUT ?= $(SLICE_LAYOUT)
FLAT_TOP_LAYOUT ?= $(TOP_LAYOUT)
FLAT_LAYOUT_FILES := $(FLAT_SLICE_LAYOUT)/final.def:xwb_slice.def $(FLAT_SLICE_LAYOUT)/final.v:xwb_slice.v \
  $(FLAT_SLICE_LAYOUT)/xwb_slice.lef:xwb_slice.lef $(FLAT_TOP_LAYOUT)/final.def:xwb_top.def $(FLAT_TOP_LAYOUT)/final.v:xwb_top.v

flat-inputs:
	@mkdir -p $(FLAT_INPUTS)
	@for pair in $(FLAT_LAYOUT_FILES); do \
	  source=$${pair%%:*}; [ -f $$source ] || { echo "flat-timing: FAIL, no $$source"; exit 1; }; \
	  cp -u $$source $(FLAT_INPUTS)/$${pair#*:}; \
	done

# the top's extraction reads the slice's abstract
$(FLAT_INPUTS)/xwb_top.spef: $(FLAT_INPUTS)/xwb_slice.def

$(FLAT_INPUTS)/%.spef: $(FLAT_INPUTS)/%.def scripts/flat_timing.tcl
	FLAT_INPUTS=$(FLAT_INPUTS) EXTRACT_LEVEL=$* openroad -no_init -threads $(THREADS) -exit scripts/flat_timing.tcl \
	  > $(FLAT_BUILD)/extract_$*.log 2>&1 || { tail -5 $(FLAT_BUILD)/extract_$*.log; echo "flat-timing: FAIL, no parasitics of $*"; exit 1; }

# One session a mode and corner. Its exit status is kept, and judged with the slack below, so
# that the clock arrivals it writes serve the skew check whatever the slack.
$(FLAT_BUILD)/%.status: $(FLAT_INPUTS)/xwb_slice.spef $(FLAT_INPUTS)/xwb_top.spef scripts/flat_timing.tcl $(wildcard constraints/xwb_top_*.sdc) constraints/xwb_derates.sdc
	@rm -f $@ $(@D)/$*.arrivals
	@echo "flat timing $*"
	@FLAT_INPUTS=$(FLAT_INPUTS) FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) \
	  FLAT_ARRIVALS=$(@D)/$*.arrivals timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -threads $(THREADS) -exit \
	  scripts/flat_timing.tcl > $(@D)/$*.log 2>&1; echo $$? > $@

# The table takes each session's result line. A run fails on an exit status other than 0, slack
# under the limit, an unannotated driver, a warning of check_setup or a port whose budget in the
# mode times no path.
flat_table = awk -v limit=$(FLAT_MIN_SLACK) ' \
  BEGIN { printf "%-8s %-6s %12s %12s %12s %12s %11s %11s %7s  %s\n", "mode", "corner", "setup_wns_ns", "setup_tns_ns", \
    "hold_wns_ns", "hold_tns_ns", "unannotated", "check_setup", "untimed", "verdict" } \
  FNR == 1 { status = $$0; report = FILENAME; sub(/status$$/, "log", report); found = 0; \
    while ((getline line < report) > 0) if (line ~ /^result /) { split(line, field, " "); found = 1 } close(report); \
    if (!found) { printf "%-15s no result in %s, exit status %s  FAIL\n", "", report, status; bad++; next } \
    if (field[10] == "") { printf "%-15s no count of untimed budgets in %s  FAIL\n", "", report; bad++; next } \
    good = status == 0 && field[4] >= limit && field[6] >= limit && field[8] == 0 && field[9] == 0 && field[10] == 0; \
    if (!good) bad++; \
    printf "%-8s %-6s %12.3f %12.3f %12.3f %12.3f %11d %11d %7d  %s\n", field[2], field[3], field[4], field[5], field[6], \
      field[7], field[8], field[9], field[10], good ? "ok" : "FAIL" } \
  END { exit bad > 0 }' $(1)

# worst setup and hold of every mode and corner, failed on negative slack or a session fault
flat-timing: flat-inputs
	@$(MAKE) --no-print-directory flat-timing-table

flat-timing-table: $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).status)
	@for run in $(FLAT_RUNS); do \
	  grep -h '^worst' $(FLAT_BUILD)/$$run.log | sed "s/^/$$run /"; \
	done
	@$(call flat_table,$^) && echo "flat-timing: pass, slack at least $(FLAT_MIN_SLACK) ns in every mode and corner" \
	  || { echo "flat-timing: FAIL, see $(FLAT_BUILD)/MODE_CORNER.log"; exit 1; }

# A slack limit of 10 ns on the same results must fail every run, a session must fail on a slice
# parasitics file cut short and on a missing netlist, and the table must fail the shift session at
# FF whose constraints hold scan_en by case analysis.
FLAT_BAD := $(FLAT_BUILD)/bad
flat-timing-bad: $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).status)
	@rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)/cut $(FLAT_BAD)/missing
	@$(MAKE) --no-print-directory flat-timing-table FLAT_MIN_SLACK=10 > $(FLAT_BAD)/limit.log 2>&1 \
	  && { echo "flat-timing-bad: FAIL, a 10 ns slack limit passed"; exit 1; } || true
	@test $$(grep -c ' FAIL$$' $(FLAT_BAD)/limit.log) -eq $(words $(FLAT_RUNS)) \
	  || { echo "flat-timing-bad: FAIL, a 10 ns slack limit did not fail every run"; exit 1; }
	@for file in xwb_slice.v xwb_top.v xwb_top.spef; do ln -s $(abspath $(FLAT_INPUTS))/$$file $(FLAT_BAD)/cut/; done
	@cp tests/cases/flat_slice_cut.spef $(FLAT_BAD)/cut/xwb_slice.spef
	@cp $(FLAT_INPUTS)/xwb_slice.v $(FLAT_BAD)/missing/
	@for case in cut missing; do \
	  FLAT_INPUTS=$(FLAT_BAD)/$$case FLAT_MODE=func FLAT_CORNER=slow timeout $(CHECK_TIMEOUT) \
	    sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(FLAT_BAD)/$$case.log 2>&1 \
	    && { echo "flat-timing-bad: FAIL, the $$case case passed"; exit 1; }; \
	  grep -m2 -E '^(Error|FAIL)' $(FLAT_BAD)/$$case.log | sed "s/^/$$case: /"; \
	done
	@grep -q 'xwb_slice.spef line .*syntax error' $(FLAT_BAD)/cut.log || { echo "flat-timing-bad: FAIL, the cut parasitics were not found"; exit 1; }
	@grep -q "^Error.*xwb_top.v" $(FLAT_BAD)/missing.log || { echo "flat-timing-bad: FAIL, the missing netlist was not found"; exit 1; }
	@FLAT_INPUTS=$(FLAT_INPUTS) FLAT_MODE=shift FLAT_CORNER=fast FLAT_SDC=tests/cases/flat_scan_en_constant.sdc timeout $(CHECK_TIMEOUT) \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(FLAT_BAD)/constant.log 2>&1; \
	  echo $$? > $(FLAT_BAD)/constant.status
	@$(call flat_table,$(FLAT_BAD)/constant.status) > $(FLAT_BAD)/constant_table.log 2>&1 \
	  && { echo "flat-timing-bad: FAIL, scan_en held by case analysis passed"; exit 1; } || true
	@grep -h '^untimed budget' $(FLAT_BAD)/constant.log | sed 's/^/constant: /'
	@grep -q '^untimed budget scan_en (input)' $(FLAT_BAD)/constant.log \
	  || { echo "flat-timing-bad: FAIL, the untimed budget of scan_en was not found"; exit 1; }
	@echo "flat-timing-bad: pass, a 10 ns limit failed every run and the sessions failed cut parasitics, a missing netlist and an untimed budget"

# skew of clk_core in each group, and of each scan phase with the offsets between them
clock-skew: flat-inputs
	@$(MAKE) --no-print-directory clock-skew-table

clock-skew-table: $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).status)
	@python3 scripts/clock_skew.py --skew-limit $(SKEW_LIMIT) --offset-limit $(PHASE_OFFSET_LIMIT) \
	  $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).arrivals)

# latency per clock and mode at SS and FF, the table of the integration notes
clock-latency: flat-inputs
	@$(MAKE) --no-print-directory clock-latency-table

clock-latency-table: $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).status)
	@python3 scripts/clock_latency.py $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).arrivals)

# A 1 ps skew limit on the layout's arrivals must fail every group. So must copies of the slow
# arrivals with one top register 150 ps late, one register of u_slice2 on scan_ph2 and scan_ph2
# 300 ps late, the small file in tests/cases with a line cut short, and a missing file.
SKEW_BAD_SHIFTED := $(FLAT_BAD)/shifted.arrivals
SKEW_BAD_PHASES := $(FLAT_BAD)/phases.arrivals
clock-skew-bad: $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).status)
	@mkdir -p $(FLAT_BAD)
	@python3 scripts/clock_skew.py --skew-limit 0.001 $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).arrivals) \
	  > $(FLAT_BAD)/skew_limit.log 2>&1 \
	  && { echo "clock-skew-bad: FAIL, a 1 ps limit passed"; exit 1; } || true
	@groups=$$(awk '$$1 ~ /^(func|shift|capture)$$/ && $$3 ~ /^[0-3]$$/' $(FLAT_BAD)/skew_limit.log | wc -l); \
	  test $$groups -eq 24 -a $$groups -eq $$(grep -c '^FAIL .*: skew ' $(FLAT_BAD)/skew_limit.log) \
	  || { echo "clock-skew-bad: FAIL, a 1 ps limit did not fail every group"; exit 1; }
	@awk -F'\t' -v OFS='\t' 'NR > 1 && !done && $$3 == "clk_core" && $$8 !~ /^u_slice/ { $$6 += 0.150; $$7 += 0.150; done = 1 } 1' \
	  $(FLAT_BUILD)/func_slow.arrivals > $(SKEW_BAD_SHIFTED)
	@awk -F'\t' -v OFS='\t' 'NR > 1 && !done && $$8 ~ /^u_slice2\// { $$3 = "scan_ph2"; done = 1 } \
	  NR > 1 && $$3 == "scan_ph2" { $$6 += 0.300; $$7 += 0.300 } 1' $(FLAT_BUILD)/shift_slow.arrivals > $(SKEW_BAD_PHASES)
	@for case in $(SKEW_BAD_SHIFTED) $(SKEW_BAD_PHASES) tests/cases/clock_skew_bad.arrivals $(FLAT_BAD)/missing.arrivals; do \
	  python3 scripts/clock_skew.py $$case > $(FLAT_BAD)/skew_$$(basename $$case .arrivals).log \
	    && { echo "clock-skew-bad: FAIL, $$case passed"; exit 1; }; \
	done; true
	@grep -h '^FAIL' $(FLAT_BAD)/skew_{shifted,phases,clock_skew_bad,missing}.log | cut -c1-160
	@for fault in "skew_shifted.log:FAIL func slow 0: skew " "skew_phases.log:is clocked by scan_ph2, its group 1 by scan_ph1" \
	  "skew_phases.log:FAIL shift slow: scan_ph2 arrives " "skew_clock_skew_bad.log:line 20: can't read" \
	  "skew_missing.log:No such file"; do \
	  grep -qF -- "$${fault#*:}" $(FLAT_BAD)/$${fault%%:*} || { echo "clock-skew-bad: FAIL, missed: $$fault"; exit 1; }; \
	done
	@echo "clock-skew-bad: pass, the check failed a 1 ps limit, a late top register, a slice on another phase, a late phase, a cut line and a missing file"

# worst setup path of each class at the slow corner, flat, with where its period goes
.PHONY: path-classes
PATH_CLASSES_MODE ?= func
path-classes: flat-inputs
	@$(MAKE) --no-print-directory $(FLAT_INPUTS)/xwb_slice.spef $(FLAT_INPUTS)/xwb_top.spef
	@FLAT_INPUTS=$(FLAT_INPUTS) FLAT_MODE=$(PATH_CLASSES_MODE) FLAT_CORNER=slow timeout $(CHECK_TIMEOUT) \
	  $(PNR_RUN) -threads $(THREADS) scripts/path_classes.tcl > $(FLAT_BUILD)/path_classes.log 2>&1 \
	  || { tail -5 $(FLAT_BUILD)/path_classes.log; echo "path-classes: FAIL"; exit 1; }
	@sed -n '/^class /,$$p' $(FLAT_BUILD)/path_classes.log | tee $(FLAT_BUILD)/path_classes.txt
	@grep -q '^any ' $(FLAT_BUILD)/path_classes.txt || { echo "path-classes: FAIL, no worst path"; exit 1; }
