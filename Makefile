SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

SIGNOFF_CONFIG := signoff/kapok_trig.toml
FLOW_WORK ?= $(CURDIR)/build/orfs
FLOW_THREADS ?= 8
RESULTS = $(FLOW_WORK)/results/asap7/kapok_trig/base

include flow/flow.mk

.PHONY: ci test function cases model place early check-floorplan report-placed picture clean

# continuous integration: the test command of the README
ci: function place early check-floorplan

test: function

# lock, design and bench through the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/function -j $(FLOW_THREADS)

# stimulus and expected results from the reference model
cases:
	python3 model/gen_cases.py --out tests/cases

# protocol models, outside CI
model:
	$(MAKE) -f model/murphi/Makefile model

# synthesis, floorplan, scan swap, power grid and global placement
place: flow-place

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early -j $(FLOW_THREADS)

check-floorplan: place
	PLACED_ODB=$(RESULTS)/3_place.odb openroad -no_init -exit -no_splash scripts/check_floorplan.tcl

# timing, vt mix and cell count of the placed design
report-placed: place
	PLACED_ODB=$(RESULTS)/3_place.odb openroad -no_init -exit -no_splash scripts/report_placed.tcl

# the README's picture of the placed design
picture: place
	PLACED_ODB=$(RESULTS)/3_place.odb CELLS_OUT=build/cells.txt openroad -no_init -exit -no_splash scripts/dump_cells.tcl
	python3 scripts/layout_picture.py build/cells.txt runs/images/placed.png

clean:
	rm -rf build/orfs build/signoff
