R2: make signoff from a clean checkout
======================================

A fresh clone of commit b344888, with an empty build folder, ran ``make signoff FLOW_THREADS=12
SIGNOFF_ARGS=--record`` end to end: synthesis to GDS, the sign-off command, the project's own checks, the scan
and four-state simulations and the hand-off views. It started at 08:16 and the flow ended at 10:24; the
sign-off command took 43 minutes and the project's scripts 16 more. The RTL is that of the freeze (d11ac9b).
Against R1 the flow had the new supply grid (g1_supply_grid.rst), a buffer at every scan port, the lockup
latches placed beside their own tree and a hold margin of 12 ps.

Stage times::

   1_2_yosys        4:38      3_3_place_gp    5:36      5_1_grt     9:19
   2_1_floorplan    0:59      3_4_resized     0:59      5_2_route  79:31 (28.1 GB peak)
   4_1_cts         12:41      3_5_place_dp    3:17      6_report    5:58

The tree step inserted 1,844 hold buffers and the repair after global routing 139 more. Global routing ended
with no overflow (M2 45.2%, M3 40.9%, M7 0.2% of the resource in use). Detailed routing reached no violation in
its seventh pass::

   [INFO DRT-0199]   Number of violations = 25206.   (pass 0, 17 minutes)
   [INFO DRT-0199]   Number of violations = 4113.
   [INFO DRT-0199]   Number of violations = 3026.
   [INFO DRT-0199]   Number of violations = 75.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 407766 um.
   Total number of vias = 796758.

Worst slack by mode and corner from the sign-off command (timing/MODE/CORNER/setup.rpt and hold.rpt). Setup reads
0 ps at the lockup latches in every view, where the latch borrows time; the table gives the worst flop or macro
endpoint::

   func  SS  setup +16.2  u_hist.bank[5] macro rdata to its own wdata_in[29]
   func  SS  hold  +22.8  interp[0].valid_2_q to interp[2].slot_1_q[4]/SI
   func  TT  setup +105.7 smp_data[210] to u_capture.capture_q[210]
   func  TT  hold  +15.5  u_hist.dump_row_q[2] to bank[4].inc_field_q[3]/SI
   func  FF  setup +86.8  smp_data[210] to u_capture.capture_q[210]
   func  FF  hold  +7.7   u_mask.below_q[13] to u_mask.region_q[0][26]/D
   shift SS  setup +1720  scan_in[1] to u_capture.capture_q[74]
   shift SS  hold  -106.2 cfg_rst_n to u_reset.u_cfg_rst_sync.stage1_q/D (34 endpoints)
   shift SS  output hold -43.2 u_readout.axis_tlast to axis_tlast (60 of 144 outputs)
   shift TT  hold  -82.0 (59 endpoints), output hold -39.5 (63)
   shift FF  hold  -69.2 (63 endpoints), output hold -37.8 (66)

The functional setup path at SS carries a 155 ps HB4xp67 hold buffer in front of the macro's write data::

   0.3514 ^ u_hist.bank[5].u_bank.u_mem.u_ram/rclk (fakeregfile_128x64)
   0.5912 v u_hist.bank[5].u_bank.u_mem.u_ram/rdata_out[22] (fakeregfile_128x64)
   1.0950 v _085162_/Y (XNOR2x2_ASAP7_75t_R)
   1.2501 v hold9066/Y (HB4xp67_ASAP7_75t_R)
   1.2507 v u_hist.bank[5].u_bank.u_mem.u_ram/wdata_in[29] (fakeregfile_128x64)

Shift hold still misses at the ports. The flow's constraints had never received the shift budgets for the
functional ports that commit 5962a64 described, so R2 repaired none of these paths. The worst path launches the
reset port on scan_clk at 0 ps and captures it on the cfg_clk tree, which the balancing buffers make 483 ps
deep in shift::

   0.3697 v cfg_rst_n (in)
   0.3920 v u_reset.u_cfg_rst_sync.stage1_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   0.4829 ^ u_reset.u_cfg_rst_sync.stage1_q$_DFF_P_/CLK
  -0.1062   slack (VIOLATED)

A first synchronizer stage captures nothing in shift, where every flop takes SI, so the shift constraints now
take these D pins out of hold beside the other crossing registers (commit d36aab6). The scan simulation now
changes every functional input and reset in each shift cycle and still finds every chain intact, which is the
ground for that exception; with scan_en held at 0 it loses every pattern. The slack check rerun on R2 with those
constraints (``signoff run --only slack``) leaves -27.8 ps at SS on 31 endpoints and -30.4 ps at FF on 60, the
AXI4-Lite input registers and the reset bypass into them, and the output hold misses above. The flow's
constraints now give every functional port the tester's budget in shift, the reset ports on scan_clk alone
(commits d36aab6 and f179f7b), so the next run repairs them. A first form of the reset change (commit 60dfd0b)
qualified the bypass false paths by clock, through the reset ports. With it the constraint reload after the
clock tree ran for over half an hour, the process sitting in OpenSTA's exception tags, each of which sorts the
list of bypass endpoints when it is printed, so that run was stopped.

The sign-off command's verdict::

   figures: ... synth_cells=69350 die_area_um2=24604 core_area_um2=23928 cell_area_um2=10113
     wire_length_um=4.0777e+05 power_mw=86.397 period_ns=1 setup_slack_ns=0 hold_slack_ns=-0.1062 ...
   SIGNOFF FAIL kapok_trig (not signed off): 23 passed; failed: ir, slack, clocks, electrical, record;
     not applicable: lock, frozen, antenna, rebuilt, levels, faults

ir, clocks and record failed only on pending rows that nothing fails under any more. Static drop is 1.72% on
VDD (12.1 mV) and 1.99% on VSS (14.0 mV), worst at u_hist.bank[5], as the grid estimate gave. The lockup latch
clock slew and the scan port buffers pass. The functional hold miss at FF is gone. electrical fails at five pins
whose slew is 321 ps against Liberty's 320 ps at SS, and the flow's repair now keeps a 5% margin. The lock check
did not apply where the clone stood; CI runs it. runs/signoff.csv comes from this run.

The project's scripts:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - R1
     - R2
   * - hold buffers
     - under 8%
     - 2.18%
     - 3.62% (crossing 0.00%, macro pin 1.09%, scan path 2.28%, other 0.25%)
   * - core_clk insertion, skew at SS
     - 350 ps, 80 ps
     - 369.4 ps, 68.4 ps
     - 388.3 ps, 54.5 ps
   * - smp_clk insertion at SS
     - 350 ps
     - 205.5 ps
     - 203.3 ps
   * - cfg_clk minus core_clk mean arrival at SS
     -
     - +17.4 ps
     - +7.8 ps
   * - macro clock pins outside 0 to 20 ps lead
     -
     - 7 of 18
     - 4 of 18
   * - SLVT
     - 25% of cells
     - 7.29%
     - 7.15% of 72,881
   * - keep-out
     - no cell, no signal wire
     - none
     - none
   * - utilization of the core less the keep-out
     -
     - 54.66%
     - 55.32%
   * - static drop VDD, VSS
     - 3%
     - 9.78%, 8.17%
     - 1.72%, 1.99%

``make scan-sim`` traced 16 chains of 605 and 606 flops with 20 lockup latches, and every chain's delay
equalled its flop count. ``make xprop-sim`` and ``make xprop-sim-netlist`` passed.
The views were written for SS, TT and FF, one corner per session.

core_clk insertion grew by 19 ps over R1 and stays the open clock target; the trials of c3_insertion_trials.rst
point at the clock gates' own tree. The hold buffers rose with the 12 ps margin, mostly on scan paths.

R3, the flow of commit f179f7b from a clean clone (``make flow-grt FLOW_THREADS=8``), passed the constraint
reload after the tree, and its whole clock tree stage took about 21 minutes. It inserted 1,724 hold buffers after the tree and 156 after global routing, which
ended with no overflow. On its clock tree database, with parasitics estimated from placement, the shift view
reads -1.5 ps of hold at FF (3.5 ps in all) and +18.4 ps at SS (``make report-timing MODE=shift``). It was not
routed in this pass.
