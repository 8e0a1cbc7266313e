R14: release 2.0, laid out from synthesis
==========================================

Release 2.0 is 1.0's frozen RTL with the patches of 1.1, 1.2 and 2.0, taken through the whole flow from
synthesis, the ECO stage on the routed database and sign-off (``make signoff FLOW_THREADS=13
SIGNOFF_ARGS=--record``). The flow ran with twelve threads in the working build on the commits up to 575b59c,
whose RTL, flow and constraints are those of the recorded run.

The change
----------

``eco/release_2_0.patch`` mends three faults that 1.0 had and 1.1 and 1.2 kept.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - unit
     - fault
     - mend
   * - cdr_loop
     - The slot frequency and its multiples were registered from ``freq_q``, so the integral correction of word
       n reached the slot phases and the phase advance of word n + 15, one word after the proportional one.
     - They are registered from ``freq_q + integ_q``, the value that ``freq_q`` takes at the same edge, so both
       corrections reach word n + 14.
   * - event_recorder
     - The release of a held record wrote it whatever CTRL.event_en was at the release.
     - The release writes only while event_en = 1. A record dropped so counts in neither LOST_RECORDS nor
       EXTRA_HITS.
   * - field_match
     - Where two symbols of one word matched, the first one's slot was taken whenever it completed any pattern,
       so trg_index could come from a pattern that TRIG_CTRL does not enable.
     - The first symbol's slot is taken only when it completes an enabled pattern.

The base revision is 3, so ID reads 0x4B540300. The model took a held record with recording off in the same way
and is mended. It also records every match in a record's flags and forms one event from two matches in one word,
as the specification says, which changes no earlier case.

Tests
-----

Each new check fails on 1.2's RTL (with its base revision set to 3, so that the ID check passes) and passes on
2.0's.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - run
     - check
     - on 1.2's RTL
   * - crossing, every ``crossing_n*`` case
     - LOOP_GAIN 0x0806, 3 Gb/s at +200 ppm with 0.08 UI jitter, 3,000 valid words back to back, then a dump
       compared word by word with the model
     - ``dump 1: 307 words differ``, and the dump's drop count differs
   * - mask
     - a hit held for its frame's header, the stream paused after header byte 5, CTRL written to 0x1, ten cycles,
       the stream resumed, and every record, FRAME_COUNT, EXTRA_HITS and LOST_RECORDS compared
     - ``event record 8: got 0x00000b1122faf01e, expected 0x00000c1122fb101e``, the record of frame 11 written
       while recording was off
   * - latency, ``latency_n10`` (``make bench-n10``)
     - patterns on header bytes 2, 3, 6 and 7, pattern 1 alone enabled, 10 Gb/s with some words of 11 bits,
       each pulse's trg_index and trg_tag against the model
     - ``trigger 16: index 0 tag 0x001a, expected index 31 tag 0x001a``

The latency case acts only at N_INTERP = 10, where two symbols can complete in one word, and the sign-off bench
builds the top as it stands (6). ``make bench-n10`` builds the bench on a copy of the RTL whose default is 10 and
runs the latency run. It printed ``bench_n10: latency PASS`` on 2.0's RTL and ``bench_n10: latency FAIL`` with
the three trigger errors on 1.2's. ``make function`` (lock, design, bench, coverage, mutants) passed, with the
twelve runs taking 43 s beside a detailed route, over the 40 s aim: the run time depends on the load.

The flow
--------

The first floorplan sized the outline from 2.0's synthesis to 172.368 x 143.640 um, 24,760 um2, over the die
limit of 24,605 um2 that the outline of the RTL freeze meets. The run was stopped, and ``DIE_AREA`` now holds the
frozen 171.936 x 143.100 um, which gives 53.17% utilization at the floorplan. The second floorplan stopped in the
tap step (FLW-0740): the flow's tie repair had replaced the sixteen revision tie cells with one tie a load and
dropped the unloaded ones (``Inserted 45 tie TIELOx1_ASAP7_75t_L instances``). The cells are now dont_touch
from the floorplan's start, which leaves 37, and ``flow/revision_pairs.tcl`` places the eight pairs firm in one
row after the taps. The third stopped in the grid check (FLW-0790), since global_connect passes over dont_touch
cells: the script now joins their supply pins itself. The fourth ran through.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 4 min
     - 70,014 cells, 11,350 um2
   * - floorplan
     - 1 min
     - 171.936 x 143.100 um, 53.17% utilization, pairs at (104.004, 141.210) in ROW_519
   * - global placement
     - 6 min
     - floorplan check 52.64%, 16 chains of 605 to 606 flops, 19 lockup latches; early sign-off PASS
   * - placement
     - 5 min
     - 16 slew misses mended by 34 buffers; WNS -34.6 ps, TNS -8,628 ps at SS with ideal clocks
   * - clock tree
     - 22 min
     - 3,098 hold buffers; setup 0.0 ps (lockup latches), hold +11.9 ps in the flow's view
   * - global route
     - 11 min
     - no overflow, 540,048 um; repair added 14 buffers and 84 hold buffers; setup 0.0 ps
   * - detailed route
     - 100 min
     - 25,375, 3,915, 3,067, 82, 7, 6, 6, 0 violations
   * - ECO
     - 15 min
     - 7 macro clock buffers changed flavour, no cell added and no wire changed; setup 0.0 ps, hold +26.3 ps
       (SS) and +6.4 ps (FF) in the flow's view

These figures match 1.0's first routed runs (R2: 25,206 violations after the first pass, clean in the fifth;
P1: -35.2 ps at placement), so 2.0's changes cost the flow nothing that it noticed.

Sign-off
--------

``signoff run signoff/kapok_trig_2_0.toml --record`` on the ECO's final database ran in about 50 minutes at 13
jobs::

   PASS  slack        36 of 36 items passed, 338 s
   PASS  drc          3 of 3 items passed, 2465 s
   PASS  mutants      2 of 2 items passed, 2793 s
   SIGNOFF PASS kapok_trig_2_0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func (worst flop, macro or port endpoint)
     - +12.9 ps
     - +104.7 ps
     - +86.2 ps
   * - setup, shift
     - +1,736.1 ps
     - +1,797.4 ps
     - +1,831.9 ps
   * - hold, func and shift
     - +26.3 ps
     - +16.6 ps
     - +6.4 ps
   * - worst slew
     - 285.8 ps
     - 266.0 ps
     - 277.5 ps

The worst setup path at SS runs from the dump FIFO to the readout's output register under its 0.5 ns crossing
bound. The loop's new path, from ``freq_q`` and ``integ_q`` through the adder into the slot frequency and its
multiples, is not among the worst paths (runs/r14_worst_paths.rst). core_clk reaches 345.6 ps of insertion with
59.3 ps of skew at SS, smp_clk 201.9 ps, and the 18 macro clock pins lead their launching flops by 1.1 to 18.1 ps.
Hold buffers take 3.19% of cell area (runs/hold_report_2_0.rst). The static drop is 1.73% on VDD and 2.00% on VSS
at 86.7 mW. SLVT cells are 7.06% of 73,121, and utilization is 55.52% at the end.

The project's checks on the same database, in the same ``make signoff``: hold buffers, clocks, SLVT and keep-out
passed, ``make check-revision`` found the eight pairs side by side at y = 141.210 um with ID 0x4B540300 in the
layout and the RTL (and ``make check-revision-fault`` saw it fail on bit 3 left folded), the scan shift simulation
traced 16 chains and 9,682 scan flops and shifted 806 cycles, and both four-state simulations passed.
``make views`` wrote GDS, LEF, Liberty at SS, TT and FF for both modes, netlist, SPEF and SDC, and every model
matches the block's own timing within 0.00 ps for setup, hold, clock to output and insertion, with the tables at
10 fF more within 6.51 ps. The LEF matches the GDS within 0.0 nm for its outline and 500 pins.

The release run, ``signoff run signoff/kapok_trig_2_0.toml --release`` on the same database after the record run, gave SIGNOFF PASS in about an hour::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kapok_trig_2_0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
