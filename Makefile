# Manosque-CFE build

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python3
export TMPDIR := /tmp

SIGNOFF_CORES ?= 8
CONFIG := signoff/cfe.toml
A1_CONFIG := signoff/cfe_a1.toml

.PHONY: all test early ci signoff power-sources cases four-state model-check a1-trial clean

all: test

# Check the bench, mutants and the lock, as CI does
test:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/test

# Regenerate the reference model's test cases
cases:
	python3 model/gen_cases.py

# Run the reference model's own checks
model-check:
	python3 model/test_model.py

# Check that no control output is unknown after reset
four-state:
	bash scripts/four_state.sh

# Directed top-level tests: a frame for another node across a ring reset, and 8PSK soft-value signs
# against the bits sent under the GSM/EDGE symbol mapping
.PHONY: directed test-ring-reset test-psk-labels
directed: test-ring-reset test-psk-labels

test-ring-reset:
	bash tests/ring_reset/run.sh

test-psk-labels:
	bash tests/psk_labels/run.sh

include flow/flow.mk
include flow/views.mk
include eco/a1.mk
include eco/a1_layout.mk

# Hold the placed design's constraints to the limits, as CI does
early: $(FLOW_BUILD)/3_place.odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

# Everything CI runs, in order
ci: test model-check four-state directed a1-trial ci-flow early

# Feed points of the supply, from the final database
power-sources: $(FLOW_BUILD)/6_final.odb scripts/power_sources.py
	openroad -no_splash -python -exit scripts/power_sources.py $(FLOW_BUILD)/6_final.odb signoff/cfe_power.toml

# Rebuild the level from a clean checkout to GDS, sign it off, then run the project's own layout checks;
# beside that, map Respin A1 onto the final database, sign it off and run its own checks
# Every step runs even when one before it fails, and the target fails if any did.
signoff: final power-sources
	CONFIG=$(CONFIG) A1_CONFIG=$(A1_CONFIG) SIGNOFF_CORES=$(SIGNOFF_CORES) MAKE="$(MAKE)" bash scripts/make_signoff.sh

# Split sign-off's power of the workload by kind and unit
POWER_DIR ?= build/signoff/cfe/power
.PHONY: power-split test-power-split
power-split:
	mkdir -p build/reports
	python3 scripts/power_split.py $(POWER_DIR) --out build/reports/power_split.txt

# The split must refuse a missing, cut or unparsed report
test-power-split: scripts/power_split.py tests/cases/power_split/run.sh
	sh tests/cases/power_split/run.sh

clean:
	rm -rf build/*

# Map both Respin A1 changes onto their spare groups
a1-trial:
	bash scripts/a1_trial_map.sh
