# Respin A1 layout: metal-only change on A0's final database

A1_BUILD ?= build/flow_a1
A1_SOURCE ?= build/a1
SPARE_NOTE ?= doc/spare_note.rst
A1_MEAS ?= $(A1_BUILD)/tests
A1_ROUTE_THREADS ?= $(THREADS)

A1_STAGE_THREADS = $(THREADS)
A1_RUN = cd $(CURDIR) && A1_BUILD=$(A1_BUILD) THREADS=$(A1_STAGE_THREADS) /usr/bin/time -f "$@ %e s" -a -o $(A1_BUILD)/reports/run_times.txt \
         timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_splash -threads $(A1_STAGE_THREADS) -python -exit
A1_RTL_FILES = $(patsubst rtl/%,$(A1_SOURCE)/rtl/%,$(RTL_FILES))

.PHONY: a1-synth test-a1-synth a1-final a1-gates a1-gds-compare a1-prove a1-spare-note a1-layout-checks test-a1-gates test-gds-compare

$(A1_BUILD)/reports:
	mkdir -p $@

# Synthesis of the A1 RTL with the flow's script, mapping afresh only the units that the patches change
a1-synth: $(A1_BUILD)/1_synth.v

$(A1_BUILD)/reports/a1_source.stamp: $(RTL_FILES) $(wildcard eco/a1_*.patch) | $(A1_BUILD)/reports
	$(MAKE) -f eco/a1.mk --no-print-directory a1-source A1_SOURCE=$(A1_SOURCE)
	touch $@

$(A1_BUILD)/1_synth.v: $(A1_BUILD)/reports/a1_source.stamp $(LANES_STAMP) flow/synth.tcl flow/synth_report.py eco/a1_synth.tcl eco/a1_units.py
	@echo "a1: synthesis of $(A1_SOURCE)/rtl at LANES = $(LANES)"
	cd $(CURDIR) && FLOW_BUILD=$(A1_BUILD) A0_RTL_FILES="$(RTL_FILES)" RTL_FILES="$(A1_RTL_FILES)" \
	  /usr/bin/time -f "a1 synth %e s" -a -o $(A1_BUILD)/reports/run_times.txt \
	  timeout $(STAGE_TIMEOUT) $(YOSYS) -q -l $(A1_BUILD)/1_synth.log -c eco/a1_synth.tcl
	tail -1 $(A1_BUILD)/reports/a1_units.txt
	python3 flow/synth_report.py $(A1_BUILD)/reports/synth_units.txt $(A1_BUILD)/reports/synth_cells.txt

# Check that A1's synthesis, given A0's RTL as A1's, writes A0's netlist byte for byte
A1_SYNTH_SELFTEST ?= build/a1_synth_selftest

test-a1-synth: $(FLOW_BUILD)/1_synth.v eco/a1_synth.tcl eco/a1_units.py
	@rm -rf $(A1_SYNTH_SELFTEST) && mkdir -p $(A1_SYNTH_SELFTEST)/reports
	cd $(CURDIR) && FLOW_BUILD=$(A1_SYNTH_SELFTEST) A0_RTL_FILES="$(RTL_FILES)" RTL_FILES="$(RTL_FILES)" \
	  timeout $(STAGE_TIMEOUT) $(YOSYS) -q -l $(A1_SYNTH_SELFTEST)/1_synth.log -c eco/a1_synth.tcl
	@grep -q "^[0-9]* units, 0 changed$$" $(A1_SYNTH_SELFTEST)/reports/a1_units.txt \
	  || { echo "test-a1-synth: FAIL: units of A0's RTL compared unequal with themselves"; exit 1; }
	@cmp -s $(A1_SYNTH_SELFTEST)/1_synth.v $(FLOW_BUILD)/1_synth.v \
	  || { echo "test-a1-synth: FAIL: $(A1_SYNTH_SELFTEST)/1_synth.v differs from $(FLOW_BUILD)/1_synth.v"; exit 1; }
	@echo "test-a1-synth: PASS, $$(tail -1 $(A1_SYNTH_SELFTEST)/reports/a1_units.txt), the netlist equals A0's"

# Spare cells connected, then the touched nets routed in a session from the DEF with the clock nets held
$(A1_BUILD)/6_1_mapped.odb: $(FLOW_BUILD)/6_final.odb flow/a1_eco.py | $(A1_BUILD)/reports
	$(A1_RUN) -log $(A1_BUILD)/6_1_map.log flow/a1_eco.py map

# The route stage takes its own thread count, since detailed routing is most of the run
$(A1_BUILD)/6_2_routed.def: private A1_STAGE_THREADS = $(A1_ROUTE_THREADS)
$(A1_BUILD)/6_2_routed.def: $(A1_BUILD)/6_1_mapped.odb
	$(A1_RUN) -log $(A1_BUILD)/6_2_route.log flow/a1_eco.py route

$(A1_BUILD)/fill.json: flow/fill_rules.py | $(A1_BUILD)/reports
	python3 flow/fill_rules.py $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $@

# New wires into the mapped database, metal fill laid again, then every wire compared with A0's
$(A1_BUILD)/6_final.odb: $(A1_BUILD)/6_2_routed.def $(A1_BUILD)/fill.json
	$(A1_RUN) -log $(A1_BUILD)/6_3_splice.log flow/a1_eco.py splice

$(A1_BUILD)/reports/a1_wires.txt: $(A1_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.odb
	$(A1_RUN) -log $(A1_BUILD)/6_4_check.log flow/a1_eco.py check

# Stream and fill as the flow does, take A0's base layers as they are, then compare layer by layer
$(A1_BUILD)/6_final.gds: $(A1_BUILD)/reports/a1_wires.txt $(FLOW_BUILD)/6_final.gds flow/gds.sh scripts/gds_fill.py scripts/gds_compare.py
	mkdir -p $(A1_BUILD)/gds && cp $(A1_BUILD)/6_final.def $(A1_BUILD)/gds/6_final.def
	cd $(CURDIR) && FLOW_BUILD=$(A1_BUILD)/gds /usr/bin/time -f "a1 stream %e s" -a -o $(A1_BUILD)/reports/run_times.txt \
	  timeout $(STAGE_TIMEOUT) sh flow/gds.sh > $(A1_BUILD)/gds/6_gds.log 2>&1 || { tail -20 $(A1_BUILD)/gds/6_gds.log; exit 1; }
	@if grep -q "ERROR" $(A1_BUILD)/gds/6_gds.log; then grep "ERROR" $(A1_BUILD)/gds/6_gds.log | head; echo "FAIL a1: GDS merge"; exit 1; fi
	cd $(CURDIR) && A1_BUILD=$(A1_BUILD) $(PYTHON_EXE) flow/a1_eco.py gds
	cd $(CURDIR) && $(PYTHON_EXE) scripts/gds_compare.py $(FLOW_BUILD)/6_final.gds $@ > $(A1_BUILD)/reports/gds_compare.txt 2>&1 \
	  || { tail -5 $(A1_BUILD)/reports/gds_compare.txt; rm -f $@; exit 1; }
	tail -2 $(A1_BUILD)/reports/gds_compare.txt

a1-final: $(A1_BUILD)/6_final.gds $(A1_BUILD)/1_synth.v

# Checks of the A1 layout
a1-gates: $(A1_BUILD)/6_final.odb scripts/a1_gates.py
	cd $(CURDIR) && $(OPENROAD) -no_splash -python -exit scripts/a1_gates.py $(A1_BUILD)/6_final.odb

a1-gds-compare: $(A1_BUILD)/6_final.gds scripts/gds_compare.py
	cd $(CURDIR) && $(PYTHON_EXE) scripts/gds_compare.py $(FLOW_BUILD)/6_final.gds $(A1_BUILD)/6_final.gds

# Each change's cells, as laid, against the trial's reference modules, until sign-off's equiv has run
a1-prove: $(A1_BUILD)/6_final.odb tests/cases/a1_trial/margin.v tests/cases/a1_trial/sticky.v
	$(A1_RUN) -log $(A1_BUILD)/6_5_prove.log flow/a1_eco.py prove

a1-spare-note: $(A1_BUILD)/6_final.odb scripts/spare_note.py
	cd $(CURDIR) && $(OPENROAD) -no_splash -python -exit scripts/spare_note.py $(A1_BUILD)/6_final.odb $(SPARE_NOTE)

# The gate count and the GDS comparison must fail on bad inputs
test-a1-gates: $(A1_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.odb scripts/a1_gates.py tests/cases/a1_gates/make_bad.py tests/cases/a1_gates/run.sh
	cd $(CURDIR) && MEAS_BUILD=$(A1_MEAS) sh tests/cases/a1_gates/run.sh $(A1_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.odb

test-gds-compare: scripts/gds_compare.py tests/cases/gds_compare/make_gds.py tests/cases/gds_compare/run.sh
	cd $(CURDIR) && MEAS_BUILD=$(A1_MEAS) sh tests/cases/gds_compare/run.sh

# Shift a pattern through every scan chain of the A1 netlist, the spare flops that A1 takes included
.PHONY: a1-scan-shift
a1-scan-shift: $(A1_BUILD)/6_final.odb scripts/scan_shift.py scripts/scan_shift_tb.sv scripts/scan_shift_cells.v scripts/scan_shift_write.tcl
	cd $(CURDIR) && timeout 1800 python3 scripts/scan_shift.py $(A1_BUILD)/6_final.odb --build $(A1_BUILD)/scan

a1-layout-checks: a1-gates a1-gds-compare a1-prove a1-scan-shift test-a1-gates test-gds-compare test-a1-synth

# Antenna ratios of the A1 GDS, counted as for A0's
.PHONY: a1-antenna-check
a1-antenna-check: $(A1_BUILD)/6_final.gds $(A1_BUILD)/6_final.odb scripts/antenna_check.py scripts/antenna_names.py
	cd $(CURDIR) && $(PYTHON_EXE) scripts/antenna_check.py $(A1_BUILD)/6_final.gds --odb $(A1_BUILD)/6_final.odb \
	  --out $(A1_BUILD)/antenna --threads $(ANTENNA_THREADS) --label a1-antenna
