ECO_VARIANT ?= $(FLOW_VARIANT_MAIN)_eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/kapok_trig/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/asap7/kapok_trig/$(ECO_VARIANT)
ECO_INPUTS = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef flow/eco.tcl flow/eco.mk flow/config.mk \
  flow/hold_cells.tcl flow/layer_rc.tcl flow/macro_clock_buffers.tcl $(wildcard constraints/*.sdc)

# The ECO is a variant of the flow that starts from the routed database and
# writes its own results, so that the routed database is kept. Each step is
# an openroad session of its own, so that the detailed route runs without
# the timing data in memory.
FLOW_MAKE_ECO = $(FLOW_MAKE_PNR) FLOW_VARIANT=$(ECO_VARIANT)
ECO_RUN = TMPDIR=/tmp $(FLOW_MAKE_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_SOURCE=$(FLOW_RESULTS)

# repair targets on extracted wires
export ECO_SLEW_MARGIN = 5
export ECO_HOLD_MARGIN = 6
# macro clock leads retuned outside this window, toward the 10 ps target
export ECO_LEAD_MIN = 3
export ECO_LEAD_MAX = 17
# a lead over this takes a delay cell in front of its buffer; the plan's
# window ends at 20 ps, and extraction and sign-off may differ by 1 ps
export ECO_LEAD_DELAY_ABOVE = 19
# Output buffers farther than this in um from their pin go beside it. The
# views' model check reads each output's delay table at 10 fF more load
# within 10 ps. With its buffer 86 um from its pin, axil_rdata[3]'s table
# differed by up to 12.4 ps; at 25 um, a wire's share scaled by length is
# about 3.6 ps.
export ECO_PORT_BUFFER_MAX = 25

.PHONY: flow-eco

# The flow's own make decides what to rebuild up to its final database, so
# the ECO's results are checked against it in a second make. The report
# step's log stands for the ECO's results, whose names the views also use.
flow-eco: flow-final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_LOGS)/6_0_eco_report.log

# repair and placement, then routing
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_INPUTS)
	rm -f $@ $(ECO_RESULTS)/6_0_eco_repair.odb $(ECO_RESULTS)/6_0_eco_route_retry_*.odb $(ECO_LOGS)/6_0_eco_*.log
	$(ECO_RUN) ECO_STEP=repair RUN_LOG_NAME_STEM=6_0_eco_repair
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-route

# Up to three route attempts. An attempt that stops at a kept net without
# access points writes a database for the next one; any other stop ends it.
.PHONY: eco-route
eco-route:
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_0_eco_route_retry_*.odb $(ECO_LOGS)/6_0_eco_route_*.log
	for attempt in 1 2 3; do \
	  $(ECO_RUN) ECO_STEP=route ECO_ROUTE_ATTEMPT=$$attempt RUN_LOG_NAME_STEM=6_0_eco_route_$$attempt && exit 0; \
	  test -e $(ECO_RESULTS)/6_0_eco_route_retry_$$attempt.odb || break; \
	done; rm -f $(ECO_RESULTS)/6_1_fill.odb; exit 1

# final report, netlist, parasitics and GDS, then the timing after the ECO
$(ECO_LOGS)/6_0_eco_report.log: $(ECO_RESULTS)/6_1_fill.odb
	rm -f $@ $(ECO_RESULTS)/6_final.gds
	TMPDIR=/tmp $(FLOW_MAKE_ECO) do-6_report do-gds
	$(ECO_RUN) ECO_STEP=report RUN_LOG_NAME_STEM=6_0_eco_report || { rm -f $@; exit 1; }
	@-grep -hs '^eco:' $(ECO_LOGS)/6_0_eco_repair.log $(wildcard $(ECO_LOGS)/6_0_eco_route_*.log) $(ECO_LOGS)/6_0_eco_report.log
