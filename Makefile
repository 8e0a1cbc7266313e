SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

SIGNOFF_CONFIG := signoff/kapok_trig_2_1.toml
# The sign-off command runs make of its own, which must not inherit the job
# server of a parallel make here.
SIGNOFF = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff
FLOW_WORK ?= $(CURDIR)/build/orfs
FLOW_THREADS ?= 8
BASE_RESULTS = $(FLOW_RESULTS)
# the signed-off database comes from the ECO on the routed one
RESULTS = $(ECO_RESULTS)

include flow/flow.mk flow/eco.mk
# chains are flushed through the netlist after the ECO
SCAN_NETLIST = $(RESULTS)/6_final.v
-include scripts/checks.mk scripts/sims.mk scripts/views.mk

.PHONY: ci ci-flow test function cases model place early check-floorplan report-placed picture clean
.PHONY: cts route final eco signoff report-timing grid-estimate

# The database that integration checks read: global placement with the
# chains stitched. Resizing and legalization follow in the full flow.
PLACED ?= $(BASE_RESULTS)/3_3_place_gp.odb

# continuous integration: the test command of the README
ci:
	$(MAKE) -j 3 --output-sync=target function bench-n10 ci-flow

ci-flow: early check-floorplan

test: function

# lock, design, bench, coverage and mutants through the sign-off command
function: src
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(FLOW_THREADS)

# stimulus and expected results from the reference model
cases: src
	cd $(SRC) && python3 model/gen_cases.py --out tests/cases

# protocol models, outside CI
model: src
	$(MAKE) -f $(SRC)/model/murphi/Makefile model MODEL_BUILD=$(CURDIR)/build/model

# synthesis, floorplan, scan swap, power grid and global placement
place: flow-gp

early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED) --out build/signoff/early -j $(FLOW_THREADS)

check-floorplan: place
	PLACED_ODB=$(PLACED) openroad -no_init -exit -no_splash scripts/check_floorplan.tcl

# timing, vt mix and cell count of the placed design
report-placed: flow-place
	PLACED_ODB=$(BASE_RESULTS)/3_place.odb openroad -no_init -exit -no_splash scripts/report_placed.tcl

# the README's picture of the final layout
picture: eco
	PLACED_ODB=$(RESULTS)/6_final.odb CELLS_OUT=build/cells.txt openroad -no_init -exit -no_splash scripts/dump_cells.tcl
	/usr/bin/python3 scripts/layout_picture.py build/cells.txt runs/images/layout_2_1.png

# clock trees, routing, fill and GDS
cts: flow-cts
route: flow-route
final: flow-final
eco: flow-eco

# slack of a stage's database at one corner and mode
TIMING_DB ?= $(RESULTS)/6_final.odb
CORNER ?= SS
MODE ?= func
report-timing:
	DB=$(TIMING_DB) CORNER=$(CORNER) MODE=$(MODE) $(if $(wildcard $(TIMING_DB:.odb=.spef)),SPEF=$(TIMING_DB:.odb=.spef)) \
	  openroad -no_init -exit -no_splash -threads 4 scripts/report_timing.tcl

# Static drop of a trial grid (GRID) on a routed database, with the power of
# an earlier sign-off run and the feed points of the sign-off configuration.
GRID ?= flow/pdn.tcl
GRID_DB ?= $(RESULTS)/6_final.odb
GRID_POWER ?= build/signoff/kapok_trig_2_1/power/instances.tsv
FEEDS = python3 -c 'import sys, tomllib; print(" ".join(f"{x} {y}" for _, x, y in tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["power"]["sources"][sys.argv[1]]))'
grid-estimate:
	mkdir -p build/grid_estimate
	DB=$(GRID_DB) GRID=$(abspath $(GRID)) POWER=$(GRID_POWER) VOLTS=0.7 FEED_SIZE=2.0 \
	  FEED_VDD="$$($(FEEDS) VDD)" FEED_VSS="$$($(FEEDS) VSS)" OUT=build/grid_estimate/drop \
	  openroad -no_init -exit -no_splash -threads 2 scripts/grid_estimate.tcl

# Sign-off: the whole build from a clean checkout to GDS, the ECO on the
# routed database included, every check of the sign-off command, then the
# project's own checks. Each part runs even when an earlier one fails.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_CHECKS = XPROP_RTL=$(SRC)/rtl XPROP_DESIGN=design_2_1.json
signoff: eco
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out build/signoff/kapok_trig_2_1 -j $(FLOW_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory check-revision || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory xprop-sim $(SIGNOFF_CHECKS) || status=1; \
	$(MAKE) --no-print-directory xprop-sim-netlist $(SIGNOFF_CHECKS) || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status
