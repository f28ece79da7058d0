# testbench runs in Verilator (bench) and in the team's simulator (sim)

TB_BUILD ?= build/tb
THREADS ?= 4
VERILATOR ?= verilator

RTL_FILES ?= rtl/usbd_pkg.sv $(filter-out rtl/usbd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS ?= sim/fakeram_256x64.v sim/fakeram_256x128.v tb/usbd_tb_cells.v
TB_FILES = tb/usbd_tb_pkg.sv tb/usbd_tb_model.sv tb/usbd_tb_link.sv tb/usbd_tb_host.sv tb/usbd_tb_axi.sv \
  tb/usbd_tb_fw.sv tb/usbd_tb_ports.sv tb/usbd_tb_tests.sv tb/usbd_tb.sv
TESTS ?= basic workload retries slots reuse gating reset_link reset_fabric reset_core commands protocol park
PERIOD_NS ?= 0.888
PLUSARGS ?=

# the simulator's own command lives with the other tool commands
-include tools/tools.mk

.PHONY: bench sim bench-build unit-txn unit-trb

bench-build: $(TB_BUILD)/verilator/Vusbd_tb

$(TB_BUILD)/verilator/Vusbd_tb: $(RTL_FILES) $(SIM_MODELS) $(TB_FILES) tb/tb.mk
	@mkdir -p $(TB_BUILD)/verilator
	$(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module usbd_tb -Mdir $(TB_BUILD)/verilator \
	  $(RTL_FILES) $(SIM_MODELS) $(TB_FILES) > $(TB_BUILD)/verilator.log 2>&1 \
	  || { grep -E '%Error' $(TB_BUILD)/verilator.log | head -40; exit 1; }

bench: $(TB_BUILD)/verilator/Vusbd_tb
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; \
	for test in $(TESTS); do \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/verilator/Vusbd_tb +test=$$test $(PLUSARGS) +period_ns=$(PERIOD_NS) > $(TB_BUILD)/logs/$$test.log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -v -E '^- |^FIGURE ' $(TB_BUILD)/logs/$$test.log | tail -n 1); \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  case "$$status $$verdict" in "0 BENCH PASS") state=pass ;; *) state=FAIL ;; esac; \
	  if grep -q 'BENCH FAIL' $(TB_BUILD)/logs/$$test.log; then state=FAIL; fi; \
	  test $$state = pass || failed=$$((failed + 1)); \
	  printf '%-14s %-5s %6.1f s  %s\n' $$test $$state $$seconds "$$(grep -m1 -E 'BENCH FAIL|%Error|FIGURE' $(TB_BUILD)/logs/$$test.log)"; \
	done; \
	echo "$$(( $(words $(TESTS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

sim:
	@test -n "$(run_sim)" || { echo "tools/tools.mk defines no run_sim"; exit 1; }
	@mkdir -p $(TB_BUILD)/sim
	@printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(TB_FILES) > $(TB_BUILD)/sim/files.f
	@failed=0; \
	for test in $(TESTS); do \
	  $(call run_sim,$(TB_BUILD)/sim/files.f,usbd_tb,+test=$$test $(PLUSARGS) +period_ns=$(PERIOD_NS),$(TB_BUILD)/sim/$$test.log); \
	  status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(TB_BUILD)/sim/$$test.log | tail -n 1); \
	  case "$$status $$verdict" in "0 BENCH PASS") state=pass ;; *) state=FAIL; failed=$$((failed + 1)) ;; esac; \
	  printf '%-14s %-5s %s\n' $$test $$state "$$(grep -m1 -E 'BENCH FAIL|ERROR|[Ee]rror:' $(TB_BUILD)/sim/$$test.log)"; \
	done; \
	echo "$$(( $(words $(TESTS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# unit runs of the transaction engine and the power controller in the simulator
UNIT_TXN = $(TB_BUILD)/unit-txn
TXN_UNIT_FILES = rtl/usbd_pkg.sv rtl/usbd_txn_queue.sv rtl/usbd_txn_slots.sv rtl/usbd_txn_pick.sv rtl/usbd_txn.sv \
  tests/unit/txn/txn_tb.sv
PM_UNIT_FILES = rtl/usbd_pkg.sv rtl/usbd_sync_bit.sv rtl/usbd_pm.sv tests/unit/txn/pm_tb.sv

unit-txn:
	@test -n "$(run_unit_sim)" || { echo "tools/tools.mk defines no run_unit_sim"; exit 1; }
	@mkdir -p $(UNIT_TXN)
	@printf '%s\n' $(TXN_UNIT_FILES) > $(UNIT_TXN)/txn.f
	@printf '%s\n' $(PM_UNIT_FILES) > $(UNIT_TXN)/pm.f
	@failed=0; \
	unit_run() { \
	  name=$$1; list=$$2; top=$$3; seed=$$4; shift 4; \
	  if $(call run_unit_sim,$(UNIT_TXN)/$$list.f,$$top,$$seed,$$*,$(UNIT_TXN)/$$name.log) \
	     && grep -q '^1 passed, 0 failed' $(UNIT_TXN)/$$name.log; then \
	    echo "$$name: pass"; \
	  else \
	    echo "$$name: FAIL (see $(UNIT_TXN)/$$name.log)"; failed=$$((failed + 1)); \
	  fi; \
	}; \
	unit_run txn txn txn_tb 1; \
	for seed in 1 2 3 4; do unit_run txn_gated_$$seed txn txn_tb $$seed +gate +seed=$$seed; done; \
	unit_run txn_12_contexts txn txn_tb 1 $(call sim_parameter,CONTEXTS=12); \
	unit_run pm pm pm_tb 1; \
	echo "$$((7 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# unit runs of the TRB fetcher, on rtl/ unless TRB_RTL names another folder
unit-trb:
	tests/unit/trb/run.sh
