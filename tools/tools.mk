SYNTH ?= gatesyn
PNR ?= laypnr
SIM_FOUR_STATE ?= poppy
EQUIV ?= eqcheck

LIBERTY_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBERTY := $(LIBERTY_DIR)/fakeram_256x128.lib $(LIBERTY_DIR)/fakeram7_64x256.lib

# a copy of the package may stand in for the committed one (CIPHER_STAGES trials)
RTL_PACKAGE ?= rtl/xwb_pkg.sv
RTL_FILES = $(RTL_PACKAGE) $(filter-out rtl/xwb_pkg.sv,$(sort $(wildcard rtl/*.sv)))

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

# the layouts' netlists follow the RTL and the synthesis script
$(SLICE_SYNTH)/synth.v: $(RTL_FILES) tools/synth.tcl
	$(MAKE) --no-print-directory synth-slice
$(TOP_SYNTH)/synth.v: $(RTL_FILES) tools/synth.tcl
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
