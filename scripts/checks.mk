CHECKS_BUILD := $(BUILD)/checks
CHECK_TIMEOUT ?= 1800
export CHECK_TIMEOUT THREADS

# scan shift

SCAN_STAGE ?= 2_place
SCAN_SLICE := $(CHECKS_BUILD)/scan_slice
SCAN_TOP := $(CHECKS_BUILD)/scan_top
SCAN_BAD := $(CHECKS_BUILD)/scan_bad

.PHONY: check-scan check-scan-slice check-scan-top check-scan-bad check-scan-top-bad check-scan-top-stuck

check-scan: check-scan-slice check-scan-top

# The layouts may be rewritten while the bench runs, so it reads copies. The flow writes no
# netlist of the placed top, so one is written from its DEF when it is missing.
scan_missing = for file in $(2); do [ -f $$file ] || { echo "$(1): FAIL, no $$file"; exit 1; }; done

check-scan-slice:
	@$(call scan_missing,check-scan-slice,$(SLICE_LAYOUT)/$(SCAN_STAGE).v)
	@rm -rf $(SCAN_SLICE) && mkdir -p $(SCAN_SLICE)/input
	@cp $(SLICE_LAYOUT)/$(SCAN_STAGE).v $(SCAN_SLICE)/input/xwb_slice.v
	@scripts/scan_check.sh check-scan-slice $(SCAN_SLICE) xwb_slice $(SCAN_SLICE)/input/xwb_slice.v

check-scan-top:
	@$(call scan_missing,check-scan-top,$(SLICE_LAYOUT)/$(SCAN_STAGE).v)
	@rm -rf $(SCAN_TOP) && mkdir -p $(SCAN_TOP)/input
	@cp $(SLICE_LAYOUT)/$(SCAN_STAGE).v $(SCAN_TOP)/input/xwb_slice.v
	@if [ -f $(TOP_LAYOUT)/$(SCAN_STAGE).v ]; then \
	  cp $(TOP_LAYOUT)/$(SCAN_STAGE).v $(SCAN_TOP)/input/xwb_top.v; \
	else \
	  $(call scan_missing,check-scan-top,$(TOP_LAYOUT)/$(SCAN_STAGE).def $(SLICE_LAYOUT)/xwb_slice.lef); \
	  cp $(TOP_LAYOUT)/$(SCAN_STAGE).def $(SCAN_TOP)/input/xwb_top.def; \
	  cp $(SLICE_LAYOUT)/xwb_slice.lef $(SCAN_TOP)/input/xwb_slice.lef; \
	  DEF=$(SCAN_TOP)/input/xwb_top.def EXTRA_LEFS=$(SCAN_TOP)/input/xwb_slice.lef NETLIST=$(SCAN_TOP)/input/xwb_top.v \
	    openroad -no_init -exit scripts/write_netlist.tcl > $(SCAN_TOP)/netlist.log 2>&1 \
	    || { tail -5 $(SCAN_TOP)/netlist.log; echo "check-scan-top: FAIL, no netlist written from the DEF"; exit 1; }; \
	  grep '^nets renamed' $(SCAN_TOP)/netlist.log; \
	fi
	@scripts/scan_check.sh check-scan-top $(SCAN_TOP) xwb_top $(SCAN_TOP)/input/xwb_slice.v $(SCAN_TOP)/input/xwb_top.v

# Each small slice in tests/cases must fail for its own reason, and a bench cut short by the
# time limit must fail too.
SCAN_BAD_CASES := scan_enable_tied:"FAIL chain 2 shift" scan_split:"reaches 2 chain elements" \
  scan_unparsed:"cannot read instance" scan_enable_tied@2:"build timed out"
check-scan-bad:
	@rm -rf $(SCAN_BAD); \
	for entry in $(SCAN_BAD_CASES); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; limit=$${case#*@}; case=$${case%@*}; \
	  [ "$$limit" = "$$case" ] && limit=$(CHECK_TIMEOUT); \
	  run=$(SCAN_BAD)/$$case-$$limit; mkdir -p $$run/input; cp tests/cases/$$case.v $$run/input/xwb_slice.v; \
	  CHECK_TIMEOUT=$$limit scripts/scan_check.sh $$case $$run xwb_slice $$run/input/xwb_slice.v > $$run/check.log 2>&1; \
	  status=$$?; tail -1 $$run/check.log; \
	  if [ $$status -eq 0 ]; then echo "check-scan-bad: FAIL, $$case passed"; exit 1; fi; \
	  cat $$run/*.log | grep -q -- "$$expected" || { echo "check-scan-bad: FAIL, $$case failed without '$$expected'"; exit 1; }; \
	done; \
	echo "check-scan-bad: pass, the scan check failed each bad case for its planted fault"

# The top's bench, as check-scan-top built it, with the capture one period after the snapshot
check-scan-top-bad:
	@$(call scan_missing,check-scan-top-bad,$(SCAN_TOP)/obj_dir/Vxwb_top_scan_tb)
	@timeout $(CHECK_TIMEOUT) $(SCAN_TOP)/obj_dir/Vxwb_top_scan_tb +capture_late=1 > $(SCAN_TOP)/late.log 2>&1; \
	  grep -E '^(FAIL|SCAN)' $(SCAN_TOP)/late.log | head -5; \
	  if grep -q '^SCAN PASS' $(SCAN_TOP)/late.log; then echo "check-scan-top-bad: FAIL, a late capture passed"; exit 1; fi; \
	  grep -q '^FAIL chain 0 capture' $(SCAN_TOP)/late.log || { echo "check-scan-top-bad: FAIL, no capture fault found"; exit 1; }; \
	  echo "check-scan-top-bad: pass, the top's scan check failed a capture one period late"

# The top's netlist as check-scan-top read it, with the retimed scan enable of group 3 held low.
# The RTL benches cannot see this fault, because the RTL has no chains. The group's chains, and the
# chains of group 0 that thread the east trunk's flops, must fail.
SCAN_STUCK ?= $(CHECKS_BUILD)/scan_stuck
check-scan-top-stuck:
	@$(call scan_missing,check-scan-top-stuck,$(SCAN_TOP)/input/xwb_top.v $(SCAN_TOP)/input/xwb_slice.v)
	@rm -rf $(SCAN_STUCK) && mkdir -p $(SCAN_STUCK)/input
	@cp $(SCAN_TOP)/input/xwb_slice.v $(SCAN_STUCK)/input/xwb_slice.v
	@python3 scripts/scan_stuck.py $(SCAN_TOP)/input/xwb_top.v 'u_scan_enable.group_stage[3]' $(SCAN_STUCK)/input/xwb_top.v
	@scripts/scan_check.sh check-scan-top-stuck $(SCAN_STUCK) xwb_top $(SCAN_STUCK)/input/xwb_slice.v $(SCAN_STUCK)/input/xwb_top.v \
	  > $(SCAN_STUCK)/check.log 2>&1; status=$$?; tail -1 $(SCAN_STUCK)/check.log; \
	  if [ $$status -eq 0 ]; then echo "check-scan-top-stuck: FAIL, the chains shifted with the scan enable of group 3 held low"; exit 1; fi; \
	  for chain in 12 13 14 15; do \
	    grep -q "^FAIL chain $$chain shift:" $(SCAN_STUCK)/check.log \
	      || { echo "check-scan-top-stuck: FAIL, chain $$chain did not fail its shift"; exit 1; }; \
	  done; \
	  echo "check-scan-top-stuck: pass, the scan check failed the chains of group 3 with its scan enable held low"

# threshold flavours and hold buffers

LEVEL ?= xwb_slice
CELLS_STAGE ?= 2_place
CELLS_BUILD := $(CHECKS_BUILD)/cells
CELLS_CHECK = DEF=$(1) EXTRA_LEFS="$(2)" openroad -no_init -exit scripts/check_cells.tcl

.PHONY: check-cells check-cells-bad

check-cells:
	@rm -rf $(CELLS_BUILD)/$(LEVEL) && mkdir -p $(CELLS_BUILD)/$(LEVEL)
	@test -f $(PNR_BUILD)/$(LEVEL)/$(CELLS_STAGE).def || { echo "check-cells $(LEVEL): FAIL, no $(PNR_BUILD)/$(LEVEL)/$(CELLS_STAGE).def"; exit 1; }
	@cp $(PNR_BUILD)/$(LEVEL)/$(CELLS_STAGE).def $(CELLS_BUILD)/$(LEVEL)/layout.def
	@if [ $(LEVEL) = xwb_top ]; then cp $(SLICE_LAYOUT)/xwb_slice.lef $(CELLS_BUILD)/$(LEVEL)/; fi
	@$(call CELLS_CHECK,$(CELLS_BUILD)/$(LEVEL)/layout.def,$(if $(filter xwb_top,$(LEVEL)),$(CELLS_BUILD)/$(LEVEL)/xwb_slice.lef)) \
	  > $(CELLS_BUILD)/$(LEVEL)/check.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL|cells)' $(CELLS_BUILD)/$(LEVEL)/check.log; \
	  if [ $$status -eq 0 ] && grep -q '^check_cells: pass' $(CELLS_BUILD)/$(LEVEL)/check.log; then \
	    echo "check-cells $(LEVEL): pass ($(CELLS_STAGE))"; \
	  else \
	    tail -2 $(CELLS_BUILD)/$(LEVEL)/check.log; echo "check-cells $(LEVEL): FAIL ($(CELLS_STAGE))"; exit 1; \
	  fi

# the bad layout in tests/cases breaks both limits, and a missing layout must fail too
check-cells-bad:
	@mkdir -p $(CELLS_BUILD)
	@$(call CELLS_CHECK,tests/cases/cells_bad.def,) > $(CELLS_BUILD)/bad.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|check_cells)' $(CELLS_BUILD)/bad.log; \
	  if [ $$status -eq 0 ]; then echo "check-cells-bad: FAIL, the bad layout passed"; exit 1; fi; \
	  for fault in "SLVT 33.3% of cells (3 of 9), over 25%" "hold buffers 27.3% of cell area (2 cells"; do \
	    grep -qF -- "$$fault" $(CELLS_BUILD)/bad.log || { echo "check-cells-bad: FAIL, missed: $$fault"; exit 1; }; \
	  done
	@$(call CELLS_CHECK,$(CELLS_BUILD)/missing.def,) > $(CELLS_BUILD)/missing.log 2>&1 \
	  && { echo "check-cells-bad: FAIL, a missing layout passed"; exit 1; } || grep -m1 ERROR $(CELLS_BUILD)/missing.log
	@echo "check-cells-bad: pass, the check failed the bad layout on both limits and a missing one"

# four-state reset

RESET_X := $(CHECKS_BUILD)/reset_x
RESET_X_STAGE ?= 2_place
RESET_X_TOP_FILES = $(RTL_FILES) $(sort $(wildcard tb/models/*.sv)) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(TB_CELLS) tb/reset_x/xwb_reset_x_tb.sv
RESET_X_SLICE_FILES = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
  tb/scan/cells_physical.sv $(sort $(wildcard tb/models/*.sv)) $(RESET_X)/slice/xwb_slice.v tb/reset_x/xwb_slice_reset_x_tb.sv

# reset_x_run (NAME, DIR, FILES, TOP, PLUSARGS): the verdict is the bench's last line and the exit status
define reset_x_run
mkdir -p $(2); printf '%s\n' $(3) > $(2)/files.f; \
for file in $(3); do [ -f $$file ] || { echo "$(1): FAIL, no $$file"; exit 1; }; done; \
start=$$SECONDS; timeout $(CHECK_TIMEOUT) $(call run_four_state,$(2)/files.f,$(4),$(5),$(2)/run.log); status=$$?; \
grep -E '^ERROR' $(2)/run.log | head -5; grep -E '^(resets? released|every control|RESET X FAIL)' $(2)/run.log; \
if [ $$status -eq 0 ] && grep -q '^RESET X PASS$$' $(2)/run.log; then \
  echo "$(1): pass, no control output unknown after the shortest resets ($$((SECONDS - start)) s)"; \
else \
  [ $$status -eq 124 ] && echo "$(1): FAIL, timed out after $(CHECK_TIMEOUT) s" || echo "$(1): FAIL ($$((SECONDS - start)) s)"; exit 1; \
fi
endef

.PHONY: check-reset-x check-reset-x-top check-reset-x-slice check-reset-x-bad

check-reset-x: check-reset-x-top check-reset-x-slice

check-reset-x-top:
	@rm -rf $(RESET_X)/top
	@$(call reset_x_run,check-reset-x-top,$(RESET_X)/top,$(RESET_X_TOP_FILES),xwb_reset_x_tb,+period_ns=$(CORE_PERIOD_NS))

# the placed slice, with the kit's own cell models
check-reset-x-slice:
	@rm -rf $(RESET_X)/slice && mkdir -p $(RESET_X)/slice
	@test -f $(SLICE_LAYOUT)/$(RESET_X_STAGE).v || { echo "check-reset-x-slice: FAIL, no $(SLICE_LAYOUT)/$(RESET_X_STAGE).v"; exit 1; }
	@sed -E 's/(\w+_ASAP7_75t)_(L|SL)\b/\1_R/g' $(SLICE_LAYOUT)/$(RESET_X_STAGE).v > $(RESET_X)/slice/xwb_slice.v
	@$(call reset_x_run,check-reset-x-slice,$(RESET_X)/slice,$(RESET_X_SLICE_FILES),xwb_slice_reset_x_tb,+period_ns=$(CORE_PERIOD_NS))

# Each bad run must fail: resets of one cycle, the interrupt registers of the AHB block without
# their reset (a copy of its RTL with those two lines deleted), the AHB block's hold state
# cleared only by hready or the end of the reset (a copy without the clear while hresetn is low),
# and a missing model file.
RESET_X_BAD_AHB = $(RESET_X)/bad_interrupt/xwb_ahb_regs.sv
RESET_X_BAD_HOLD = $(RESET_X)/bad_hold/xwb_ahb_regs.sv
check-reset-x-bad:
	@rm -rf $(RESET_X)/bad_*
	@( $(call reset_x_run,short resets,$(RESET_X)/bad_short,$(RESET_X_TOP_FILES),xwb_reset_x_tb,+core_reset_cycles=1 +host_reset_cycles=1) ) \
	  && { echo "check-reset-x-bad: FAIL, short resets passed"; exit 1; } || true
	@grep -q 'RESET X FAIL: 35 outputs' $(RESET_X)/bad_short/run.log || { echo "check-reset-x-bad: FAIL, short resets failed for another reason"; exit 1; }
	@mkdir -p $(RESET_X)/bad_interrupt
	@sed -e "/irq_status <= '0;/d" -e "/irq_enable <= '0;/d" rtl/xwb_ahb_regs.sv > $(RESET_X_BAD_AHB)
	@( $(call reset_x_run,interrupts without reset,$(RESET_X)/bad_interrupt,$(filter-out rtl/xwb_ahb_regs.sv,$(RESET_X_TOP_FILES)) $(RESET_X_BAD_AHB),xwb_reset_x_tb,) ) \
	  && { echo "check-reset-x-bad: FAIL, interrupts without reset passed"; exit 1; } || true
	@grep -q 'irq unknown' $(RESET_X)/bad_interrupt/run.log || { echo "check-reset-x-bad: FAIL, irq was not found unknown"; exit 1; }
	@mkdir -p $(RESET_X)/bad_hold
	@sed -e 's/waiting & ~rst_n & (held_new | rst_early_n);/waiting \& ~rst_n;/' rtl/xwb_ahb_regs.sv > $(RESET_X_BAD_HOLD)
	@! cmp -s rtl/xwb_ahb_regs.sv $(RESET_X_BAD_HOLD) || { echo "check-reset-x-bad: FAIL, the hold state's clear was not found to take out"; exit 1; }
	@( $(call reset_x_run,hold state without reset,$(RESET_X)/bad_hold,$(filter-out rtl/xwb_ahb_regs.sv,$(RESET_X_TOP_FILES)) $(RESET_X_BAD_HOLD),xwb_reset_x_tb,+period_ns=$(CORE_PERIOD_NS)) ) \
	  && { echo "check-reset-x-bad: FAIL, the hold state without reset passed"; exit 1; } || true
	@grep -q 'idle bus shows hreadyout' $(RESET_X)/bad_hold/run.log || { echo "check-reset-x-bad: FAIL, hreadyout was not found wrong on the idle bus"; exit 1; }
	@( $(call reset_x_run,missing model,$(RESET_X)/bad_missing,$(RESET_X_TOP_FILES) tb/models/missing.sv,xwb_reset_x_tb,) ) \
	  && { echo "check-reset-x-bad: FAIL, a missing file passed"; exit 1; } || true
	@echo "check-reset-x-bad: pass, the check failed short resets, interrupt registers without reset, the AHB hold state without reset and a missing file"

# channel ports of the top

FLOORPLAN_TOP_DEF ?= $(TOP_LAYOUT)/$(FLOORPLAN_STAGE).def
FLOORPLAN_TOP_SLICE_LEF ?= $(SLICE_LAYOUT)/xwb_slice.lef
FLOORPLAN_TOP_BAD := $(CHECKS_BUILD)/floorplan_top_bad

.PHONY: check-floorplan-top-bad

# A copy of the top's layout with the first buffer behind ch0_ready made an inverter must fail,
# with that port untraced.
check-floorplan-top-bad:
	@for file in $(FLOORPLAN_TOP_DEF) $(FLOORPLAN_TOP_SLICE_LEF); do \
	  [ -f $$file ] || { echo "check-floorplan-top-bad: FAIL, no $$file"; exit 1; }; done
	@rm -rf $(FLOORPLAN_TOP_BAD) && mkdir -p $(FLOORPLAN_TOP_BAD)
	@buffer=$$(grep -m1 -oE '^ *- ch0_ready \( PIN ch0_ready \) \( \S+ A \)' $(FLOORPLAN_TOP_DEF) | awk '{print $$8}'); \
	  [ -n "$$buffer" ] || { echo "check-floorplan-top-bad: FAIL, no buffer behind ch0_ready"; exit 1; }; \
	  sed -E "s/^(    - $$buffer )BUF(x\S+) /\1INV\2 /" $(FLOORPLAN_TOP_DEF) > $(FLOORPLAN_TOP_BAD)/xwb_top.def; \
	  grep -qE "^    - $$buffer INV" $(FLOORPLAN_TOP_BAD)/xwb_top.def || { echo "check-floorplan-top-bad: FAIL, $$buffer was not changed"; exit 1; }; \
	  echo "$$buffer made an inverter"
	@LEVEL=xwb_top LIMITS=signoff/xwb_top.limits.toml DEF=$(FLOORPLAN_TOP_BAD)/xwb_top.def EXTRA_LEFS=$(FLOORPLAN_TOP_SLICE_LEF) \
	  SLICE_DIR=$(patsubst %/,%,$(dir $(FLOORPLAN_TOP_SLICE_LEF))) openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOORPLAN_TOP_BAD)/check.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|check_floorplan)' $(FLOORPLAN_TOP_BAD)/check.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-top-bad: FAIL, the check passed"; exit 1; fi; \
	  for fault in "u_slice0/ch_ready reaches 0 ports" "port ch0_ready is reached from no slice pin" "ports traced to a slice pin straight above (1 pins untraced)"; do \
	    grep -qF -- "$$fault" $(FLOORPLAN_TOP_BAD)/check.log || { echo "check-floorplan-top-bad: FAIL, missed: $$fault"; exit 1; }; \
	  done
	@echo "check-floorplan-top-bad: pass, the check failed the top with an untraceable channel port"

# commands of the layout scripts

# The list is written by OpenROAD and committed, since CI may not have OpenROAD. at_mean_arrival
# comes from the sign-off's SDC helper, which the constraints source before the flow calls it.
OPENROAD_COMMANDS := scripts/openroad_commands.txt
FLOW_SCRIPTS = $(sort $(shell find flow -name '*.tcl'))
FLOW_COMMANDS_BAD := $(CHECKS_BUILD)/flow_commands_bad
FLOW_COMMANDS_CHECK = python3 scripts/check_flow_commands.py --commands $(OPENROAD_COMMANDS) \
  --defines $(PNR_PROCS) --allow at_mean_arrival

.PHONY: check-flow-commands check-flow-commands-bad openroad-commands

check-flow-commands:
	@$(FLOW_COMMANDS_CHECK) $(FLOW_SCRIPTS)

# Two copies must fail, each on the one fault planted in it: the eco stage calling the router's
# routed repair by its own name, and the finish stage giving extract_parasitics the router's
# -for_timing.
check-flow-commands-bad:
	@rm -rf $(FLOW_COMMANDS_BAD) && mkdir -p $(FLOW_COMMANDS_BAD)
	@sed 's/^repair_routed_layout /repair_routed_timing /' flow/common/eco.tcl > $(FLOW_COMMANDS_BAD)/eco.tcl
	@line=$$(grep -n '^repair_routed_timing ' $(FLOW_COMMANDS_BAD)/eco.tcl | cut -d: -f1); \
	  [ -n "$$line" ] || { echo "check-flow-commands-bad: FAIL, repair_routed_timing was not put back"; exit 1; }; \
	  $(FLOW_COMMANDS_CHECK) $(filter-out flow/common/eco.tcl,$(FLOW_SCRIPTS)) $(FLOW_COMMANDS_BAD)/eco.tcl \
	    > $(FLOW_COMMANDS_BAD)/command.log 2>&1; status=$$?; cat $(FLOW_COMMANDS_BAD)/command.log; \
	  if [ $$status -eq 0 ]; then echo "check-flow-commands-bad: FAIL, the check passed the eco stage"; exit 1; fi; \
	  grep -qx "$(FLOW_COMMANDS_BAD)/eco.tcl:$$line: unknown command repair_routed_timing" $(FLOW_COMMANDS_BAD)/command.log \
	    || { echo "check-flow-commands-bad: FAIL, repair_routed_timing at line $$line was not named"; exit 1; }; \
	  grep -q ', 1 unknown, .*, 0 not taken, .*, 0 unreadable$$' $(FLOW_COMMANDS_BAD)/command.log \
	    || { echo "check-flow-commands-bad: FAIL, the check failed the eco stage for more than the planted command"; exit 1; }
	@sed 's/^extract_timing_parasitics$$/extract_parasitics -for_timing/' flow/common/finish.tcl > $(FLOW_COMMANDS_BAD)/finish.tcl
	@line=$$(grep -n '^extract_parasitics -for_timing$$' $(FLOW_COMMANDS_BAD)/finish.tcl | cut -d: -f1); \
	  [ -n "$$line" ] || { echo "check-flow-commands-bad: FAIL, -for_timing was not put back"; exit 1; }; \
	  $(FLOW_COMMANDS_CHECK) $(filter-out flow/common/finish.tcl,$(FLOW_SCRIPTS)) $(FLOW_COMMANDS_BAD)/finish.tcl \
	    > $(FLOW_COMMANDS_BAD)/option.log 2>&1; status=$$?; cat $(FLOW_COMMANDS_BAD)/option.log; \
	  if [ $$status -eq 0 ]; then echo "check-flow-commands-bad: FAIL, the check passed the finish stage"; exit 1; fi; \
	  grep -qx "$(FLOW_COMMANDS_BAD)/finish.tcl:$$line: extract_parasitics takes no option -for_timing" $(FLOW_COMMANDS_BAD)/option.log \
	    || { echo "check-flow-commands-bad: FAIL, -for_timing at line $$line was not named"; exit 1; }; \
	  grep -q ', 0 unknown, .*, 1 not taken, .*, 0 unreadable$$' $(FLOW_COMMANDS_BAD)/option.log \
	    || { echo "check-flow-commands-bad: FAIL, the check failed the finish stage for more than the planted option"; exit 1; }
	@echo "check-flow-commands-bad: pass, the check failed the eco stage on repair_routed_timing and the finish stage on extract_parasitics -for_timing"

openroad-commands:
	COMMAND_LIST=$(OPENROAD_COMMANDS).new openroad -no_init -no_splash -exit scripts/openroad_commands.tcl
	mv $(OPENROAD_COMMANDS).new $(OPENROAD_COMMANDS)
