# netlist checks outside sign-off
# The targets build none of their inputs: each script fails on a missing file.
VERIFY_OUT ?= $(BUILD)/verify
VERIFY_TOP_NETLIST ?= $(BUILD)/dde_top/1_synth.v
VERIFY_BANK_NETLIST ?= $(BUILD)/dde_bank/1_synth.v

# scan chains exist from placement on
SCAN_STAGE ?= 4_place
SCAN_BANK_DB ?= $(BUILD)/dde_bank/$(SCAN_STAGE).odb
SCAN_TOP_DB ?= $(BUILD)/dde_top/$(SCAN_STAGE).odb

# FLAT_PARASITICS takes --spef with a pattern such as build/{level}/{corner}.spef once routed
FLAT_TOP_NETLIST ?= $(VERIFY_TOP_NETLIST)
FLAT_BANK_NETLIST ?= $(VERIFY_BANK_NETLIST)
FLAT_PARASITICS ?= --no-parasitics
# the port budgets concern the placed wires, so they run only with parasitics
VERIFY_STEPS = verify-slvt verify-four-state verify-latency verify-flat-timing verify-scan \
  $(if $(filter --no-parasitics,$(FLAT_PARASITICS)),,verify-budgets)

# the top first, then the bank, netlists or databases
SLVT_FILES ?= $(VERIFY_TOP_NETLIST) $(VERIFY_BANK_NETLIST)

.PHONY: budget-table verify verify-latency verify-scan verify-four-state verify-flat-timing verify-budgets verify-slvt verify-selftest

verify-latency:
	scripts/latency_netlist.sh --top $(VERIFY_TOP_NETLIST) --bank $(VERIFY_BANK_NETLIST) --out $(VERIFY_OUT)/latency

verify-scan:
	scripts/scan_shift.sh --bank-db $(SCAN_BANK_DB) --bank-chains $(BUILD)/dde_bank/scan_chains.txt \
	  --top-db $(SCAN_TOP_DB) --top-chains $(BUILD)/dde_top/scan_chains.txt --out $(VERIFY_OUT)/scan

verify-four-state:
	scripts/four_state.sh --top $(VERIFY_TOP_NETLIST) --bank $(VERIFY_BANK_NETLIST) --out $(VERIFY_OUT)/four_state

verify-flat-timing:
	scripts/flat_timing.sh --top $(FLAT_TOP_NETLIST) --bank $(FLAT_BANK_NETLIST) $(FLAT_PARASITICS) \
	  --out $(VERIFY_OUT)/flat_timing

verify-budgets:
	scripts/port_budgets.sh --top $(FLAT_TOP_NETLIST) --bank $(FLAT_BANK_NETLIST) $(FLAT_PARASITICS) \
	  --out $(VERIFY_OUT)/port_budgets

verify-slvt:
	python3 scripts/slvt_share.py $(SLVT_FILES)

# each script against bad input
verify-selftest:
	scripts/latency_netlist.sh --selftest
	scripts/scan_shift.sh --selftest --bank-db $(SCAN_BANK_DB) --bank-chains $(BUILD)/dde_bank/scan_chains.txt \
	  --out $(VERIFY_OUT)/scan_selftest
	scripts/four_state.sh --selftest --top $(VERIFY_TOP_NETLIST) --bank $(VERIFY_BANK_NETLIST) \
	  --out $(VERIFY_OUT)/four_state_selftest
	scripts/flat_timing.sh --selftest --top $(FLAT_TOP_NETLIST) --bank $(FLAT_BANK_NETLIST) \
	  --out $(VERIFY_OUT)/flat_timing_selftest
	scripts/port_budgets.sh --selftest --top $(FLAT_TOP_NETLIST) --bank $(FLAT_BANK_NETLIST) \
	  --out $(VERIFY_OUT)/port_budgets_selftest
	python3 scripts/slvt_share.py --selftest
	python3 scripts/budget_table.py --selftest

# the budgets document's table of figures, from the port budget check of a routed run
BUDGET_RUN ?=
budget-table:
	test -n "$(BUDGET_RUN)" || { echo "name the run: BUDGET_RUN=NAME"; exit 1; }
	python3 scripts/budget_table.py --ports $(BUILD)/verify_routed/port_budgets --run $(BUDGET_RUN) \
	  --out doc/budget_figures.rst

# every check runs, and the last line counts the passed and failed ones
verify:
	@mkdir -p $(VERIFY_OUT); passed=0; failed=0; \
	for step in $(VERIFY_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(VERIFY_OUT)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); tail -n 12 $(VERIFY_OUT)/$$step.log; echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); tail -n 25 $(VERIFY_OUT)/$$step.log; echo "FAIL $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
