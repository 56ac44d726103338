# Implementation flow of cfe

FLOW_BUILD ?= build/flow
LANES ?= 8
THREADS ?= 4
UTILIZATION ?= 53
ASPECT ?= 1.8
CORE_PERIOD_NS ?= 7.211
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
OPENROAD ?= openroad
YOSYS ?= yosys
STAGE_TIMEOUT ?= 3600

export FLOW_BUILD LANES THREADS UTILIZATION ASPECT CORE_PERIOD_NS FLOW_HOME PDK_ROOT

# Units that the top level instantiates
FLOW_UNITS := cfe_lane cfe_winner cfe_bank_mux cfe_equalizer cfe_reestimator cfe_sequencer \
              cfe_capture cfe_output cfe_ring cfe_ring_link
FLOW_MISSING := $(strip $(foreach unit,$(FLOW_UNITS),$(if $(wildcard rtl/$(unit).sv),,$(unit))))

# Stand in for missing units only when FLOW_STUBS names a folder of stubs
ifneq ($(FLOW_MISSING),)
  ifeq ($(FLOW_STUBS),)
    $(info flow: missing units $(FLOW_MISSING); set FLOW_STUBS to a folder of stand-ins to run anyway)
  endif
endif
RTL_FILES := $(wildcard rtl/*.sv) $(foreach unit,$(FLOW_MISSING),$(if $(FLOW_STUBS),$(wildcard $(FLOW_STUBS)/$(unit).sv)))
# The re-estimator sits inside the equalizer, so a stand-in equalizer needs none
FLOW_NEEDED := $(filter-out $(if $(wildcard rtl/cfe_equalizer.sv),,cfe_reestimator),$(FLOW_MISSING))
FLOW_UNRESOLVED := $(strip $(foreach unit,$(FLOW_NEEDED),$(if $(FLOW_STUBS),$(if $(wildcard $(FLOW_STUBS)/$(unit).sv),,$(unit)),$(unit))))
export RTL_FILES

RUN_OPENROAD = cd $(CURDIR) && /usr/bin/time -f "$@ %e s" -a -o $(FLOW_BUILD)/reports/run_times.txt \
               timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_splash -threads $(THREADS) -exit
RUN_PYTHON = cd $(CURDIR) && /usr/bin/time -f "$@ %e s" -a -o $(FLOW_BUILD)/reports/run_times.txt \
             timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_splash -threads $(THREADS) -python -exit

.PHONY: synth floorplan place ci-flow ci-checks check-floorplan test-floorplan-check pin-order flow-clean

$(FLOW_BUILD)/reports:
	mkdir -p $@

# Synthesis
synth: $(FLOW_BUILD)/1_synth.v

$(FLOW_BUILD)/1_synth.v: $(RTL_FILES) flow/synth.tcl flow/synth_report.py | $(FLOW_BUILD)/reports
	@test -z "$(FLOW_UNRESOLVED)" || { echo "flow: no RTL or stand-in for $(FLOW_UNRESOLVED)"; exit 1; }
	cd $(CURDIR) && /usr/bin/time -f "synth %e s" -a -o $(FLOW_BUILD)/reports/run_times.txt \
	  timeout $(STAGE_TIMEOUT) $(YOSYS) -q -l $(FLOW_BUILD)/1_synth.log -c flow/synth.tcl
	python3 flow/synth_report.py $(FLOW_BUILD)/reports/synth_units.txt $(FLOW_BUILD)/reports/synth_cells.txt

# Frozen pin order, regenerated only on request
pin-order: $(FLOW_BUILD)/1_synth.v
	python3 flow/pin_order.py $(FLOW_BUILD)/1_synth.v flow/pin_order.txt

# Floorplan, scan flops and power grid
floorplan: $(FLOW_BUILD)/2_floorplan.odb

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.py flow/pin_order.txt flow/common.py
	$(RUN_PYTHON) -log $(FLOW_BUILD)/2_1_floorplan.log flow/floorplan.py

$(FLOW_BUILD)/2_2_scan.odb: $(FLOW_BUILD)/2_1_floorplan.odb flow/scan_replace.py flow/common.py
	$(RUN_PYTHON) -log $(FLOW_BUILD)/2_2_scan.log flow/scan_replace.py

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_2_scan.odb flow/pdn.tcl flow/load.tcl
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/2_3_pdn.log flow/pdn.tcl

# Placement
$(FLOW_BUILD)/3_1_global.odb: $(FLOW_BUILD)/2_floorplan.odb flow/global_place.tcl flow/load.tcl constraints/cfe_flow.sdc
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/3_1_global.log flow/global_place.tcl

$(FLOW_BUILD)/3_2_spares.odb: $(FLOW_BUILD)/3_1_global.odb flow/spares.py flow/common.py
	$(RUN_PYTHON) -log $(FLOW_BUILD)/3_2_spares.log flow/spares.py

$(FLOW_BUILD)/3_3_stitched.odb: $(FLOW_BUILD)/3_2_spares.odb flow/stitch.py flow/common.py
	$(RUN_PYTHON) -log $(FLOW_BUILD)/3_3_stitch.log flow/stitch.py

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_3_stitched.odb flow/detail_place.tcl flow/load.tcl constraints/cfe_flow.sdc
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/3_4_detail.log flow/detail_place.tcl

$(FLOW_BUILD)/reports/place_timing.txt: $(FLOW_BUILD)/3_place.odb flow/report_place.tcl flow/path_table.py flow/load.tcl constraints/cfe_func.sdc
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/3_5_report.log flow/report_place.tcl
	python3 flow/path_table.py $(FLOW_BUILD)/reports/place_worst_paths.json $(FLOW_BUILD)/reports/place_worst_table.txt \
	  $(FLOW_BUILD)/reports/units/*.json

place: $(FLOW_BUILD)/reports/place_timing.txt

# Checks in CI, on the legalized placement since the halo check needs legal cells
CI_DB := $(FLOW_BUILD)/3_place.odb

ci-checks: $(CI_DB) flow/ci_checks.tcl flow/load.tcl constraints/cfe_func.sdc constraints/cfe_shift.sdc constraints/cfe_flow.sdc constraints/cfe_ports.sdc
	@for mode in func shift flow; do \
	  echo "ci: $$mode constraints and supplies"; \
	  CI_MODE=$$mode CI_DB=$(CI_DB) timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_splash -threads $(THREADS) -exit \
	    -log $(FLOW_BUILD)/ci_$$mode.log flow/ci_checks.tcl > /dev/null 2>&1 || \
	    { grep "FAIL\|ERROR" $(FLOW_BUILD)/ci_$$mode.log; echo "FAIL ci: $$mode session failed"; exit 1; }; \
	  if sed -n '/^ci: reading/,/^ci: constraints checked/p' $(FLOW_BUILD)/ci_$$mode.log | grep "WARNING\|Warning\|ERROR"; then \
	    echo "FAIL ci: $$mode constraints raise warnings (unmatched objects or check_setup)"; exit 1; fi; \
	  grep "PASS" $(FLOW_BUILD)/ci_$$mode.log; \
	done

check-floorplan: $(CI_DB) scripts/check_floorplan.py
	$(RUN_PYTHON) scripts/check_floorplan.py $(CI_DB)

# The checks must fail on each bad input made from the good database
test-floorplan-check: $(CI_DB) scripts/check_floorplan.py tests/cases/floorplan/make_bad.py tests/cases/floorplan/run.sh
	cd $(CURDIR) && sh tests/cases/floorplan/run.sh $(CI_DB)

ci-flow: ci-checks check-floorplan test-floorplan-check

flow-clean:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.v $(FLOW_BUILD)/*.log $(FLOW_BUILD)/reports
