FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_THREADS ?= 6
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/kapok_trig/base

# The platform's barred cells plus the flops that have no scan twin. The
# platform overrides this list unless it is given on make's command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: flow-synth flow-floorplan flow-place flow-check
flow-synth:
	TMPDIR=/tmp $(FLOW_MAKE) synth

flow-floorplan:
	TMPDIR=/tmp $(FLOW_MAKE) floorplan

flow-place:
	TMPDIR=/tmp $(FLOW_MAKE) place

flow-check: flow-place
	openroad -no_splash -exit -threads 2 -db $(FLOW_RESULTS)/3_place.odb scripts/check_floorplan.tcl
