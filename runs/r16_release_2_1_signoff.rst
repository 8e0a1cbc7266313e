R16: release 2.1's ECO route converges, and 2.1 signs off
=========================================================

R15 left release 2.1 with a clean routed database and an ECO stage whose detailed route did not converge
(runs/r15_release_2_1.rst). R16 found the cause of the route's markers in the router's own report, changed the
ECO route step (commit 759e604), routed R15's repair database again and ran ``make signoff FLOW_THREADS=13
SIGNOFF_ARGS=--record`` on that commit. The sign-off command gave SIGNOFF PASS with 28 checks, and the release
run after it (``--release``, own output folder) SIGNOFF PASS with 29. Two of the project's own checks failed and
are listed below.

The cause
---------

A route of R15's repair database (``6_0_eco_repair.odb``) for two iterations, 8 threads, with its marker report
written at the end, gave 276 markers after the second iteration, 273 of them Metal Spacing on M1 and M2. 272 of
the 276 name a net that the clock tree step had given a non-default rule of double spacing (78 nets, all with
their wires kept)::

   violation type: Metal Spacing
           srcs: net:clknet_0_u_mask.front_clk net:VDD
           bbox = (32.5260, 48.3390) - (32.5620, 48.3570) on Layer M1

These are kept wires and access vias beside the rails and pin shapes that the main route had drawn and reported
clean (0 violations in ``5_route_drc.rpt``). Read back from the database, the router judged them at the rule's
doubled spacing and could not clear them. The other four markers were between the rerouted nets and their
neighbours. The router's pin access covered 4,993 pins, those of the nets it routes, so a kept net's pins have
no access points. R15's route stopped at DRT-1231 when the router took up a kept net (net10034) to clear
markers. Its second attempt ran in the same session, and its M1 counts (198, then 297) are exact multiples of
the first attempt's 99, which suggests that the first attempt's markers were counted again. This was not
traced further, since the change below runs each attempt in a session of its own.

The change
----------

``flow/eco.tcl``, route step:

* The non-default rule is taken off every net whose wires are kept (78 nets here). The shapes stay as they are,
  the router holds them to the kit's spacing, and the sign-off DRC checks the kit's rules on every shape. A net
  with the rule whose wires were removed keeps it. None did in this run.
* The router writes its marker report after every iteration (``-drc_report_iter_step 1``).
* A route that stops at a kept net without access points removes that net's wires, writes a database and ends.
  ``make`` starts the next attempt in a new session, up to three attempts (``eco-route`` in ``flow/eco.mk``).

.. list-table::
   :header-rows: 1

   * - ECO detailed route
     - R15
     - R16
   * - iteration 0
     - 522 (M1 spacing 99, M2 spacing 178)
     - 250 (M1 0, M2 spacing 5)
   * - iteration 1
     - 276
     - 4
   * - then
     - DRT-1231; second attempt 799, 552, 1,073, stopped
     - 3, 0
   * - time
     - stopped after 115 min
     - 33 min at 12 threads, one attempt

The repair step was not run again. Its database is R15's: 2 hold cells (HB4xp67) and 1 buffer (BUFx24) added,
1 hold buffer removed by the setup repair, 2 macro clock buffers resized, 4 cells swapped to another threshold
flavour, and 27 nets to route (24 kept nets whose wires were removed and the 3 new nets).

The ECO stage's view of the result::

   eco: after slow: setup 0.0 ps on 8 endpoints, hold 20.8 ps on 0 endpoints, 0 slew or capacitance misses
   eco: after fast: setup 0.0 ps on 8 endpoints, hold 4.4 ps on 0 endpoints, 0 slew or capacitance misses

The 8 endpoints at 0.0 ps are the lockup latches, which borrow.

Sign-off
--------

::

   SIGNOFF PASS kapok_trig_2_1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the release run, ``signoff run signoff/kapok_trig_2_1.toml --release --out build/signoff/kapok_trig_2_1_release
-j 9`` on the same database, in 57 minutes::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kapok_trig_2_1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO (R15's routed database)
     - R16
   * - setup, func SS
     - -0.7 ps at bank 3's wdata_in[46]
     - +6.3 ps at the worst flop (u_cdr.ph_ui[58]), 0 at the lockup latches
   * - hold, func and shift, SS / TT / FF
     - +20.6 / +13.3 / +4.9 ps
     - +20.8 / +13.4 / +4.4 ps
   * - worst slew, SS / FF
     - 319.2 / 329.4 ps, 18 pins over 320 ps at FF
     - 279.5 / 281.1 ps, none over
   * - core_clk insertion and skew, SS
     - 292.5 ps (arrival)
     - 329.3 ps, 34.4 ps
   * - smp_clk insertion, SS
     - not read
     - 199.4 ps
   * - static IR drop
     - not run
     - 1.73% VDD, 2.00% VSS at 86.6 mW (TT, workload)
   * - hold buffers
     - not run
     - 3.21% of standard-cell area (runs/hold_report_2_1.rst)
   * - SLVT share
     - not run
     - 6.67% of 72,386 cells
   * - utilization
     - 52.73% at the floorplan
     - 55.10% at the end
   * - cells
     - 69,245 synthesized (flow log)
     - 69,236 synthesized (sign-off figure), 63,483 without buffers and ties

The worst paths of every mode and corner are in runs/r16_worst_paths.rst. Hold at FF is +4.4 ps, 0.6 ps under
the +5 ps aim, at ``u_hist.bank[4].u_bank.last_word_q[18]`` (SI). The ECO's hold repair had estimated +7.2 ps
there before routing.

The project's checks
--------------------

In the same ``make signoff``, and in ``make -k views`` after it so that every view check ran:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - hold buffers, SLVT, keep-out
     - pass
   * - clocks (``check_clocks``)
     - **fail**: ``u_hist.bank[2].u_bank.u_mem.u_ram/rclk`` leads its launching flops by 26.9 ps, outside the
       plan's 0 to 20 ps. The other 17 macro clock pins lead by 3.1 to 16.7 ps
   * - revision field
     - pass, ID 0x4B540400 in layout and RTL
   * - scan shift simulation
     - pass, 16 chains, 9,682 scan flops, 19 lockup latches
   * - four-state simulations, RTL and netlist
     - pass
   * - views, model against block
     - **fail**: the delay table of ``axil_rdata[3]`` at 10 fF more load differs from the block by 10.8 ps
       (func and shift TT) and up to 12.4 ps (func and shift FF) over the 10 ps tolerance, the model being
       faster. The SS models pass, setup, hold, clock to output and insertion match within 0.00 ps in every
       model, and the LEF matches the GDS

The bank 2 lead comes from the ECO. Before it the pin led by 31.9 ps with BUFx12 (L). The flavour swap gave
21.1 ps with the R flavour, and the retune then took BUFx4f (L), estimated at 18.5 ps on the extracted wires of
the old buffer. The net was routed again for the new cell, and the extracted lead is 26.9 ps. Setup and hold at
that macro pass at every corner in the sign-off run.

The ``axil_rdata[3]`` miss comes from placement. Its output buffer (``output971``, BUFx2) stands at (104.3,
103.1) um, about 86 um of wire from its pin at (58.6, 143.1) um, where the neighbouring read-data buffers stand
at the north edge. The wire's resistance makes the loaded delay rise faster than the table built at the block's
own load predicts. The placement is R15's. The ECO did not touch this buffer.

Both need a change to the layout, each a cell moved or resized and its nets routed again, and both are open.

Not run
-------

``make function`` and the bench at N_INTERP = 10 were not run again, since neither the RTL nor the bench changed
after R15. The simulation wall times of the bench's twelve runs in the sign-off run sum to 32.5 s (Verilator's
``walltime`` lines, compilation not counted).
