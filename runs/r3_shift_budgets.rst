R3: make signoff with the shift budgets in the flow's constraints
================================================================

A clone of commit ``f179f7b`` ran ``make flow-grt FLOW_THREADS=8`` to global routing, and the same clone, brought
to commit ``daae85c`` (documents only), then ran ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` from
there: detailed routing, fill, GDS, the sign-off command, the project's own checks, the scan and four-state
simulations and the views. Against R2 the flow's constraints gave every functional port the tester's shift
budget (reset ports on scan_clk alone), the shift constraints took the reset synchronizers' first stages out of
hold like the other crossing registers, and repair kept a 5% slew margin.

Stage times, eight threads::

   1_2_yosys        4:22      3_3_place_gp    7:04      5_1_grt     15:30
   2_1_floorplan    0:44      3_4_resized     1:23      5_2_route   99:01 (25.5 GB peak)
   4_1_cts         14:50      3_5_place_dp    4:04      6_report     4:56

Detailed routing reached no violation in its seventh pass (24,864, 3,706, 2,935, 86, 1, 1, 0), with 407,811 um
of wire and 796,066 vias.

Worst slack by mode and corner from the sign-off command (timing/MODE/CORNER/setup.rpt and hold.rpt), at flop
and macro endpoints. The lockup latches read 0 ps of setup, where they borrow::

   func  SS  setup  +17.0  u_csr.mask_slope[1] to u_mask.region_q[0][6]
   func  SS  hold   +27.2  u_trigger.trigger_count[29] to interp[1].u_interp.out_pos[2]/SI
   func  TT  setup +103.7  smp_data[90] to u_capture.capture_q[90]
   func  TT  hold   +15.3  u_hist.issue_word_q[4] to u_hist.bank[4].u_bank.inc_field_q[3]
   func  FF  setup  +85.1  smp_data[90] to u_capture.capture_q[90]
   func  FF  hold    +5.5  u_slicer.centre_q[18] to u_slicer.count_q[122]
   shift SS  hold   +27.2  u_trigger.trigger_count[29] to interp[1].u_interp.out_pos[2]/SI
   shift TT  hold   +11.8  scan_in[4] to u_csr.mask_corner[0]
   shift FF  hold    +0.5  scan_in[4] to u_csr.mask_corner[0]
   shift     setup  +1,693 ps or more

Output hold passes in both modes (func SS +104.8 ps at axil_rdata[22]). Worst slew is 311.9 ps at FF and
304.2 ps at SS against 320 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R3
   * - shift hold, worst of SS, TT and FF
     - -106.2 ps (-27.8 ps with the shift constraints of ``d36aab6``)
     - +0.5 ps (FF)
   * - shift output hold
     - -43.2 ps on 60 outputs
     - met
   * - worst slew at SS
     - 321 ps on five pins
     - 304.2 ps
   * - func setup at SS
     - +16.2 ps
     - +17.0 ps
   * - func hold at FF
     - +7.7 ps
     - +5.5 ps
   * - hold buffers (``make check-hold-buffers``)
     - 3.62%
     - 3.76%: crossing 0.02%, macro pin 1.03%, scan path 2.27%, other 0.44%
   * - core_clk insertion and skew at SS (``make check-clocks``)
     - 388.3 ps, 54.5 ps
     - 386.7 ps, 55.4 ps
   * - macro clock pins outside the 0 to 20 ps lead
     - 4 of 18
     - 5 of 18 (event wclk +42.7, bank 5 and 6 wclk +30.5 and +29.9, bank 1 and 3 wclk -5.7 and -16.0)
   * - SLVT share
     - 7.15%
     - 7.09%
   * - static IR drop, VDD and VSS
     - 1.72%, 1.99%
     - 1.72%, 1.99%
   * - final cell area, utilization less the keep-out
     - 10,112.8 um2, 55.32%
     - 10,124.0 um2, 55.36%

The sign-off command passed 25 checks: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power (86.4 mW), ir, drc, lvs, corners, parasitics, sdc,
constrained, exceptions, clocks and goals. Slack and electrical failed only because nothing failed any more under
their pending rows (shift hold, shift output hold, SS slew), and those rows are now removed. Lock did not apply
in the clone. smp_clk insertion is 203.3 ps.

Of the project's scripts, the hold buffers, SLVT, keep-out, scan simulation (16 chains of 605 and 606 flops,
20 lockup latches, each chain's delay equal to its length), the four-state simulations and the views pass. ``make
check-clocks`` fails on core_clk insertion and the macro leads, which run C4 (c4_gate_copies_and_macro_leads.rst)
takes on.
