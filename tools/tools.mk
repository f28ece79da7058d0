# synthesis, place and route and equivalence tools, and how each is called

SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr

SYNTH_EFFORT ?= medium
export CTS_HOOK = tools/hooks/cts.tcl

# The router's hold repair also pads ends that already meet the margin
# narrowly, which took 1,302 buffers for 11 ends in one ECO. Only ends
# under the margin are repaired.
export HOLD_REPAIR_ARGS = -hold_missed_only

# synthesis
# The first Liberty file sets the units, so the kit's come first and the
# macros' last.

define run_synth
	env THREADS=$(NUM_CORES) TOP=$(DESIGN_NAME) RTL_FILES="$(RTL_FILES)" \
	  SYNTH_LIBS="$(LIB_FILES)" DONT_USE="$(DONT_USE_CELLS)" \
	  CLOCK_GATE=$(CLOCK_GATE_CELL) CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	  SDC=$(SDC_FILE) SDC_DIR=$(SIGNOFF_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_STAGES=$(RESULTS_DIR)/synth_stages SYNTH_HINTS=$(RESULTS_DIR)/synth_hints NETLIST=$(RESULTS_DIR)/synth.v \
	  REPORTS=$(REPORTS_DIR) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(LOG_DIR)/synth.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/synth.log; exit 1; }
endef

# layout steps take OpenROAD scripts
# A constraint or query that matches nothing is only a warning of the timer
# (STA-0363 to STA-0367 for objects not found, STA-0471 for an exception
# with an empty list), so the step fails on it here.
UNMATCHED = STA-036[3-7]|STA-0471

define run_pnr
	$(PNR_TOOL) -exit $(1) > $(LOG_DIR)/$(2).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/$(2).log; exit 1; }
	if grep -E '$(UNMATCHED)' $(LOG_DIR)/$(2).log; then exit 1; fi
endef

# equivalence of the placed netlist with the RTL
define run_equiv
	tools/equiv.sh $(1) > $(LOG_DIR)/equiv.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/equiv.log; exit 1; }
endef

# the testbench in the simulator
# $(1) file list, $(2) top, $(3) plusargs, $(4) log; the verdict is read from the log
SIM_TOOL = poppy
SIM_THREADS ?= 4
run_sim = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS) $(3) > $(4) 2>&1 || true

# unit benches: $(1) file list, $(2) top, $(3) seed, $(4) more options and
# plusargs, $(5) log; the exit status is the simulator's own
run_unit_sim = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) $(4) > $(5) 2>&1

# $(1) a parameter override, NAME=VALUE
sim_parameter = -G $(1)
