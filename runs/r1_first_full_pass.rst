R1: first full pass to GDS
==========================

The RTL of commit d11ac9b through the whole flow (``make final``) with the hooks of commit 2714638: synthesis,
floorplan, scan swap, global placement with the chains stitched, resizing, detailed placement, the clock trees
(run R1c of c2_tree_iterations.rst), global and detailed routing, fill and GDS. Placement and the tree ran on
eight threads, routing on fourteen. The stages were run one after another in one work area. Two changes of the
flow's constraints during the run touched only the reset bypass and the scan_mode paths, and the stages before
the clock tree were kept across them (the flow's make rules would have started again from synthesis).

Stage times::

   1_2_yosys        3:45      3_3_place_gp    8:02      5_1_grt     8:49
   2_1_floorplan    1:23      3_4_resized     1:28      5_2_route  72:06 (27 GB)
   4_1_cts          9:16      3_5_place_dp    3:27      6_report    4:31

Synthesis gave 69,272 cells and 11,299 um2; the outline stayed at 171.936 x 143.100 um (52.95% utilization of
the core less the keep-out). Global routing ended with no overflow and 23% of the routing resource in use.
Detailed routing reached no violation in its fifth iteration::

   Completing 100% with 17663 violations.      (iteration 0, 21 minutes)
   Completing 100% with 3597 violations.       (iteration 1)
   Completing 100% with 2647 violations.       (iteration 2)
   Completing 100% with 93 violations.         (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 406214 um.
   Total number of vias = 790048.

The sign-off command on the result (``signoff run signoff/kapok_trig.toml``, slack rerun on commit 5962a64)
gave, for timing:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func
     - SS
     - +28.4
     - +27.1
   * - func
     - TT
     - +185.8
     - +11.5
   * - func
     - FF
     - +272.0
     - -0.6 (one macro input)
   * - shift
     - SS
     - met
     - -106.5 (31 endpoints), outputs -33.4 (48)
   * - shift
     - TT
     - met
     - -85.8 (62), outputs -30.5 (56)
   * - shift
     - FF
     - met
     - -75.9 (82), outputs -29.7 (66)

The worst setup path is the dump FIFO entry to the stream register crossing, against its 0.5 ns bound. In the
first reading of the shift mode, 304 endpoints missed hold at SS, 256 of them the sample FIFO's read registers
and most of the rest first synchronizer stages::

   fail hold/shift/SS: -0.14903 ns (at least 0), u_readout.rd_ptr_gray[3]$_SDFFE_PP0P_/QN to
     u_recorder.u_rd_ptr_sync.stage1_q[3]$_DFF_P_/D; 304 of 20108 endpoints miss, by 12.22 ns in all

In shift every tree carries scan_clk, and their insertions run from 150 ps (rd_clk) to 390 ps (cfg_clk), so data
paths between trees lose hold. With scan_en at 1 every flop takes SI, so the crossing registers' data pins
capture nothing in shift, and the shift constraints now say so with a written reason. What remains are the
input and output ports, which the flow's constraints had given no shift budget, so the flow never repaired
their hold. The flow's constraints now carry the tester's budget for every functional port in shift, which the
next run repairs. The one functional miss, 0.6 ps at a histogram macro's write data at FF, is left for that run
or an ECO.

The project's own checks on the final database with its SPEF (``make own-checks``):

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - R1
   * - hold buffers
     - under 8%
     - 2.18% (macro pin 0.72%, scan path 1.31%, other 0.15%, crossing 0.00%)
   * - core_clk insertion, skew at SS
     - 350 ps, 80 ps
     - 369.4 ps, 68.4 ps
   * - smp_clk insertion at SS
     - 350 ps
     - 205.5 ps
   * - cfg_clk minus core_clk mean arrival at SS
     -
     - +17.4 ps
   * - SLVT
     - 25% of cells
     - 7.29% of 71,427
   * - keep-out
     - no cell, no signal wire on M1 to M7
     - none
   * - utilization of the core less the keep-out
     -
     - 54.66%

``make scan-sim`` on the final netlist traced 16 chains holding all 9,686 scan flops and 20 lockup latches, with
lengths of 605 and 606. Each chain's delay in shift cycles equalled its flop count and every pattern came out
intact.

The whole run of the sign-off command took 42 minutes on twelve jobs and ended::

   figures: ... synth_cells=69350 die_area_um2=24604 core_area_um2=23928 cell_area_um2=9962.7
     wire_length_um=4.0621e+05 power_mw=86.385 period_ns=1 setup_slack_ns=0 hold_slack_ns=-0.14903 ...
   SIGNOFF FAIL kapok_trig (not signed off)

Every check whose only failure was a pending row with nothing under it has since lost that row: coverage,
mutants, gatesim, equiv, rtl, crossings, placement, macros, grid, routing, antenna, power, drc, lvs, corners,
parasitics, sdc, constrained and exceptions passed. structure passed once the two constant response bits and the
four unread byte-offset bits were listed (``--only structure`` rerun). Open:

- ir: 9.78% on VDD and 8.17% on VSS, against 3%::

     Average IR drop  : 2.75e-02 V
     Worstcase IR drop: 6.85e-02 V
     Percentage drop  : 9.78 %

  The worst points are the histogram macros along the south edge (u_hist.bank[0] beside the keep-out, and
  u_hist.bank[7]). With an average drop of 3.9% the whole grid is short of metal for 86.4 mW in 0.024 mm2, not
  only the macros' connection. The M7 joints under the M9 straps (0.544 um) and the single M5 strap pitch over the
  macros are the first suspects; the drop map in ir/VDD.voltage.csv was not analysed further in this pass.
- slack, as above; clocks: one lockup latch clock pin at 157.2 ps of slew at TT; electrical: 20 scan ports meet
  logic without a buffer; record: runs/signoff.csv not yet written.

Not run in this pass: ``make signoff`` from a clean checkout, and an ECO for the last hold misses.
