# power of the signed-off layout: where it goes, and the standard cells' share

.PHONY: power-report power-share power-share-spoiled

power-report:
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@python3 scripts/power/breakdown.py $(SIGNOFF_OUT) $(LAYOUT_NETLIST) $(LAYOUT_DEF) \
	  -o $(REPORTS_DIR)/power_breakdown.rpt 2> $(LOG_DIR)/power_breakdown.log \
	  || { cat $(LOG_DIR)/power_breakdown.log; exit 1; }
	@sed -n '/^Power by kind/,/^$$/p' $(REPORTS_DIR)/power_breakdown.rpt

power-share:
	@mkdir -p $(REPORTS_DIR)
	@python3 scripts/power/share.py $(SIGNOFF_OUT)/report.json > $(REPORTS_DIR)/power_share.rpt; \
	status=$$?; \
	cat $(REPORTS_DIR)/power_share.rpt; \
	exit $$status

# The spoiled run reads a copy of the report without macro_power_mw, which
# must fail.
POWER_SPOILED = $(LOG_DIR)/power_share_spoiled.json

power-share-spoiled:
	@mkdir -p $(LOG_DIR)
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["macro_power_mw"]; \
	  json.dump(report, open(sys.argv[2], "w"), indent=1)' $(SIGNOFF_OUT)/report.json $(POWER_SPOILED)
	@if python3 scripts/power/share.py $(POWER_SPOILED) > $(LOG_DIR)/power_share_spoiled.log; then \
	  echo "power share passed a report without macro_power_mw"; exit 1; \
	fi
	@grep -E '^FAIL  standard cells  .*: no figure macro_power_mw$$' $(LOG_DIR)/power_share_spoiled.log
