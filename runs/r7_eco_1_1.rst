R7: release 1.1 as a functional ECO on R6's routed database
===========================================================

R7 takes the routed database of release 1.0 (run R6, the ECO stage's ``6_final.odb`` and ``6_final.spef``) to
release 1.1 with the scripts of commit d976a72: ``make build/orfs/logs/asap7/kapok_trig/eco11/6_0_eco_report.log
FLOW_THREADS=12``, run in the project's folder, whose build folder held R6's results. The flow, the constraints and
the 1.0 ECO were not run again; their files are unchanged since R6 (commit e2aee19). The RTL that R7 synthesized
is the patched copy's, equal to what ``make eco-src`` writes from ``eco/release_1_1.patch``.

Change list
-----------

``eco/netlist_eco.py`` compared the synthesis of the patched RTL with the routed netlist under 32,768 random
patterns (runs/t1_eco_method.rst)::

   netlist_eco: 245 changed endpoints, 15 new flops, 3 removed flops, 2098 new cells, 2113 new nets
   netlist_eco: changed endpoints in <synthesis>u_hist: 4
   netlist_eco: changed endpoints in <synthesis>u_readout: 1
   netlist_eco: changed endpoints in <synthesis>u_slicer: 10
   netlist_eco: changed endpoints in u_dump_fifo: 7
   netlist_eco: changed endpoints in u_event: 1
   netlist_eco: changed endpoints in u_hist: 72
   netlist_eco: changed endpoints in u_readout: 105
   netlist_eco: changed endpoints in u_slicer: 45

Units marked ``<synthesis>`` are the new flops' own inputs. The new flops are the slicer's carry (10), the
histogram's turn count (4) and the readout's abort flag (1). The
removed ones are the slicer's ``centre_q[0]``, which 1.1 no longer reads, and two of the readout's four state
flops: synthesis recodes the readout's state machine with two flops where 1.0 had four, and every readout
register that decodes the state changes with it (105 endpoints). Outside the three units only the dump FIFO's
read pointer and the event memory's read enable changed, both gated by the abort flag.

Three trials of the change step decided the final form:

- Registers whose synthesis suffix changed (``bit_slot[25]$_DFF_P_`` became ``$_SDFF_PN0_``, since the new slicer
  gives those bits a reset term) were first taken as removed and added. They are now matched by their name less
  the suffix. The csr's four state flops, which synthesis names by number, are paired in order within their
  clock. This took the list from 300 endpoints, 33 new flops and 3,347 new cells to the one above.
- A removed state flop still fed logic that the random patterns had called unchanged, since its value never
  mattered there (FLW-0798). Endpoints whose routed logic reaches a removed flop are now rebuilt too.
- With the change list applied and the new cells placed, the new nets had no parasitics: the kept nets had their
  SPEF and the new ones only pin loads. A new turn-count flop drove 35 loads, at 455 ps of slew once estimated,
  and the repair saw none of it (-222 ps at SS after repair on the estimate). The new nets are now estimated from
  placement and the SPEF is read again for the kept nets. The repair then ended at +5.2 ps::

   eco11: changed slow: setup 0.0 ps on 8 endpoints, hold 8.5 ps on 0 endpoints
   eco11: changed fast: setup 0.0 ps on 8 endpoints, hold -3.6 ps on 4 endpoints
   eco11: repaired slow: setup 5.2 ps on 0 endpoints, hold 26.5 ps on 0 endpoints
   eco11: repaired fast: setup 86.8 ps on 0 endpoints, hold 8.4 ps on 0 endpoints

Equivalence
-----------

The sign-off command's equivalence check on the first changed database (``signoff run --only equiv,frozen``
with ``files.odb`` set to ``6_0_eco11_change.odb``) failed on two registers::

   FAIL  equiv        5 of 6 items passed, 363 s
           fail registers: 2 of 9732 registers' next states differ from the synthesised netlist:
           u_readout.rd_ptr_q[5], u_readout.rd_ptr_q[6]

Both were changed endpoints, rebuilt from the synthesis, but with a routed net that the patterns had called equal
to the one needed: the difference lies in the carry into the pointer's upper bits, which few patterns reach.
``eco/changed_registers.txt`` now names the pointer, and such a register is rebuilt from the synthesis with no
reuse of routed logic (31 cells more). Every bit of a register with one changed bit is rebuilt as well. On the
second changed database the check passed::

   PASS  frozen       3 of 3 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 221 s

Macro clocks
------------

Bank 2's read-modify-write path had 5.5 ps of setup slack at sign-off in R6, after 1.0's ECO had swapped its read
clock buffer to RVT. The ECO now picks, for a macro with under 15 ps of slack, the flavour of each of its clock
buffers that gives the macro the most slack with the lead between 2 and 18 ps, on the extracted wires. Flavours
share a layout, so nothing moves and no wire changes::

   eco11: u_hist.bank\[2\].u_bank.u_mem.u_ram/rclk: BUFx24_ASAP7_75t_R lead 11.4 ps slack 5.5 ps, now BUFx24_ASAP7_75t_R lead 11.4 ps slack 5.5 ps
   eco11: u_hist.bank\[2\].u_bank.u_mem.u_ram/wclk: BUFx16f_ASAP7_75t_L lead 14.6 ps slack 5.5 ps, now BUFx16f_ASAP7_75t_R lead 6.3 ps slack 12.8 ps

The read clock stays RVT, since LVT puts its lead at 20.2 ps. The write clock's later edge gives the path 7.3 ps.

Change step figures
-------------------

The second changed database (``6_0_eco11_change.odb``, placed, with the rerouted nets globally routed) gave::

   eco11: cells added 2163, removed 1427, resized 0, moved 0; 4851 nets to route again, 1236 of them kept nets over changed pins

The ECO's own count of resized cells starts after the macro clock swap. The sign-off command's frozen figures
on the same database, against R6's final database, are cells_added 2,163, cells_removed 1,427, cells_resized 1,
cells_moved 0 and nets_rerouted 4,115, inside the goals of 3,200, 300 and 12,000 set before the first trial.
The chains hold 606 to 607 flops each, 15 flops more and 3 fewer than R6's 605 to 606, and no lockup latch was
needed: every new flop went in after a flop of its own tree. The repairs added 32 buffers on 10 new nets for
slew and load, 6 buffers and 35 resized new cells for setup, and 11 hold buffers. In the flow's view, with
the kept nets extracted and the new ones estimated from placement, setup at the slow corner was +5.2 ps (the
lockup latches left out, as above) and hold +26.5 ps at the slow corner and +8.4 ps at the fast one, both modes
in one view.

The detailed route did not converge
-----------------------------------

The ECO's detailed route of the 4,851 nets, at 12 threads, ran four iterations in 71 minutes and was stopped in
the fifth, since at that rate it would not have ended in the time set for the run::

   [INFO DRT-0199]   Number of violations = 16912.      iteration 0, 18.4 minutes
   [INFO DRT-0199]   Number of violations = 4852.       iteration 1, 16.7 minutes
   [INFO DRT-0199]   Number of violations = 3920.       iteration 2, 9.0 minutes
   [INFO DRT-0199]   Number of violations = 3047.       iteration 3, 26.0 minutes

T1's 133 nets had routed clean in three iterations. The global route that the detailed route follows had no
overflow, and it does count the kept wiring: its M2 resources were 378,717 tracks against 720,453 in R6's own
global route of every net, and it needed extra iterations to remove overflow. The kept wires still split the
tracks in the three clusters of new cells, where about 2,100 cells went into gaps of a routed block, and the
detailed router must rip up kept nets there to fit the new ones. Iteration 3 used about 3.3 cores of 12, so the
violations left were in a few regions. Their kinds were not seen, since the router writes its report only at
the end. A second route of the same database at 8 threads, meant to stop after two iterations with its report,
repeated iteration 0 exactly (16,912 violations) and was stopped in iteration 1 for want of time.

A global route of every net on the changed database, with all 68,596 wires destroyed, had no overflow at
25.01% of the resources (R6's own: 23.71%) and took 29 s::

   Total          2933877        733789           25.01%             0 /  0 /  0
   [INFO GRT-0014] Routed nets: 73447

So routing the whole block again from such a global route is the fallback, at about the 86 minutes of R6's
detailed route, with the placement kept.

Next: run the ECO's route with a report after its first iterations (``-droute_end_iter``) to see the kinds and
places of the violations; destroy the kept wires in the clusters' gcells too, so that the router places old and
new nets together; and shrink the change where it can, since the readout's recoded state machine alone brings
105 of the 245 changed endpoints.

Checks on the changed database
------------------------------

- ``signoff run signoff/kapok_trig_eco.toml`` with ``files.odb`` on the changed database, ``--only
  equiv,frozen``: PASS, as above.
- ``signoff run signoff/kapok_trig_eco.toml --early`` on the changed database: see below.
- ``make model-eco``: every model passed (hist_bank 212,596 states in 90 s, acq_handshake 1,225,738 in 189 s,
  acq_handshake_readout 458,006 in 61 s, two threads, with the detailed route beside them).
- ``signoff run signoff/kapok_trig_eco.toml --only design,bench,coverage,mutants`` on the patch of commit
  f90f681: PASS. Bench 12 runs in 27.7 s, workload 6,001.3 Mb/s with 6 interpolators and 12.2 cycles of
  trigger latency, lines 99.557% and branches 99.527%, mutants 29 of 30 and 18 of 20.

Not run on R7, since it has no routed layout: the sign-off command's layout, timing, decks, power and gate-level
checks, the scan shift simulation, the four-state simulation of the netlist, the views and the LEF comparison
with 1.0's on the ECO's own LEF.

The LEF check
-------------

``make check-lef-release`` compares a release's LEF with 1.0's: outline, every pin's direction, use, layers and
shapes, and on M1 to M7 an obstruction that covers the outline less the keep-out and nothing in it. It was run on
R6's database written with ``VIEWS_KEEPOUT_OPEN=1`` (``make views-lef RESULTS=build/orfs/results/asap7/kapok_trig/eco
VIEWS_DIR=build/views_lefdev VIEWS_KEEPOUT_OPEN=1``), whose M1 to M7 obstruction became two rectangles, and
passed::

   check_lef_release: PASS, 500 pins as in the reference, 7 layers open over the keep-out 0 0 34.398 35.874 alone

A copy of that LEF with pin acq_arm moved up by one M4 track failed::

   FAIL pin acq_arm: shapes M4 171.84 68.88 171.936 68.904 in the release, M4 171.84 68.832 171.936 68.856 in the reference
   check_lef_release: FAIL, 1 differences

The LEF against the GDS (``make check-lef-gds``) passed on the opened LEF, and failed on a GDS with a 0.5 x 0.024
um M3 box added inside the keep-out. R7's own LEF was not written, since its layout is not routed.
