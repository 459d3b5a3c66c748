SYNTH ?= gatesyn
PNR ?= laypnr
SIM_FOUR_STATE ?= poppy
EQUIV ?= eqcheck

LIBERTY_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBERTY := $(LIBERTY_DIR)/fakeram_256x128.lib $(LIBERTY_DIR)/fakeram7_64x256.lib

# a copy of the package may stand in for the committed one (CIPHER_STAGES trials)
RTL_PACKAGE ?= rtl/xwb_pkg.sv
GRADE_PACKAGE := rtl/grade/xwb_grade_$(GRADE).sv
ifeq ($(wildcard $(GRADE_PACKAGE)),)
$(error grade $(GRADE) has no package $(GRADE_PACKAGE))
endif
RTL_FILES = $(GRADE_PACKAGE) $(RTL_PACKAGE) $(filter-out rtl/xwb_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SYNTH_DIR ?= $(BUILD)/synth
SLICE_SYNTH ?= $(SYNTH_DIR)/xwb_slice
TOP_SYNTH ?= $(SYNTH_DIR)/xwb_top

.PHONY: synth synth-slice synth-top equiv-slice equiv-slice-placed

synth: synth-slice synth-top

synth-slice:
	mkdir -p $(SLICE_SYNTH)
	THREADS=$(THREADS) $(SYNTH) tools/synth.tcl xwb_slice $(SLICE_SYNTH) $(RTL_FILES) > $(SLICE_SYNTH)/synth.log 2>&1 || (tail -20 $(SLICE_SYNTH)/synth.log; false)
	grep -h 'FLOW-04[0-2]' $(SLICE_SYNTH)/synth.log
	cat $(SLICE_SYNTH)/thresholds.txt

synth-top:
	mkdir -p $(TOP_SYNTH)
	THREADS=$(THREADS) $(SYNTH) tools/synth.tcl xwb_top $(TOP_SYNTH) $(RTL_FILES) > $(TOP_SYNTH)/synth.log 2>&1 || (tail -20 $(TOP_SYNTH)/synth.log; false)
	grep -h 'FLOW-04[0-2]' $(TOP_SYNTH)/synth.log
	cat $(TOP_SYNTH)/thresholds.txt

# the layouts' netlists follow the RTL, the synthesis script and the constraints with the grade's period
SYNTH_CONSTRAINTS := constraints/grades.txt constraints/xwb_grade.sdc constraints/xwb_derates.sdc
$(SLICE_SYNTH)/synth.v: $(RTL_FILES) tools/synth.tcl $(SYNTH_CONSTRAINTS) $(wildcard constraints/xwb_slice_*.sdc)
	$(MAKE) --no-print-directory synth-slice
$(TOP_SYNTH)/synth.v: $(RTL_FILES) tools/synth.tcl $(SYNTH_CONSTRAINTS) $(wildcard constraints/xwb_top_*.sdc)
	$(MAKE) --no-print-directory synth-top

# the checker refuses links and inputs in its own folder, so it runs in the real
# build folder with its inputs copied one level below
EQUIV_RUN = $(realpath $(SYNTH_DIR))/equiv_slice
quoted_liberty = $(subst $(space),$(comma) ,$(foreach file,$(CELL_LIBERTY) $(MACRO_LIBERTY),'$(file)'))
space := $(subst ,, )
comma := ,

equiv-slice:
	rm -rf $(EQUIV_RUN)
	mkdir -p $(EQUIV_RUN)/in
	cp $(SLICE_SYNTH)/synth.v $(EQUIV_RUN)/in/synth.v
	cp -r $(SLICE_SYNTH)/stages $(EQUIV_RUN)/in/stages
	$(SYNTH) ref --top xwb_slice $(addprefix --lib ,$(CELL_LIBERTY) $(MACRO_LIBERTY)) --ignore-assertions \
	  --findings $(EQUIV_RUN)/in/ref.findings -o $(EQUIV_RUN)/in/ref.v $(RTL_FILES) > $(EQUIV_RUN)/ref.log 2>&1
	sed -e "s|@LIBERTY@|$(quoted_liberty)|" -e "s|@THREADS@|$(THREADS)|" tools/equiv/xwb_slice.yaml > $(EQUIV_RUN)/job.yaml
	cd $(EQUIV_RUN) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; grep -h 'Verdict' run.log; exit $$status

# the placed netlist holds the stitched chains: scan_en is held low and the
# chain outputs are taken off both sides, so the function is compared alone
PLACED_NETLIST ?= $(BUILD)/pnr/xwb_slice/2_global.v
EQUIV_PLACED_RUN = $(realpath $(BUILD))/synth/equiv_slice_placed

equiv-slice-placed:
	rm -rf $(EQUIV_PLACED_RUN)
	mkdir -p $(EQUIV_PLACED_RUN)/in
	python3 tools/equiv/drop_output.py $(PLACED_NETLIST) scan_out $(EQUIV_PLACED_RUN)/in/synth.v
	cp -r $(SLICE_SYNTH)/stages $(EQUIV_PLACED_RUN)/in/stages
	$(SYNTH) ref --top xwb_slice $(addprefix --lib ,$(CELL_LIBERTY) $(MACRO_LIBERTY)) --ignore-assertions \
	  --remove-port scan_out --findings $(EQUIV_PLACED_RUN)/in/ref.findings -o $(EQUIV_PLACED_RUN)/in/ref.v $(RTL_FILES) > $(EQUIV_PLACED_RUN)/ref.log 2>&1
	sed -e "s|@LIBERTY@|$(quoted_liberty)|" -e "s|@THREADS@|$(THREADS)|" tools/equiv/xwb_slice_placed.yaml > $(EQUIV_PLACED_RUN)/job.yaml
	cd $(EQUIV_PLACED_RUN) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; grep -h 'Verdict' run.log; exit $$status

# release 1.0.1: grade 1200 has to build its RTL, so both levels are synthesized from its own tree
# by its own script and compared with the current netlists, netlist against netlist. The tree takes
# the register block's reset mend from its commit; both files are the same in 1.0.1 and just
# before the mend, so the top's reference differs from 1.0.1 by the mend alone.
RELEASE_COMMIT := f7a1e50
MEND_COMMIT := b691a1b
MEND_FILES := rtl/xwb_ahb_regs.sv rtl/xwb_top.sv
RELEASE_RUN = $(BUILD)/equiv_release
RELEASE_BAD_RUN = $(BUILD)/equiv_release_bad
RELEASE_TREE = $(RELEASE_RUN)/release_tree
RELEASE_RTL = rtl/xwb_pkg.sv $(filter-out rtl/xwb_pkg.sv,$(sort $(filter %.sv,$(shell git ls-tree --name-only $(RELEASE_COMMIT) rtl/ 2>/dev/null))))
RELEASE_SLICE = $(RELEASE_TREE)/synth/xwb_slice/synth.v
RELEASE_TOP = $(RELEASE_TREE)/synth/xwb_top/synth.v
release_job = sed -e "s|@LIBERTY@|$(quoted_liberty)|" -e "s|@THREADS@|$(THREADS)|" tools/equiv/$(1) > $(2)/job.yaml

.PHONY: release-commit equiv-release equiv-release-bad

release-commit:
	@test "$(GRADE)" = 1200 || { echo "equiv-release: grade $(GRADE) is not bound to the RTL of release 1.0.1, only grade 1200 is" >&2; exit 1; }
	@git cat-file -e '$(RELEASE_COMMIT)^{commit}' 2>/dev/null || { echo "equiv-release: commit $(RELEASE_COMMIT) (release 1.0.1, tag v1.0.1) is not in this repository; fetch it first" >&2; exit 1; }
	@git cat-file -e '$(MEND_COMMIT)^{commit}' 2>/dev/null || { echo "equiv-release: commit $(MEND_COMMIT) (the register block's reset mend) is not in this repository" >&2; exit 1; }

$(RELEASE_TREE)/extracted: | release-commit
	rm -rf $(RELEASE_TREE)
	mkdir -p $(RELEASE_TREE)
	git archive $(RELEASE_COMMIT) rtl tools constraints | tar -x -C $(RELEASE_TREE)
	for file in $(MEND_FILES); do git diff --quiet $(RELEASE_COMMIT) $(MEND_COMMIT)~1 -- $$file || exit 1; \
	  git show $(MEND_COMMIT):$$file > $(RELEASE_TREE)/$$file || exit 1; done
	touch $@

# run inside the tree, where the script finds the release's constraints
$(RELEASE_TREE)/synth/%/synth.v: $(RELEASE_TREE)/extracted
	mkdir -p $(RELEASE_TREE)/synth/$*
	cd $(RELEASE_TREE) && THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $* synth/$* $(RELEASE_RTL) > synth/$*/synth.log 2>&1 || (tail -20 $(RELEASE_TREE)/synth/$*/synth.log; false)
	grep -h 'FLOW-040' $(RELEASE_TREE)/synth/$*/synth.log

# the release's reference of the top is written only for its box file, which gives both
# netlists the ports of the slice
equiv-release: release-commit $(SLICE_SYNTH)/synth.v $(TOP_SYNTH)/synth.v $(RELEASE_SLICE) $(RELEASE_TOP)
	rm -rf $(RELEASE_RUN)/xwb_slice $(RELEASE_RUN)/xwb_top
	mkdir -p $(RELEASE_RUN)/xwb_slice/in $(RELEASE_RUN)/xwb_top/in
	cp $(RELEASE_SLICE) $(RELEASE_RUN)/xwb_slice/in/release.v
	cp $(SLICE_SYNTH)/synth.v $(RELEASE_RUN)/xwb_slice/in/synth.v
	cp $(RELEASE_TOP) $(RELEASE_RUN)/xwb_top/in/release.v
	cp $(TOP_SYNTH)/synth.v $(RELEASE_RUN)/xwb_top/in/synth.v
	cd $(RELEASE_TREE) && $(SYNTH) ref --top xwb_top --blackbox xwb_slice $(addprefix --lib ,$(CELL_LIBERTY) $(MACRO_LIBERTY)) --ignore-assertions \
	  -o $(abspath $(RELEASE_RUN))/xwb_top/in/ref.v $(RELEASE_RTL) > $(abspath $(RELEASE_RUN))/xwb_top/ref.log 2>&1 || (tail -20 $(abspath $(RELEASE_RUN))/xwb_top/ref.log; false)
	$(call release_job,xwb_slice_release.yaml,$(RELEASE_RUN)/xwb_slice)
	$(call release_job,xwb_top_release.yaml,$(RELEASE_RUN)/xwb_top)
	EQUIV=$(EQUIV) tools/equiv/run_jobs.sh 0 $(RELEASE_RUN)/xwb_slice $(RELEASE_RUN)/xwb_top

# the first XOR2 of the current slice becomes an XNOR2, which the check has to report
equiv-release-bad: release-commit $(SLICE_SYNTH)/synth.v $(RELEASE_SLICE)
	rm -rf $(RELEASE_BAD_RUN)
	mkdir -p $(RELEASE_BAD_RUN)/xwb_slice_fault/in
	cp $(RELEASE_SLICE) $(RELEASE_BAD_RUN)/xwb_slice_fault/in/release.v
	sed '0,/^  XOR2x2_ASAP7_75t_R /s//  XNOR2x2_ASAP7_75t_R /' $(SLICE_SYNTH)/synth.v > $(RELEASE_BAD_RUN)/xwb_slice_fault/in/synth.v
	if cmp -s $(SLICE_SYNTH)/synth.v $(RELEASE_BAD_RUN)/xwb_slice_fault/in/synth.v; then \
	  echo "equiv-release-bad: no XOR2x2_ASAP7_75t_R in $(SLICE_SYNTH)/synth.v to change" >&2; exit 1; fi
	$(call release_job,xwb_slice_release.yaml,$(RELEASE_BAD_RUN)/xwb_slice_fault)
	EQUIV=$(EQUIV) tools/equiv/run_jobs.sh 1 $(RELEASE_BAD_RUN)/xwb_slice_fault
