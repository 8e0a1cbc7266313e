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

# The metal revision: each bit's net from its own tie pair into the read
# logic, and the ID that the layout encodes against the RTL's. The database is
# read but never named as a prerequisite, so that the check cannot start a
# rebuild.
REVISION_RTL ?= $(SRC)/rtl/csr_axil.sv
REVISION_WORK ?= build/check_revision
REVISION_FOLDED_BIT ?= 3
PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
REVISION_LEFS = $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_LEF_DIR)/fakeregfile_128x64.lef $(PLATFORM_LEF_DIR)/fakeregfile_64x64.lef
CHECK_REVISION = PYTHONPATH=eco python3 scripts/check_revision.py --rtl $(REVISION_RTL) --lef $(REVISION_LEFS)

define revision_dump
	mkdir -p $(REVISION_WORK)
	DUMP_DB=$(DB) DUMP_OUT=$(REVISION_WORK)/$(1) openroad -no_init -no_splash -exit eco/dump_netlist.tcl \
	  > $(REVISION_WORK)/$(1).log 2>&1 || { tail -3 $(REVISION_WORK)/$(1).log; exit 1; }
endef

.PHONY: check-revision check-revision-fault

check-revision:
	$(call revision_dump,netlist.txt)
	$(CHECK_REVISION) --netlist $(REVISION_WORK)/netlist.txt

# The same check on a copy in which a bit is left folded: every reader of its
# pair reads the net of another tie cell instead.
check-revision-fault:
	$(call revision_dump,netlist_intact.txt)
	awk -v pair='u_csr.u_revision.pair[$(REVISION_FOLDED_BIT)].' \
	  'NR == FNR { if ($$1 == "pin" && $$4 == "OUTPUT" && $$5 != "-") { \
	      name = $$2; gsub(/\\/, "", name); \
	      if (index(name, pair) == 1) tie[$$5] = 1; \
	      else if ($$3 == "L" && $$2 !~ /u_revision/ && constant == "") constant = $$5 }; next } \
	    $$1 == "pin" && $$4 == "INPUT" && ($$5 in tie) { $$5 = constant } { print } \
	    END { exit constant == "" }' \
	  $(REVISION_WORK)/netlist_intact.txt $(REVISION_WORK)/netlist_intact.txt > $(REVISION_WORK)/netlist_folded.txt
	$(CHECK_REVISION) --netlist $(REVISION_WORK)/netlist_folded.txt > $(REVISION_WORK)/netlist_folded.log; \
	  status=$$?; cat $(REVISION_WORK)/netlist_folded.log; \
	  test $$status -ne 0 && grep -q '^FAIL revision bit $(REVISION_FOLDED_BIT): the D pin of .* reads no cell of its pair$$' \
	  $(REVISION_WORK)/netlist_folded.log
	@echo "check-revision-fault: the check fails on bit $(REVISION_FOLDED_BIT) left folded, as it must"
