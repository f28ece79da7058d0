# release 1.1 from the patched database: placement, routing, timing rounds and sign-off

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

# ECO rounds on the routed database: setup at SS, slew with scan_en free at SS, then hold in func and in
# shift mode at FF, each on the wires as extracted after the one before
# The setup round keeps 10 ps in hand. On the 1.1 patch, the routes of its
# own buffers and the hold rounds took the worst end from +0.1 to -1.9 ps
# with no margin, and from +10.3 to +6.7 ps with 10 ps.
export ECO_SETUP_MARGIN = 10

# $(1) start, $(2) result, $(3) repair, $(4) corner, $(5) mode
define eco_round
	ECO_REPAIR=$(3) FLOW_CORNER=$(4) ECO_MODE=$(5) ECO_SDC=$(if $(filter shift,$(5)),$(SHIFT_SDC_FILE),$(SDC_FILE)) \
	  ECO_FROM=$(1) ECO_TO=$(2) ECO_SNAPSHOT=$(ECO_SNAPSHOT) $(call run_pnr,eco/round.tcl,eco_$(3)_$(5))
	$(call run_extract,$(2))
endef

$(ECO_RESULTS)/timing.inputs: $(ECO_RESULTS)/6_3_route.odb FORCE
	$(call inputs,$< $(ECO_SNAPSHOT) $(SDC_FILE) $(SHIFT_SDC_FILE) $(FLOW_TCL) eco/round.tcl flow/extract.tcl flow/stage_report.tcl flow/report.tcl,\
	  $(SETTINGS) $(FILL_CELLS) $(ECO_SETUP_MARGIN))

$(ECO_RESULTS)/6_eco.odb: $(ECO_RESULTS)/timing.inputs
	$(call eco_round,6_3_route,6_4_eco_setup,setup,slow,func)
	$(call eco_round,6_4_eco_setup,6_5_eco_design,design,slow,func)
	$(call eco_round,6_5_eco_design,6_6_eco_func,hold,fast,func)
	$(call eco_round,6_6_eco_func,6_eco,hold,fast,shift)
	REPORT_STRICT=1 $(call run_report,6_eco,func,slow)
	REPORT_STRICT=1 $(call run_report,6_eco,func,fast)
	REPORT_STRICT=1 $(call run_report,6_eco,shift,slow)
	REPORT_STRICT=1 $(call run_report,6_eco,shift,fast)

$(ECO_RESULTS)/6_eco.gds: $(ECO_RESULTS)/6_eco.odb scripts/stream_gds.py
	klayout -zz -rd design=$(ECO_RESULTS)/6_eco.def -rd gds=$@ \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd cells="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -r scripts/stream_gds.py > $(LOG_DIR)/gds.log 2>&1

# sign-off of release 1.1, then the project's checks on its layout
# Utilization is told for the stages of 1.0 and judged on the final layout
# of 1.1. Reports and logs of the checks go to the 1.1 folder.
ECO_SIGNOFF = signoff run signoff/$(DESIGN_NAME)-1.1.toml
ECO_CHECKS = DESIGN_JSON=eco/design.json LAYOUT_DEF=$(ECO_RESULTS)/6_eco.def \
  SIGNOFF_OUT=build/signoff/$(DESIGN_NAME)-1.1 REPORTS_DIR=$(ECO_RESULTS)/reports LOG_DIR=$(ECO_RESULTS)/logs \
  CHECKS_DIR=$(ECO_RESULTS)/checks STAGE_DEFS="$(addprefix $(START_DIR)/,1_floorplan.def 2_place.def 3_cts.def 4_route.def 5_eco.def)"

.PHONY: eco-checks

signoff: $(ECO_RESULTS)/6_eco.gds
	status=0; \
	$(ECO_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

eco-checks:
	$(MAKE) -k signoff-checks $(ECO_CHECKS)

# the picture of the routed 1.1 layout in doc/
.PHONY: image-1.1
image-1.1: $(ECO_RESULTS)/6_eco.odb
	DEF_FILE=$(ECO_RESULTS)/6_eco.def IMAGE_FILE=$(ECO_RESULTS)/6_eco.png IMAGE_WIDTH=2400 IMAGE_WIRES=1 \
	  $(OPENROAD) scripts/layout_image.tcl > $(ECO_LOG_DIR)/image_routed.log
	klayout -zz -rd source=$(ECO_RESULTS)/6_eco.png -rd target=doc/$(DESIGN_NAME)_1_1_routed.png \
	  -rd width=800 -r scripts/shrink_image.py
