R4: the clock gate copies and tuned macro clock buffers, to sign-off
====================================================================

A clone of commit ``a9f5f6d`` took R3's synthesis, floorplan and placement results, whose inputs that commit
leaves unchanged (it changes only the clock tree step's hooks), and ran ``make signoff FLOW_THREADS=8
SIGNOFF_ARGS=--record`` from the clock tree on. The first detailed route was stopped 55 minutes in by the
kernel's out-of-memory killer (24.8 GB at the time, with another job's detailed route beside it), so ``make
signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` took it up again from global routing. The clock tree and global
routing therefore ran at eight threads, and detailed routing and sign-off at twelve.

The tree step split three clock gates into 15 (12 copies) and gave every macro clock pin its own buffer, as in
trial C4b, with the same choices to the picosecond. It inserted 1,971 hold buffers and ended at 0.00 ps of setup
and +11.12 ps of hold in the flow's view. Global routing ended with no overflow (M2 45.0%, M3 40.8%) and its
repair added 126 hold buffers.

Stage times::

   4_1_cts         19:05 (8 threads)
   5_1_grt         11:51 (8 threads)
   5_2_route      101:31 (12 threads, 27.5 GB peak)

Detailed routing reached no violation in its seventh pass (24,944, 3,870, 2,876, 92, 16, 8, 0), with 408,053 um
of wire and 795,346 vias.

Clocks at SS on the routed database (``scripts/check_clocks.tcl`` with the SPEF, the port's driving cell and the
5% late derate)::

   core_clk insertion 334.6 ps, limit 350, at u_hist.upd_bin_q[0][4]
   core_clk skew 38.4 ps, limit 80, from 296.3 to 334.6 ps over 7453 clock pins
   smp_clk insertion 204.2 ps, limit 350
   cfg_clk mean arrival minus core_clk mean arrival 15.9 ps
   macro u_hist.bank[0].u_bank.u_mem.u_ram/wclk ... ahead by -1.7 ps, outside 0 to 20
   check_clocks: FAIL, 1 macro clock pins outside the lead

The other seventeen macro clock pins lead their launching flops by 2.8 to 18.9 ps. Hold buffers are 3.13% of
standard-cell area (crossing 0.02%, macro pin 0.84%, scan path 1.92%, other 0.35%).

Worst slack by mode and corner from the sign-off command (timing/MODE/CORNER/setup.rpt and hold.rpt), at flop
and macro endpoints::

   func  SS  setup  +16.1  u_hist.bank[2].u_bank.use_last_q to its macro
   func  SS  hold   +23.4  u_compact.x_slot[28] to interp[3].u_interp.rest_2_q[6]
   func  TT  setup +105.9  smp_data[49] to u_capture.capture_q[49]
   func  TT  hold   +14.6  u_match.index_q[0] to interp[0].u_interp.slot_1_q[4]
   func  FF  setup  +87.1  smp_data[49] to u_capture.capture_q[49]
   func  FF  hold    +7.9  u_hist.bank[1].u_bank.last_word_q[36] to its macro
   shift SS  hold   +23.4
   shift TT  hold   +12.3  scan_in[5] to u_csr.lane_slot[20]/SI
   shift FF  hold    -0.2  scan_in[5] to u_csr.lane_slot[20]/SI, 1 of 19,760 endpoints
   shift     setup  +1,739 ps or more

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R4
   * - core_clk insertion, skew at SS
     - 386.7 ps, 55.4 ps
     - 334.6 ps, 38.4 ps
   * - macro clock pins outside the 0 to 20 ps lead
     - 5 of 18
     - 1 of 18 (bank 0 wclk, -1.7 ps)
   * - hold buffers
     - 3.76%
     - 3.13%
   * - shift hold at FF
     - +0.5 ps
     - -0.2 ps, one endpoint
   * - worst slew, SS / FF
     - 304.2 / 311.9 ps
     - 340.4 / 355.0 ps, 32 / 57 pins over 320 ps
   * - final cell area
     - 10,124.0 um2
     - 10,074.6 um2

The slew misses all lie on one net, net7327, which a BUFx10 from placement (place7328) drives into 105 NAND2 and
OA211 inputs in the mask test about 20 um away. The placement is R3's, where the same net read 300 to 312 ps at
TT and FF, so the routing of R4 lengthened a net that was already near the limit. The flow's repair after global
routing, with its 5% margin, judged it on estimated wires. The shift hold miss is the scan input path that had
0.5 ps in R3. Both are left for an ECO on the routed database (repair_design and hold repair with extracted
parasitics), and stand in signoff/pending with these figures.

The sign-off command (SIGNOFF FAIL) passed 25 checks: design, bench, coverage, mutants, gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, routing, power (86.6 mW), ir (1.72% VDD, 1.99% VSS), drc,
lvs, corners, parasitics, sdc, constrained, exceptions, clocks and goals. Slack and electrical fail on the misses
above. equiv, rtl, structure and crossings hold with the copied clock gates. Of the project's scripts, hold
buffers, SLVT (7.13%) and keep-out (utilization 55.15%) pass and check-clocks fails on the one macro lead, all
run beside the sign-off command. ``make scan-sim`` passed on the final netlist (16 chains of 605 and 606 flops,
each chain's delay equal to its length) and the RTL four-state simulation passed. The four-state simulation of
the synthesized netlist and the views were still running when this record was written; both passed in R3 on the
same synthesized netlist and flow of views.
