DESIGN_JSON ?= design.json
BUILD ?= build/usbd-1.5

export DESIGN_NAME := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

export NUM_CORES = 8
export RESULTS_DIR = $(abspath $(BUILD))
export REPORTS_DIR = $(RESULTS_DIR)/reports
export LOG_DIR = $(RESULTS_DIR)/logs
export SIGNOFF_DIR = /opt/signoff
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -exit -no_init
SIGNOFF = signoff run signoff/$(DESIGN_NAME).toml
SIGNOFF_NAME = $(DESIGN_NAME)-1.5

# kit
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
FAST_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz)
MACRO_LIBS = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib
export LIB_FILES = $(SLOW_LIBS) $(MACRO_LIBS)
export FAST_LIB_FILES = $(FAST_LIBS) $(MACRO_LIBS)

# constraints
export SDC_FILE = constraints/func.sdc
export SHIFT_SDC_FILE = constraints/shift.sdc

# cells left out
# The smallest drives crowd the pins, DFFHQx4 has no scan twin, and scan
# flops, clock gates and latches come only from the scan step and the RTL.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# synthesis
# Register banks written under one enable of 8 bits or more get a clock gate,
# the SLVT ICG of the RTL's own gates, which synthesis alone may place.
CLOCK_GATE_CELL = ICGx2_ASAP7_75t_SL
CLOCK_GATE_MIN_BITS = 8

# floorplan and placement
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export HOLD_BUF_CELL = BUFx2_ASAP7_75t_R
export CORE_UTILIZATION = 52
# outline fixed at RTL freeze (commit 7717eb4): a die of 252.72 x 168.48 um
export DIE_HEIGHT = 168.48
export PLACE_DENSITY = 0.60
export SETUP_SLACK_MARGIN = 0
# Repair before routing keeps 10 ps of hold in hand: in run F5, 99.9% of the
# ends within 40 ps of a miss lost at most 9.1 ps from placement estimates to
# extracted wires. The ECO on extracted wires keeps 3 ps, ten times the gap
# between the flow's hold figure and sign-off's there (0.3 ps).
export HOLD_SLACK_MARGIN = 10
export ECO_HOLD_MARGIN = 3

# clock trees
export CTS_ROOT_BUF = BUFx12f_ASAP7_75t_SL
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export CTS_DELAY_CELL = BUFx4_ASAP7_75t_SL
export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

include tools/tools.mk

FLOW_TCL = flow/setup.tcl flow/scan.tcl
SETTINGS = $(DESIGN_NAME) $(NUM_CORES) $(LIB_FILES) $(FAST_LIB_FILES) $(SC_LEF) $(ADDITIONAL_LEFS) $(PLACE_SITE) \
  $(DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS) $(TAP_CELL_NAME) $(HOLD_BUF_CELL) $(CORE_UTILIZATION) $(DIE_HEIGHT) $(PLACE_DENSITY) \
  $(MIN_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
  $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(ECO_HOLD_MARGIN) $(HOLD_REPAIR_ARGS) $(CTS_ROOT_BUF) $(CTS_BUF_LIST) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_DELAY_CELL)

# A stage runs again only when the content of its inputs changes: each one
# depends on a list of their checksums that is rewritten only when it differs.
define inputs
	@mkdir -p $(@D) $(REPORTS_DIR) $(LOG_DIR)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan place cts route gds views eco equiv check early image image-routed ci signoff FORCE
.DELETE_ON_ERROR:

all: place

synth: $(RESULTS_DIR)/synth.v
floorplan: $(RESULTS_DIR)/1_floorplan.odb
place: $(RESULTS_DIR)/2_place.odb
cts: $(RESULTS_DIR)/3_cts.odb
route: $(RESULTS_DIR)/4_route.odb
gds: $(RESULTS_DIR)/5_eco.gds

# A clean checkout builds in a plain build/, which a working copy may
# replace with a link to a folder outside it.
build:
	mkdir -p build

$(RESULTS_DIR)/synth.inputs: FORCE | build
	$(call inputs,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk,$(SETTINGS) $(SYNTH_EFFORT))

$(RESULTS_DIR)/synth.v: $(RESULTS_DIR)/synth.inputs
	$(run_synth)

$(RESULTS_DIR)/floorplan.inputs: $(RESULTS_DIR)/synth.v FORCE
	$(call inputs,$< $(SDC_FILE) $(FLOW_TCL) flow/floorplan.tcl flow/frozen_pins.tcl flow/pdn.tcl flow/scan_swap.tcl flow/spare_cells.tcl flow/spares.tcl,$(SETTINGS))

$(RESULTS_DIR)/1_floorplan.odb: $(RESULTS_DIR)/floorplan.inputs
	$(call run_pnr,flow/floorplan.tcl,floorplan)

$(RESULTS_DIR)/place.inputs: $(RESULTS_DIR)/1_floorplan.odb FORCE
	$(call inputs,$< $(SDC_FILE) $(FLOW_TCL) flow/place.tcl flow/scan_stitch.tcl flow/report.tcl,$(SETTINGS))

$(RESULTS_DIR)/2_place.odb: $(RESULTS_DIR)/place.inputs
	$(call run_pnr,flow/place.tcl,place)

$(RESULTS_DIR)/cts.inputs: $(RESULTS_DIR)/2_place.odb FORCE
	$(call inputs,$< $(SDC_FILE) $(SHIFT_SDC_FILE) $(FLOW_TCL) flow/cts.tcl flow/shift_hold.tcl flow/report.tcl $(CTS_HOOK),$(SETTINGS))

$(RESULTS_DIR)/3_cts.odb: $(RESULTS_DIR)/cts.inputs
	$(call run_pnr,flow/cts.tcl,cts)
	$(call run_pnr,flow/shift_hold.tcl,shift_hold)

$(RESULTS_DIR)/route.inputs: $(RESULTS_DIR)/3_cts.odb FORCE
	$(call inputs,$< $(SDC_FILE) $(FLOW_TCL) flow/route.tcl flow/extract.tcl flow/stage_report.tcl flow/report.tcl,$(SETTINGS) $(FILL_CELLS))

$(RESULTS_DIR)/4_route.odb: $(RESULTS_DIR)/route.inputs
	$(call run_pnr,flow/route.tcl,route)
	$(call run_extract,4_route)
	$(call run_report,4_route,func,slow)
	$(call run_report,4_route,func,fast)
	$(call run_report,4_route,shift,fast)

# ECO rounds on the routed database for hold, in func and then in shift
# mode, each on the wires as extracted after the one before
$(RESULTS_DIR)/eco.inputs: $(RESULTS_DIR)/4_route.odb FORCE
	$(call inputs,$< $(SDC_FILE) $(SHIFT_SDC_FILE) $(FLOW_TCL) flow/eco.tcl flow/extract.tcl flow/stage_report.tcl flow/report.tcl,$(SETTINGS) $(FILL_CELLS))

$(RESULTS_DIR)/5_eco.odb: $(RESULTS_DIR)/eco.inputs
	FLOW_CORNER=fast ECO_FROM=4_route ECO_TO=5_1_eco_func ECO_MODE=func ECO_SDC=$(SDC_FILE) \
	  $(call run_pnr,flow/eco.tcl,eco_func)
	$(call run_extract,5_1_eco_func)
	FLOW_CORNER=fast ECO_FROM=5_1_eco_func ECO_TO=5_eco ECO_MODE=shift ECO_SDC=$(SHIFT_SDC_FILE) \
	  $(call run_pnr,flow/eco.tcl,eco_shift)
	$(call run_extract,5_eco)
	REPORT_STRICT=1 $(call run_report,5_eco,func,slow)
	REPORT_STRICT=1 $(call run_report,5_eco,func,fast)
	REPORT_STRICT=1 $(call run_report,5_eco,shift,slow)
	REPORT_STRICT=1 $(call run_report,5_eco,shift,fast)

$(RESULTS_DIR)/5_eco.gds: $(RESULTS_DIR)/5_eco.odb scripts/stream_gds.py
	klayout -zz -rd design=$(RESULTS_DIR)/5_eco.def -rd gds=$@ \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd cells="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -r scripts/stream_gds.py > $(LOG_DIR)/gds.log 2>&1

# hand-off views
# VIEW_RESULTS and VIEW_STAGE name the routed database that the views are
# written from, release 1.0's by default, and VIEW_CLOCK_ARGS the settings of
# its clock report. Each Liberty corner is written in a session of its own,
# as a view written beside another corner takes that corner's clock-to-output
# times.
VIEW_RESULTS ?= $(RESULTS_DIR)
VIEW_STAGE ?= 5_eco
VIEW_CLOCK_ARGS ?=
export VIEW_LAYOUT = $(VIEW_RESULTS)/$(VIEW_STAGE)
export VIEW_DIR = $(VIEW_RESULTS)/views
export VIEW_WORK = $(VIEW_RESULTS)/views_work
VIEW_REPORTS = $(VIEW_RESULTS)/reports
VIEW_CORNERS = SS TT FF
TYPICAL_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS))
export TYPICAL_LIB_FILES = $(TYPICAL_LIBS) $(MACRO_LIBS)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_NETLISTS = $(foreach vt,R L SL,$(PDK_ROOT)/asap7/netlist/asap7sc7p5t_28_$(vt).cdl)

views views-check views-spoiled: private LOG_DIR = $(VIEW_RESULTS)/logs

views: $(VIEW_LAYOUT).gds
	rm -rf $(VIEW_DIR) $(VIEW_WORK)
	mkdir -p $(VIEW_DIR) $(VIEW_WORK) $(LOG_DIR)
	grep -v set_driving_cell $(SDC_FILE) > $(VIEW_WORK)/func_model.sdc
	VIEW_STEP=layout $(call run_pnr,flow/views.tcl,views_layout)
	klayout -zz -rd gds="$(CELL_GDS)" -rd netlists="$(CELL_NETLISTS)" -rd table=$(VIEW_WORK)/cell_antenna.txt \
	  -r scripts/views/cell_antenna.py > $(LOG_DIR)/views_cells.log 2>&1 || { cat $(LOG_DIR)/views_cells.log; exit 1; }
	$(call run_pnr,scripts/views/antenna.tcl,views_antenna)
	VIEW_STEP=constraints VIEW_MODE=func $(call run_pnr,flow/views.tcl,views_func)
	VIEW_STEP=constraints VIEW_MODE=shift $(call run_pnr,flow/views.tcl,views_shift)
	VIEW_STEP=timing VIEW_CORNER=SS $(call run_pnr,flow/views.tcl,views_SS)
	VIEW_STEP=timing VIEW_CORNER=TT $(call run_pnr,flow/views.tcl,views_TT)
	VIEW_STEP=timing VIEW_CORNER=FF $(call run_pnr,flow/views.tcl,views_FF)
	klayout -zz -rd source=$(VIEW_LAYOUT).gds -rd target=$(VIEW_DIR)/$(DESIGN_NAME).gds -rd design=$(DESIGN_NAME) \
	  -rd tech=$(KIT_LYT) -rd layers=$(KIT_LAYERS) -r scripts/views/write_gds.py > $(LOG_DIR)/views_gds.log 2>&1
	cp $(VIEW_LAYOUT).spef $(VIEW_DIR)/$(DESIGN_NAME).spef
	cp $(VIEW_RESULTS)/synth.v $(VIEW_DIR)/$(DESIGN_NAME)_synth.v
	$(MAKE) --no-print-directory views-check
	$(MAKE) --no-print-directory clock-report $(VIEW_CLOCK_ARGS)
	cp $(VIEW_REPORTS)/clock_report.rpt $(VIEW_DIR)/$(DESIGN_NAME)_clocks.rpt

# Parasitics of a routed stage come from OpenROAD's extractor on the
# stage's DEF, with the kit's via resistances, exactly as sign-off extracts
# them.
define run_extract
	EXTRACT_STAGE=$(1) $(OPENROAD) flow/extract.tcl > $(LOG_DIR)/extract_$(1).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/extract_$(1).log; exit 1; }
endef

# timing of a routed stage: $(1) stage, $(2) mode, $(3) corner
run_report = FLOW_CORNER=$(3) REPORT_STAGE=$(1) REPORT_MODE=$(2) REPORT_SDC=$(if $(filter shift,$(2)),$(SHIFT_SDC_FILE),$(SDC_FILE)) \
  $(call run_pnr,flow/stage_report.tcl,report_$(1)_$(2)_$(3))

# proof that the placed netlist equals the RTL
$(RESULTS_DIR)/equiv.inputs: $(RESULTS_DIR)/2_place.odb FORCE
	$(call inputs,$(RESULTS_DIR)/2_place.v $(RTL_FILES) tools/equiv.sh,$(SETTINGS))

$(RESULTS_DIR)/equiv.ok: $(RESULTS_DIR)/equiv.inputs
	$(call run_equiv,$(RESULTS_DIR)/2_place.v)
	touch $@

equiv: $(RESULTS_DIR)/equiv.ok

# floorplan and scan targets, and a spoiled copy of the placed design that
# must fail them
check: $(RESULTS_DIR)/2_place.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(RESULTS_DIR)/1_floorplan.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(REPORTS_DIR)/check_floorplan.rpt
	CHECK_STAGE=placed CHECK_DEF=$(RESULTS_DIR)/2_place.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(REPORTS_DIR)/check_placed.rpt
	grep -h "passed," $(REPORTS_DIR)/check_floorplan.rpt $(REPORTS_DIR)/check_placed.rpt
	CHECK_DEF=$(RESULTS_DIR)/2_place.def SPOILED_DEF=$(RESULTS_DIR)/spoiled.def \
	  $(OPENROAD) scripts/spoil_layout.tcl > $(LOG_DIR)/spoil_layout.log
	! CHECK_STAGE=placed CHECK_DEF=$(RESULTS_DIR)/spoiled.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(REPORTS_DIR)/check_spoiled.rpt
	grep "FAIL  keep-out cells" $(REPORTS_DIR)/check_spoiled.rpt
	grep "FAIL  south bank pairs" $(REPORTS_DIR)/check_spoiled.rpt
	grep "FAIL  scan chain 3" $(REPORTS_DIR)/check_spoiled.rpt
	grep "FAIL  scan enable tree" $(REPORTS_DIR)/check_spoiled.rpt

# constraints and taps of the placed design
early: $(RESULTS_DIR)/2_place.odb
	$(SIGNOFF) --early $(RESULTS_DIR)/2_place.def

# placement picture with cells coloured by clock region
image: $(RESULTS_DIR)/2_place.odb scripts/region_image.py
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd layout=$(RESULTS_DIR)/2_place.def \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd image=doc/$(DESIGN_NAME)_placed.png \
	  -r scripts/region_image.py > $(LOG_DIR)/image.log

# Cells are drawn only where they span a pixel, so the picture is drawn
# large and scaled down.
image-routed: $(RESULTS_DIR)/5_eco.odb
	DEF_FILE=$(RESULTS_DIR)/5_eco.def IMAGE_FILE=$(RESULTS_DIR)/5_eco.png IMAGE_WIDTH=2400 IMAGE_WIRES=1 \
	  $(OPENROAD) scripts/layout_image.tcl > $(LOG_DIR)/image_routed.log
	klayout -zz -rd source=$(RESULTS_DIR)/5_eco.png -rd target=doc/$(DESIGN_NAME)_routed.png \
	  -rd width=800 -r scripts/shrink_image.py

# The whole sign-off of release 1.5, then the project's checks on its
# layout. Sign-off compares ports, pins and outline with the layout of
# release 1.4, which is built first in the tree of its own commit.
# SIGNOFF_ARGS gives --record, which writes the figures to runs/signoff.csv,
# or --release, which applies the release bars and compares the figures
# with that record.
SIGNOFF_ARGS ?= --record
SIGNOFF_OUT = build/signoff/$(SIGNOFF_NAME)

signoff: $(RESULTS_DIR)/5_eco.gds release-1.4 bench-src
	status=0; \
	$(SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k signoff-checks power-share power-share-spoiled || status=1; \
	exit $$status

# Every step runs, so that one run shows all that fails. The function
# checks of release 1.5, those of releases 1.0 to 1.4 in the trees of the
# commits that released them, the flow through placement with the four
# checks of the placed design, and the unit benches run side by side.
.PHONY: ci-function ci-release ci-flow ci-units
ci:
	$(MAKE) -k -j3 --output-sync=target ci-function ci-release ci-flow ci-units

ci-function: bench-src
	$(SIGNOFF) --only lock,design,bench,coverage,mutants

ci-release: release-function release-function-1.2 release-function-1.3 release-function-1.4

ci-flow: place
	$(MAKE) -k -j3 --output-sync=target check equiv early spare-check spare-check-spoiled

# the unit benches, and the mutant that the locked bench no longer catches
# at 800 ps
ci-units:
	$(MAKE) -k unit-link mutant-held-slots unit-others

# proofs that mutants of sign-off's draws change no output, each failing on
# a spoiled copy of the RTL
PROOFS = $(basename $(notdir $(wildcard tests/proofs/*.sh)))

.PHONY: proofs $(addprefix proof-,$(PROOFS))
proofs: $(addprefix proof-,$(PROOFS))

$(addprefix proof-,$(PROOFS)): proof-%:
	tests/proofs/$*.sh

# the project's own checks after sign-off, the protocol models and the testbench
include scripts/scripts.mk
include scripts/power.mk
include models/model.mk

# The bench's own make file still names 1.2's period, and the locked
# eco/bench.patch holds that line, so the period of 1.3 and later is given
# here.
BENCH_PERIOD_NS = 0.800

.PHONY: bench sim unit-txn unit-trb
bench sim unit-txn unit-trb:
	$(MAKE) -f tb/tb.mk $@ PERIOD_NS=$(BENCH_PERIOD_NS)

# unit benches of the link units, and the held_slots mutant of sign-off's
# draw, which the transmit bench must kill
.PHONY: unit-link mutant-held-slots
unit-link:
	status=0; \
	for bench in reset_ctrl link_rx link_tx; do \
	  tests/unit/link/run.sh $$bench || status=1; \
	done; \
	exit $$status

mutant-held-slots:
	tests/unit/link/mutant_held_slots.sh

# the other units' benches, each by its own script
.PHONY: unit-others
unit-others:
	status=0; \
	for unit in buf cfg dma trb txn; do \
	  tests/unit/$$unit/run.sh || status=1; \
	done; \
	exit $$status

# the testbench of release 1.5: tb/ with eco/bench.patch applied, in the
# build folder, where design.json names its files
.PHONY: bench-src
bench-src: $(RESULTS_DIR)/bench.done

$(RESULTS_DIR)/bench.inputs: FORCE | build
	$(call inputs,$(sort $(wildcard tb/*)) eco/bench.patch,)

$(RESULTS_DIR)/bench.done: $(RESULTS_DIR)/bench.inputs
	rm -rf $(RESULTS_DIR)/bench
	mkdir -p $(RESULTS_DIR)/bench
	cp -r tb $(RESULTS_DIR)/bench
	patch -d $(RESULTS_DIR)/bench -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath eco/bench.patch) \
	  > $(LOG_DIR)/bench_src.log 2>&1 || { cat $(LOG_DIR)/bench_src.log; exit 1; }
	touch $@

# releases 1.0 and 1.1
# Both are built in the tree of commit d41b2ac (tag v1.1), which a fresh
# checkout may hold without its tag: 1.0 by its flow, 1.1 by the functional
# ECO on the routed database of 1.0. Each ends on its released routed DEF.
RELEASE_COMMIT = d41b2ac
RELEASE_DIR = build/release-$(RELEASE_COMMIT)

.PHONY: releases release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 release-function release-function-1.2 release-function-1.3 release-function-1.4
release-1.0:
	scripts/release/build.sh $(RELEASE_COMMIT) $(RELEASE_DIR) gds build/usbd/5_eco.def 4f8d5316

release-1.1:
	scripts/release/build.sh $(RELEASE_COMMIT) $(RELEASE_DIR) eco build/usbd-1.1/6_eco.def 8fc94d9e

# release 1.2, by its flow in the tree of commit ab43ba6 (tag v1.2)
RELEASE_1_2_COMMIT = ab43ba6
RELEASE_1_2_DIR = build/release-$(RELEASE_1_2_COMMIT)
RELEASE_1_2_DEF = $(RELEASE_1_2_DIR)/src/build/usbd-1.2/5_eco.def

release-1.2:
	scripts/release/build.sh $(RELEASE_1_2_COMMIT) $(RELEASE_1_2_DIR) gds build/usbd-1.2/5_eco.def 739f516d

# release 1.3, by its flow in the tree of commit b0053b3 (tag v1.3)
RELEASE_1_3_COMMIT = b0053b3
RELEASE_1_3_DIR = build/release-$(RELEASE_1_3_COMMIT)

release-1.3:
	scripts/release/build.sh $(RELEASE_1_3_COMMIT) $(RELEASE_1_3_DIR) gds build/usbd-1.3/5_eco.def e1b0e828

# release 1.4, by its flow in the tree of commit 1485676 (tag v1.4)
RELEASE_1_4_COMMIT = 1485676
RELEASE_1_4_DIR = build/release-$(RELEASE_1_4_COMMIT)

release-1.4:
	scripts/release/build.sh $(RELEASE_1_4_COMMIT) $(RELEASE_1_4_DIR) gds build/usbd-1.4/5_eco.def 41c93bf6

# one after the other, as 1.0 and 1.1 share a tree
releases:
	$(MAKE) --no-print-directory release-1.0
	$(MAKE) --no-print-directory release-1.1
	$(MAKE) --no-print-directory release-1.2
	$(MAKE) --no-print-directory release-1.3
	$(MAKE) --no-print-directory release-1.4

# the table of signal pin shapes, which 1.2 took from 1.1 and later releases keep
.PHONY: pin-table
pin-table: release-1.2
	python3 scripts/release/pin_table.py $(RELEASE_1_2_DEF) flow/frozen_pins.tcl

# the function checks of each, as the CI of its commit ran them
release-function:
	scripts/release/function.sh $(RELEASE_COMMIT) $(RELEASE_DIR)

release-function-1.2:
	scripts/release/function_checks.sh $(RELEASE_1_2_COMMIT) $(RELEASE_1_2_DIR)

release-function-1.3:
	scripts/release/function_checks.sh $(RELEASE_1_3_COMMIT) $(RELEASE_1_3_DIR)

release-function-1.4:
	scripts/release/function_checks.sh $(RELEASE_1_4_COMMIT) $(RELEASE_1_4_DIR)
