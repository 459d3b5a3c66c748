TB_BUILD := $(BUILD)/tb
TB_RUNS := workload single_channel latency rewrite rewrite_last keys malformed backpressure core_reset ahb_reset core_reset_command both_resets
TB_PERIOD_NS ?= $(CORE_PERIOD_NS)
TB_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v)
TB_RTL := $(GRADE_PACKAGE) rtl/xwb_pkg.sv $(filter-out rtl/xwb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_FILES := $(TB_RTL) $(sort $(wildcard tb/models/*.sv)) $(TB_CELLS) tb/xwb_tb_pkg.sv tb/xwb_tb.sv
TB_VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module xwb_tb

.PHONY: bench bench-build bench-four-state bench-phase bench-units bench-unit-mutants bench-contract-bad bench-admission-bad \
  bench-drain-bad

# the phase generator alone, at its own ports
TB_PHASE_BUILD := $(TB_BUILD)/phase
bench-phase:
	mkdir -p $(TB_PHASE_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module xwb_scan_phase_tb \
	  --Mdir $(TB_PHASE_BUILD)/obj_dir rtl/xwb_scan_phase.sv tb/phase/xwb_scan_phase_tb.sv > $(TB_PHASE_BUILD)/build.log 2>&1 \
	  || { tail -20 $(TB_PHASE_BUILD)/build.log; exit 1; }
	$(TB_PHASE_BUILD)/obj_dir/Vxwb_scan_phase_tb > $(TB_PHASE_BUILD)/run.log 2>&1; \
	  grep '^ERROR' $(TB_PHASE_BUILD)/run.log | head -5; grep -v '^- ' $(TB_PHASE_BUILD)/run.log | tail -1 | grep -q '^BENCH PASS$$' \
	  && echo "bench-phase: BENCH PASS" || { echo "bench-phase: BENCH FAIL"; exit 1; }

# the counters, the scan enables and the register block at their own ports; then the mutants that
# the design-level benches leave alive in them, each of which the unit bench must fail. The register
# block also runs its power-up alone from many random start states, one process for each seed,
# because Verilator draws the start state once per run
TB_UNITS_BUILD := $(TB_BUILD)/units
bench-units:
	@mkdir -p $(TB_UNITS_BUILD)
	@status=0; \
	for unit in counter_cdc scan_enable ahb_regs; do \
	  flags=""; \
	  seeds=""; \
	  case $$unit in \
	    counter_cdc) files="rtl/xwb_sync.sv rtl/xwb_clock_gate.sv rtl/xwb_counter_cdc.sv $(TB_CELLS)";; \
	    scan_enable) files="rtl/xwb_scan_phase.sv rtl/xwb_scan_enable.sv";; \
	    ahb_regs) files="rtl/xwb_sync.sv rtl/xwb_clock_gate.sv rtl/xwb_ahb_regs.sv $(TB_CELLS)"; \
	      flags="--x-initial unique"; seeds=$$(seq 1 1000);; \
	  esac; \
	  verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style $$flags --top-module xwb_$${unit}_tb \
	    --Mdir $(TB_UNITS_BUILD)/$$unit $$files tb/units/xwb_$${unit}_tb.sv > $(TB_UNITS_BUILD)/$$unit.build.log 2>&1 \
	    || { tail -20 $(TB_UNITS_BUILD)/$$unit.build.log; echo "bench-units: $$unit: not built"; status=1; continue; }; \
	  timeout 120 $(TB_UNITS_BUILD)/$$unit/Vxwb_$${unit}_tb > $(TB_UNITS_BUILD)/$$unit.log 2>&1; \
	  failed=""; \
	  for seed in $$seeds; do \
	    seed_log=$(TB_UNITS_BUILD)/$$unit/seed.log; \
	    timeout 10 $(TB_UNITS_BUILD)/$$unit/Vxwb_$${unit}_tb +power_up +verilator+rand+reset+2 +verilator+seed+$$seed \
	      > $$seed_log 2>&1; \
	    grep -v '^- ' $$seed_log | tail -1 | grep -q '^BENCH PASS$$' && continue; \
	    failed="$$failed $$seed"; \
	    echo "ERROR seed $$seed: $$(grep -v '^- ' $$seed_log | grep -v -m1 '^BENCH' | sed 's/^ERROR //')" >> $(TB_UNITS_BUILD)/$$unit.log; \
	  done; \
	  if [ -n "$$failed" ]; then \
	    printf 'random start fails with seeds%s\nBENCH FAIL\n' "$$failed" >> $(TB_UNITS_BUILD)/$$unit.log; \
	  elif [ -n "$$seeds" ]; then \
	    echo "- random start passes with $$(wc -w <<< "$$seeds") seeds" >> $(TB_UNITS_BUILD)/$$unit.log; \
	  fi; \
	  grep '^ERROR' $(TB_UNITS_BUILD)/$$unit.log | head -5; \
	  result=$$(grep -v '^- ' $(TB_UNITS_BUILD)/$$unit.log | tail -1); \
	  echo "bench-units: $$unit: $$result"; \
	  grep -q '^BENCH PASS$$' <<< "$$result" || status=1; \
	done; \
	exit $$status

bench-unit-mutants:
	mkdir -p $(TB_UNITS_BUILD)/mutants
	THREADS=$(THREADS) python3 tb/units/mutants.py $(TB_UNITS_BUILD)/mutants

# the slice's header rules and the rewrite bound, each seen to fail once. A copy of the dispatch logic
# that ignores admit_ok, and one that sends a probe with the last beat for the same slice, must fire
# the slice port checker in single_channel; the rewrite run with its bound one beat tighter must fail.
# the error limit is raised so that earlier assertions do not stop the run before the one looked for
TB_CONTRACT_BUILD := $(TB_BUILD)/contract
bench-contract-bad:
	@mkdir -p $(TB_CONTRACT_BUILD)
	@status=0; \
	for change in admission last_beat; do \
	  case $$change in \
	    admission) edit='s/ & admit_ok\[k\];/;/'; message='header without admit_ok since the previous header';; \
	    last_beat) edit='s/ & (next_dest != forward_dest)//'; message='header in the cycle right behind a last beat';; \
	  esac; \
	  folder=$(TB_CONTRACT_BUILD)/$$change; \
	  mkdir -p $$folder; \
	  sed "$$edit" rtl/xwb_dispatch.sv > $$folder/xwb_dispatch.sv; \
	  if cmp -s rtl/xwb_dispatch.sv $$folder/xwb_dispatch.sv; then \
	    echo "bench-contract-bad: $$change: FAIL, the change does not apply to rtl/xwb_dispatch.sv"; status=1; continue; \
	  fi; \
	  verilator $(TB_VERILATOR_FLAGS) --Mdir $$folder/obj_dir $(filter-out rtl/xwb_dispatch.sv,$(TB_FILES)) \
	    $$folder/xwb_dispatch.sv > $$folder/build.log 2>&1 \
	    || { tail -20 $$folder/build.log; echo "bench-contract-bad: $$change: FAIL, not built"; status=1; continue; }; \
	  timeout 300 $$folder/obj_dir/Vxwb_tb +test=single_channel +period_ns=$(TB_PERIOD_NS) +verilator+error+limit+1000 \
	    > $$folder/single_channel.log 2>&1; \
	  if grep -q "slice port: $$message" $$folder/single_channel.log; then \
	    echo "bench-contract-bad: $$change: pass, $$(grep -m1 "slice port: $$message" $$folder/single_channel.log)"; \
	  else \
	    echo "bench-contract-bad: $$change: FAIL, the slice port checker stays silent"; status=1; \
	  fi; \
	done; \
	$(MAKE) --no-print-directory bench-build BUILD=$(BUILD) > $(TB_CONTRACT_BUILD)/bench-build.log 2>&1 \
	  || { tail -20 $(TB_CONTRACT_BUILD)/bench-build.log; echo "bench-contract-bad: bound: FAIL, not built"; exit 1; }; \
	timeout 300 $(TB_BUILD)/obj_dir/Vxwb_tb +test=rewrite +period_ns=$(TB_PERIOD_NS) +rewrite_bound_beat=7 \
	  > $(TB_CONTRACT_BUILD)/rewrite_bound_7.log 2>&1; \
	if grep -q "not before the port took beat 7" $(TB_CONTRACT_BUILD)/rewrite_bound_7.log \
	   && grep -v '^- ' $(TB_CONTRACT_BUILD)/rewrite_bound_7.log | tail -1 | grep -q '^BENCH FAIL'; then \
	  echo "bench-contract-bad: bound: pass, $$(grep -m1 'not before the port took beat 7' $(TB_CONTRACT_BUILD)/rewrite_bound_7.log | sed 's/^BENCH ERROR at [0-9.]* ns: //')"; \
	else \
	  echo "bench-contract-bad: bound: FAIL, the rewrite run passes with the bound at beat 7"; status=1; \
	fi; \
	exit $$status

# the top's admission lockout one cycle short, as it was while the slice's admit_ok was counted as one
# register stage. A copy of the top with that value must lose an lba in the backpressure run, where a
# good lba follows a short one into the last slot of an outer slice. The error limit is raised so that
# the slice port checker does not stop the run before the loss shows at the channel
TB_ADMISSION_BUILD := $(TB_BUILD)/admission
bench-admission-bad:
	@mkdir -p $(TB_ADMISSION_BUILD)
	@sed 's/SLICE_ADMIT_STAGES = 2;/SLICE_ADMIT_STAGES = 1;/' rtl/xwb_top.sv > $(TB_ADMISSION_BUILD)/xwb_top.sv; \
	if cmp -s rtl/xwb_top.sv $(TB_ADMISSION_BUILD)/xwb_top.sv; then \
	  echo "bench-admission-bad: FAIL, the change does not apply to rtl/xwb_top.sv"; exit 1; \
	fi; \
	verilator $(TB_VERILATOR_FLAGS) --Mdir $(TB_ADMISSION_BUILD)/obj_dir $(filter-out rtl/xwb_top.sv,$(TB_FILES)) \
	  $(TB_ADMISSION_BUILD)/xwb_top.sv > $(TB_ADMISSION_BUILD)/build.log 2>&1 \
	  || { tail -20 $(TB_ADMISSION_BUILD)/build.log; echo "bench-admission-bad: FAIL, not built"; exit 1; }; \
	log=$(TB_ADMISSION_BUILD)/backpressure.log; \
	timeout 300 $(TB_ADMISSION_BUILD)/obj_dir/Vxwb_tb +test=backpressure +period_ns=$(TB_PERIOD_NS) +verilator+error+limit+1000 \
	  > $$log 2>&1; \
	if grep -q 'not delivered' $$log && grep -v '^- ' $$log | tail -1 | grep -q '^BENCH FAIL'; then \
	  echo "bench-admission-bad: pass, $$(grep -m1 'not delivered' $$log | sed 's/^BENCH ERROR at [0-9.]* ns: //')"; \
	  grep -m1 'slice port: header without admit_ok' $$log | sed 's/^.*Assertion failed in /bench-admission-bad: also /'; \
	else \
	  echo "bench-admission-bad: FAIL, no lba lost in the backpressure run ($$(grep -v '^- ' $$log | tail -1))"; exit 1; \
	fi

# the read-to-word latency one cycle short, as it stands when a stage is added on the bank-read path and
# the constant is left alone, so the drain before a slot restarts is one cycle short too. The runs pass
# with that drain alone, so it is the slice's latency assertions, built on the same constant, that must
# fire in the runs that re-arm slots (re-arm across pairs in latency, and rewrite). A copy with the
# constant above the cap must draw the slice's elaboration error
TB_DRAIN_BUILD := $(TB_BUILD)/drain_bad
bench-drain-bad:
	@mkdir -p $(TB_DRAIN_BUILD)/cap
	@sed 's/READ_TO_WORD_CYCLES = \(.*\);/READ_TO_WORD_CYCLES = \1 - 1;/' rtl/xwb_pkg.sv > $(TB_DRAIN_BUILD)/xwb_pkg.sv; \
	if cmp -s rtl/xwb_pkg.sv $(TB_DRAIN_BUILD)/xwb_pkg.sv; then \
	  echo "bench-drain-bad: FAIL, the change does not apply to rtl/xwb_pkg.sv"; exit 1; \
	fi; \
	verilator $(TB_VERILATOR_FLAGS) --Mdir $(TB_DRAIN_BUILD)/obj_dir $(TB_DRAIN_BUILD)/xwb_pkg.sv \
	  $(filter-out rtl/xwb_pkg.sv,$(TB_FILES)) > $(TB_DRAIN_BUILD)/build.log 2>&1 \
	  || { tail -20 $(TB_DRAIN_BUILD)/build.log; echo "bench-drain-bad: FAIL, not built"; exit 1; }; \
	status=0; \
	for run in latency rewrite; do \
	  log=$(TB_DRAIN_BUILD)/$$run.log; \
	  timeout 300 $(TB_DRAIN_BUILD)/obj_dir/Vxwb_tb +test=$$run +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  first=$$(grep -m1 'Assertion failed' $$log); \
	  if grep -q -E '\.(first_word_latency|bypass_block_age):' <<< "$$first" \
	     && ! grep -v '^- ' $$log | tail -1 | grep -q '^BENCH PASS$$'; then \
	    echo "bench-drain-bad: $$run: pass, $$(sed 's/^.*Assertion failed in //' <<< "$$first")"; \
	  else \
	    echo "bench-drain-bad: $$run: FAIL, no latency assertion fired ($$(grep -v '^- ' $$log | tail -1))"; status=1; \
	  fi; \
	done; \
	sed 's/READ_TO_WORD_CYCLES = .*;/READ_TO_WORD_CYCLES = READ_TO_WORD_CAP + 1;/' rtl/xwb_pkg.sv > $(TB_DRAIN_BUILD)/cap/xwb_pkg.sv; \
	verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module xwb_slice $(TB_DRAIN_BUILD)/cap/xwb_pkg.sv \
	  $(filter-out rtl/xwb_pkg.sv,$(TB_RTL)) $(sort $(wildcard tb/models/*.sv)) $(TB_CELLS) > $(TB_DRAIN_BUILD)/cap/lint.log 2>&1; \
	if grep -q 'above the cap of' $(TB_DRAIN_BUILD)/cap/lint.log; then \
	  echo "bench-drain-bad: cap: pass, $$(grep -m1 -o 'bank read to first word takes.*' $(TB_DRAIN_BUILD)/cap/lint.log)"; \
	else \
	  echo "bench-drain-bad: cap: FAIL, the slice elaborates with the latency above the cap"; status=1; \
	fi; \
	exit $$status

bench-build: $(TB_BUILD)/obj_dir/Vxwb_tb

$(TB_BUILD)/obj_dir/Vxwb_tb: $(TB_FILES)
	mkdir -p $(TB_BUILD)
	verilator $(TB_VERILATOR_FLAGS) --Mdir $(TB_BUILD)/obj_dir $(TB_FILES) > $(TB_BUILD)/build.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/build.log; exit 1; }

# every run passes only with BENCH PASS as its last line of bench output
bench: $(TB_BUILD)/obj_dir/Vxwb_tb
	@status=0; \
	for run in $(TB_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/obj_dir/Vxwb_tb +test=$$run +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -v '^- ' $(TB_BUILD)/$$run.log | tail -1); \
	  printf '%-20s %6.2f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$result"; \
	  grep -q '^BENCH PASS$$' <<< "$$result" || status=1; \
	done; \
	exit $$status

TB_FOUR_STATE_TEST ?= both_resets

# run_four_state (FILE_LIST, TOP, PLUSARGS, LOG) comes from the tool include
# the simulator may print warnings after the bench's verdict, so the verdict line is read
bench-four-state:
	@test -n '$(value run_four_state)' || { echo "run_four_state is not defined by the tool include"; exit 1; }
	mkdir -p $(TB_BUILD)/four_state
	printf '%s\n' $(TB_FILES) > $(TB_BUILD)/four_state/files.f
	$(call run_four_state,$(TB_BUILD)/four_state/files.f,xwb_tb,+test=$(TB_FOUR_STATE_TEST) +period_ns=$(TB_PERIOD_NS),$(TB_BUILD)/four_state/$(TB_FOUR_STATE_TEST).log); \
	  status=$$?; tail -3 $(TB_BUILD)/four_state/$(TB_FOUR_STATE_TEST).log; \
	  grep -E '^BENCH (PASS|FAIL)' $(TB_BUILD)/four_state/$(TB_FOUR_STATE_TEST).log | tail -1 | grep -q '^BENCH PASS$$' && exit $$status || exit 1
