R12: clean rebuild of the 1.1 chain
===================================

R7 to R11 built release 1.1's layout a step at a time on saved results. R12 rebuilds it with make alone in a
clean clone, with an empty build folder and an empty HOME, to show that the committed files give R11's layout
again. The rebuild is ``make eco11 FLOW_THREADS=12``: 1.0's synthesis to GDS and its ECO, then 1.1's patched
copy, its synthesis, the change step, the change's route, the three rounds on the routed database and the
threshold swaps. All of it together is longer than an eight-hour session, so it ran in parts. Each part is the
same command in the same clone. make starts at the first stage whose result is missing or older than its
inputs, and a stage writes its database only when it ends, so a stage cut off by the end of a session runs
again from its start.

Parts
-----

The first part ran commit ba14bb6 from 09:37 and was cut off in the change's detailed route. Before the second
part the clone was moved forward to commit 9767d2c. Its patch differs from ba14bb6's in the bench alone (the
histogram run's dump with rd_clk at 2 GHz, commit c5be808), and make goes by dates, so the second part made the
patched copy, its synthesis, the change list and the change step again before the route. Times of the second
part, from the logs' dates:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - took
   * - patched copy and synthesis
     - 12:59
     - 5 min
   * - change step (``6_0_eco11_change.odb``)
     - 13:07
     - 7 min
   * - the change's route (``6_0_eco11_routed.odb``)
     - 15:40
     - 2 h 33 min
   * - extraction and the first round (``6_0_eco11_post.odb``)
     - 15:47
     - 7 min
   * - its route (``6_0_eco11_routed2.odb``)
     - 16:39
     - 52 min
   * - extraction, resizer and the second round (``6_0_eco11_post2.odb``)
     - 16:51
     - 12 min
   * - its route (``6_0_eco11_routed3.odb``)
     - 17:43
     - 52 min
   * - extraction, resizer and the third round (``6_0_eco11_post3.odb``)
     - 17:53
     - 10 min
   * - its route (``6_0_eco11_routed4.odb``)
     - 18:40
     - 47 min

The second part ended at 18:41 in the extraction after round three's route, with its SPEF half written. The
partial SPEF was removed by hand, since it was newer than its database and make would have taken it as done,
and the third part ran the same command at 19:10 on commit 7dd60df (records alone since 9767d2c, so nothing
was made again for it):

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - took
   * - extraction (``6_0_eco11_routed4.spef``)
     - 19:10
     - 1 min
   * - threshold swaps (``6_1_fill.odb``)
     - 19:13
     - 3 min
   * - final database, SPEF, netlist, GDS and the ECO's report (``6_final.*``, ``6_0_eco_report.log``)
     - 19:22
     - 9 min

Results
-------

Each database and change list was compared by SHA-1 with R11's saved one. An SPEF file was compared without
its ``*DATE`` line, and a GDS by KLayout's ``LayoutDiff``, since both carry the time that they were written.

.. list-table::
   :header-rows: 1

   * - result
     - against R11's
   * - ``base/4_1_cts.odb``, ``base/5_1_grt.odb``, ``base/5_2_route.odb``, ``base/6_1_fill.odb`` (first part)
     - identical
   * - ``base/6_final.gds``
     - identical in content (written again at the start of the second part)
   * - ``eco/6_1_fill.odb``, 1.0's ECO (first part)
     - identical
   * - 1.1's synthesis (``eco11/1_2_yosys.v``)
     - identical but for the source paths in its attributes; both netlist dumps and the plan identical
   * - ``6_0_eco11_change.odb``
     - identical in both parts; R11's came from R8b's run at 2 threads, so the step repeats across thread counts
   * - ``6_0_eco11_routed.odb``, ``6_0_eco11_routed.spef``
     - identical; the router's violation counts went 17,472, 2,891, 1,938, 494 ... 0 in 28 iterations, as in R8b
   * - ``6_0_eco11_post.odb``
     - identical
   * - ``6_0_eco11_routed2.odb``, ``6_0_eco11_routed2.spef``
     - identical
   * - ``6_0_eco11_changes2.tcl``, ``6_0_eco11_post2.odb``
     - identical
   * - ``6_0_eco11_routed3.odb``, ``6_0_eco11_routed3.spef``
     - identical
   * - ``6_0_eco11_changes3.tcl``, ``6_0_eco11_post3.odb``
     - identical
   * - ``6_0_eco11_routed4.odb``, ``6_0_eco11_routed4.spef``
     - identical
   * - ``6_1_fill.odb``, ``6_final.odb``, ``6_final.v``, ``6_final.spef``
     - identical
   * - ``6_final.gds``
     - identical in content (``LayoutDiff`` gives a difference against 1.0's GDS, as it must)

Sign-off
--------

``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` then ran in the same clone on commit 7dd60df, from 19:27
to 21:48 (2 h 21 min). make found every stage built and built nothing, except that it merged 1.0's GDS again
(identical in content by ``LayoutDiff``). A first start at 19:23 found no lock folder beside the clone, so its
lock check was not applicable. It was stopped after four minutes and started again with the locked limits
beside the clone, where the lock check compared them. The two sign-off runs ended::

   SIGNOFF PASS kapok_trig: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kapok_trig_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record. ``--record`` wrote runs/signoff.csv again
with no change in either configuration's rows. Of the 112 figures of the 1.1 run, every one equals the release
run of R11 (commit c5be808's bench) except the bench's simulation time, and the timing, slew and hold reports
of both modes at SS, TT and FF are identical to that run's. The mutants are 30 of 30 and 18 of 20, where R11's
record run, with the bench of commit d088d08, had 29 of 30.

The project's checks that ``make signoff-eco`` runs after the sign-off command, on the rebuilt 1.1 database::

   check_hold_buffers: PASS, 3.20% within 8.0%
   core_clk insertion 339.8 ps, limit 350, at u_hist.count_drops_q[1]$_SDFF_PP0_/CLK
   core_clk skew 40.5 ps, limit 80, from 299.3 to 339.8 ps over 7466 clock pins, mean 316.3 ps
   smp_clk insertion 202.2 ps, limit 350, at u_capture.capture_q[249]$_DFF_N_/CLK
   check_clocks: PASS
   check_vt: PASS, SLVT is 7.41% of 73286 cells, limit 25.0%
   check_keepout: PASS
   SCAN PASS
   XPROP PASS   (patched RTL)
   XPROP PASS   (netlist)
   check_lef_release: PASS, 500 pins as in the reference, 7 layers open over the keep-out 0 0 34.398 35.874 alone

The views of both modes at SS, TT and FF matched the block's own timing within 0.00 ps for setup, hold, clock to
output and insertion. ``make signoff-base`` ran the same checks on 1.0's database and every one passed (hold
buffers 3.21%, core_clk 332.5 ps at SS, SLVT 7.12%, 16 chains shifted).

.. list-table::
   :header-rows: 1

   * - figure
     - R11 (step by step on saved results)
     - R12 (clean rebuild)
   * - setup, func SS, worst flop endpoint
     - +12.4 ps
     - +12.4 ps
   * - hold, func and shift, SS / TT / FF
     - +23.5 / +14.4 / +8.4 ps
     - +23.5 / +14.4 / +8.4 ps
   * - cells added, removed, resized, moved; nets rerouted
     - 2,191, 1,426, 17, 10; 11,102
     - 2,191, 1,426, 17, 10; 11,102
   * - hold buffers (crossing, macro pin, scan path, other)
     - 3.20% (0.03, 0.87, 1.93, 0.37)
     - 3.20% (0.03, 0.87, 1.93, 0.37)
   * - IR drop VDD / VSS, power
     - 1.72% / 1.99%, 86.7 mW
     - 1.72% / 1.99%, 86.7 mW

After it, ``signoff run --release`` of both configurations ran side by side in the clone on the same results,
with seven jobs each, from 21:48 to 22:49 (1.0) and 22:56 (1.1). Both compared the record of runs/signoff.csv
and ended::

   PASS  record       20 of 20 items passed
   SIGNOFF PASS kapok_trig: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed
   SIGNOFF PASS kapok_trig_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

With this run 1.1 is signed off: one ``make signoff`` on results that make built from committed files in a clean
clone gave SIGNOFF PASS for both configurations, and every project script passed.

Not checked
-----------

The rebuild ran in three parts across sessions, in one clone, since the whole chain is longer than a session, so
no single wall-clock time covers it. From the logs, 1.0's flow and ECO took about 2 h 30 min, 1.1's chain about
6 h and the sign-off 2 h 21 min, all at 12 threads. Why make merges 1.0's GDS again at each start was not
looked into; the merged layout is the same each time.
