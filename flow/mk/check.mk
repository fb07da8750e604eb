# continuous integration: function, the bank through placement, early
# sign-off of both levels and the floorplan check
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
CI_LOG := $(BUILD)/ci

.PHONY: check check-model check-function check-bank-place check-early cases model

cases:
	python3 model/generate_cases.py

check-model:
	python3 -m unittest discover -s model -p 'test_*.py'
	python3 model/generate_cases.py --check

check-function:
	$(SIGNOFF) run signoff/dde_top.toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/ci_top_function -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/dde_bank.toml --only lock,design,bench \
	  --out $(BUILD)/signoff/ci_bank_function -j $(SIGNOFF_CORES)

check-bank-place: $(BUILD)/dde_bank/4_place.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py --level dde_bank --build $(BUILD)

check-early: $(BUILD)/dde_bank/4_place.odb $(BUILD)/dde_top/1_synth.v
	$(SIGNOFF) run signoff/dde_bank.toml --early $(BUILD)/dde_bank/4_place.odb -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/dde_top.toml --early $(BUILD)/dde_top/1_synth.v -j $(SIGNOFF_CORES)

# every step runs, and the last line counts the passed and failed ones
check:
	@mkdir -p $(CI_LOG); passed=0; failed=0; \
	for step in check-model check-function check-bank-place check-early; do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(CI_LOG)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); tail -n 5 $(CI_LOG)/$$step.log; echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); tail -n 40 $(CI_LOG)/$$step.log; echo "FAIL $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# protocol models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	sh model/murphi/run.sh
