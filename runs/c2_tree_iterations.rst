C2: clock tree iterations before the first routed run
=====================================================

Four runs of the clock tree stage followed C1. The first (E1) was on the P1 placement in a scratch work area and
was carried on to global routing. The other three (R1a to R1c) are the first full pass, on the RTL of commit
d11ac9b. Figures come from the flow's logs and from ``make check-clocks`` and ``make check-hold-buffers`` on each
database, with parasitics estimated from placement at SS.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS (ps)
     - hold WNS (ps)
     - hold buffers
     - core_clk insertion, skew (ps)
     - macro clock lead (ps)
   * - C1
     - macro pins on the nearest leaf
     - -6.5
     - -23.4 (FF)
     - 6.28%
     - 431, 86
     - -69 to -14
   * - E1
     - one macro buffer above the leaf, root muxes upsized, cfg_clk balanced, hold margin 8 ps
     - 0.0
     - +1.6 (FF)
     - 2.69%
     - 379, 55
     - -47 to -11
   * - R1a
     - RTL with split clock gates; the reset bypass reached outputs unconstrained
     - -651
     - -160
     - not measured
     - 408, 76
     - -49 to -11
   * - R1b
     - reset ports false-pathed to the outputs in the flow's constraints only
     - stopped
     -
     -
     -
     -
   * - R1c
     - macro buffer two levels above the leaf
     - 0.0
     - +7.9
     - 2.03%
     - 395, 64
     - -8.4 to +42.1

The macro clock pins load 25 fF each in the kit's view, so the first attempt to hang them on a leaf (C1) slowed
that leaf by 30 ps and left the macros late. With a buffer of their own one level above the leaf (E1) they were
still 11 to 47 ps late, since the buffer drives 50 fF. Two levels above (R1c) eleven of the eighteen pins lead
their launching flops by 0 to 20 ps, five trail by up to 8.4 ps and two lead by 24 and 42 ps. Hold buffers
fell from 6.28% to 2.03% of cell area, 0.70% of it at macro pins.

In R1a the flow's constraints still timed the path from each reset port through the synchronizer bypass to the
outputs that are decoded from synchronized resets (acq_ready, axil_wready), which exists only in capture mode::

   final |       0 |      11 |        2 |      0 |     2 |    +0.0% | -651.477 |    -5845.8 |     -651.5 |      1 | acq_ready
   final |       7 |     873 |            0 |    +2.3% | -159.446 | -487.452 | axil_wready

The flow's constraints now false-path the reset ports to the outputs as well as to every register but the first
synchronizer stages. The sign-off constraints hold scan_mode at 0 or 1 and are unchanged.

Splitting the histogram's update gate into one per bank and the mask test's gate in two did not lower the
insertion delay, which went from 379 ps (E1, old RTL) to 395 ps. The deepest flops are now ordinary core_clk
registers behind six levels of BUFx12 and the delay buffers that the tree builder adds to balance the register
tree against the gated subtrees. The insertion stays over the 350 ps target, and the remaining paths to a lower
figure (a shallower tree of larger buffers, SLVT clock buffers against the plan's LVT, or less balancing at the
cost of skew) were not tried in this pass.

E1 reached global routing with no overflow (M2 45.5%, M3 41.0%, M4 20.7% used) and 528 mm of wire, and its
repair left setup and hold met with estimated parasitics. Its detailed routing was stopped after 35 minutes in
the first iteration on six threads, to give the threads to R1.
