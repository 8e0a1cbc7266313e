R15: release 2.1, laid out from synthesis, stopped in the ECO stage's route
============================================================================

Release 2.1 is 1.0's frozen RTL with the patches of 1.1, 1.2, 2.0 and 2.1, taken through the flow from
synthesis with the scripts and settings of release 2.0 (``make eco FLOW_THREADS=12`` in the working build, commit
c68baad). The flow reached a clean detailed route. The ECO stage on the routed database then needed new cells,
and its detailed route did not converge, so 2.1 has no final database and its sign-off run has not been run.

The change
----------

``eco/release_2_1.patch`` mends one fault that every earlier release has.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - unit
     - fault
     - mend
   * - field_match, event_recorder
     - The recorder took a frame's header as over only at byte 7 (``frame_complete``) or at an EOF
       (``frame_ended``). A header that ended early at a K symbol or an errored symbol set neither, so a first
       hit after the early end was held, and one already held was kept, until the frame's EOF or the next SOF.
       Since 2.0 a release while CTRL.event_en = 0 writes nothing, so switching recording off in that time lost
       the record.
     - field_match gives its header state (``header_open``, the register ``in_header_q``) to the recorder, and
       ``frame_done = frame_complete | frame_ended | ~header_open``. A first hit after the early end is written
       at once, and a held one is released at the symbol that ends the header.

The reference model shared the cause: a K symbol other than SOF and EOF closed the header without releasing the
held record, and an errored symbol did not end the header at all. Both now end the header and release the held
record, and a first hit after the header is closed is written at once. No earlier case changes. The base
revision is 4, so ID reads 0x4B540400.

Tests
-----

``early_end_records`` in ``model/gen_cases.py`` adds four frames to the mask run (4 Gb/s) and to the latency run
(6 Gb/s, and 10 Gb/s in ``make bench-n10``), with MASK_BOX = 0x0A080680, MASK_LIMIT = 0x0001E818 and CTRL = 0x3.
Each header ends early after 2 to 6 bytes at a K28.5 or an invalid code group. The hit (amplitude 0x05, region
3) falls three words after the word that decodes the early end, or in the word after the SOF, where the header
holds it. After three more words the bus carries 3,000 invalid words, and the run then waits for the frame's
record. In every other frame CTRL goes to 0x1 before the rest of the frame and its EOF, and back to 0x3 after.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - run
     - on 2.0's RTL and bench
     - on 2.1's
   * - mask
     - ``8 event records received, 9 expected``, then ``event record 9: got 0x00000e2143030500, expected
       0x00000d3c5a030500`` (frame 13's record lost)
     - BENCH PASS
   * - latency, N_INTERP = 6
     - ``0 event records received, 1 expected``
     - BENCH PASS
   * - latency, N_INTERP = 10
     - ``0 event records received, 1 expected``
     - BENCH PASS

``make function`` on commit c68baad (lock, design, bench, coverage and mutants of kapok_trig_2_1, at 3 jobs
beside the flow) passed: 19 bench items, the runs taking 45 s under load, and mutants with the two long-counter
survivors of 1.1 (DROP_COUNT segment bit 5, LOST_RECORDS bit 29).

The flow
--------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 4 min
     - 69,245 cells, 11,248 um2 (2.0: 70,014)
   * - floorplan
     - 1 min
     - 171.936 x 143.100 um, 52.73% utilization (2.0: 53.17%)
   * - global placement
     - 8 min
     - timing-driven, with the chains stitched
   * - placement
     - 5 min
     - resizing and detailed placement
   * - clock tree
     - 25 min
     - 3,074 hold buffers; setup -0.2 ps, hold +11.0 ps in the flow's view (2.0: 0.0 and +11.9)
   * - global route
     - 12 min
     - no overflow, 527,393 um
   * - detailed route
     - 96 min
     - 25,212, 3,782, 2,615, 58, 3, 3, 0 violations
   * - ECO, repair
     - 7 min
     - see below
   * - ECO, detailed route
     - stopped after 115 min
     - 522 and 276 violations, a stop at DRT-1231, then 799, 552, 1,073 and 852 at 90% of the next iteration

The ECO stage read the routed database with its extracted parasitics::

   eco: before slow: setup -0.7 ps on 9 endpoints, hold 20.6 ps on 0 endpoints, 0 slew or capacitance misses
   eco: before fast: setup 0.0 ps on 8 endpoints, hold 4.8 ps on 0 endpoints, 18 slew or capacitance misses
   eco: left after the swaps: 32 slew or capacitance misses, 1 macro clock leads outside 1 to 19 ps, setup -0.7 ps, hold 4.7 ps
   eco: 5 cells new or resized (2 macro clock buffers), 27 nets to route again, 16 of them kept nets over those cells' pins
   eco: added 2 HB4xp67_ASAP7_75t_R
   eco: added 1 BUFx24_ASAP7_75t_R

2.0's ECO had needed only flavour swaps and kept every wire, so this was the first run of the stage's repair
and route branch on a 2.x layout. The router's first attempt stopped at a pin without access point::

   eco: u_mask.amplitude2_q\[1\]\[69\]$_DFF_P_/SI has no access point, net net10034 is routed again

and the second attempt ran whole-die iterations of 15 to 18 minutes each. Its M1 and M2 spacing markers did not
fall::

   [INFO DRT-0199]   Number of violations = 799.
   Metal Spacing      198    351      0      8      0      2      0      1
   [INFO DRT-0199]   Number of violations = 552.
   Metal Spacing      198    346      2      0
   [INFO DRT-0199]   Number of violations = 1073.
   Metal Spacing      297    524      0      9      0      2      0      1

The M1 count is 99 in each pass of the first attempt and a multiple of 99 in the second, and M1 carries no
routing (0 um), so these markers lie between shapes that the router does not own, such as cell pins beside the
new or resized cells or where the fillers were taken out. The run was stopped in its fourth iteration of the
second attempt. The markers have not been located yet: the router writes its report only at the end, so the
next attempt must run with ``-drc_report_iter_step 1`` and look at where they stand before any change is made.

The routed database before the ECO
-----------------------------------

To see how far the routed layout stands from sign-off without the ECO, ``signoff run --only
slack,electrical,clocks`` ran on R15's ``rel21/6_final.odb`` through a scratch copy of
``signoff/kapok_trig_2_1.toml`` whose ``files.odb`` names that database (in the build folder, not committed). No
sign-off verdict rests on it::

   FAIL  electrical   11 of 13 items passed, 261 s
           fail slew/func/FF: 18 pins over; worst _101919_/A 0.3294 ns (at most 0.32), _101920_/A1 0.3293 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 262 s
           fail setup/func/SS: -0.000684 ns (at least 0), u_hist.bank[3].u_bank.last_word_q[36]$_DFF_P_/QN to u_hist.bank[3].u_bank.u_mem.u_ram/wdata_in[46]; 1 of 20095 endpoints miss, by 0.000684 ns in all
   PASS  clocks       19 of 19 items passed, 848 s

Hold read +20.6 ps (SS), +13.3 ps (TT) and +5.5 ps (FF) in func, and +4.9 ps at FF in shift, 0.1 ps under the
+5 ps aim. The 18 slew misses are the loads of one net, 325 to 329 ps at FF against Liberty's 320 ps, where SS
reads 319.2 ps at the worst of them. So the ECO has three small things to mend: that net's slew, one write-data
pin of bank 3 by 0.7 ps, and a little hold margin at FF. The next attempt should mend the slew and the bank pin
without a new cell where a flavour or drive change in the same footprint serves, which keeps every wire, and
read the router's per-iteration report if a route is still needed.

Not run
-------

The sign-off run, the project's checks, the simulations on the netlist and the views of 2.1, since there is no
final database. Release 2.0 (run R14) stays the signed-off layout, and it has the fault that 2.1 mends.
