RESULTS ?= build/orfs/results/asap7/kapok_trig/base
DB ?= $(RESULTS)/6_final.odb
# the SPEF written beside the database, when there is one
SPEF ?= $(wildcard $(basename $(DB)).spef)
CHECK_THREADS ?= 2
CHECK_OPENROAD = DB=$(DB) SPEF=$(SPEF) openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)

.PHONY: own-checks check-hold-buffers check-clocks check-vt check-keepout

# every check runs, and the target fails if any of them fails
own-checks:
	@status=0; \
	for check in check-hold-buffers check-clocks check-vt check-keepout; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

check-hold-buffers:
	$(CHECK_OPENROAD) scripts/check_hold_buffers.tcl

# typical and fast corners for information, then the slow corner's verdict
check-clocks:
	CORNER=TT $(CHECK_OPENROAD) scripts/check_clocks.tcl
	CORNER=FF $(CHECK_OPENROAD) scripts/check_clocks.tcl
	CORNER=SS $(CHECK_OPENROAD) scripts/check_clocks.tcl

check-vt:
	$(CHECK_OPENROAD) scripts/check_vt.tcl

check-keepout:
	$(CHECK_OPENROAD) scripts/check_keepout.tcl
