# project checks that follow the sign-off command, on the layout that it judged

include tools/sim_checks.mk

CHECKS_DIR = $(RESULTS_DIR)/checks
SIGNOFF_OUT = build/signoff/$(SIGNOFF_NAME)
LAYOUT_DEF ?= $(shell python3 -c 'import string, tomllib; c = tomllib.load(open("signoff/$(DESIGN_NAME).toml", "rb")); \
  print(string.Template(c["files"]["def"]).substitute(c.get("vars", {})))')
LAYOUT_NETLIST ?= $(basename $(LAYOUT_DEF)).v
LAYOUT_SPEF ?= $(basename $(LAYOUT_DEF)).spef
STAGE_DEFS = $(addprefix $(RESULTS_DIR)/,1_floorplan.def 2_place.def 3_cts.def 4_route.def 5_eco.def)

.PHONY: signoff-checks clock-report clock-report-spoiled clock-report-spoiled-gate utilization keepout keepout-spoiled scan-shift scan-shift-broken xcheck xcheck-spoiled xcheck-rtl spare-check spare-check-spoiled spare-check-final

# With make -k, every check runs, so that one run shows all that fails.
signoff-checks: clock-report clock-report-spoiled clock-report-spoiled-gate utilization keepout keepout-spoiled scan-shift scan-shift-broken xcheck xcheck-spoiled spare-check spare-check-spoiled spare-check-final

# clock report
# One timing session a mode and corner, side by side, each on one thread.
CLOCK_MODES = func shift
CLOCK_CORNERS = SS FF

clock-report:
	@mkdir -p $(REPORTS_DIR)/clock $(LOG_DIR) $(CHECKS_DIR)
	@test -f $(LAYOUT_DEF) || { echo "clock report: no layout $(LAYOUT_DEF)"; exit 1; }
	@status=0; jobs=""; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    section=$(REPORTS_DIR)/clock/$${mode}_$$corner.rpt; \
	    rm -f $$section $$section.data; \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_DEF=$(LAYOUT_DEF) CLOCK_SECTION=$$section \
	      CLOCK_SPEF="$(SIGNOFF_OUT)/parasitics/$$corner.spef $(LAYOUT_SPEF)" CLOCK_WORK=$(CHECKS_DIR) \
	      $(OPENROAD) scripts/clock_report.tcl > $(LOG_DIR)/clock_$${mode}_$$corner.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	  done; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	rm -f $(REPORTS_DIR)/clock_report.rpt $(REPORTS_DIR)/clock_summary.rpt; \
	{ tclsh scripts/clock_summary.tcl $$(ls $(REPORTS_DIR)/clock/*.data 2>/dev/null) && echo; } > $(REPORTS_DIR)/clock_report.rpt || status=1; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    section=$(REPORTS_DIR)/clock/$${mode}_$$corner.rpt; \
	    if ! grep -q -E '^(PASS|FAIL)  ' $$section 2>/dev/null; then \
	      echo "FAIL  $$mode $$corner  no report, see $(LOG_DIR)/clock_$${mode}_$$corner.log" >> $(REPORTS_DIR)/clock_summary.rpt; \
	      status=1; \
	      continue; \
	    fi; \
	    { cat $$section; echo; } >> $(REPORTS_DIR)/clock_report.rpt; \
	    grep -E '^(PASS|FAIL)  ' $$section >> $(REPORTS_DIR)/clock_summary.rpt; \
	  done; \
	done; \
	cat $(REPORTS_DIR)/clock_summary.rpt; \
	if grep -q '^FAIL' $(REPORTS_DIR)/clock_summary.rpt; then status=1; fi; \
	exit $$status

# The spoiled run takes one SRAM clock pin off its net, which the report
# must find unclocked.
clock-report-spoiled:
	@mkdir -p $(REPORTS_DIR)/clock $(LOG_DIR) $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/clock_spoiled.rpt $(CHECKS_DIR)/clock_spoiled.rpt.data
	@if CLOCK_SPOIL=sram CLOCK_MODE=func CLOCK_CORNER=SS CLOCK_DEF=$(LAYOUT_DEF) CLOCK_SECTION=$(CHECKS_DIR)/clock_spoiled.rpt \
	  CLOCK_SPEF="$(SIGNOFF_OUT)/parasitics/SS.spef $(LAYOUT_SPEF)" CLOCK_WORK=$(CHECKS_DIR) \
	  $(OPENROAD) scripts/clock_report.tcl > $(LOG_DIR)/clock_spoiled.log 2>&1 \
	  && ! grep -q '^FAIL' $(CHECKS_DIR)/clock_spoiled.rpt; then \
	  echo "clock report passed a detached SRAM clock pin"; exit 1; \
	fi
	@grep -E '^FAIL  func SS  [0-9]+ of [0-9]+ register and SRAM clock pins reached by exactly one clock, not ' $(CHECKS_DIR)/clock_spoiled.rpt

# The second spoiled run moves the clock pin of one gate below the regional
# gates onto the core_clk root, and the report must name that gate as
# outside every regional gate.
clock-report-spoiled-gate:
	@mkdir -p $(LOG_DIR) $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/clock_spoiled_gate.rpt $(CHECKS_DIR)/clock_spoiled_gate.rpt.data
	@if CLOCK_SPOIL=gate CLOCK_MODE=func CLOCK_CORNER=SS CLOCK_DEF=$(LAYOUT_DEF) CLOCK_SECTION=$(CHECKS_DIR)/clock_spoiled_gate.rpt \
	  CLOCK_SPEF="$(SIGNOFF_OUT)/parasitics/SS.spef $(LAYOUT_SPEF)" CLOCK_WORK=$(CHECKS_DIR) \
	  $(OPENROAD) scripts/clock_report.tcl > $(LOG_DIR)/clock_spoiled_gate.log 2>&1 \
	  && ! grep -q '^FAIL' $(CHECKS_DIR)/clock_spoiled_gate.rpt; then \
	  echo "clock report passed a gate on the core_clk root"; exit 1; \
	fi
	@gate=$$(sed -n 's|^spoiled: \(.*\)/CLK moved from .*|\1|p' $(CHECKS_DIR)/clock_spoiled_gate.rpt 2>/dev/null); \
	test -n "$$gate" || { echo "no gate was moved, see $(LOG_DIR)/clock_spoiled_gate.log"; exit 1; }; \
	grep -E '^FAIL  func SS  [0-9]+ of [0-9]+ lower clock gates of gated regions sit under their regional gate, not ' $(CHECKS_DIR)/clock_spoiled_gate.rpt \
	  | grep -F "$$gate"

# utilization at every stage and the Vt mix, judged at the floorplan and on
# the final layout
utilization:
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@rm -f $(REPORTS_DIR)/utilization.rpt
	@status=0; \
	for def in $(filter-out $(abspath $(LAYOUT_DEF)),$(STAGE_DEFS)) $(abspath $(LAYOUT_DEF)); do \
	  stage=$$(basename $$def .def | sed 's/^[0-9]_//'); \
	  final=0; \
	  if [ $$def = $(abspath $(LAYOUT_DEF)) ]; then stage=final; final=1; fi; \
	  if [ ! -f $$def ]; then \
	    echo "FAIL  $$stage no layout $$def" >> $(REPORTS_DIR)/utilization.rpt; \
	    status=1; \
	    continue; \
	  fi; \
	  CHECK_STAGE=$$stage CHECK_ITEMS=utilization CHECK_FINAL=$$final CHECK_DEF=$$def \
	    $(OPENROAD) scripts/design_checks.tcl > $(LOG_DIR)/utilization_$$stage.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|note)  ' $(LOG_DIR)/utilization_$$stage.log >> $(REPORTS_DIR)/utilization.rpt || status=1; \
	done; \
	cat $(REPORTS_DIR)/utilization.rpt; \
	exit $$status

# keep-out of the final layout, and a spoiled copy of the placed one that
# must fail it
keepout:
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@test -f $(LAYOUT_DEF) || { echo "keep-out: no layout $(LAYOUT_DEF)"; exit 1; }
	@CHECK_STAGE=final CHECK_ITEMS=keepout CHECK_DEF=$(LAYOUT_DEF) \
	  $(OPENROAD) scripts/design_checks.tcl > $(LOG_DIR)/keepout.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL)  ' $(LOG_DIR)/keepout.log > $(REPORTS_DIR)/keepout.rpt; \
	cat $(REPORTS_DIR)/keepout.rpt; \
	exit $$status

keepout-spoiled:
	@mkdir -p $(LOG_DIR)
	@if CHECK_SPOIL=1 CHECK_STAGE=spoiled CHECK_ITEMS=keepout CHECK_DEF=$(RESULTS_DIR)/2_place.def \
	  $(OPENROAD) scripts/design_checks.tcl > $(LOG_DIR)/keepout_spoiled.log 2>&1; then \
	  echo "keep-out check passed a spoiled layout"; exit 1; \
	fi
	@grep -E '^FAIL  spoiled +1 cells in the keep-out' $(LOG_DIR)/keepout_spoiled.log
	@grep -E '^FAIL  spoiled +1 nets or pins below M5' $(LOG_DIR)/keepout_spoiled.log

# spare cell groups of the placed layout
# The spoiled copy loses the groups of the link region, so the link cells
# must lie out of reach. A layout may already fail the spread at a few
# cells, so a FAIL line alone would prove nothing.
SPARE_DEF ?= $(RESULTS_DIR)/2_place.def
SPARE_REPORT ?= $(REPORTS_DIR)/spare_check.rpt
SPARE_ARGS = --lefs $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --cells flow/spare_cells.tcl

spare-check:
	@mkdir -p $(dir $(SPARE_REPORT))
	@python3 scripts/spare_check.py $(SPARE_DEF) $(SPARE_ARGS) --report $(SPARE_REPORT) > /dev/null; \
	status=$$?; \
	grep -E '^(pass|FAIL)  |^spare_check: ' $(SPARE_REPORT); \
	exit $$status

spare-check-spoiled:
	@mkdir -p $(REPORTS_DIR)
	@python3 scripts/spare_spoil.py $(SPARE_DEF) $(RESULTS_DIR)/spare_spoiled.def --region link $(SPARE_ARGS)
	@if python3 scripts/spare_check.py $(RESULTS_DIR)/spare_spoiled.def $(SPARE_ARGS) \
	  --report $(REPORTS_DIR)/spare_check_spoiled.rpt > /dev/null; then \
	  echo "spare check passed a layout without the link region's groups"; exit 1; \
	fi
	@grep -E '^FAIL  spread: ' $(REPORTS_DIR)/spare_check_spoiled.rpt
	@sed -n '/^worst distance/,/^$$/p' $(REPORTS_DIR)/spare_check_spoiled.rpt | grep -E '^link +[0-9]+ +[1-9][0-9]* '

# the same on the final layout
spare-check-final:
	@$(MAKE) --no-print-directory spare-check SPARE_DEF=$(LAYOUT_DEF) SPARE_REPORT=$(REPORTS_DIR)/spare_check_final.rpt

# cell models
# The kit's models are RVT alone, so run-time copies serve the other two
# flavours under their names. Flop outputs get 10 ps, because the clock trees
# have no delay in simulation and a register on a deeper branch would
# otherwise take its neighbour's new value.
CELL_MODELS = $(CHECKS_DIR)/cells/models.f
MACRO_MODELS = sim/fakeram_256x64.v sim/fakeram_256x128.v

$(CELL_MODELS): scripts/scripts.mk
	@mkdir -p $(@D)
	@rm -f $@ $@.new
	@for model in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v; do \
	  for flavor in R L SL; do \
	    copy=$(@D)/$$(basename $$model .v)_$$flavor.v; \
	    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" \
	      -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' $$model > $$copy || exit 1; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	@grep -q 'module ICGx2_ASAP7_75t_SL' $$(cat $@.new) || { echo "no model of the clock gate"; exit 1; }
	@mv $@.new $@

# scan shift of the routed netlist
# Chains are traced from the netlist. The broken run cuts chain 3 in a copy
# and keeps the intact lengths, so it must lose bits.
SCAN_DIR = $(CHECKS_DIR)/scan

$(SCAN_DIR)/chains.json: $(LAYOUT_NETLIST) scripts/scan_shift/chains.py scripts/scan_shift/netlist.py
	@mkdir -p $(@D) $(REPORTS_DIR)
	@python3 scripts/scan_shift/chains.py $< $@.new $(SCAN_DIR)/chains.plusargs > $(REPORTS_DIR)/scan_chains.rpt \
	  || { cat $(REPORTS_DIR)/scan_chains.rpt; exit 1; }
	@mv $@.new $@
	@cat $(REPORTS_DIR)/scan_chains.rpt

scan-shift: $(SCAN_DIR)/chains.json $(CELL_MODELS)
	@{ cat $(CELL_MODELS); printf '%s\n' $(MACRO_MODELS) $(LAYOUT_NETLIST) scripts/scan_shift/scan_shift_tb.sv; } > $(SCAN_DIR)/files.f
	@$(call run_check_sim,$(SCAN_DIR)/files.f,scan_shift_tb,$$(cat $(SCAN_DIR)/chains.plusargs),$(SCAN_DIR)/scan_shift.log) \
	  || { tail -20 $(SCAN_DIR)/scan_shift.log; exit 1; }
	@grep -E '^(chain|SCAN)' $(SCAN_DIR)/scan_shift.log | tee $(REPORTS_DIR)/scan_shift.rpt | tail -1
	@grep -q '^SCAN PASS' $(SCAN_DIR)/scan_shift.log

scan-shift-broken: $(SCAN_DIR)/chains.json $(CELL_MODELS)
	@python3 scripts/scan_shift/break_chain.py $(LAYOUT_NETLIST) $(SCAN_DIR)/chains.json 3 $(SCAN_DIR)/broken.v
	@{ cat $(CELL_MODELS); printf '%s\n' $(MACRO_MODELS) $(SCAN_DIR)/broken.v scripts/scan_shift/scan_shift_tb.sv; } > $(SCAN_DIR)/broken.f
	@if $(call run_check_sim,$(SCAN_DIR)/broken.f,scan_shift_tb,$$(cat $(SCAN_DIR)/chains.plusargs),$(SCAN_DIR)/scan_broken.log); then \
	  echo "scan shift passed a broken chain"; exit 1; \
	fi
	@grep '^SCAN FAIL: chain 3 ' $(SCAN_DIR)/scan_broken.log

# four-state simulation from reset
# The final netlist runs from all-X with the kit's cell models, at the periods
# of the design's clock table, and carries OUT and IN traffic after the
# resets. The spoiled copy feeds one state register of the reset controller
# from its own output, so that it keeps its unknown start, and must fail.
XCHECK_DIR = $(CHECKS_DIR)/xcheck
XCHECK_NETLIST ?= $(LAYOUT_NETLIST)
XCHECK_SPOIL = u_rst.core_state[0]
XCHECK_PERIODS = $(shell python3 -c 'import json; \
  print(" ".join("+%s_ns=%s" % (c["port"], c["period_ns"]) for c in json.load(open("$(DESIGN_JSON)"))["clocks"]))')
XCHECK_REPORT = '^(periods|resets|ports|output|link_|axi_|cmd_|irq|traffic|XCHECK)'

xcheck: $(CELL_MODELS)
	@mkdir -p $(XCHECK_DIR) $(REPORTS_DIR)
	@test -f $(XCHECK_NETLIST) || { echo "four-state check: no netlist $(XCHECK_NETLIST)"; exit 1; }
	@{ cat $(CELL_MODELS); printf '%s\n' $(MACRO_MODELS) $(XCHECK_NETLIST) scripts/xcheck/xcheck_tb.sv; } > $(XCHECK_DIR)/files.f
	@$(call run_check_sim,$(XCHECK_DIR)/files.f,xcheck_tb,$(XCHECK_PERIODS),$(XCHECK_DIR)/xcheck.log); \
	status=$$?; \
	grep -E $(XCHECK_REPORT) $(XCHECK_DIR)/xcheck.log | tee $(REPORTS_DIR)/xcheck.rpt; \
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log && exit $$status

xcheck-spoiled: $(CELL_MODELS)
	@mkdir -p $(XCHECK_DIR)
	@test -f $(XCHECK_NETLIST) || { echo "four-state check: no netlist $(XCHECK_NETLIST)"; exit 1; }
	@python3 scripts/xcheck/spoil_netlist.py $(XCHECK_NETLIST) '$(XCHECK_SPOIL)' $(XCHECK_DIR)/spoiled.v
	@{ cat $(CELL_MODELS); printf '%s\n' $(MACRO_MODELS) $(XCHECK_DIR)/spoiled.v scripts/xcheck/xcheck_tb.sv; } > $(XCHECK_DIR)/spoiled.f
	@if $(call run_check_sim,$(XCHECK_DIR)/spoiled.f,xcheck_tb,$(XCHECK_PERIODS),$(XCHECK_DIR)/xcheck_spoiled.log); then \
	  echo "four-state check passed a reset controller that keeps an unknown state"; exit 1; \
	fi
	@grep -E '^XCHECK FAIL: [0-9]+ of [0-9]+ control outputs unknown' $(XCHECK_DIR)/xcheck_spoiled.log

# the same bench on the RTL, which is not part of the sign-off checks
xcheck-rtl: $(CELL_MODELS)
	@mkdir -p $(XCHECK_DIR)
	@{ printf '%s\n' $(RTL_FILES); cat $(CELL_MODELS); printf '%s\n' $(MACRO_MODELS) scripts/xcheck/xcheck_tb.sv; } > $(XCHECK_DIR)/rtl.f
	@$(call run_check_sim,$(XCHECK_DIR)/rtl.f,xcheck_tb,$(XCHECK_PERIODS),$(XCHECK_DIR)/xcheck_rtl.log); \
	status=$$?; \
	grep -E $(XCHECK_REPORT) $(XCHECK_DIR)/xcheck_rtl.log; \
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck_rtl.log && exit $$status

# hand-off views read back
# Each view is read as an integrator's tools would, the timing views and
# constraints in sessions that cannot reach the sign-off command's files.
# Every session's verdicts go into one report, and a session that ends in an
# error or meets a constraint that matches nothing fails too.
VIEW_CHECKS = $(VIEW_WORK)/check
VIEW_REPORT = $(VIEW_DIR)/$(DESIGN_NAME)_readback.rpt
KIT_LAYERS = $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
KIT_LYT = $(PLATFORM_DIR)/KLayout/asap7.lyt
WITHOUT_SIGNOFF = unshare -m sh -c 'if [ -d $(SIGNOFF_DIR) ]; then mount -t tmpfs none $(SIGNOFF_DIR) || exit 1; fi; exec env "$$0" "$$@"'
VIEW_ENV = CHECK_VIEWS=$(VIEW_DIR) CHECK_WORK=$(VIEW_CHECKS)

READBACK = UNMATCHED='$(UNMATCHED)' scripts/views/readback.sh

.PHONY: views-check views-spoiled clock-report-spoiled

views-check:
	@mkdir -p $(VIEW_CHECKS) $(LOG_DIR)
	@rm -f $(VIEW_REPORT)
	@status=0; \
	$(READBACK) $(LOG_DIR)/readback_layout.log $(VIEW_REPORT) \
	  klayout -zz -rd gds=$(VIEW_DIR)/$(DESIGN_NAME).gds -rd lef=$(VIEW_DIR)/$(DESIGN_NAME).lef \
	  -rd tech=$(KIT_LYT) -rd layers=$(KIT_LAYERS) -rd design=$(DESIGN_NAME) -r scripts/views/check_layout.py || status=1; \
	for netlist in $(DESIGN_NAME)_synth $(DESIGN_NAME) $(DESIGN_NAME)_power; do \
	  $(READBACK) $(LOG_DIR)/readback_$$netlist.log $(VIEW_REPORT) env $(VIEW_ENV) CHECK_NETLIST=$(VIEW_DIR)/$$netlist.v \
	    $(WITHOUT_SIGNOFF) $(OPENROAD) scripts/views/check_netlists.tcl || status=1; \
	done; \
	$(READBACK) $(LOG_DIR)/readback_antenna.log $(VIEW_REPORT) env $(VIEW_ENV) \
	  $(WITHOUT_SIGNOFF) $(OPENROAD) -python scripts/views/check_antenna.py || status=1; \
	for corner in $(VIEW_CORNERS); do \
	  $(READBACK) $(LOG_DIR)/readback_liberty_$$corner.log $(VIEW_REPORT) env $(VIEW_ENV) CHECK_CORNER=$$corner \
	    CHECK_PORTS=$(VIEW_WORK)/ports_func_$$corner.txt CHECK_UNDERATED=$(VIEW_WORK)/$(DESIGN_NAME)_func_$${corner}_underated.lib \
	    $(WITHOUT_SIGNOFF) sta -no_init -no_splash -exit scripts/views/check_liberty.tcl || status=1; \
	done; \
	jobs=""; \
	for mode in $(CLOCK_MODES); do \
	  $(READBACK) $(LOG_DIR)/readback_$$mode.log $(VIEW_CHECKS)/$$mode.rpt env $(VIEW_ENV) CHECK_MODE=$$mode \
	    $(WITHOUT_SIGNOFF) $(OPENROAD) scripts/views/check_constraints.tcl & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for mode in $(CLOCK_MODES); do cat $(VIEW_CHECKS)/$$mode.rpt >> $(VIEW_REPORT); rm -f $(VIEW_CHECKS)/$$mode.rpt; done; \
	cat $(VIEW_REPORT); \
	if grep -q '^FAIL' $(VIEW_REPORT); then status=1; fi; \
	exit $$status

# Each read-back must reject its spoiled copy: an abstract without its M2
# obstruction, an abstract without the gate area of one pin, a netlist with
# a renamed port, a timing view without the checks at one input, one whose
# check on a clock that does not bind the port is off, the timing view
# written without derates, and constraints that name a port the block
# lacks or still call on the sign-off command's procedures.
SPOILED = $(VIEW_WORK)/spoiled
SPOILED_REPORT = $(SPOILED)/readback.rpt

views-spoiled:
	@mkdir -p $(SPOILED) $(VIEW_CHECKS) $(LOG_DIR)
	@python3 scripts/views/spoil.py $(VIEW_DIR) $(DESIGN_NAME) $(SPOILED)
	@rm -f $(SPOILED_REPORT)
	@status=0; \
	jobs=""; \
	for sdc in $(SPOILED)/unknown_port.sdc $(SDC_FILE); do \
	  $(READBACK) $(LOG_DIR)/spoiled_$$(basename $$sdc .sdc).log $(SPOILED)/$$(basename $$sdc .sdc).rpt env $(VIEW_ENV) \
	    CHECK_MODE=func CHECK_SDC=$$sdc $(WITHOUT_SIGNOFF) $(OPENROAD) scripts/views/check_constraints.tcl & \
	  jobs="$$jobs $$!"; \
	done; \
	$(READBACK) $(LOG_DIR)/spoiled_layout.log $(SPOILED_REPORT) \
	  klayout -zz -rd gds=$(VIEW_DIR)/$(DESIGN_NAME).gds -rd lef=$(SPOILED)/open_m2.lef \
	  -rd tech=$(KIT_LYT) -rd layers=$(KIT_LAYERS) -rd design=$(DESIGN_NAME) -r scripts/views/check_layout.py && status=1; \
	$(READBACK) $(LOG_DIR)/spoiled_netlist.log $(SPOILED_REPORT) env $(VIEW_ENV) CHECK_NETLIST=$(SPOILED)/renamed_port.v \
	  $(WITHOUT_SIGNOFF) $(OPENROAD) scripts/views/check_netlists.tcl && status=1; \
	$(READBACK) $(LOG_DIR)/spoiled_antenna.log $(SPOILED_REPORT) env $(VIEW_ENV) CHECK_LEF=$(SPOILED)/no_gate_area.lef \
	  $(WITHOUT_SIGNOFF) $(OPENROAD) -python scripts/views/check_antenna.py && status=1; \
	for liberty in $(SPOILED)/no_checks_SS.lib $(SPOILED)/late_check_SS.lib $(VIEW_WORK)/$(DESIGN_NAME)_func_SS_underated.lib; do \
	  $(READBACK) $(LOG_DIR)/spoiled_$$(basename $$liberty .lib).log $(SPOILED_REPORT) env $(VIEW_ENV) CHECK_CORNER=SS \
	    CHECK_LIBERTY=$$liberty CHECK_UNDERATED=$(VIEW_WORK)/$(DESIGN_NAME)_func_SS_underated.lib \
	    CHECK_PORTS=$(VIEW_WORK)/ports_func_SS.txt \
	    $(WITHOUT_SIGNOFF) sta -no_init -no_splash -exit scripts/views/check_liberty.tcl && status=1; \
	done; \
	for job in $$jobs; do wait $$job && status=1; done; \
	cat $(SPOILED)/unknown_port.rpt $(SPOILED)/$(basename $(notdir $(SDC_FILE))).rpt >> $(SPOILED_REPORT); \
	[ $$status -eq 0 ] || { echo "a read-back passed a spoiled view"; exit 1; }; \
	grep -E "^FAIL  layout  the shapes of .* not: M2 " $(SPOILED_REPORT) && \
	grep -E "^FAIL  netlist  .* ports agree .*irq" $(SPOILED_REPORT) && \
	grep -E "^FAIL  antenna  [0-9]+ of [0-9]+ signal pins of no_gate_area.lef give ANTENNAGATEAREA and ANTENNADIFFAREA, not: link_rx_valid" $(SPOILED_REPORT) && \
	grep -E "^FAIL  func SS liberty  [1-9][0-9]* port checks that the netlist has and the view lacks, such as .*link_rx_valid" $(SPOILED_REPORT) && \
	grep -E "^FAIL  func SS liberty  [0-9]+ setup and hold tables lie above those written without derates, not: .* \+0\.00\}" $(SPOILED_REPORT) && \
	grep -E "^FAIL  func SS liberty  [0-9]+ port checks within [0-9.]+ ps of the netlist's slack" $(SPOILED_REPORT) && \
	grep -E "^FAIL  func SS liberty  [0-9]+ port checks within [0-9.]+ ps of the netlist's slack, worst -[0-9.]+ ps \(core_rst_n core_clk setup" $(SPOILED_REPORT) && \
	grep -E "^FAIL  spoiled_unknown_port.log  .*STA-036" $(SPOILED_REPORT) && \
	grep -E "^FAIL  func constraints  $(notdir $(SDC_FILE)) is plain SDC" $(SPOILED_REPORT)

# setup paths by class and by start and end unit, at the slow corner in both
# modes, on a routed stage's extracted wires or on the placed stage's
# estimates; every endpoint within PATHS_SLACK_MAX ps is listed
PATHS_RESULTS ?= $(RESULTS_DIR)
PATHS_STAGE ?= 5_eco
PATHS_SLACK_MAX ?= 50
PATHS_OUT ?= $(PATHS_RESULTS)/reports/paths

.PHONY: timing-paths
timing-paths:
	@mkdir -p $(PATHS_OUT) $(LOG_DIR)
	@status=0; jobs=""; \
	spef=$(PATHS_RESULTS)/$(PATHS_STAGE).spef; test -f $$spef || spef=""; \
	for mode in func shift; do \
	  FLOW_CORNER=slow PATHS_MODE=$$mode PATHS_DEF=$(PATHS_RESULTS)/$(PATHS_STAGE).def PATHS_SPEF="$$spef" \
	    PATHS_SDC=$$(test $$mode = func && echo $(SDC_FILE) || echo $(SHIFT_SDC_FILE)) \
	    PATHS_SLACK_MAX=$(PATHS_SLACK_MAX) PATHS_JSON=$(PATHS_OUT)/$(PATHS_STAGE)_$$mode.json \
	    $(OPENROAD) scripts/timing_paths.tcl > $(LOG_DIR)/paths_$(PATHS_STAGE)_$$mode.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	test $$status = 0 || { tail -n 5 $(LOG_DIR)/paths_$(PATHS_STAGE)_*.log; exit 1; }
	@for mode in func shift; do \
	  python3 scripts/timing_paths.py $(PATHS_OUT)/$(PATHS_STAGE)_$$mode.json \
	    $(PATHS_OUT)/$(PATHS_STAGE)_$$mode.rpt $(PATHS_OUT)/$(PATHS_STAGE)_$$mode.csv || exit 1; \
	  cat $(PATHS_OUT)/$(PATHS_STAGE)_$$mode.rpt; \
	done
