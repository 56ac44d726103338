# Respin A1 function

A1_SOURCE ?= build/a1
A1_CONFIG := signoff/cfe_a1.toml
A1_PATCHES := eco/a1_rtl.patch eco/a1_tb.patch
SIGNOFF_CORES ?= 8

.PHONY: a1-source a1-test a1-bench test-a1-source

# Copy the RTL, bench and model and apply A1's patches. Files that come out the same keep their
# dates, so that nothing built from the copy is made again without cause.
a1-source:
	@rm -rf $(A1_SOURCE).stage && mkdir -p $(A1_SOURCE).stage $(A1_SOURCE)
	@cp -r rtl tb model $(A1_SOURCE).stage/
	@rm -rf $(A1_SOURCE).stage/model/__pycache__
	@for patch in $(A1_PATCHES); do \
	  echo "a1-source: applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -s -d $(A1_SOURCE).stage < $$patch \
	    || { echo "a1-source: FAIL: $$patch does not apply to the committed files"; exit 1; }; \
	done
	@python3 eco/a1_design.py design.json $(A1_SOURCE) $(A1_SOURCE).stage/design.json
	@rsync -rc --delete $(A1_SOURCE).stage/ $(A1_SOURCE)/
	@rm -rf $(A1_SOURCE).stage
	@echo "a1-source: A1 sources in $(A1_SOURCE)"

# Check the A1 bench, mutants and coverage on the A1 RTL, as make test does for A0
a1-test: a1-source
	signoff run $(A1_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/a1_test

a1-bench: a1-source
	signoff run $(A1_CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/a1_bench

# Check that a patch that does not apply stops a1-source, and that the A1 runs fail on A0's RTL
A1_SELFTEST ?= build/a1_selftest

test-a1-source:
	@rm -rf $(A1_SELFTEST) && mkdir -p $(A1_SELFTEST)
	@echo "test-a1-source: a stale patch must stop a1-source"
	@if $(MAKE) -f eco/a1.mk --no-print-directory a1-source A1_SOURCE=$(A1_SELFTEST)/stale \
	    A1_PATCHES="eco/a1_rtl.patch tests/cases/a1_source/stale_rtl.patch" > $(A1_SELFTEST)/stale.log 2>&1; then \
	  echo "test-a1-source: FAIL: a1-source applied tests/cases/a1_source/stale_rtl.patch"; exit 1; \
	fi
	@grep -q "stale_rtl.patch does not apply" $(A1_SELFTEST)/stale.log \
	  || { echo "test-a1-source: FAIL: a1-source stopped without naming the patch"; cat $(A1_SELFTEST)/stale.log; exit 1; }
	@echo "test-a1-source: a1-source stopped on the stale patch"
	@echo "test-a1-source: the A1 runs must fail on A0's RTL"
	@$(MAKE) -f eco/a1.mk --no-print-directory a1-source A1_SOURCE=$(A1_SELFTEST)/on_a0 A1_PATCHES=eco/a1_tb.patch
	@signoff run $(A1_CONFIG) -D source=$(A1_SELFTEST)/on_a0 --only design,bench -j $(SIGNOFF_CORES) \
	  --out $(A1_SELFTEST)/signoff > $(A1_SELFTEST)/signoff.log 2>&1; \
	python3 tests/cases/a1_source/expect_runs.py $(A1_SELFTEST)/signoff/report.json
	@echo "test-a1-source: PASS"
