# release 1.1 from the patched database: placement, routing, timing rounds and sign-off

ECO_BUILD ?= build/usbd-1.1
ECO_RESULTS ?= $(abspath $(ECO_BUILD))
START_DIR := $(RESULTS_DIR)
ECO_SNAPSHOT = $(ECO_RESULTS)/5_eco.snapshot

ECO_TARGETS = $(addprefix $(ECO_RESULTS)/,start.inputs 5_eco.snapshot place.inputs 6_2_place.odb \
  route.inputs 6_3_route.odb timing.inputs 6_eco.odb 6_eco.gds)

# Each stage writes its results, reports and logs in the 1.1 folder. The
# setting is private, so that a 1.0 stage made on the way keeps its own.
$(ECO_TARGETS): private RESULTS_DIR = $(ECO_RESULTS)

.PHONY: eco-place eco-route eco-timing eco-gds

eco: $(ECO_RESULTS)/6_eco.gds
eco-place: $(ECO_RESULTS)/6_2_place.odb
eco-route: $(ECO_RESULTS)/6_3_route.odb
eco-timing: $(ECO_RESULTS)/6_eco.odb
eco-gds: $(ECO_RESULTS)/6_eco.gds

# cells and net pins of the 1.0 layout
$(ECO_RESULTS)/start.inputs: $(START_DIR)/5_eco.odb FORCE
	$(call inputs,$< eco/snapshot.tcl,)

$(ECO_SNAPSHOT): $(ECO_RESULTS)/start.inputs
	ECO_START=$(START_DIR)/5_eco.odb ECO_SNAPSHOT=$@ $(call run_pnr,eco/snapshot.tcl,eco_snapshot)

# new and resized cells placed with the others locked
$(ECO_RESULTS)/place.inputs: $(ECO_RESULTS)/6_1_patch.odb $(ECO_SNAPSHOT) FORCE
	$(call inputs,$(ECO_RESULTS)/6_1_patch.odb $(ECO_SNAPSHOT) $(FLOW_TCL) eco/place.tcl,$(SETTINGS) $(FILL_CELLS))

$(ECO_RESULTS)/6_2_place.odb: $(ECO_RESULTS)/place.inputs
	ECO_FROM=6_1_patch ECO_TO=6_2_place ECO_SNAPSHOT=$(ECO_SNAPSHOT) $(call run_pnr,eco/place.tcl,eco_place)

# only the nets that changed are routed again
$(ECO_RESULTS)/route.inputs: $(ECO_RESULTS)/6_2_place.odb FORCE
	$(call inputs,$< $(ECO_SNAPSHOT) $(FLOW_TCL) eco/route.tcl flow/extract.tcl,$(SETTINGS))

$(ECO_RESULTS)/6_3_route.odb: $(ECO_RESULTS)/route.inputs
	ECO_FROM=6_2_place ECO_TO=6_3_route ECO_SNAPSHOT=$(ECO_SNAPSHOT) $(call run_pnr,eco/route.tcl,eco_route)
	$(call run_extract,6_3_route)

# ECO rounds on the routed database: setup at SS, then hold in func and in
# shift mode at FF, each on the wires as extracted after the one before
# The setup round is the hold round of 1.0 with setup repair added to its
# repair call. Timed at SS alone, it repairs hold only where SS misses it.
ECO_SETUP_ARGS = $(HOLD_REPAIR_ARGS) -setup -skip_pin_swap -setup_margin $(SETUP_SLACK_MARGIN)

$(ECO_RESULTS)/timing.inputs: $(ECO_RESULTS)/6_3_route.odb FORCE
	$(call inputs,$< $(SDC_FILE) $(SHIFT_SDC_FILE) $(FLOW_TCL) flow/eco.tcl flow/extract.tcl flow/stage_report.tcl flow/report.tcl,$(SETTINGS) $(FILL_CELLS))

$(ECO_RESULTS)/6_eco.odb: $(ECO_RESULTS)/timing.inputs
	FLOW_CORNER=slow ECO_FROM=6_3_route ECO_TO=6_4_eco_setup ECO_MODE=func ECO_SDC=$(SDC_FILE) \
	  HOLD_REPAIR_ARGS="$(ECO_SETUP_ARGS)" $(call run_pnr,flow/eco.tcl,eco_setup)
	$(call run_extract,6_4_eco_setup)
	FLOW_CORNER=fast ECO_FROM=6_4_eco_setup ECO_TO=6_5_eco_func ECO_MODE=func ECO_SDC=$(SDC_FILE) \
	  $(call run_pnr,flow/eco.tcl,eco_func)
	$(call run_extract,6_5_eco_func)
	FLOW_CORNER=fast ECO_FROM=6_5_eco_func ECO_TO=6_eco ECO_MODE=shift ECO_SDC=$(SHIFT_SDC_FILE) \
	  $(call run_pnr,flow/eco.tcl,eco_shift)
	$(call run_extract,6_eco)
	REPORT_STRICT=1 $(call run_report,6_eco,func,slow)
	REPORT_STRICT=1 $(call run_report,6_eco,func,fast)
	REPORT_STRICT=1 $(call run_report,6_eco,shift,slow)
	REPORT_STRICT=1 $(call run_report,6_eco,shift,fast)

$(ECO_RESULTS)/6_eco.gds: $(ECO_RESULTS)/6_eco.odb scripts/stream_gds.py
	klayout -zz -rd design=$(ECO_RESULTS)/6_eco.def -rd gds=$@ \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd cells="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -r scripts/stream_gds.py > $(LOG_DIR)/gds.log 2>&1
