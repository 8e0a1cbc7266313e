RESULTS ?= build/orfs/results/asap7/kapok_trig/base
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 2
VIEWS_DB ?= $(RESULTS)/6_final.odb
VIEWS_SPEF ?= $(RESULTS)/6_final.spef
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_NETLIST ?= $(RESULTS)/6_final.v
VIEWS_FUNC_SDC = constraints/kapok_trig_func.sdc
VIEWS_SHIFT_SDC = constraints/kapok_trig_shift.sdc
VIEWS_CORNERS = SS TT FF

# Development only: 1 estimates parasitics from placement in place of the
# SPEF, for a database that is not routed yet.
VIEWS_ESTIMATE ?= 0
VIEWS_PARASITICS = $(if $(filter 1,$(VIEWS_ESTIMATE)),,$(VIEWS_SPEF))

VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/kapok_trig_$(corner).lib)
VIEWS_ALL = $(VIEWS_DIR)/kapok_trig.gds $(VIEWS_DIR)/kapok_trig.lef $(VIEWS_LIBERTY) \
  $(VIEWS_DIR)/kapok_trig.v $(VIEWS_DIR)/kapok_trig.spef \
  $(VIEWS_DIR)/kapok_trig_func.sdc $(VIEWS_DIR)/kapok_trig_shift.sdc $(VIEWS_DIR)/README.txt

.PHONY: views views-lef views-liberty

views: $(VIEWS_ALL) | $(VIEWS_DIR)/logs
	@for view in $^; do \
	  test -s $$view || { echo "views: $$view is empty" >&2; exit 1; }; \
	done
	DB=$(VIEWS_DB) NETLIST=$(VIEWS_DIR)/kapok_trig.v LEF=$(VIEWS_DIR)/kapok_trig.lef LIBERTY="$(VIEWS_LIBERTY)" \
	  $(VIEWS_OPENROAD) scripts/check_views.tcl > $(VIEWS_DIR)/logs/check_views.log 2>&1 \
	  || { cat $(VIEWS_DIR)/logs/check_views.log; exit 1; }
	@grep -v '^\[\|^ ' $(VIEWS_DIR)/logs/check_views.log
	@ls -l $(VIEWS_ALL)

views-lef: $(VIEWS_DIR)/kapok_trig.lef

views-liberty: $(VIEWS_LIBERTY)

# a result of the flow that is missing stops the views
$(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_GDS) $(VIEWS_NETLIST):
	@echo "views: missing input $@" >&2; exit 1

$(VIEWS_DIR) $(VIEWS_DIR)/logs:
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

$(VIEWS_DIR)/kapok_trig_func.sdc: $(VIEWS_FUNC_SDC) | $(VIEWS_DIR)
	$(views_copy)

$(VIEWS_DIR)/kapok_trig_shift.sdc: $(VIEWS_SHIFT_SDC) | $(VIEWS_DIR)
	$(views_copy)

$(VIEWS_DIR)/kapok_trig.lef: $(VIEWS_DB) scripts/write_views.tcl | $(VIEWS_DIR)/logs
	VIEW=lef OUTPUT=$@ DB=$(VIEWS_DB) \
	  $(VIEWS_OPENROAD) scripts/write_views.tcl > $(VIEWS_DIR)/logs/kapok_trig_lef.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/kapok_trig_lef.log; exit 1; }

# one openroad session a corner, with that corner's Liberty alone
$(VIEWS_DIR)/kapok_trig_%.lib: $(VIEWS_DB) $(VIEWS_PARASITICS) $(VIEWS_FUNC_SDC) scripts/write_views.tcl \
  | $(VIEWS_DIR)/logs
	VIEW=$* OUTPUT=$@ DB=$(VIEWS_DB) SPEF=$(VIEWS_SPEF) ESTIMATE=$(VIEWS_ESTIMATE) SDC=$(VIEWS_FUNC_SDC) \
	  $(VIEWS_OPENROAD) scripts/write_views.tcl > $(VIEWS_DIR)/logs/kapok_trig_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/kapok_trig_$*.log; exit 1; }

$(VIEWS_DIR)/README.txt: $(VIEWS_LIBERTY) | $(VIEWS_DIR)
	@{ \
	  echo "kapok_trig views for integration."; \
	  echo; \
	  echo "kapok_trig.gds is a copy of $(VIEWS_GDS)."; \
	  echo "kapok_trig.v is a copy of $(VIEWS_NETLIST)."; \
	  echo "kapok_trig.spef is a copy of $(VIEWS_SPEF)."; \
	  echo "kapok_trig_func.sdc and kapok_trig_shift.sdc are the functional and scan shift constraints."; \
	  echo "kapok_trig.lef is the abstract of $(VIEWS_DB), with every layer that the"; \
	  echo "block uses blocked over the whole outline. The supplies are pins on the M9 straps."; \
	  echo; \
	  echo "kapok_trig_SS.lib, kapok_trig_TT.lib and kapok_trig_FF.lib are timing models of"; \
	  echo "$(VIEWS_DB) in functional mode. Each was written in a session with that corner's"; \
	  echo "cell Liberty alone, with the clocks propagated through the tree."; \
	  echo "$(if $(filter 1,$(VIEWS_ESTIMATE)),Parasitics were estimated from placement: these models are for development only.,Parasitics were read from $(VIEWS_SPEF).)"; \
	  echo "The SRAM macros (fakeregfile_128x64, fakeregfile_64x64) have a typical view alone, which"; \
	  echo "is used at every corner, so their share of each model is an estimate."; \
	  echo "The models leave out the ports' driving cells, the SDC's derates and the clock"; \
	  echo "uncertainty, which the integrating level applies itself. Clock to output is the"; \
	  echo "latest arrival, for hold too. Scan ports have no arcs, since functional mode holds"; \
	  echo "scan_mode and scan_en at 0."; \
	} > $@
