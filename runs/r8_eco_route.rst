R8: the ECO's route with the clusters spread and their kept wires ripped up
===========================================================================

R8 takes up release 1.1's ECO where R7 stopped: the change list, the equivalence and the repair of R7 stand, and
the detailed route of R7's changed database had not converged (16,912, 4,852, 3,920, then 3,047 violations after
four iterations, in three clusters of new cells). R8 changes two things in ``eco/eco.tcl`` and
``eco/eco.mk``, both in the change step, and reports the router's violations after every iteration
(``-drc_report_iter_step 1``), so that their kinds and places are seen while it runs:

- **Rip-up around the clusters.** After the last legalization, the ECO counts its new and resized cells in
  squares of 5 um (``ECO11_RIPUP_BIN_UM``). A square with at least 30 of them (``ECO11_RIPUP_CELLS``), and the
  eight squares around it, have every kept signal net with wiring in them destroyed; clock nets keep the tree's
  wiring. The global route then routes them again with the new nets, so that the router places old and new
  wiring together there rather than fitting new nets between kept wires.
- **Room beside each new cell.** The legalizer gives each new or resized cell ``ECO11_PAD_SITES`` free sites on
  either side (DPL padding, taken off again after each legalization); unchanged cells stay LOCKED as before.

The scripts are those of this commit; the change list (``plan.tcl``) is R7's, from the same synthesis of the
patched RTL (the patch's RTL is equal to R7's), and the start is R6's final database as in R7. Each detailed
route ran at 12 threads beside nothing else of size.

R8a: one free site, rip-up of the clusters
------------------------------------------

``make .../eco11/6_1_fill.odb FLOW_THREADS=12`` with ``ECO11_PAD_SITES=1``. The change step::

   eco11: repaired slow: setup 5.9 ps on 0 endpoints, hold 26.5 ps on 0 endpoints
   eco11: repaired fast: setup 86.8 ps on 0 endpoints, hold 8.4 ps on 0 endpoints
   eco11: 84 squares of 5 um around the ECO's clusters, 5811 kept nets with wiring in them
   eco11: cells added 2166, removed 1427, resized 0, moved 0; 10602 nets to route again, 1173 of them kept nets over changed pins, 5811 kept nets through the clusters

The global route of the 10,602 nets had no overflow (M2 18.5%, M3 17.9% of the resources left by the kept
wires). The detailed route::

   [INFO DRT-0199]   Number of violations = 19320.     iteration 0, 19.4 minutes
   [INFO DRT-0199]   Number of violations = 4709.      iteration 1, about 20 minutes

So the rip-up alone gave about what R7 had after one iteration (4,852). The report after iteration 1 shows
why. Of 4,709 violations, 3,857 lay in the three clusters, and over 2,300 in one area of 15 x 10 um at x = 65 to
80 um, y = 35 to 45 um, just above the bank row: the histogram's new lane order. By kind: end-of-line keep-out
2,061 (1,326 on M2), shorts 939 (466 on M2, 268 on M3), metal spacing 828, end-of-line spacing 511, cut spacing
205, recheck 140, cut shorts 25. Most involve VDD or VSS (844), that is, wires squeezed against the rails at
pin access.

The cell density in squares of 5 um (standard cells less fill, taps and decaps, over the square's area) tells
the same. R6 kept that strip above the bank row at 0.40 to 0.58, since the bank nets run along it. R7 and R8a
put 600 new cells there and raised it to 0.85 to 0.95; the densest square of the whole die was now one of
them (0.95 in R7, 0.88 in R8a), where R6's densest were at the north edge, routed from scratch:

=========================  =====  =====  =====
square (x, y in um)        R6     R7     R8a
=========================  =====  =====  =====
65-70, 40-45               0.535  0.912  0.876
70-75, 40-45               0.500  0.949  0.850
75-80, 40-45               0.571  0.910  0.854
70-75, 35-40               0.405  0.771  0.668
=========================  =====  =====  =====

R8a was stopped in iteration 2.

R8b: three free sites, rip-up of the clusters
---------------------------------------------

``make .../eco11p/6_1_fill.odb ECO11_VARIANT=eco11p ECO11_PAD_SITES=3 FLOW_THREADS=12``; the change step ran
at 2 threads beside R8a's route, the detailed route at 12 alone. The change step::

   eco11: repaired slow: setup 7.3 ps on 0 endpoints, hold 26.5 ps on 0 endpoints
   eco11: repaired fast: setup 86.8 ps on 0 endpoints, hold 8.4 ps on 0 endpoints
   eco11: 85 squares of 5 um around the ECO's clusters, 5850 kept nets with wiring in them
   eco11: cells added 2171, removed 1426, resized 10, moved 9; 10739 nets to route again, 1250 of them kept nets over changed pins, 5850 kept nets through the clusters

The strip above the bank row now reads 0.57 to 0.76, and no square of a cluster more than 0.76. The sign-off
command's frozen and equivalence checks on this changed database (a copy of the configuration with
``files.odb`` on it, ``--only equiv,frozen``) passed::

   PASS  frozen       3 of 3 items passed, 203 s
   PASS  equiv        6 of 6 items passed, 220 s

with cells_added 2,171, cells_removed 1,426, cells_resized 11, cells_moved 9 and nets_rerouted 9,994, inside
the goals (3,200, 300, 12,000). The detailed route::

   iteration   violations   minutes
   0           17,472       17.6
   1            2,891       18.2
   2            1,938       19.3
   3              494       16.9
   4              247        6.6
   5              233        4.7
   6              181        4.1
   7              143        3.2
   8              102        6.0
   9               84        6.1
   10              75        8.8
   11              62        7.0
   12 to 16        50, 22, 11, 8, 8
   17 to 20        12, 5, 5, 5
   21 to 26        1 each
   27               0

The whole detailed route took 9,492 s (158 minutes, peak 27.3 GB): pin access, four iterations of the whole die
in 72 minutes, then 23 short ones on the spots that were left. Its check of antennas found none, and fill placed
94,204 filler cells. ``6_1_fill.odb`` is R8b's routed database.

R6's own route of every net had 25,530, 3,987, 3,107, 114 and 4 after iterations 0 to 4. After iteration 1 the
clusters held 2,024 of R8b's 2,891 violations (R8a: 3,857 of 4,709), and after iteration 3 all but 3 of 494.
From iteration 5 on, every violation lay in two spots of a few um: one at x = 91 to 95 um, y = 87 to 89 um in the
slicer's cluster, cleared by iteration 10, and one at x = 71 to 75 um, y = 38 to 40 um, which holds all 75
violations after iteration 10 (end-of-line keep-out 33, shorts 20, spacing 11, end-of-line spacing 7, cut
spacing 3, cut short 1, on M2 to M4). That spot lies just above the channel between banks 2 and 3, whose
pins the bank nets reach on M4, and the changed database holds rows of AO222x2 cells there (seven pins each,
the histogram's bank selection by lane rank), with three free sites beside each.

After the route
~~~~~~~~~~~~~~~

The report step (``do-6_report do-gds``, then ``flow/eco.tcl`` with ``ECO_STEP=report``) on R8b's routed
database, with every net extracted, found setup missed::

   eco: after slow: setup -117.3 ps on 82 endpoints, hold 25.1 ps on 0 endpoints, 51 slew or capacitance misses
   eco: after fast: setup 0.0 ps on 8 endpoints, hold 5.7 ps on 0 endpoints, 0 slew or capacitance misses
   eco11_082176/A                        320.0  351.3  -31.3 (VIOLATED)

The repair of the change step had seen +7.3 ps, on wires estimated from placement. In the clusters the detailed
route took detours that the estimate did not have, and one new net's slew reached 351 ps. The macro clock
leads stayed in the plan's window (3.0 to 16.2 ps; bank 2's write clock 6.5 ps after its flavour swap).

R8c: repair on the routed database
----------------------------------

A new step of ``eco/eco.tcl`` (``ECO_STEP=post``, make target ``6_0_eco11_post.odb``) repairs on the routed
database: it extracts every net with OpenRCX and the platform's rules, estimates new nets from placement as the
change step does, runs repair_design and repair_timing for setup and hold with the change step's margins (5 and
8 ps), legalizes the new and resized cells with one free site beside each (``ECO11_POST_PAD_SITES``), and
destroys the wires of the nets whose pins changed and of kept nets with M1 or M2 wiring over a changed cell's
pins. The route step then routes them (``6_0_eco11_post.odb`` to ``6_1_fill.odb``). The extraction runs in a
session of its own (``ECO_STEP=extract``, ``6_0_eco11_routed.spef``) whose database is not written: the first
version of the step extracted in the session that wrote ``6_0_eco11_post.odb``, and the route of that database
counted 973,852 violations at half of its first iteration and 1,584,648 at 60%, where R8b's first iteration
had ended at 17,472. It was stopped; OpenRCX rewrites the nets' wiring in the database that it extracts. The
repair gave the same figures in both versions. The first route now writes
``6_0_eco11_routed.odb``. R8b's routed database went in as that file; the change step's part of
``eco/eco.tcl`` is unchanged, so the change and the first route were not run again. The post step, at 12
threads::

   eco11: routed slow: setup -117.3 ps on 82 endpoints, hold 25.1 ps on 0 endpoints
   eco11: routed fast: setup 0.0 ps on 8 endpoints, hold 2.0 ps on 0 endpoints
   eco11: repaired slow: setup 5.5 ps on 0 endpoints, hold 25.1 ps on 0 endpoints
   eco11: repaired fast: setup 86.9 ps on 0 endpoints, hold 8.1 ps on 0 endpoints
   eco11: post-route repair: cells added 11, resized 51, moved 6; 308 nets to route again, 138 of them kept nets over changed pins

Repair buffered 2 nets for slew (3 buffers), resized 52 cells for setup (27 up, 25 to a faster flavour) and
added 2 hold buffers. Both modes are in this one view, and the lockup latches are left out of setup, as in the
change step.

The route of the 308 nets (``6_0_eco11_post.odb`` to ``6_1_fill.odb``, 12 threads) ended clean after eight
iterations in 2,992 s (50 minutes, peak 27.7 GB)::

   violations after iterations 0 to 7: 3,320, 696, 584, 72, 4, 1, 1, 0

548 of the 696 after iteration 1 lay again in the strip above the bank row (x = 55 to 85 um, y = 35 to 55 um),
where the repair resized cells and added buffers among the new cells. ``6_1_fill.odb`` is R8c's final
database. The report step on it (``make .../eco11/6_0_eco_report.log FLOW_THREADS=12``), every net extracted::

   eco: after slow: setup -74.5 ps on 66 endpoints, hold 24.8 ps on 0 endpoints, 0 slew or capacitance misses
   eco: after fast: setup 0.0 ps on 8 endpoints, hold 7.9 ps on 0 endpoints, 0 slew or capacitance misses

with the macro clocks 3.1 to 16.2 ps ahead of their flops. The slew misses are gone, but setup is still missed:
the repair judged its changed nets on placement estimates, and their route in the strip above the bank row took
detours again. So R8c is not 1.1's final database, and the sign-off run of 1.1 was not made. The next run
should read those paths, repair with the detours' extracted wires in view (a second post step on the routed
result, or a setup margin on the strip's nets), and keep the added cells out of the strip's densest squares.

Sign-off checks on R8b's routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/kapok_trig_eco.toml --only frozen,drc,lvs,antenna,routing --out build/signoff/eco_r8b -j 3``
on R8b's ``6_final.odb`` and ``6_final.gds`` (the report step's), beside the repair and the second route::

   N/A   antenna      the kit has no antenna rules
   PASS  frozen       3 of 3 items passed, 297 s
   PASS  lvs          7 of 7 items passed, 396 s
   PASS  routing      6 of 6 items passed, 1493 s
   PASS  drc          3 of 3 items passed, 2277 s

with router_violations 0, drc_violations 0, cells_added 2,171, cells_removed 1,426, cells_resized 11,
cells_moved 9 and nets_rerouted 11,012 (goal 12,000; the router had rerouted 1,018 kept nets beyond those
destroyed), wire length 435,182 um and 822,631 vias.

The project's own checks on the same database (``make check-clocks check-vt check-keepout
RESULTS=.../eco11``, R8b's ``6_final.odb`` and ``6_final.spef``) passed: core_clk insertion 339.4 ps and skew
40.2 ps at SS (limits 350 and 80; R6: 332.5 and 42.8), smp_clk 202.2 ps, every macro clock 3.0 to 16.2 ps ahead
of its launching flops, SLVT 7.31% of 73,266 cells, utilization 55.56%, no cell or signal wire in the
keep-out. ``make check-hold-buffers`` reads the sign-off command's timing, which was not run on 1.1.
