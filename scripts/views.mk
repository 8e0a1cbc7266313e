RESULTS ?= build/orfs/results/asap7/kapok_trig/base
VIEWS_DIR ?= build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_DB ?= $(RESULTS)/6_final.odb
VIEWS_SPEF ?= $(RESULTS)/6_final.spef
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_NETLIST ?= $(RESULTS)/6_final.v
VIEWS_MODES = func shift
VIEWS_CORNERS = SS TT FF
# each openroad session holds about 1.4 GB
VIEWS_JOBS ?= 2
VIEWS_THREADS ?= 2
# largest difference in ps between a model's arc and the block's own timing
VIEWS_TOLERANCE ?= 3.0
# second reading of the delay tables, with this load in fF on every output
VIEWS_LOAD ?= 10
VIEWS_LOAD_TOLERANCE ?= 10.0
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
# 1 leaves the abstract open over the keep-out on the layers of its wire blockages
VIEWS_KEEPOUT_OPEN ?= 0
ifeq ($(VIEWS_KEEPOUT_OPEN),1)
VIEWS_LEF_OPEN = , except M1 to M7, which are open over the keep-out
endif

VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_MODELS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_LIBERTY = $(foreach model,$(VIEWS_MODELS),$(VIEWS_DIR)/kapok_trig_$(model).lib)
VIEWS_FILES = $(VIEWS_DIR)/kapok_trig.gds $(VIEWS_DIR)/kapok_trig.lef $(VIEWS_LIBERTY) \
  $(VIEWS_DIR)/kapok_trig.v $(VIEWS_DIR)/kapok_trig.spef \
  $(VIEWS_DIR)/kapok_trig_func.sdc $(VIEWS_DIR)/kapok_trig_shift.sdc
VIEWS_CHECKS = $(VIEWS_WORK)/check_views.txt $(VIEWS_WORK)/check_lef_gds.txt \
  $(foreach model,$(VIEWS_MODELS),$(VIEWS_WORK)/check_$(model).txt)

.PHONY: views views-build views-lef views-liberty check-lef-gds check-lef-release hold-report views-setting

# the sessions run VIEWS_JOBS at a time, whatever the calling make's -j
views:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(VIEWS_JOBS) views-build
	@cat $(VIEWS_CHECKS)
	@ls -l $(VIEWS_FILES) $(VIEWS_DIR)/README.txt

views-build: $(VIEWS_FILES) $(VIEWS_DIR)/README.txt

views-lef: $(VIEWS_DIR)/kapok_trig.lef

views-liberty: $(VIEWS_LIBERTY)

# a result of the flow that is missing stops the views
$(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_GDS) $(VIEWS_NETLIST):
	@echo "views: missing input $@" >&2; exit 1

$(VIEWS_DIR) $(VIEWS_DIR)/logs $(VIEWS_WORK):
	mkdir -p $@

define views_copy
	@test -s $< || { echo "views: input $< is empty" >&2; exit 1; }
	cp $< $@.part
	mv $@.part $@
endef

$(VIEWS_DIR)/kapok_trig.gds: $(VIEWS_GDS) | $(VIEWS_DIR)
	$(views_copy)

$(VIEWS_DIR)/kapok_trig.v: $(VIEWS_NETLIST) | $(VIEWS_DIR)
	$(views_copy)

$(VIEWS_DIR)/kapok_trig.spef: $(VIEWS_SPEF) | $(VIEWS_DIR)
	$(views_copy)

$(VIEWS_DIR)/kapok_trig_%.sdc: constraints/kapok_trig_%.sdc | $(VIEWS_DIR)
	$(views_copy)

# the abstract is written again when the keep-out setting changes
$(VIEWS_WORK)/keepout_open.txt: views-setting | $(VIEWS_WORK)
	@echo $(VIEWS_KEEPOUT_OPEN) | cmp -s - $@ || echo $(VIEWS_KEEPOUT_OPEN) > $@

views-setting:

$(VIEWS_DIR)/kapok_trig.lef: $(VIEWS_DB) scripts/write_views.tcl $(VIEWS_WORK)/keepout_open.txt | $(VIEWS_DIR)/logs
	VIEW=lef OUTPUT=$@ DB=$(VIEWS_DB) KEEPOUT_OPEN=$(VIEWS_KEEPOUT_OPEN) \
	  $(VIEWS_OPENROAD) scripts/write_views.tcl > $(VIEWS_DIR)/logs/kapok_trig_lef.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/kapok_trig_lef.log; exit 1; }

# The models and their checks read the constraints without set_driving_cell,
# because write_timing_model would count the clock port's driver into every arc.
$(VIEWS_WORK)/kapok_trig_%_undriven.sdc: constraints/kapok_trig_%.sdc | $(VIEWS_WORK)
	grep -v '^set_driving_cell ' $< > $@.part
	@! grep -n driving_cell $@.part || { echo "views: $@ still names a driving cell" >&2; exit 1; }
	mv $@.part $@

# one openroad session for each model, with that corner's Liberty alone
define views_model
$(VIEWS_DIR)/kapok_trig_$(1)_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_WORK)/kapok_trig_$(1)_undriven.sdc \
  scripts/write_views.tcl scripts/view_libs.tcl | $(VIEWS_DIR)/logs
	VIEW=$(1)_$$* OUTPUT=$$@ DB=$(VIEWS_DB) SPEF=$(VIEWS_SPEF) SDC=$(VIEWS_WORK)/kapok_trig_$(1)_undriven.sdc \
	  WORK=$(VIEWS_WORK) $(VIEWS_OPENROAD) scripts/write_views.tcl > $(VIEWS_DIR)/logs/kapok_trig_$(1)_$$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/kapok_trig_$(1)_$$*.log; exit 1; }

$(VIEWS_WORK)/check_$(1)_%.txt: $(VIEWS_DIR)/kapok_trig_$(1)_%.lib scripts/check_model_timing.tcl | $(VIEWS_DIR)/logs
	MODEL=$(1)_$$* LIBERTY=$$< SUMMARY=$$@ DB=$(VIEWS_DB) SPEF=$(VIEWS_SPEF) \
	  SDC=$(VIEWS_WORK)/kapok_trig_$(1)_undriven.sdc WORK=$(VIEWS_WORK) TOLERANCE=$(VIEWS_TOLERANCE) \
	  LOAD=$(VIEWS_LOAD) LOAD_TOLERANCE=$(VIEWS_LOAD_TOLERANCE) $(VIEWS_OPENROAD) scripts/check_model_timing.tcl > $(VIEWS_DIR)/logs/check_$(1)_$$*.log 2>&1 \
	  || { grep -v '^\[' $(VIEWS_DIR)/logs/check_$(1)_$$*.log | tail -20; exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_model,$(mode))))

$(VIEWS_WORK)/check_views.txt: $(VIEWS_DIR)/kapok_trig.v $(VIEWS_DIR)/kapok_trig.lef $(VIEWS_LIBERTY) \
  scripts/check_views.tcl | $(VIEWS_WORK) $(VIEWS_DIR)/logs
	DB=$(VIEWS_DB) NETLIST=$(VIEWS_DIR)/kapok_trig.v LEF=$(VIEWS_DIR)/kapok_trig.lef LIBERTY="$(VIEWS_LIBERTY)" \
	  KEEPOUT_OPEN=$(VIEWS_KEEPOUT_OPEN) SUMMARY=$@ \
	  $(VIEWS_OPENROAD) scripts/check_views.tcl > $(VIEWS_DIR)/logs/check_views.log 2>&1 \
	  || { grep -v '^\[\|^ ' $(VIEWS_DIR)/logs/check_views.log; exit 1; }

$(VIEWS_WORK)/check_lef_gds.txt: $(VIEWS_DIR)/kapok_trig.lef $(VIEWS_DIR)/kapok_trig.gds scripts/check_lef_gds.py \
  | $(VIEWS_WORK) $(VIEWS_DIR)/logs
	$(VIEWS_PYTHON) scripts/check_lef_gds.py $(VIEWS_DIR)/kapok_trig.lef $(VIEWS_DIR)/kapok_trig.gds $@ \
	  > $(VIEWS_DIR)/logs/check_lef_gds.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/check_lef_gds.log; exit 1; }

$(VIEWS_DIR)/README.txt: $(VIEWS_CHECKS) | $(VIEWS_DIR)
	@{ \
	  echo "kapok_trig views for integration."; \
	  echo; \
	  echo "kapok_trig.gds is a copy of $(VIEWS_GDS)."; \
	  echo "kapok_trig.v is a copy of $(VIEWS_NETLIST)."; \
	  echo "kapok_trig.spef is a copy of $(VIEWS_SPEF)."; \
	  echo "kapok_trig_func.sdc and kapok_trig_shift.sdc are the functional and scan shift constraints."; \
	  echo "kapok_trig.lef is the abstract of $(VIEWS_DB), with every layer that the"; \
	  echo "block uses blocked over the whole outline$(VIEWS_LEF_OPEN). The supplies are pins on the M9 straps."; \
	  echo; \
	  echo "kapok_trig_MODE_CORNER.lib are timing models of $(VIEWS_DB) at SS, TT and FF in"; \
	  echo "functional mode (func) and in scan shift mode (shift). The functional models have no scan arcs,"; \
	  echo "since that mode holds scan_mode and scan_en at 0, so the chip's shift timing needs the shift models."; \
	  echo "Each model was written in a session of its own with that corner's cell Liberty alone, the clocks"; \
	  echo "propagated through the tree and the parasitics of $(VIEWS_SPEF)."; \
	  echo "The kit's clock gates have a conditional clock arc for the falling edge alone. With scan_en at 1"; \
	  echo "its condition always holds and OpenSTA then drops the gate's plain arc, so the models and their"; \
	  echo "checks read the kit's sequential Liberty with that condition removed, else no flop behind a gate"; \
	  echo "would be clocked in shift."; \
	  echo "The SRAM macros (fakeregfile_128x64, fakeregfile_64x64) have a typical view alone, which"; \
	  echo "is used at every corner, so their share of each model is an estimate."; \
	  echo "The models leave out the ports' driving cells, the constraints' derates and the clock uncertainty,"; \
	  echo "which the integrating level applies itself. Setup and hold are single values for each input edge"; \
	  echo "and clock edge, and a clock to output arc is the latest arrival, for hold too. The shift models"; \
	  echo "also have input to output arcs from the reset ports, which reach the ready outputs directly in"; \
	  echo "that mode."; \
	  echo; \
	  echo "Checks, with the largest difference each found:"; \
	  echo; \
	  cat $(VIEWS_WORK)/check_lef_gds.txt $(VIEWS_WORK)/check_views.txt; \
	  echo; \
	  echo "Each model against the block's own timing, in a session of its own at its corner and mode with"; \
	  echo "the database, the SPEF, the mode's constraints without driving cells or derates, zero uncertainty"; \
	  echo "and propagated clocks. Every setup and hold arc is compared with the port to register delay less"; \
	  echo "the clock latency plus the setup or hold time, worst over the endpoints, every clock to output and"; \
	  echo "input to output arc, read at the block's own output load, with the arrival at an unloaded port, and"; \
	  echo "the clock insertion arcs with the latest and earliest clock arrival at the registers. An arc on"; \
	  echo "either side without its match fails, as does a difference over $(VIEWS_TOLERANCE) ps. The delay tables are"; \
	  echo "read again at $(VIEWS_LOAD) fF more against the arrival with $(VIEWS_LOAD) fF on every output, within"; \
	  echo "$(VIEWS_LOAD_TOLERANCE) ps, since a table moves only the driver's delay with the load and not the wire's."; \
	  echo; \
	  cat $(foreach model,$(VIEWS_MODELS),$(VIEWS_WORK)/check_$(model).txt); \
	} > $@.part
	mv $@.part $@

check-lef-gds: $(VIEWS_WORK)/check_lef_gds.txt
	@cat $<

# abstract of a release against its predecessor's: outline and pins alike,
# M1 to M7 open over the keep-out alone, every other layer as before
LEF_REFERENCE ?= build/views/kapok_trig.lef
LEF_RELEASE ?= $(VIEWS_DIR)/kapok_trig.lef
check-lef-release: $(LEF_RELEASE) scripts/check_lef_release.tcl | $(VIEWS_DIR)/logs
	set -o pipefail; REFERENCE=$(LEF_REFERENCE) RELEASE=$(LEF_RELEASE) \
	  $(VIEWS_OPENROAD) scripts/check_lef_release.tcl | tee $(VIEWS_DIR)/logs/check_lef_release.log

# classified hold report of a run, from its database and its sign-off timing
HOLD_DB ?= $(RESULTS)/6_final.odb
HOLD_TIMING ?= build/signoff/kapok_trig_2_1/timing
HOLD_REPORT ?= runs/hold_report_2_1.rst
hold-report:
	@test -n "$(RUN)" -a -n "$(COMMIT)" || { echo "hold-report: set RUN and COMMIT, the run's name and commit" >&2; exit 1; }
	DB=$(HOLD_DB) HOLD_TIMING=$(HOLD_TIMING) HOLD_REPORT=$(HOLD_REPORT) RUN=$(RUN) COMMIT=$(COMMIT) \
	  openroad -no_init -no_splash -exit -threads 2 scripts/check_hold_buffers.tcl
