# the whole sign-off: both levels built to GDS, the sign-off command on each level, then
# the project's own checks on the routed netlists
SIGNOFF_OUT ?= $(BUILD)/signoff
# Flat timing reads the netlists and the parasitics that sign-off extracted at each corner.
ROUTED_VERIFY = VERIFY_TOP_NETLIST=$(BUILD)/dde_top/6_final.v VERIFY_BANK_NETLIST=$(BUILD)/dde_bank/6_final.v \
  SCAN_STAGE=6_final FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/dde_top/layout/final.v \
  FLAT_BANK_NETLIST=$(SIGNOFF_OUT)/dde_bank/layout/final.v \
  FLAT_PARASITICS="--spef $(SIGNOFF_OUT)/{level}/parasitics/{tag}.spef" VERIFY_OUT=$(BUILD)/verify_routed

.PHONY: signoff signoff-dde_bank signoff-dde_top verify-routed check-floorplan-routed

signoff-dde_bank: $(BUILD)/dde_bank/6_final.gds $(BANK_ROUTED_VIEWS)
	$(SIGNOFF) run signoff/dde_bank.toml --out $(SIGNOFF_OUT)/dde_bank -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# The committed feed points must be those of this grid.
$(BUILD)/dde_top/power_sources.toml: $(BUILD)/dde_top/6_final.odb flow/util/bump_sources.py
	$(OPENROAD) -python -exit flow/util/bump_sources.py $(BUILD)/dde_top/6_final.odb $@
	diff <(grep -v '^#' $@) <(grep -v '^#' signoff/dde_top.power.toml) \
	  || { echo "signoff/dde_top.power.toml differs from the grid's feed points in $@"; exit 1; }

signoff-dde_top: $(BUILD)/dde_top/6_final.gds $(BUILD)/dde_bank/6_final.gds $(BANK_ROUTED_VIEWS) \
    $(BUILD)/dde_top/power_sources.toml
	$(SIGNOFF) run signoff/dde_top.toml --out $(SIGNOFF_OUT)/dde_top -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

verify-routed: $(BUILD)/dde_top/6_final.odb $(BUILD)/dde_bank/6_final.odb
	$(MAKE) --no-print-directory verify $(ROUTED_VERIFY)

# the floorplan checks at placement, then the routed bank's utilization
check-floorplan-routed: $(BUILD)/dde_top/6_final.odb $(BUILD)/dde_bank/6_final.odb
	status=0; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	timeout 1800 $(OPENROAD) -python -exit scripts/check_floorplan.py --level dde_bank --build $(BUILD) --routed \
	  || status=1; \
	exit $$status

# every step runs, and the last line counts the passed and failed ones
signoff:
	@mkdir -p $(SIGNOFF_OUT); passed=0; failed=0; \
	for step in signoff-dde_bank signoff-dde_top verify-routed check-floorplan-routed; do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_OUT)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); tail -n 5 $(SIGNOFF_OUT)/$$step.log; echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); tail -n 30 $(SIGNOFF_OUT)/$$step.log; echo "FAIL $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
