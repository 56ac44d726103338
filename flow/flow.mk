# Implementation flow of cfe

FLOW_BUILD ?= build/flow
THREADS ?= 4
CORE_PERIOD_NS ?= 7.211
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
OPENROAD ?= openroad
YOSYS ?= yosys
# Time-out of one stage: the routing stage took 2,700 s in run r36 on 15 cores and about 5,800 s on a slower machine
STAGE_TIMEOUT ?= 7200
# Draw the layout pictures without a display
QT_QPA_PLATFORM ?= offscreen

export FLOW_BUILD LANES THREADS PYTHON_EXE CORE_PERIOD_NS FLOW_HOME PDK_ROOT QT_QPA_PLATFORM

# Take LANES from the RTL's default, unless it is given on the command line for a trial
RTL_LANES := $(shell sed -n 's/^ *parameter int LANES *= *\([0-9][0-9]*\).*/\1/p' rtl/cfe.sv)
ifeq ($(words $(RTL_LANES)),1)
  ifneq ($(origin LANES),command line)
    LANES := $(RTL_LANES)
  endif
else
  $(error flow: cannot read "parameter int LANES = N" from rtl/cfe.sv)
endif

# Every unit of the top level, so that a missing file stops make
FLOW_UNITS := cfe cfe_lane cfe_winner cfe_bank_mux cfe_equalizer cfe_reestimator cfe_sequencer \
              cfe_capture cfe_output cfe_ring cfe_ring_link
# Resynthesize when LANES changes in a build folder
LANES_STAMP := $(FLOW_BUILD)/reports/lanes.txt
$(shell mkdir -p $(FLOW_BUILD)/reports && (echo $(LANES) | cmp -s - $(LANES_STAMP) || echo $(LANES) > $(LANES_STAMP)))

RTL_FILES := $(sort $(wildcard rtl/*.sv) $(addprefix rtl/,$(addsuffix .sv,$(FLOW_UNITS))))
export RTL_FILES

RUN_OPENROAD = cd $(CURDIR) && /usr/bin/time -f "$@ %e s" -a -o $(FLOW_BUILD)/reports/run_times.txt \
               timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_splash -threads $(THREADS) -exit
RUN_PYTHON = cd $(CURDIR) && /usr/bin/time -f "$@ %e s" -a -o $(FLOW_BUILD)/reports/run_times.txt \
             timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_splash -threads $(THREADS) -python -exit

# Remove a stage's output when its recipe fails, so that a crash is never taken for a result
.DELETE_ON_ERROR:

.PHONY: synth floorplan place cts route eco final place-image ci-flow ci-checks check-floorplan test-floorplan-check pin-order flow-clean

$(FLOW_BUILD)/reports:
	mkdir -p $@

# Synthesis
synth: $(FLOW_BUILD)/1_synth.v

$(FLOW_BUILD)/1_synth.v: $(RTL_FILES) $(LANES_STAMP) flow/synth.tcl flow/synth_report.py | $(FLOW_BUILD)/reports
	@echo "flow: synthesis at LANES = $(LANES)"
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

$(FLOW_BUILD)/3_1_sram_edge.odb: $(FLOW_BUILD)/3_1_global.odb flow/sram_edge.py flow/common.py
	$(RUN_PYTHON) -log $(FLOW_BUILD)/3_1_sram_edge.log flow/sram_edge.py

$(FLOW_BUILD)/3_2_spares.odb: $(FLOW_BUILD)/3_1_sram_edge.odb flow/spares.py flow/common.py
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

# Clock trees, with each SRAM tapped early, then repair at both corners
cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/4_1_tree.odb: $(FLOW_BUILD)/3_place.odb flow/cts.tcl flow/load.tcl constraints/cfe_flow.sdc
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/4_1_tree.log flow/cts.tcl

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_1_tree.odb flow/cts_taps.tcl flow/load.tcl constraints/cfe_flow.sdc
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/4_2_taps.log flow/cts_taps.tcl

# Routing, with more threads, since detailed routing is most of the run
ROUTE_THREADS ?= 8
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_5_hold.odb

$(FLOW_BUILD)/5_route.odb: private THREADS = $(ROUTE_THREADS)
$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/4_cts.odb flow/route.tcl flow/load.tcl constraints/cfe_flow.sdc
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/5_route.log flow/route.tcl

# Extracted parasitics of a routed stage at sign-off's three corners
.PRECIOUS: $(FLOW_BUILD)/%.slow_1p08V_125C.spef
$(FLOW_BUILD)/%.slow_1p08V_125C.spef: $(FLOW_BUILD)/%.odb flow/extract.tcl
	cd $(CURDIR) && EXTRACT_STAGE=$* /usr/bin/time -f "extract $* %e s" -a -o $(FLOW_BUILD)/reports/run_times.txt \
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_splash -threads $(THREADS) -exit -log $(FLOW_BUILD)/$*_extract.log flow/extract.tcl

# Parasitics of a routed stage with its metal fill made as the final stage makes it and grounded, as the fill
# coupling check extracts it
FILL_VIEW_INPUTS := $(FLOW_BUILD)/fill.json flow/fill_view.sh flow/final.tcl flow/load.tcl flow/gds.sh scripts/gds_fill.py \
                    scripts/fill_coupling.py scripts/fill_coupling.tcl
.PRECIOUS: $(FLOW_BUILD)/fill_view/%/all_fill.slow_1p08V_125C.spef
$(FLOW_BUILD)/fill_view/%/all_fill.slow_1p08V_125C.spef: $(FLOW_BUILD)/%.odb $(FILL_VIEW_INPUTS)
	cd $(CURDIR) && /usr/bin/time -f "fill view $* %e s" -a -o $(FLOW_BUILD)/reports/run_times.txt \
	  timeout $(STAGE_TIMEOUT) sh flow/fill_view.sh $*

# Two rounds of change on the routed database, each timed on the round before it as extracted, with setup at the
# slow corner timed with the round's input filled and the fill grounded
$(FLOW_BUILD)/5_3_eco.odb: private THREADS = $(ROUTE_THREADS)
$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_route.slow_1p08V_125C.spef \
                           $(FLOW_BUILD)/fill_view/5_route/all_fill.slow_1p08V_125C.spef flow/eco.tcl flow/load.tcl constraints/cfe_flow.sdc
	export ECO_INPUT=5_route ECO_OUTPUT=5_3_eco; $(RUN_OPENROAD) -log $(FLOW_BUILD)/5_3_eco.log flow/eco.tcl

$(FLOW_BUILD)/5_4_eco.odb: private THREADS = $(ROUTE_THREADS)
$(FLOW_BUILD)/5_4_eco.odb: $(FLOW_BUILD)/5_3_eco.odb $(FLOW_BUILD)/5_3_eco.slow_1p08V_125C.spef \
                           $(FLOW_BUILD)/fill_view/5_3_eco/all_fill.slow_1p08V_125C.spef flow/eco.tcl flow/load.tcl constraints/cfe_flow.sdc
	export ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco; $(RUN_OPENROAD) -log $(FLOW_BUILD)/5_4_eco.log flow/eco.tcl

# A hold round on the last setup round's extraction, which a round that keeps its input does not repair
$(FLOW_BUILD)/5_5_hold.odb: private THREADS = $(ROUTE_THREADS)
$(FLOW_BUILD)/5_5_hold.odb: $(FLOW_BUILD)/5_4_eco.odb $(FLOW_BUILD)/5_4_eco.slow_1p08V_125C.spef flow/eco.tcl flow/load.tcl constraints/cfe_flow.sdc
	export ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_hold ECO_SETUP=0; $(RUN_OPENROAD) -log $(FLOW_BUILD)/5_5_hold.log flow/eco.tcl

# Timing of a stage in functional mode with extracted parasitics, and the skew of its worst setup paths
$(FLOW_BUILD)/reports/%_timing.txt: $(FLOW_BUILD)/%.odb $(FLOW_BUILD)/%.slow_1p08V_125C.spef flow/report_stage.tcl flow/path_skew.py flow/load.tcl constraints/cfe_func.sdc
	cd $(CURDIR) && REPORT_STAGE=$* REPORT_PARASITICS=extracted timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_splash -threads $(THREADS) -exit \
	  -log $(FLOW_BUILD)/$*_report.log flow/report_stage.tcl

# Wire capacitance and resistance by layer, fitted to the extraction of a routed stage: the source of load.tcl's estimate
RC_FIT_STAGE ?= 5_route
.PHONY: rc-fit
rc-fit: $(FLOW_BUILD)/$(RC_FIT_STAGE).slow_1p08V_125C.spef flow/rc_fit.py
	$(RUN_PYTHON) flow/rc_fit.py $(FLOW_BUILD)/$(RC_FIT_STAGE).odb $(FLOW_BUILD)/$(RC_FIT_STAGE).typ_1p20V_25C.spef \
	  > $(FLOW_BUILD)/reports/rc_fit.txt || { cat $(FLOW_BUILD)/reports/rc_fit.txt; exit 1; }
	cat $(FLOW_BUILD)/reports/rc_fit.txt

# Clock wire resistance of the placement estimate against the extraction of a routed stage: the source of
# load.tcl's set_wire_rc -clock
CLOCK_RC_STUDY ?= 2.48603e-3 1.26e-3 0.85e-3 0.6e-3
.PHONY: clock-rc-study
clock-rc-study: $(FLOW_BUILD)/$(RC_FIT_STAGE).slow_1p08V_125C.spef flow/clock_rc_study.tcl
	cd $(CURDIR) && RC_FIT_STAGE=$(RC_FIT_STAGE) CLOCK_RC_STUDY="$(CLOCK_RC_STUDY)" timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_splash \
	  -threads $(THREADS) -exit -log $(FLOW_BUILD)/reports/clock_rc_study.log flow/clock_rc_study.tcl
	sed -n '/^Clock arrival at the registers/,$$p' $(FLOW_BUILD)/reports/clock_rc_study.log > $(FLOW_BUILD)/reports/clock_rc_study.txt
	[ "$$(sed -n '3,$$p' $(FLOW_BUILD)/reports/clock_rc_study.txt | grep -c .)" -eq $(words $(CLOCK_RC_STUDY)) ] \
	  || { echo "FAIL clock-rc-study: the result table lacks rows"; exit 1; }
	cat $(FLOW_BUILD)/reports/clock_rc_study.txt

# Power of a placed stage on a sign-off run's workload activity, with wires estimated from placement
POWER_STAGE ?= 4_cts
POWER_ACTIVITY ?= build/signoff/cfe/activity/activity.tcl
.PHONY: power-estimate
power-estimate: $(FLOW_BUILD)/$(POWER_STAGE).odb flow/power_estimate.tcl constraints/cfe_func.sdc
	cd $(CURDIR) && POWER_STAGE=$(POWER_STAGE) POWER_ACTIVITY=$(POWER_ACTIVITY) timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_splash \
	  -threads $(THREADS) -exit -log $(FLOW_BUILD)/reports/$(POWER_STAGE)_power.log flow/power_estimate.tcl

# Clock arrivals of a placed stage by clock gate, and the port registers' spread about the mean
CLOCK_STAGE ?= 4_cts
.PHONY: clock-groups
clock-groups: $(FLOW_BUILD)/$(CLOCK_STAGE).odb flow/clock_groups.tcl constraints/cfe_flow.sdc
	cd $(CURDIR) && CLOCK_STAGE=$(CLOCK_STAGE) timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_splash -threads $(THREADS) -exit \
	  -log $(FLOW_BUILD)/reports/$(CLOCK_STAGE)_clock_groups.log flow/clock_groups.tcl

# Setup reserve of lane 4's compare register on sign-off's slow extraction
RESERVE_SPEF ?= build/signoff/cfe/parasitics/slow_1p08V_125C.spef
.PHONY: compare-reserve
compare-reserve: $(FLOW_BUILD)/6_final.odb flow/compare_reserve.tcl constraints/cfe_func.sdc
	cd $(CURDIR) && RESERVE_SPEF=$(RESERVE_SPEF) timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_splash -threads $(THREADS) -exit \
	  -log $(FLOW_BUILD)/reports/compare_reserve.log flow/compare_reserve.tcl

# Scan enable paths in shift mode at the slow and fast corners, on sign-off's extracted parasitics, one corner a run
SCAN_SPEF_DIR ?= build/signoff/cfe/parasitics
SCAN_SDC ?= constraints/cfe_shift.sdc
.PHONY: scan-enable-report
scan-enable-report: $(FLOW_BUILD)/6_final.odb flow/scan_enable.tcl constraints/cfe_shift.sdc constraints/cfe_ports.sdc
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  cd $(CURDIR) && SCAN_CORNER=$$corner SCAN_SPEF=$(SCAN_SPEF_DIR)/$$corner.spef SCAN_SDC=$(SCAN_SDC) \
	    timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_splash -threads $(THREADS) -exit \
	    -log $(FLOW_BUILD)/reports/scan_enable_$$corner.log flow/scan_enable.tcl || exit 1; \
	done
	grep -h "^scan_enable:" $(FLOW_BUILD)/reports/scan_enable_slow_1p08V_125C.log $(FLOW_BUILD)/reports/scan_enable_fast_1p32V_m40C.log

.PHONY: final-timing
final-timing: $(FLOW_BUILD)/reports/6_final_timing.txt

# Metal fill, final views and GDS
final: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/fill.json: flow/fill_rules.py
	python3 flow/fill_rules.py $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $@

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_5_hold.odb $(FLOW_BUILD)/fill.json flow/final.tcl flow/load.tcl
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/6_final.log flow/final.tcl

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb flow/gds.sh scripts/gds_fill.py
	cd $(CURDIR) && timeout $(STAGE_TIMEOUT) sh flow/gds.sh > $(FLOW_BUILD)/6_gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/6_gds.log; exit 1; }
	@if grep -q "ERROR" $(FLOW_BUILD)/6_gds.log; then grep "ERROR" $(FLOW_BUILD)/6_gds.log | head; echo "FAIL flow: GDS merge"; rm -f $@; exit 1; fi

# Shift a pattern through every scan chain of the final netlist
SCAN_DB ?= $(FLOW_BUILD)/6_final.odb
.PHONY: scan-shift test-scan-shift
scan-shift: $(SCAN_DB) scripts/scan_shift.py scripts/scan_shift_tb.sv scripts/scan_shift_cells.v scripts/scan_shift_write.tcl
	cd $(CURDIR) && timeout 1800 python3 scripts/scan_shift.py $(SCAN_DB) --build $(FLOW_BUILD)/scan

# The shift simulation must fail on each bad database and name its chain
test-scan-shift: $(SCAN_DB) tests/cases/scan/make_bad.py tests/cases/scan/run.sh
	cd $(CURDIR) && timeout 3600 sh tests/cases/scan/run.sh $(SCAN_DB)

# Clock skew, insertion delay and the SRAM clock lead of the final layout, by mode and corner
.PHONY: clock-report test-clock-report tm2-check test-tm2-check check-final
# CLOCK_SPEF names extracted parasitics, with {corner} for the corner's name; without it, wires are estimated
CLOCK_SPEF ?=
clock-report: $(FLOW_BUILD)/6_final.odb scripts/clock_report.py scripts/clock_report.tcl constraints/cfe_func.sdc constraints/cfe_shift.sdc constraints/cfe_ports.sdc
	cd $(CURDIR) && python3 scripts/clock_report.py $(FLOW_BUILD)/6_final.odb --out $(FLOW_BUILD)/reports/clock --jobs 2 \
	  $(if $(CLOCK_SPEF),--spef '$(CLOCK_SPEF)')

# The clock report must fail on an ideal clock and on a lead window that the SRAMs miss
test-clock-report: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/4_cts.odb scripts/clock_report.py scripts/clock_report.tcl tests/cases/clock_report/run.sh
	cd $(CURDIR) && MEAS_BUILD=$(FLOW_BUILD)/tests sh tests/cases/clock_report/run.sh $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/4_cts.odb

# Nothing of the block on TopMetal2, measured in the GDS against TM2.bR
tm2-check: $(FLOW_BUILD)/6_final.gds scripts/tm2_check.py
	cd $(CURDIR) && $(PYTHON_EXE) scripts/tm2_check.py $(FLOW_BUILD)/6_final.gds

test-tm2-check: scripts/tm2_check.py tests/cases/tm2/make_gds.py tests/cases/tm2/run.sh
	cd $(CURDIR) && MEAS_BUILD=$(FLOW_BUILD)/tests sh tests/cases/tm2/run.sh

# The floorplan, scan and spare checks on the final database
check-final: $(FLOW_BUILD)/6_final.odb scripts/check_floorplan.py
	$(RUN_PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/6_final.odb

# Layout picture for the README, from the final placed database
PLACE_IMAGE ?= doc/images/cfe_place.png
place-image: $(PLACE_IMAGE)

$(PLACE_IMAGE): $(FLOW_BUILD)/3_place.odb flow/place_image.tcl flow/load.tcl
	mkdir -p $(dir $@)
	cd $(CURDIR) && PLACE_IMAGE=$(FLOW_BUILD)/place_image_full.png timeout $(STAGE_TIMEOUT) \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit -log $(FLOW_BUILD)/place_image.log flow/place_image.tcl
	convert $(FLOW_BUILD)/place_image_full.png -colors 16 -define png:exclude-chunks=date,time \
	  -set comment "Generated by make place-image (flow/place_image.tcl) from 3_place.odb at LANES = $(LANES)" $@
	@size=$$(stat -c %s $@); echo "flow: wrote $@, $$size bytes"; test $$size -lt 153600 || { echo "FAIL flow: $@ is over 150 kB"; rm -f $@; exit 1; }

# Routed layout picture for the README, from the final database
ROUTE_IMAGE ?= doc/images/cfe_route.png
.PHONY: route-image
route-image: $(ROUTE_IMAGE)

$(ROUTE_IMAGE): $(FLOW_BUILD)/6_final.odb flow/route_image.tcl flow/load.tcl
	mkdir -p $(dir $@)
	cd $(CURDIR) && ROUTE_IMAGE=$(FLOW_BUILD)/route_image_full.png timeout $(STAGE_TIMEOUT) \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit -log $(FLOW_BUILD)/route_image.log flow/route_image.tcl
	convert $(FLOW_BUILD)/route_image_full.png -colors 16 -define png:exclude-chunks=date,time \
	  -set comment "Generated by make route-image (flow/route_image.tcl) from 6_final.odb at LANES = $(LANES)" $@
	@size=$$(stat -c %s $@); echo "flow: wrote $@, $$size bytes"; test $$size -lt 153600 || { echo "FAIL flow: $@ is over 150 kB"; rm -f $@; exit 1; }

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

# Slack of the worst setup endpoints with the GDS metal fill grounded in extraction, against none
.PHONY: fill-coupling test-fill-coupling
fill-coupling: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_stream.gds $(FLOW_BUILD)/6_final.gds scripts/fill_coupling.py scripts/fill_coupling.tcl constraints/cfe_func.sdc constraints/cfe_ports.sdc
	cd $(CURDIR) && timeout $(STAGE_TIMEOUT) $(PYTHON_EXE) scripts/fill_coupling.py $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_stream.gds $(FLOW_BUILD)/6_final.gds \
	  --out $(FLOW_BUILD)/fill_coupling --jobs 2

# The measurement must fail on each bad input and on a spoiled slack list
test-fill-coupling: $(FLOW_BUILD)/fill_coupling/fill_coupling.txt scripts/fill_coupling.py tests/cases/fill_coupling/run.sh
	cd $(CURDIR) && MEAS_BUILD=$(FLOW_BUILD)/tests PYTHON_EXE=$(PYTHON_EXE) timeout $(STAGE_TIMEOUT) sh tests/cases/fill_coupling/run.sh $(FLOW_BUILD)

# Antenna ratios of the final GDS with the gates and metal inside the SRAMs, each diode and driver counted only
# from the metal that joins it
ANTENNA_THREADS ?= 2
ANTENNA_GDS ?= $(FLOW_BUILD)/6_final.gds
ANTENNA_ODB ?= $(FLOW_BUILD)/6_final.odb
ANTENNA_OUT ?= $(FLOW_BUILD)/antenna
.PHONY: antenna-check test-antenna-check
antenna-check: $(ANTENNA_GDS) $(ANTENNA_ODB) scripts/antenna_check.py scripts/antenna_names.py
	cd $(CURDIR) && $(PYTHON_EXE) scripts/antenna_check.py $(ANTENNA_GDS) --odb $(ANTENNA_ODB) --out $(ANTENNA_OUT) \
	  --threads $(ANTENNA_THREADS)

# The check must fail on each bad layout and on a kit deck that it cannot make strict
test-antenna-check: scripts/antenna_check.py tests/cases/antenna/make_gds.py tests/cases/antenna/run.sh
	cd $(CURDIR) && MEAS_BUILD=$(FLOW_BUILD)/tests PYTHON_EXE=$(PYTHON_EXE) sh tests/cases/antenna/run.sh
