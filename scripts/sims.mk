SIM_WORK ?= $(CURDIR)/build/sims
SIM_THREADS ?= 3
FLOW_RESULTS ?= $(if $(RESULTS),$(RESULTS),$(CURDIR)/build/orfs/results/asap7/kapok_trig/base)
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
XPROP_RTL ?= rtl
XPROP_NETLIST ?=
XPROP_DESIGN ?= design.json

.PHONY: scan-sim xprop-sim xprop-sim-netlist bench-n10

# shift through every chain of the stitched netlist
scan-sim:
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_WORK=$(SIM_WORK)/scan SIM_THREADS=$(SIM_THREADS) SCAN_SPARES='$(SCAN_SPARES)' \
	  scripts/scan_sim.sh

# four-state run from unknown flops through the resets
xprop-sim:
	XPROP_RTL=$(XPROP_RTL) XPROP_NETLIST=$(XPROP_NETLIST) XPROP_DESIGN=$(XPROP_DESIGN) XPROP_WORK=$(SIM_WORK)/xprop \
	  scripts/xprop_sim.sh

# The same run on the synthesized netlist. Sync resets there are gates, so an
# unknown that the RTL's if and case statements would hide is seen.
xprop-sim-netlist:
	XPROP_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v XPROP_WORK=$(SIM_WORK)/xprop_netlist scripts/xprop_sim.sh

# the bench at N_INTERP = 10, where a word can complete two symbols
BENCH_N10_TESTS ?= latency
bench-n10: src
	SRC=$(SRC) DESIGN=design_2_1.json TESTS="$(BENCH_N10_TESTS)" BENCH_WORK=$(SIM_WORK)/bench_n10 \
	  SIM_THREADS=$(SIM_THREADS) scripts/bench_n10.sh
