FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_THREADS ?= 6
FLOW_VARIANT_MAIN ?= rel21
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/kapok_trig/$(FLOW_VARIANT_MAIN)

# Release 2.1's sources: 1.0's frozen RTL, bench and model with the patches of
# 1.1, 1.2, 2.0 and 2.1 applied in that order, and cases from the patched model.
SRC ?= build/src
RELEASE_PATCHES = eco/release_1_1.patch eco/release_1_2.patch eco/release_2_0.patch eco/release_2_1.patch

.PHONY: src
src: $(SRC)/.patched

$(SRC)/.patched: $(RELEASE_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py model/murphi/* models/*.sv)
	rm -rf $(SRC)
	mkdir -p $(SRC)
	cp -a rtl tb model models tests $(SRC)/
	for patch in $(RELEASE_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(SRC) < $$patch || exit 1; \
	done
	cd $(SRC) && python3 model/gen_cases.py --out tests/cases
	touch $@

# The flow reads its own copy of the RTL, in which a file is renewed only when
# its content changes, so that a change to the bench or the model alone does
# not start the flow again.
FLOW_RTL = build/flow_rtl

$(FLOW_RTL)/.copied: $(SRC)/.patched
	mkdir -p $(FLOW_RTL)
	for file in $(SRC)/rtl/*.sv; do \
	  cmp -s $$file $(FLOW_RTL)/$${file##*/} || cp $$file $(FLOW_RTL)/ || exit 1; \
	done
	for file in $(FLOW_RTL)/*.sv; do \
	  test -e $(SRC)/rtl/$${file##*/} || rm $$file; \
	done
	touch $@

# The platform's barred cells plus the flops that have no scan twin. The
# platform overrides this list unless it is given on make's command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
# From the tree on, the HB delay cells are freed for hold repair. Before it
# the resizer would take them for buffers.
FLOW_DONT_USE_PNR = *x1p*_ASAP7* A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* HAxp5_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# The flow's make runs serially, since some of its files come as side effects
# that a parallel make looks for too early.
FLOW_MAKE_BASE = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_THREADS) FLOW_VARIANT=$(FLOW_VARIANT_MAIN) \
  VERILOG_FILES="$$(echo $(CURDIR)/$(FLOW_RTL)/*.sv)"
FLOW_MAKE = $(FLOW_MAKE_BASE) DONT_USE_CELLS="$(FLOW_DONT_USE)"
FLOW_MAKE_PNR = $(FLOW_MAKE_BASE) DONT_USE_CELLS="$(FLOW_DONT_USE_PNR)"

.PHONY: flow-synth flow-floorplan flow-gp flow-place flow-cts flow-grt flow-route flow-final
flow-synth: $(FLOW_RTL)/.copied
	TMPDIR=/tmp $(FLOW_MAKE) synth

flow-floorplan: $(FLOW_RTL)/.copied
	TMPDIR=/tmp $(FLOW_MAKE) floorplan

# global placement with the chains stitched, as far as integration checks go
flow-gp: $(FLOW_RTL)/.copied
	TMPDIR=/tmp $(FLOW_MAKE) floorplan
	TMPDIR=/tmp $(FLOW_MAKE) $(FLOW_RESULTS)/3_3_place_gp.odb

flow-place: $(FLOW_RTL)/.copied
	TMPDIR=/tmp $(FLOW_MAKE) place


flow-cts: flow-place
	TMPDIR=/tmp $(FLOW_MAKE_PNR) cts

flow-grt: flow-cts
	TMPDIR=/tmp $(FLOW_MAKE_PNR) grt

flow-route: flow-grt
	TMPDIR=/tmp $(FLOW_MAKE_PNR) route

# The flow lists its phony KLayout check as a prerequisite of the merged GDS,
# so every start would merge the GDS again. The check is marked old, and
# klayout.sh still stops when KLayout is missing.
flow-final: flow-route
	TMPDIR=/tmp $(FLOW_MAKE_PNR) --assume-old=check-klayout finish
