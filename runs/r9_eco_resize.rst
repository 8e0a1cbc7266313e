R9: a second round of repair on the routed database
===================================================

R8c's routed database missed setup by 74.5 ps at SS on 66 endpoints in the flow's extracted view. R9 reads
those paths, finds why the resizer could not repair them on the routed database, and adds a second round of
repair and route (``eco/eco.tcl`` steps ``resize`` and ``post``, ``eco/eco.mk`` targets
``6_0_eco11_changes2.tcl``, ``6_0_eco11_post2.odb`` and ``6_1_fill.odb``). R8c's routed database is now the
intermediate ``6_0_eco11_routed2.odb``; the change step and the first round are unchanged and were not run
again.

The paths
---------

Every failing endpoint is an update register of the histogram (``u_hist.upd_row_q`` and ``upd_bin_q``), reached
from ``u_hist.level_offset_q[0]`` through the lane rotation. The worst path has 17 cells. Its last three nets
carry most of the miss (R8c's ``6_final.odb`` with ``6_final.spef``, slow corner)::

   Fanout    Cap   Slew  Delay   Time   Description
        9   34.4  201.7   78.8 1100.4 ^ eco11_082085/Y (NAND2x2_ASAP7_75t_SL)
               220.8   34.4 1134.8 ^ eco11_121288/A2 (OAI22x1_ASAP7_75t_SL)
        1   13.6  152.2   79.7 1214.5 v eco11_121288/Y (OAI22x1_ASAP7_75t_SL)
        1    9.5   86.0   82.0 1307.0 v eco11_121289/Y (OR3x1_ASAP7_75t_SL)
                             -74.5   slack (VIOLATED)

The nine loads of ``eco11_net_484`` lie within 25 by 12 um, yet the net has 34.4 fF extracted, about 170 um of
wire at the estimate's 0.17 fF/um. The path also runs back and forth between x = 62 and 87 um in the strip above
the bank row. NAND2x2 is the largest NAND2 the flow may use, so the net needs its loads split or buffered, and
sizing alone does not reach it: a sizing loop of the project's own, tried on the same database, gained 3.9 ps in
its first round of two minutes and was dropped.

The resizer on a routed database
--------------------------------

With the extracted parasitics read, the resizer routes the nets that it changes with the global router, and it
takes a net's global route for its shape when it rebuffers. In a session that has not routed globally it has no
routes. Each trial below ran the post step's repair on R8c's routed database with its extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - trial
     - result
   * - repair as in R8c, wire RC of the estimated nets scaled by 3
     - signal 11 at the first pin swap, in ``GlobalRouter::addDirtyNet``
   * - parasitics source set back to placement after the extraction is read, no pin swaps
     - signal 11 at the first rebuffer, in ``GlobalRouter::getPinGridPositions``
   * - no pin swaps, no rebuffering
     - signal 11 at the first clone, in ``GlobalRouter::addDirtyNet``
   * - parasitics source set back to placement just before the repair
     - signal 11 at the first pin swap, as the first trial
   * - sizing and threshold swaps alone (``-sequence sizeup,vt_swap``)
     - signal 11 at the first resize, in ``GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``
   * - global route first
     - ``Total wirelength: 0 um``: the global router leaves nets with detailed wiring alone. The repair reached
       -20.5 ps after 30 iterations, then stopped with ``RSZ-0074 Failed to build tree from global routes ...
       found route to 1 pins, expected 11``
   * - global route first, no rebuffering, no last-gasp pass, 10 ps margin, the repair kept where RSZ-0074 stops
       it
     - -17.6 ps on 8 endpoints, 30 cells resized and 4 added; its route of 185 nets was stopped in its first
       iteration (2,267 violations at 90%) when the next trial's result came in

Why R8c's repair, which swapped pins twice and inserted 6 buffers on R8b's routed database, did not crash was
not found.

The resize step
---------------

The new ``resize`` step runs the whole resizer in a session of its own. It loads the routed database, drops
the wiring of every signal net, routes the design globally (535,414 um), reads the extracted parasitics again
and repairs at a 10 ps setup margin (``ECO11_POST2_SETUP_MARGIN``), since the nets that it changes are timed on
global routes, which R8c showed to be optimistic in the strip. The first version read the parasitics before the
global route, which replaced them: setup read 0.0 ps and hold -21.9 ps at the fast corner before any repair,
against R8c's -74.5 and +7.9 ps. The step writes no database, only the list of changes
(``6_0_eco11_changes2.tcl``: cells added with their master and place, cells resized, cells removed, and the
pins of every net whose connection changed). The post step then applies the list to the routed database,
legalizes the changed cells with one free site beside each and destroys the wires of the nets to route again,
as in R8c. At 12 threads::

   eco11: routed slow: setup -74.5 ps on 66 endpoints, hold 24.8 ps on 0 endpoints
   eco11: routed fast: setup 0.0 ps on 8 endpoints, hold 7.9 ps on 0 endpoints
   [INFO RSZ-0045] Inserted 3 buffers, 3 to split loads.
   [INFO RSZ-0051] Resized 79 instances: 12 up, 0 up match, 0 down, 67 VT
   [INFO RSZ-0043] Swapped pins on 4 instances.
   [INFO RSZ-0049] Cloned 2 instances.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco11: repaired slow: setup 10.5 ps on 0 endpoints, hold 24.8 ps on 0 endpoints
   eco11: repaired fast: setup 86.9 ps on 0 endpoints, hold 8.4 ps on 0 endpoints
   eco11: post-route repair: cells added 6, resized 72, moved 0; 348 nets to route again, 136 of them kept nets over changed pins

Rebuffering still failed on 16 drivers (``RSZ-0075 makeBufferedNet failed``), which the resizer passed over.
The 0.0 ps on 8 endpoints are the lockup latches, which borrow. The list has 72 resized cells where the resizer
counts 79, since it counts a cell once per move.

The route and the result
------------------------

The route of the 348 nets (``6_0_eco11_post2.odb`` to ``6_1_fill.odb``, 12 threads) ended clean after eight
iterations in 2,910 s (49 minutes, peak 27.1 GB)::

   violations after iterations 0 to 7: 4,135, 795, 572, 68, 11, 7, 7, 0

The report step on ``6_1_fill.odb`` (``make .../eco11/6_0_eco_report.log FLOW_THREADS=12``), every net
extracted::

   eco: after slow: setup -53.5 ps on 23 endpoints, hold 25.2 ps on 0 endpoints, 1 slew or capacitance misses
   eco: after fast: setup 0.0 ps on 8 endpoints, hold 8.7 ps on 0 endpoints, 0 slew or capacitance misses

with the slew miss at ``eco11_081718/B`` (326.1 ps against 320 ps at SS) and the macro clocks 3.2 to 16.2 ps
ahead of their flops. Of the 23 endpoints, 8 are the lockup latches at 0.0 ps; the other 15 are again
histogram update registers from ``u_hist.level_offset_q[0]``, at -53.5 to -0.8 ps. The worst path now ends
through a NOR2x2 that drives ten loads (``eco11_081960``, 24.8 fF, 125 ps slew) and an AO222x2 that takes
139.1 ps behind it::

   Fanout    Cap   Slew  Delay   Time   Description
       10   24.8  125.0   51.6  975.1 v eco11_081960/Y (NOR2x2_ASAP7_75t_SL)
        1    3.4   34.9  139.1 1114.1 v eco11_082001/Y (AO222x2_ASAP7_75t_SL)
        1    3.8   38.9   46.7 1300.6 v eco11_082009/Y (OR3x1_ASAP7_75t_SL)
                             -53.5   slack (VIOLATED)

So the second round's estimate, +10.5 ps on global routes, was 64 ps better than the route gave, as R8c's
placement estimate had been 80 ps better. The repair fixes the nets that fail, and the route of the nets that it
changes in the strip above the bank row makes the next ones fail. Setup at SS has now been missed by three
attempts on the routed database (R8b -117.3 ps, R8c -74.5 ps, R9 -53.5 ps), so it stands as a listed miss of
1.1 with R9's figure, and the sign-off run and the hand-off views of 1.1 were made on R9's final database.

What should fix it is a change in the placement of the lane rotation rather than another round of repair: its
select nets fan out to nine or ten loads spread over 25 um of the strip, where the router has no room for
them. Placing the rotation's cells beside the update registers that they feed, or spreading the strip's cells
before the route, was not tried.

The sign-off run
----------------

``signoff run signoff/kapok_trig_eco.toml --record --out build/signoff/kapok_trig_eco -j 8`` on R9's final
database, with signoff/pending holding the two rows below, ran for 63 minutes::

   SIGNOFF OPEN kapok_trig_eco (not signed off): 27 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

Equivalence with the synthesis of the patched RTL, frozen, DRC, LVS, routing, IR drop (1.72% VDD, 1.99% VSS at
86.7 mW), gate-level simulation, bench, coverage and mutants passed, with cells added 2,188, removed 1,426,
resized 14 and moved 10 against 1.0, and 11,103 nets rerouted (goal 12,000). It confirmed the flow's view:
setup at SS in the functional mode is -53.5 ps, and 15 of 20,128 endpoints miss by 370.2 ps in all. Hold is
+25.2 ps (SS), +14.6 ps (TT) and +8.7 ps (FF) in both modes, so the +5 ps aim holds at every corner, where 1.0's
shift mode had +4.8 ps at FF. Its electrical check found, besides the slew at ``eco11_081718/B``, that three
input ports meet new logic with no buffer between (``port_buffers``): the change list joins the nets of the
patched synthesis to the routed ones by name, so the readout fix's new gates on ``axis_tready``, ``core_rst_n``
and ``rd_rst_n`` hang on the port nets ahead of the input buffers (``input677``, ``hold11292``, ``input680``)
that the 1.0 flow placed. The change step should move those loads behind the port's buffer; it does not yet,
and that is listed with the slew under the electrical row of signoff/pending.

The project's own checks on the same database passed: ``make own-checks`` (hold buffers 3.20%, core_clk
339.8 ps and skew 40.6 ps at SS, smp_clk 202.2 ps, macro clocks 3.2 to 16.1 ps ahead of their flops, SLVT
7.39%, utilization 55.58%, keep-out clean), ``make scan-sim`` (16 chains, 9,698 scan flops, 20 lockup
latches), ``make xprop-sim`` and ``xprop-sim-netlist``, ``make views`` with the LEF open over the keep-out, and
``make check-lef-release`` against 1.0's LEF. The release run followed the record run
(``signoff run signoff/kapok_trig_eco.toml --release --out build/signoff/kapok_trig_eco_release -j 12``)::

   SIGNOFF FAIL kapok_trig_eco (not signed off): 28 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults

with the record's 20 figures equal; the release bars fail the two open checks.

.. list-table::
   :header-rows: 1

   * - figure
     - R8c (before)
     - R9 (after)
   * - setup at SS, flow's extracted view
     - -74.5 ps, 66 endpoints
     - -53.5 ps, 23 endpoints (15 without the lockup latches)
   * - hold at FF, flow's extracted view
     - +7.9 ps
     - +8.7 ps
   * - worst slew at SS
     - 300.0 ps
     - 326.1 ps
   * - cells added, resized in the round
     - 11, 51
     - 6, 72
   * - nets routed again in the round, router iterations
     - 308, 8
     - 348, 8
