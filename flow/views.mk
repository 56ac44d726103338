# Hand-off views of cfe

A1_BUILD ?= build/flow_a1
VIEWS_THREADS ?= 2
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func shift

# The build folder whose final database the views come from; views and views-a1 set it for each run
VIEWS_FROM ?= $(FLOW_BUILD)
VIEWS := $(VIEWS_FROM)/views
VIEW_FILES := cfe.gds cfe.lef cfe.v cfe_pg.v $(VIEWS_CORNERS:%=cfe_%.lib) $(VIEWS_CORNERS:%=cfe_%.spef) $(VIEWS_MODES:%=cfe_%.sdc)

# The sub-make reads the same makefiles, whichever of them includes this one
VIEWS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

VIEWS_TIMED = /usr/bin/time -f "$(VIEWS_FROM) $(1) %e s" -a -o $(VIEWS)/run_times.txt timeout $(STAGE_TIMEOUT)
VIEWS_OPENROAD = $(call VIEWS_TIMED,$(1)) $(OPENROAD) -no_splash -no_init -threads $(VIEWS_THREADS) -exit -log $(VIEWS)/$(1).log

.PHONY: views views-a1 view-files test-views views-inputs

# Build A0's views, and A1's once its database exists
views:
	@$(MAKE) -f $(VIEWS_MAKEFILE) --no-print-directory view-files VIEWS_FROM=$(FLOW_BUILD)
	@if [ -e $(A1_BUILD)/6_final.odb ]; then \
	  $(MAKE) -f $(VIEWS_MAKEFILE) --no-print-directory view-files VIEWS_FROM=$(A1_BUILD); \
	else \
	  echo "views: no A1 database $(A1_BUILD)/6_final.odb, so only A0's views are built"; \
	fi

views-a1:
	@$(MAKE) -f $(VIEWS_MAKEFILE) --no-print-directory view-files VIEWS_FROM=$(A1_BUILD)

view-files: $(VIEWS)/check.txt
	@echo "views: $(VIEWS) holds $(VIEW_FILES)"
	@cat $(VIEWS)/run_times.txt

# Stop on a missing input, and note the inputs' sizes and dates so that a new database rebuilds the views
# The inputs are not prerequisites, so that make never reruns the flow for them.
$(VIEWS)/inputs.txt: views-inputs
	@mkdir -p $(VIEWS)
	@for input in $(VIEWS_FROM)/6_final.odb $(VIEWS_FROM)/6_final.gds; do \
	  test -s $$input || { echo "FAIL views: $$input is missing"; exit 1; }; \
	done
	@ls -lL --time-style=full-iso $(VIEWS_FROM)/6_final.odb $(VIEWS_FROM)/6_final.gds | awk '{print $$5, $$6, $$7, $$9}' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: inputs from $(VIEWS_FROM)"; fi

# Layout
$(VIEWS)/cfe.gds: $(VIEWS)/inputs.txt
	cp $(VIEWS_FROM)/6_final.gds $@

# Abstract and netlists, with and without the supply pins
$(VIEWS)/cfe.lef $(VIEWS)/cfe.v $(VIEWS)/cfe_pg.v &: $(VIEWS)/inputs.txt flow/views/abstract.tcl
	VIEWS_DB=$(VIEWS_FROM)/6_final.odb VIEWS_LEF=$(VIEWS)/cfe.lef VIEWS_NETLIST=$(VIEWS)/cfe.v \
	  VIEWS_SUPPLY_NETLIST=$(VIEWS)/cfe_pg.v $(call VIEWS_OPENROAD,abstract) flow/views/abstract.tcl

# Parasitics at every corner from one extraction
$(VIEWS_CORNERS:%=$(VIEWS)/cfe_%.spef) &: $(VIEWS)/inputs.txt flow/views/extract.tcl
	EXTRACT_DB=$(VIEWS_FROM)/6_final.odb EXTRACT_PREFIX=$(VIEWS)/cfe_ $(call VIEWS_OPENROAD,extract) flow/views/extract.tcl

# Functional constraints without input drivers, for the timing views
$(VIEWS)/liberty.sdc: constraints/cfe_func.sdc constraints/cfe_ports.sdc flow/views/views_sdc.py | $(VIEWS)/inputs.txt
	python3 flow/views/views_sdc.py constraints/cfe_func.sdc $@

# Timing view of each corner, each in a session of its own
# With several corners loaded, write_timing_model gives the fast view the slow corner's clock to output.
$(VIEWS)/cfe_%.lib: $(VIEWS)/cfe_%.spef $(VIEWS)/liberty.sdc flow/views/timing_model.tcl
	VIEWS_CORNER=$* VIEWS_DB=$(VIEWS_FROM)/6_final.odb VIEWS_SPEF=$< VIEWS_SDC=$(VIEWS)/liberty.sdc VIEWS_LIB=$@ \
	  $(call VIEWS_OPENROAD,timing_model_$*) flow/views/timing_model.tcl

# Constraints of each mode as read on the layout, written out whole
$(VIEWS)/cfe_%.sdc: constraints/cfe_%.sdc constraints/cfe_ports.sdc $(VIEWS)/cfe_slow_1p08V_125C.spef flow/views/mode_sdc.tcl
	VIEWS_MODE=$* VIEWS_DB=$(VIEWS_FROM)/6_final.odb VIEWS_SPEF=$(VIEWS)/cfe_slow_1p08V_125C.spef VIEWS_MODE_SDC=$@ \
	  $(call VIEWS_OPENROAD,mode_sdc_$*) flow/views/mode_sdc.tcl

# Read every view back and check it against the frozen pin order and the GDS
$(VIEWS)/check.txt: $(addprefix $(VIEWS)/,$(VIEW_FILES)) flow/pin_order.txt flow/views/check_views.py flow/views/read_views.tcl
	$(call VIEWS_TIMED,check) $(OPENROAD) -no_splash -python -exit flow/views/check_views.py $(VIEWS) flow/pin_order.txt \
	  > $@.log 2>&1 || { grep "^views:" $@.log; echo "FAIL views: see $@.log"; exit 1; }
	grep "^views:" $@.log > $@
	@cat $@

# The view check must fail on each bad copy of A0's views
test-views: $(FLOW_BUILD)/views/check.txt flow/views/check_views.py tests/cases/views/make_bad.py tests/cases/views/run.sh
	MEAS_BUILD=$(FLOW_BUILD)/tests OPENROAD=$(OPENROAD) sh tests/cases/views/run.sh $(FLOW_BUILD)/views
