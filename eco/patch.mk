# release 1.1: a functional ECO on the routed database of release 1.0

ECO_BUILD ?= build/usbd-1.1
export ECO_RESULTS = $(abspath $(ECO_BUILD))
export ECO_REPORTS_DIR = $(ECO_RESULTS)/reports
export ECO_LOG_DIR = $(ECO_RESULTS)/logs
ECO_DESIGN_JSON = eco/design.json
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_BENCH_PATCH ?= eco/bench.patch

# eco/design.json names the patched copies under the default ECO_BUILD
ECO_RTL_FILES := $(patsubst build/usbd-1.1/%,$(ECO_BUILD)/%,\
  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)"))["files"]))'))

.PHONY: eco-src eco-synth eco-patch eco-patch-spoiled

eco-src: $(ECO_RESULTS)/src.done
eco-synth: $(ECO_RESULTS)/synth.v
eco-patch: $(ECO_RESULTS)/6_1_patch.odb

# patched copies of the RTL and the testbench
$(ECO_RESULTS)/src.inputs: FORCE | build
	$(call inputs,$(sort $(wildcard rtl/* tb/*)) $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH),)

$(ECO_RESULTS)/src.done: $(ECO_RESULTS)/src.inputs
	rm -rf $(ECO_RESULTS)/src
	mkdir -p $(ECO_RESULTS)/src $(ECO_LOG_DIR)
	cp -r rtl tb $(ECO_RESULTS)/src
	: > $(ECO_LOG_DIR)/src.log
	for diff in $(abspath $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH)); do \
	  patch -d $(ECO_RESULTS)/src -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $$diff \
	    >> $(ECO_LOG_DIR)/src.log 2>&1 || { cat $(ECO_LOG_DIR)/src.log; exit 1; }; \
	done
	touch $@

# synthesis of the patched RTL with the settings of release 1.0
$(ECO_RESULTS)/synth.inputs: $(ECO_RESULTS)/src.done FORCE
	$(call inputs,$(ECO_RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk,$(SETTINGS) $(SYNTH_EFFORT))

$(ECO_RESULTS)/synth.v: private RESULTS_DIR = $(ECO_RESULTS)
$(ECO_RESULTS)/synth.v: private REPORTS_DIR = $(ECO_REPORTS_DIR)
$(ECO_RESULTS)/synth.v: private LOG_DIR = $(ECO_LOG_DIR)
$(ECO_RESULTS)/synth.v: private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_RESULTS)/synth.v: $(ECO_RESULTS)/synth.inputs
	@mkdir -p $(ECO_REPORTS_DIR) $(ECO_LOG_DIR)
	$(run_synth)

# the 1.1 function in the routed database of 1.0
# The points come from a proof between the two synthesis netlists, the edits
# from eco/plan.py, and the patched netlist must then be proved equal to the
# 1.1 netlist and shift every scan chain.
ECO_PATCH_SCRIPTS = eco/plan.py eco/gates.py eco/pair_registers.py eco/patch.tcl flow/setup.tcl flow/scan.tcl \
  scripts/scan_shift/chains.py scripts/scan_shift/netlist.py tools/eco_points.sh tools/eco_equiv.sh tools/tools.mk

$(ECO_RESULTS)/patch.inputs: $(RESULTS_DIR)/5_eco.odb $(ECO_RESULTS)/synth.v FORCE
	$(call inputs,$(RESULTS_DIR)/5_eco.odb $(RESULTS_DIR)/5_eco.def $(RESULTS_DIR)/5_eco.v $(RESULTS_DIR)/synth.v $(ECO_RESULTS)/synth.v \
	  $(ECO_PATCH_SCRIPTS),$(SETTINGS))

$(ECO_RESULTS)/6_1_patch.odb: private LOG_DIR = $(ECO_LOG_DIR)
$(ECO_RESULTS)/6_1_patch.odb: $(ECO_RESULTS)/patch.inputs
	@mkdir -p $(ECO_REPORTS_DIR) $(ECO_LOG_DIR)
	$(call run_eco_points,$(RESULTS_DIR)/synth.v,$(ECO_RESULTS)/synth.v,$(ECO_REPORTS_DIR)/eco_points.txt,$(ECO_LOG_DIR)/eco_points.log)
	python3 eco/plan.py --new $(ECO_RESULTS)/synth.v --layout $(RESULTS_DIR)/5_eco.v --layout-def $(RESULTS_DIR)/5_eco.def \
	  --points $(ECO_REPORTS_DIR)/eco_points.txt --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --edits $(ECO_RESULTS)/6_1_patch_edits.tcl --report $(ECO_REPORTS_DIR)/6_1_patch_plan.rpt \
	  > $(ECO_LOG_DIR)/plan.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/plan.log; exit 1; }
	FLOW_CORNER=slow ECO_EDITS=$(ECO_RESULTS)/6_1_patch_edits.tcl ECO_PATCH=$(ECO_RESULTS)/6_1_patch \
	  ECO_CELLS_REPORT=$(ECO_REPORTS_DIR)/6_1_patch_cells.rpt $(call run_pnr,eco/patch.tcl,patch)
	$(call run_eco_equiv,$(ECO_RESULTS)/6_1_patch.v,$(ECO_RESULTS)/synth.v,$(ECO_RESULTS)/equiv,$(ECO_LOG_DIR)/patch_equiv.log) \
	  || { tail -5 $(ECO_LOG_DIR)/patch_equiv.log; exit 1; }
	$(MAKE) --no-print-directory scan-shift BUILD=$(ECO_BUILD)/patch_checks LAYOUT_NETLIST=$(ECO_RESULTS)/6_1_patch.v
	for part in $(ECO_REPORTS_DIR)/6_1_patch_plan.rpt $(ECO_REPORTS_DIR)/6_1_patch_cells.rpt \
	  $(ECO_BUILD)/patch_checks/reports/scan_shift.rpt; do cat $$part; echo; done > $(ECO_REPORTS_DIR)/6_1_patch.rpt
	{ echo "proof against the 1.1 netlist"; tail -1 $(ECO_LOG_DIR)/patch_equiv.log; } >> $(ECO_REPORTS_DIR)/6_1_patch.rpt

# The spoiled patch leaves one changed register on its old logic, which the
# proof must find.
eco-patch-spoiled: private LOG_DIR = $(ECO_LOG_DIR)
eco-patch-spoiled: $(ECO_RESULTS)/6_1_patch.odb
	@mkdir -p $(ECO_RESULTS)/spoiled
	FLOW_CORNER=slow ECO_SPOIL=1 ECO_EDITS=$(ECO_RESULTS)/6_1_patch_edits.tcl ECO_PATCH=$(ECO_RESULTS)/spoiled/6_1_patch \
	  ECO_CELLS_REPORT=$(ECO_RESULTS)/spoiled/6_1_patch_cells.rpt $(call run_pnr,eco/patch.tcl,patch_spoiled)
	@status=0; \
	$(call run_eco_equiv,$(ECO_RESULTS)/spoiled/6_1_patch.v,$(ECO_RESULTS)/synth.v,$(ECO_RESULTS)/spoiled/equiv,$(ECO_LOG_DIR)/patch_equiv_spoiled.log) \
	  || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the proof gave $$status on a spoiled patch, not a difference"; exit 1; fi
	@grep '^spoiled: ' $(ECO_LOG_DIR)/patch_spoiled.log
