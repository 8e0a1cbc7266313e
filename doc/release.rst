kapok_trig releases
===================

Releases 2.0, 1.0 and 1.1 of kapok_trig are signed off, and 2.0 (run R14, commit 54b4453) is the last signed-off
layout. Release 2.1 is not signed off. Release 1.2, which adds spare cells and a metal-programmable revision field
as an ECO on 1.1's final database, is built (run R13) but not signed off: its routing and DRC checks find spacing
misses beside the new wiring. Release 2.0 is a new layout from synthesis of 1.2's RTL with three corrections, and
replaced the chain of ECOs in the build. Release 2.1 mends one more fault of the event recorder and is what the
build now makes. Run R15 laid it out, run R16 finished its ECO stage with SIGNOFF PASS from the sign-off command
and two of the project's own checks failing, and run R17 laid it out again with a changed ECO stage, on which both
checks pass and the sign-off run failed on a name clash in the netlist (runs/r17_release_2_1_eco.rst). signoff/pending
lists the three items.

Release 2.1
-----------

Release 2.1 takes 1.0's frozen RTL with the patches of 1.1, 1.2 and 2.0 and ``eco/release_2_1.patch`` through
the whole flow, with 2.0's scripts, settings and outline. Its patch mends the event recorder's treatment of a
header that ends early. Every earlier release took a frame's header as over only at byte 7 or at an EOF, so a
first hit that came after a header had ended early at a K symbol or an errored symbol was held until the
frame's EOF or the next SOF, and so was a hit already held when the header ended. Since 2.0, a held record whose
release falls while CTRL.event_en = 0 is not written, so the record was lost whenever recording was switched off
in that time. In 2.1 field_match gives its header state to the recorder, which takes the header as over at byte
7, at an EOF or at an early end, as *kapok_trig specification* (Event records) requires. The reference model is
mended in the same way. ID reads 0x4B540400.

The mask run and the latency run (at N_INTERP = 6, and at 10 through ``make bench-n10``) check the rule on four
frames whose header ends early at a K28.5 or an invalid code group, with the record read during a pause of
3,000 invalid words inside the frame and recording switched off before the EOF in every other frame. Each run
fails on 2.0's RTL and passes on 2.1's (runs/r15_release_2_1.rst). ``make function`` on commit c68baad passed,
with the two long-counter mutant survivors of 1.1.

Run R15 built 2.1 with ``make eco FLOW_THREADS=12`` on commit c68baad. Synthesis gave 69,245 cells, the floorplan
52.73% utilization, and the detailed route ended clean in seven iterations (25,212 to 0 violations, 96 minutes).
On the routed, extracted database the flow's view read setup -0.7 ps at SS, hold +20.6 ps at SS and +4.8 ps at
FF, and 18 slew misses at FF on the loads of one net, so the ECO stage added two hold cells and one buffer,
removed one hold buffer and resized two macro clock buffers. Its detailed route did not converge in R15, because
the router judged the kept wires of the clock nets with a double-spacing rule at that spacing. Since commit
759e604 the ECO route takes the rule off nets whose wires are kept and starts a stopped route again in a new
session. Run R16 routed R15's repair database that way (250, 4, 3, 0 violations in 33 minutes) and ran ``make
signoff FLOW_THREADS=13 SIGNOFF_ARGS=--record`` on commit 759e604 (runs/r16_release_2_1_signoff.rst), which also
gave runs/hold_report_2_1.rst, runs/r16_worst_paths.rst and runs/images/layout_2_1.png.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - target
     - specification
     - 2.1, measured in R16
   * - cells
     - about 50,000, size check at most 100,500
     - 69,236 synthesized (63,483 without buffers and ties), 72,386 in the final layout
   * - setup at SS, 5% OCV, 30 ps uncertainty
     - met
     - func +6.3 ps (SS), +104.4 ps (TT), +85.9 ps (FF) at flop, macro and port endpoints, and 0 ps at the
       lockup latches, which borrow. Shift +1,738.3 ps and more
   * - hold at SS, TT and FF
     - met, +5 ps aim
     - func and shift +20.8 ps (SS), +13.4 ps (TT), +4.4 ps (FF)
   * - hold buffers by endpoint class
     - under 8% of cell area
     - 3.21% (crossing 0.05%, macro pin 0.81%, scan path 2.01%, other 0.33%), runs/hold_report_2_1.rst
   * - core_clk insertion and skew
     - 350 ps, 80 ps
     - 329.3 ps and 34.4 ps at SS
   * - macro clock lead over launching flops
     - 0 to 20 ps (plan)
     - 3.1 to 16.7 ps on 17 pins, 26.9 ps on bank 2's rclk, at SS
   * - smp_clk insertion
     - 350 ps
     - 199.4 ps at SS
   * - slew
     - Liberty's 320 ps
     - 279.5 ps (SS), 271.2 ps (TT), 281.1 ps (FF) at the worst pin
   * - trigger latency
     - 16 core cycles at most
     - 12.2 cycles
   * - decoded line rate per interpolator
     - 990 Mb/s at least
     - 1,000.2 Mb/s (6,001.3 Mb/s with 6)
   * - SLVT share
     - 25% of cells at most
     - 6.67%
   * - static IR drop
     - 3% per rail
     - 1.73% VDD, 2.00% VSS, at 86.6 mW
   * - die area
     - 24,605 um2 at most
     - 24,604 um2
   * - starting utilization
     - 53%
     - 52.73% at the floorplan (R15), 55.10% final
   * - keep-out
     - no cell, no signal wire
     - none on M1 to M7

The sign-off run gave::

   SIGNOFF PASS kapok_trig_2_1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with 0 router violations, 0 DRC markers outside the rules that stock blocks break in the 54 sampled windows, LVS
clean, the bench's 12 runs and 24 gate-level runs passing, 99.30% of lines and 99.37% of branches covered, and 30
of 30 mutants caught over all modules and 18 of 20 in control logic, the two survivors being 1.1's long-counter
bits. The release run, ``signoff run signoff/kapok_trig_2_1.toml --release`` on the same database after the
record run (with its own output folder), gave SIGNOFF PASS with 29 checks passed (record 20 of 20), in about an
hour.

The project's checks on the same database passed for hold buffers, SLVT share, keep-out, ``make
check-revision`` (ID 0x4B540400), the scan shift simulation (16 chains, 9,682 scan flops) and both four-state
simulations. Two failed:

- ``check_clocks``: bank 2's rclk leads its launching flops by 26.9 ps, outside the 0 to 20 ps plan. The ECO
  resized its buffer from BUFx12 to BUFx4f on the old buffer's extracted wires (18.5 ps estimated), and the
  rerouted net gave 26.9 ps. Setup and hold at that macro pass at every corner.
- The views' model check: the ``axil_rdata[3]`` delay table at 10 fF more load is 10.8 ps (TT) to 12.4 ps (FF)
  faster than the block, over the 10 ps tolerance. That port's output buffer stands about 86 um of wire from its
  pin, so the wire's resistance adds delay that the table leaves out. The SS models pass, setup, hold, clock to
  output and insertion match within 0.00 ps in every model, and the LEF matches the GDS within 0.0 nm.

Run R17 (commit 55b4018) built 2.1 again from synthesis, identical to R15 up to the routed database, with a
changed ECO repair: bank 2's rclk buffer went back to BUFx12 (LVT) with its 67 um wire kept and a BUFx2 delay cell
in front of it, and 18 output buffers over 25 um from their pins moved beside them. The ECO route converged (297,
5, 4, 0 violations, 30 minutes). On its layout ``check_clocks`` passes (leads 3.6 to 19.7 ps, bank 2's rclk 14.0
ps) and every views check passes (delay tables at 10 fF within 2.85 ps). Its sign-off run passed slack,
electrical, clocks, routing, lvs and 14 other checks, and failed gatesim, equiv, rtl, structure, crossings, power
and ir, since the delay cell and its net were both named ``macro_clock_delay_7``, which Yosys rejects; the scan
simulation failed for the same reason in Verilator. The net is named ``macro_clock_delayed_N`` since the commit
after 55b4018, and the ECO and ``make signoff`` have not been run again (runs/r17_release_2_1_eco.rst).

Known weaknesses of 2.1:

- It is not signed off: R16's layout fails the two project checks above, and R17's sign-off run failed on its
  netlist (signoff/pending).
- Hold at FF is +4.4 ps, 0.6 ps under the +5 ps aim.
- The ECO route holds the kept clock wires to the kit's spacing, not to the tree's double-spacing rule, so a
  rerouted net can run at the minimum spacing beside a clock net.
- There are no spare groups, so a metal-only change of 2.1 can set its revision bits only.

Release 2.0
-----------

Release 2.0 takes 1.0's frozen RTL with ``eco/release_1_1.patch``, ``eco/release_1_2.patch`` and
``eco/release_2_0.patch`` through the whole flow, from synthesis to the ECO stage on the routed database, with
the floorplan, grid, clock and repair scripts of 1.0 and the outline of the RTL freeze (171.936 x 143.100 um).
Its patch corrects three faults that every earlier release has:

* The loop's integral correction reached the slot phases and the phase advance one word after the proportional
  correction, so the stable loop gains were narrower than the specification's tables. The slot frequency and its
  multiples are now registered from the corrected frequency, and both corrections of a word reach the slot phases
  of the word 14 cycles behind it.
* A record held for its frame's header was written when the header completed even if CTRL.event_en had gone to 0
  meanwhile. It is now dropped and counts nowhere.
* Where two symbols completed patterns in one word, trg_index took the first symbol's slot even when TRIG_CTRL did
  not enable that symbol's pattern. It now takes the earlier symbol that completes an enabled pattern.

ID reads 0x4B540300. The revision field's tie pairs are kept through the flow's tie repair and placed in one row
under the read-data pins. 2.0 has no spare groups. Run R14 (runs/r14_release_2_0.rst) built it with ``make
signoff FLOW_THREADS=13 SIGNOFF_ARGS=--record`` on commit 575b59c, the flow at 12 threads, which also gave
runs/hold_report_2_0.rst, runs/r14_worst_paths.rst and runs/images/layout_2_0.png.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - target
     - specification
     - 2.0, measured in R14
   * - cells
     - about 50,000, size check at most 100,500
     - 70,014 synthesized (64,231 without buffers and ties), 73,121 in the final layout
   * - setup at SS, 5% OCV, 30 ps uncertainty
     - met
     - func +12.9 ps (SS), +104.7 ps (TT), +86.2 ps (FF) at flop, macro and port endpoints, and 0 ps at the
       lockup latches, which borrow. Shift +1,736.1 ps and more
   * - hold at SS, TT and FF
     - met, +5 ps aim
     - func and shift +26.3 ps (SS), +16.6 ps (TT), +6.4 ps (FF)
   * - hold buffers by endpoint class
     - under 8% of cell area
     - 3.19% (crossing 0.04%, macro pin 0.90%, scan path 1.95%, other 0.30%), runs/hold_report_2_0.rst
   * - core_clk insertion and skew
     - 350 ps, 80 ps
     - 345.6 ps and 59.3 ps at SS
   * - macro clock lead over launching flops
     - 0 to 20 ps (plan)
     - 1.1 to 18.1 ps on all 18 pins at SS
   * - smp_clk insertion
     - 350 ps
     - 201.9 ps at SS
   * - slew
     - Liberty's 320 ps
     - 285.8 ps (SS), 266.0 ps (TT), 277.5 ps (FF) at the worst pin
   * - trigger latency
     - 16 core cycles at most
     - 12.2 cycles
   * - decoded line rate per interpolator
     - 990 Mb/s at least
     - 1,000.2 Mb/s (6,001.3 Mb/s with 6)
   * - SLVT share
     - 25% of cells at most
     - 7.06%
   * - static IR drop
     - 3% per rail
     - 1.73% VDD, 2.00% VSS, at 86.7 mW
   * - die area
     - 24,605 um2 at most
     - 24,604 um2
   * - starting utilization
     - 53%
     - 53.17% at the floorplan, 55.52% final
   * - keep-out
     - no cell, no signal wire
     - none on M1 to M7

The sign-off run gave::

   SIGNOFF PASS kapok_trig_2_0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with 0 router violations, 0 DRC markers outside the rules that stock blocks break in the 54 sampled windows, LVS
clean, the bench's 12 runs and 24 gate-level runs passing, 99.56% of lines and 99.53% of branches covered, and 30
of 30 mutants caught over all modules and 18 of 20 in control logic. The two survivors are 1.1's long-counter
bits (a DROP_COUNT segment's bit 5 and LOST_RECORDS bit 29). The release run, ``signoff run
signoff/kapok_trig_2_0.toml --release`` on the same database after the record run, gave SIGNOFF PASS with 29
checks passed (record 20 of 20), in about an hour.

Every project check passed on R14's final database: hold buffers by class, clocks, SLVT share, keep-out,
``make check-revision`` (eight pairs side by side at y = 141.210 um, ID 0x4B540300 in the layout and the RTL),
which fails on bit 3 left folded (``make check-revision-fault``), the scan shift simulation through 16 chains and 9,682 scan flops, both four-state simulations, and the views,
whose Liberty models match the block's timing within 0.00 ps and whose LEF matches the GDS within 0.0 nm.

Known weaknesses of 2.0:

- core_clk insertion is 345.6 ps at SS, 4.4 ps inside the 350 ps limit, where 1.0 had 17.5 ps.
- Hold at FF is +6.4 ps, above the +5 ps aim by 1.4 ps.
- The twelve bench runs took 43 s in the sign-off run, beside other checks, over the 40 s aim.
- The trg_index test acts only at N_INTERP = 10, where two symbols can complete in one word. The sign-off bench
  builds the top at 6, so ``make bench-n10`` runs it on a copy of the RTL with that default, in CI and beside
  sign-off's bench.
- There are no spare groups, so a metal-only change of 2.0 can set its revision bits only.

Results
-------

The table sets each target of the specification against both releases. Figures of 1.0 come from run R6, ``make
signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone of commit e2aee19 with an empty build folder and
an empty HOME (runs/r6_closure.rst), which also gave runs/hold_report.rst and runs/r6_worst_paths.rst. Figures of
1.1 come from run R10, the ECO of commit d0d0d77's ``eco/`` on R6's routed database (runs/r9_eco_resize.rst,
runs/r10_eco_round3.rst), and run R11, the threshold swaps of commit d088d08's ``eco/`` on R10's result
(runs/r11_threshold_swaps.rst). They are the figures of ``signoff run signoff/kapok_trig_eco.toml --record`` and
of the project's own checks on R11's final database, and of the function checks of the release run with the
bench of commit c5be808. Run R12 (runs/r12_clean_rebuild.rst) rebuilt both releases with databases identical by
SHA-1 to those of R6 and R8 to R11 and a GDS identical in content, and on commit 7dd60df it repeated every one of
these figures. The rows of runs/signoff.csv named kapok_trig are R6's and those named kapok_trig_eco are R11's.
R12's ``--record`` wrote both again unchanged. Every macro timing and power figure is an estimate, because the
kit's SRAM views are typical only and carry a 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 28 16

   * - target
     - specification
     - 1.0, measured in R6
     - 1.1, measured in R11 and repeated in R12
     - checked by
   * - cells, synthesized by the flow
     - about 50,000, size check at most 100,500
     - 69,350 at N_INTERP = 6, 72,521 in the final layout
     - 69,448 synthesized from the patched RTL. Against 1.0, 2,191 added, 1,426 removed, 17 resized and 10
       moved, with 11,102 nets rerouted (goal 12,000)
     - sign-off size and frozen, ``make check-vt``
   * - setup at SS, 5% OCV, 30 ps uncertainty
     - met
     - func +5.5 ps (SS), +105.6 ps (TT), +86.8 ps (FF) at flop and macro endpoints, and 0 ps at the lockup
       latches, which borrow. Shift +1,737.5 ps and more
     - func +12.4 ps (SS) at a histogram update register, with bank 2's read-modify-write path at +12.6 ps,
       +105.8 ps (TT), +86.9 ps (FF), and 0 ps at the lockup latches. Shift +1,734.5 ps and more. R10 gave
       -23.7 ps before the swaps
     - sign-off slack
   * - hold at SS, TT and FF
     - met. The block aims at +5 ps for flat timing at the top
     - func +26.5 ps (SS), +16.2 ps (TT), +8.9 ps (FF). Shift +19.6 ps (SS), +11.3 ps (TT), +4.8 ps (FF)
     - func and shift +23.5 ps (SS), +14.4 ps (TT), +8.4 ps (FF)
     - sign-off slack, runs/hold_report_1_1.rst
   * - hold buffers by endpoint class
     - under 8% of cell area
     - 3.21% (crossing 0.02%, macro pin 0.87%, scan path 1.94%, other 0.37%)
     - 3.20% (crossing 0.03%, macro pin 0.87%, scan path 1.93%, other 0.37%)
     - ``make check-hold-buffers``, runs/hold_report.rst, runs/hold_report_1_1.rst
   * - core_clk insertion and skew
     - 350 ps, 80 ps
     - 332.5 ps and 42.8 ps at SS, with the port's driving cell and the 5% late derate
     - 339.8 ps and 40.5 ps at SS, with the new flops on existing leaves
     - ``make check-clocks``
   * - macro clock lead over launching flops
     - 0 to 20 ps (plan)
     - 4.5 to 17.4 ps on all 18 pins at SS
     - 3.4 to 16.2 ps on all 18 pins at SS
     - ``make check-clocks``
   * - smp_clk insertion
     - 350 ps
     - 201.8 ps at SS
     - 202.2 ps at SS
     - ``make check-clocks``
   * - slew
     - Liberty's 320 ps
     - 284.9 ps (SS), 259.7 ps (TT), 269.6 ps (FF) at the worst pin
     - 312.5 ps (SS) at eco11_081771/A, 287.9 ps (TT), 299.4 ps (FF)
     - sign-off electrical
   * - trigger latency
     - 16 core cycles at most
     - 12.2 cycles, the largest seen
     - 12.2 cycles (sign-off bench of 1.1)
     - bench workload
   * - decoded line rate per interpolator
     - 990 Mb/s at least
     - 1,000.2 Mb/s (6,001.3 Mb/s with 6)
     - 1,000.2 Mb/s (sign-off bench of 1.1)
     - bench workload
   * - SLVT share
     - 25% of cells at most
     - 7.12%
     - 7.41% of 73,286 cells
     - ``make check-vt``
   * - static IR drop
     - 3% per rail
     - 1.72% VDD, 1.99% VSS, at 86.5 mW
     - 1.72% VDD, 1.99% VSS, at 86.7 mW
     - sign-off ir and power
   * - die area
     - 24,605 um2 at most (outline of the RTL freeze)
     - 24,604 um2
     - 24,604 um2, with outline, pins and pin order kept
     - sign-off goals and frozen
   * - starting utilization
     - 53%
     - 52.85% at R6's floorplan, 55.21% final
     - 55.58% (R11 final)
     - R6 floorplan log, ``make check-keepout``
   * - keep-out
     - no cell, no signal wire
     - none on M1 to M7
     - none on M1 to M7
     - ``make check-keepout``

Layout picture
~~~~~~~~~~~~~~

runs/images/layout_1_1.png shows release 1.1's final layout from run R11, with the cells that its ECO added or
changed in magenta: the slicer's carry in the middle, the histogram's lane order above the bank row, and the
readout's abort flag with the state decoding that changed with it at the east edge. The new cells stand with
three free sites beside each, so the clusters are wider than the logic needs. Filler cells are left out of the
drawing, so the gaps between cells show white. The legend gives the colour of each unit's flops, the macros and
the keep-out for the sample-clock PLL's loop filter. Brackets outside the outline mark the pin groups on each
edge, and triangles the clock entry points. ``scripts/dump_cells.tcl`` and ``scripts/layout_picture.py`` draw it
from R6's and R11's final databases (``make picture-eco``). ``make picture`` draws 1.0's layout,
runs/images/layout.png.

Release 1.2
-----------

Release 1.2 adds the metal-programmable revision field and 112 spare groups to 1.1's final database, as the
``eco12`` stage of ``make signoff`` (runs/r13_eco_1_2.rst). ID reads 0x4B540200. No other function changes. Run
R13 built it with ``make eco12 FLOW_THREADS=12`` (the route at 14 threads) in the clean clone that R12 left, on
commit bea87a8, where make found 1.0 and 1.1 up to date.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - target
     - specification or plan
     - 1.2, measured in R13
   * - setup at SS, 5% OCV, 30 ps uncertainty
     - met, +10 ps aim for 1.2
     - func +12.3 ps (SS), +105.8 ps (TT), +86.9 ps (FF) at flop endpoints, 0 ps at the lockup latches. Shift
       +1,734.2 ps and more (runs/r13_worst_paths.rst)
   * - hold at SS, TT and FF
     - met, +5 ps aim
     - func and shift +22.9 ps (SS), +14.2 ps (TT), +8.0 ps (FF)
   * - hold buffers by endpoint class
     - under 8% of cell area
     - 3.14% (crossing 0.03%, macro pin 0.85%, scan path 1.89%, other 0.37%), the spares' delay cells left out
   * - core_clk insertion and skew
     - 350 ps, 80 ps
     - 339.9 ps and 40.2 ps at SS
   * - smp_clk insertion
     - 350 ps
     - 202.2 ps at SS
   * - macro clock lead
     - 0 to 20 ps (plan)
     - 3.4 to 16.2 ps on all 18 pins at SS
   * - SLVT share
     - 25% of cells at most
     - 7.25% of 74,881 cells
   * - keep-out
     - no cell, no signal wire
     - none on M1 to M7, utilization 56.44%
   * - spares
     - 1 to 2% of cell area, every site within 15 um of a group
     - 112 groups, 1,568 cells, 194.3 um2 (1.89%). Largest reach 40.3 um, a listed miss
   * - revision field
     - each bit from its own tie pair, the layout's ID equal to the RTL's
     - ``make check-revision``: 8 pairs side by side, ID 0x4B540200 in the layout and the RTL
   * - ECO size
     - goals set from the plan: cells_added 1,700, cells_moved 0, nets_rerouted 160
     - cells_added 1,595 (1,568 spares, 16 tie cells, 11 gates), none removed, resized or moved, nets_rerouted
       143 of the 151 routed (the eight unloaded tie nets have no wire). The route took 9.7 minutes at 14
       threads
   * - slew
     - Liberty's 320 ps
     - 312.5 ps (SS) at eco11_081771/A, 287.9 ps (TT), 299.4 ps (FF), as 1.1
   * - static IR drop, power
     - 3% per rail
     - 1.99% (13.96 mV) at 86.7 mW
   * - trigger latency, line rate
     - 16 cycles, 990 Mb/s per interpolator
     - 12.2 cycles, 6,001.3 Mb/s (1,000.2 per interpolator), from the sign-off bench
   * - cells
     - about 50,000
     - 69,085 synthesized from the 1.2 copy, 74,881 placed

Verdict
~~~~~~~

``signoff run signoff/kapok_trig_eco12.toml -j 13`` ran in the clone on R13's results from 05:33 to 06:13 and
ended::

   FAIL  drc          3 of 5 items passed
   FAIL  routing      5 of 8 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL kapok_trig_eco12 (not signed off): 27 passed; failed: routing, drc, record; not applicable: antenna, rebuilt, levels, faults

Every other check passed, among them lock, bench, coverage, mutants (the two long-counter survivors of 1.1 alone), gatesim, equiv,
rtl, frozen (pins, pin order, outline, clock tree and placement kept, the spares excepted), goals, lvs, grid,
parasitics, slack, clocks, electrical, power and ir. The project's checks all passed (runs/r13_eco_1_2.rst).
The release run (``--release``) was not run, since the routing and DRC checks fail.

Listed misses
~~~~~~~~~~~~~

- The sign-off DRC deck finds the 20 nm corner-to-corner spacing missed at one M2 and four M3 places in R13's
  sampled windows (54 of the die's 270), each beside a new tie net of the spares: the ECO route holds 1.1's nets
  as special wiring, which the router keeps at the minimum spacing but not at the corner-to-corner rule. Release
  1.2 is therefore not signed off. signoff/pending lists the check.
- The sign-off routing check finds the corner-to-corner spacing missed on M2 (6) and M3 (23), between kept nets
  and the new nets or spare flops, and the M2 end-of-line keep-out (6) between kept wires and spare flops, whose
  M2 the plan keeps at the minimum spacing only. signoff/pending lists the check.
- runs/signoff.csv has no row for kapok_trig_eco12, so the record check cannot run. The rows come with the first
  whole run with ``--record`` on a signed-off 1.2.
- The spares' reach is 40.3 um at (54.2, 94.6) against the plan's 15 um. The groups keep clear of every M1 and M2
  shape of 1.1 (design review G1), and in the dense compaction and mask-test area no free gap has room for the
  scan flop and the clock gate on those terms. The nearest spare of each kind is at most 34.4 um (OAI22) to
  37.7 um (SDFHx1) away. signoff/pending lists it for ``make check-spares``.

Known weaknesses
~~~~~~~~~~~~~~~~

- A wider spacing rule on the new nets, the first attempt at the corner-to-corner miss, did not converge in the
  router (runs/r13_eco_1_2.rst).
- The spare plan does not weigh the metal-only change that would use a group: a group may stand where its
  outputs have no free M2 track out.
- The ID load condition of the revision logic is found by random patterns as the AND of three nets of 1.1, and
  rests on the sign-off equivalence proof.

Release 1.1
-----------

Release 1.1 fixes three functional faults of 1.0 as an ECO on 1.0's routed layout. The RTL of 1.0 is frozen, so
the changes to RTL, bench, model and cases are ``eco/release_1_1.patch``, which ``make eco-src`` applies to a copy
in ``build/eco/src``. ``eco/eco.mk`` synthesizes the copy with 1.0's flow settings, finds the logic that changed
(``eco/netlist_eco.py``), and ``eco/eco.tcl`` replaces it in 1.0's routed database, stitches the new flops into
the chains, repairs and routes incrementally. ``signoff/kapok_trig_eco.toml`` judges the result with the same
locked limits, a [frozen] table whose start is 1.0's final database, equivalence against the synthesis of the
patched RTL, and goals on the cells added and moved and the nets rerouted. The results come from run R11
(runs/r11_threshold_swaps.rst), the ECO of commit d088d08, after runs R7 to R10 (runs/r7_eco_1_1.rst,
runs/r8_eco_route.rst, runs/r9_eco_resize.rst, runs/r10_eco_round3.rst).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - fix
     - change
   * - slicer
     - The slicer carries the count of the last bit that it took across words and decides a word's first bits
       against it, so every unit interval gives one bit however the loop's correction moves the phase between
       words. Core reset and the NCO load restart the carry, and invalid words hold it. It fits in the slicer's
       two stages; widths, delays and latency are unchanged. 10 flops.
   * - readout
     - One abort flag, set while a packet is open and core is in reset and cleared when the aborted trailer
       loads, stops record reads, dump FIFO reads and a new packet, and marks the trailer aborted. 1 flop, on
       rd_clk.
   * - histogram
     - The lane order in each bank rotates by one with each word that is binned and reverses every eight words,
       so drops fall evenly on the lanes that meet. Bank mapping, dump and reset lane slots are unchanged, and so
       is every drop fraction. 4 flops.

Checks of the fixes
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - fix
     - check
   * - slicer
     - On the model (``model/slip_scan.py`` in the patched copy) the carry gives zero slips over all 64 data
       phases at 0 and +-200 ppm, at 1, 3 and 6 Gb/s and at both loop gain settings, where 1.0 slips on 1 to 3
       phases at 0 ppm and on every phase at 200 ppm. The bench's new slicer run checks every symbol count,
       decode error count, frame and trigger against the model at the word boundary, at +-200 ppm, with the
       phase stepping back and with the NCO loaded mid-stream. It fails on the 1.0 RTL and passes on 1.1.
   * - readout
     - ``make model-eco`` passes. The resets run holds axis_tready through core resets on H0, H1, dump words and
       event records, with a second core reset and an rd reset while the abort is held. These cases fail on
       1.0, where the event cases send 130 to 144 stale records, and pass on 1.1.
   * - histogram
     - Among the lanes that meet, no lane's share of drops is more than twice another's, at 1 to 6 Gb/s on the
       model (``model/hist_drops.py``) and in the bench's histogram run. The drop fractions are 1.0's
       (doc/integration.rst, Histogram update drops).

The function checks of 1.1 in the release run, with the bench of commit c5be808, ran 12 bench runs in 25.6 s,
covered 99.56% of lines and 99.53% of branches, and caught 30 of 30 mutants over all modules and 18 of 20 in
control logic. Of 1.0's six survivors, the sixth bit slot, the shift-mode reset bypass, the sample total's
segment carry and the dump FIFO's empty compare are now caught. The last is caught by a dump in the histogram run
that is read with rd_clk at 2 GHz, so that the reader outruns the writer and the FIFO runs empty mid-dump.

Two checks that failed in the first rounds of the ECO now pass. Electrical, open in R9, was closed by the third
round's resize step, which moves the logic loads of input ports behind the ports' buffers (axis_tready,
core_rst_n, rd_rst_n and scan_mode, eight loads), and by its repair, which takes the worst slew from 326.1 to
312.5 ps (runs/r10_eco_round3.rst). Setup at SS, a listed miss from R8b to R10, was closed by R11's threshold
swaps, as the verdict below describes.

The ECO stays within its goals, with 2,191 cells added of the goal's 3,200, 10 moved of 300 and 11,102 nets
rerouted of 12,000. Hold is above the +5 ps aim at every corner in both modes, where 1.0's shift mode had +4.8 ps
at FF.

The LEF of 1.1 is written open on M1 to M7 over the keep-out (``VIEWS_KEEPOUT_OPEN=1``), and ``make
check-lef-release`` compares it with 1.0's. The check fails on a pin moved by one track and passes on R6's
database written open. The integration notes say what the chip may put over the keep-out.

Verdict
~~~~~~~

Release 1.1's final database passes sign-off. Run R7 took the ECO through the change list, placement, scan
stitching, repair and global routing, but its detailed route of 4,851 nets was stopped after four iterations
with 3,047 violations left (runs/r7_eco_1_1.rst). Run R8 found the cause in the router's reports: the new cells
packed a strip above the bank row, which R6 had kept at 0.40 to 0.58 density for the bank nets, to 0.85 to
0.95. With three free sites beside each new cell and the kept nets through the clusters routed again with them,
the detailed route ended with 0 violations after 28 iterations (runs/r8_eco_route.rst). Setup in the flow's
extracted view was then -117.3 ps at SS, since the route took detours in the clusters. A repair on the routed
database (R8c), a second one by the whole resizer on global routes of every net (R9, runs/r9_eco_resize.rst)
and a third that also moved the new loads of input ports behind the ports' buffers (R10,
runs/r10_eco_round3.rst) brought it to -74.5, -53.5 and -23.7 ps after their routes, each estimate before the
route being 34 to 80 ps better than the route gave. A fourth round at a 35 ps margin made it -47.2 ps and was
dropped. R11 (runs/r11_threshold_swaps.rst) ends the ECO with a step that changes no wire: on R10's routed and
extracted database it swaps cells on the failing paths to the SL flavour in place, keeping a swap only where
setup at SS rises and hold at every corner stays at or above 8 ps. Eight swaps took setup to +12.4 ps.

``signoff run signoff/kapok_trig_eco.toml --record`` on R11's final database, with no pending row, gave
SIGNOFF PASS with 29 checks passed, in 59 minutes. Setup at SS in the functional mode is +12.4 ps at the worst
flop endpoint, against 1.0's +5.5 ps, and bank 2's read-modify-write path is at +12.6 ps. Hold is +23.5 ps (SS),
+14.4 ps (TT) and +8.4 ps (FF) in both modes, and the worst slew 312.5 ps at SS. The release run, ``signoff run
signoff/kapok_trig_eco.toml --release`` on the same database after the record run, with the bench of commit
c5be808, which adds a dump read at 2 GHz to the histogram run, gave SIGNOFF PASS in 55 minutes::

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS kapok_trig_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutants are 30 of 30 caught over all modules and 18 of 20 in control logic.

Release 1.1 is signed off. R7 to R11 ran the chain a step at a time on saved results, so run R12
(runs/r12_clean_rebuild.rst) rebuilt it with make alone in a clean clone of commit 7dd60df, with an empty build
folder and an empty HOME, in three parts of the same command. Every database came out identical by SHA-1 to the
saved one, and the GDS identical in content. ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` on the
rebuilt results then gave SIGNOFF PASS for both configurations, and every project script passed::

   SIGNOFF PASS kapok_trig: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kapok_trig_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

What was run on release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - run
     - result
   * - ``signoff run signoff/kapok_trig_eco.toml --only design,bench,coverage,mutants`` (commit f90f681)
     - PASS: bench 12 runs in 27.7 s, 6,001.3 Mb/s decoded with 6 interpolators, trigger latency 12.2 cycles,
       lines 99.56%, branches 99.53%, mutants 29 of 30 and 18 of 20
   * - ``signoff run --only equiv,frozen`` on R7's changed database
     - PASS: equivalent to the synthesis of the patched RTL; outline, pins and pin order unchanged; cells added
       2,163, removed 1,427, resized 1, moved 0, nets rerouted 4,115
   * - ``make model-eco``
     - PASS: hist_bank, acq_handshake and its readout setting
   * - ECO repair, flow view before routing (R7)
     - setup +5.2 ps at SS (lockup latches left out), hold +26.5 ps (SS) and +8.4 ps (FF)
   * - ``signoff run --only equiv,frozen`` on R8b's changed database
     - PASS: cells added 2,171, removed 1,426, resized 11, moved 9, nets rerouted 9,994
   * - R8b's detailed route
     - 0 violations after 28 iterations, 158 minutes at 12 threads; no antenna violation
   * - ``signoff run signoff/kapok_trig_eco.toml --only frozen,drc,lvs,antenna,routing`` on R8b's routed database
     - frozen, lvs, routing and drc PASS, antenna not applicable; nets rerouted 11,012 of the goal's 12,000
   * - flow view on R8b's routed database, every net extracted
     - setup -117.3 ps at SS on 82 endpoints, 51 slew or load misses; after the repair on the routed database
       (R8c) +5.5 ps before its route, and -74.5 ps on 66 endpoints after it, hold +24.8 ps (SS) and +7.9 ps (FF)
   * - R9's second round of repair (whole resizer on global routes) and its route
     - +10.5 ps at SS before the route, 72 cells resized and 6 added, 348 nets routed again; the route clean after
       eight iterations (49 minutes at 12 threads); -53.5 ps at SS after it
   * - ``signoff run signoff/kapok_trig_eco.toml --record`` on R9's final database
     - SIGNOFF OPEN: 27 checks passed, slack and electrical open; cells added 2,188, removed 1,426, resized 14,
       moved 10, nets rerouted 11,103; IR drop 1.72% VDD and 1.99% VSS at 86.7 mW; bench 6,001.3 Mb/s and 12.2
       cycles of trigger latency; 18 figures written to runs/signoff.csv
   * - ``make own-checks`` on R9's final database
     - PASS: hold buffers 3.20% (crossing 0.03%, macro pin 0.87%, scan path 1.93%, other 0.37%), core_clk
       339.8 ps and skew 40.6 ps at SS, smp_clk 202.2 ps, macro clocks 3.2 to 16.1 ps ahead of their flops, SLVT
       7.39% of 73,283 cells, utilization 55.58%, keep-out clean
   * - ``make scan-sim``, ``xprop-sim``, ``xprop-sim-netlist`` on R9's final netlist
     - PASS: 16 chains, 9,698 of 9,698 scan flops and 20 lockup latches traced and shifted (807 cycles); no control
       output unknown after reset, on the patched RTL and on the netlist
   * - ``make views`` with ``VIEWS_KEEPOUT_OPEN=1``, ``make check-lef-release``
     - PASS: Liberty for both modes at SS, TT and FF checked against the block's timing; the LEF has 1.0's
       outline and 500 pins, and M1 to M7 open over the keep-out alone
   * - ``signoff run signoff/kapok_trig_eco.toml --release`` on R9's final database, after the record run
     - SIGNOFF FAIL: 28 checks passed, the record's 20 figures equal; slack and electrical failed, since the
       release bars fail every open item (45 minutes at 12 cores)
   * - R10's third round (port loads, wire RC scaled by 1.7, swaps in place) and its route
     - +10.0 ps at SS before the route, 8 cells resized and 3 added, 8 port loads moved, 49 nets routed again;
       the route clean after four iterations (49 minutes at 12 threads); -23.7 ps at SS after it, worst slew
       312.5 ps
   * - R10's fourth round at a 35 ps margin, dropped
     - +33.7 ps before the route, 63 cells resized and 2 added, 139 nets routed again; -47.2 ps after the route
   * - ``signoff run signoff/kapok_trig_eco.toml --record`` on R10's final database
     - SIGNOFF OPEN: 28 checks passed, slack open; cells added 2,191, removed 1,426, resized 14, moved 10, nets
       rerouted 11,102; IR drop 1.72% VDD and 1.99% VSS at 86.7 mW; 18 figures written to runs/signoff.csv
       (56 minutes)
   * - ``make own-checks`` on R10's final database
     - PASS: hold buffers 3.20% (crossing 0.03%, macro pin 0.87%, scan path 1.93%, other 0.37%), core_clk
       339.8 ps and skew 40.5 ps at SS, smp_clk 202.2 ps, macro clocks 3.4 to 16.2 ps ahead of their flops, SLVT
       7.40% of 73,286 cells, utilization 55.58%, keep-out clean
   * - ``make scan-sim``, ``xprop-sim``, ``xprop-sim-netlist`` on R10's final netlist
     - PASS: 16 chains, 9,698 of 9,698 scan flops and 20 lockup latches traced and shifted; no control output
       unknown after reset, on the patched RTL and on the netlist
   * - ``make views`` with ``VIEWS_KEEPOUT_OPEN=1``, ``make check-lef-release`` on R10's final database
     - PASS: Liberty for both modes at SS, TT and FF checked against the block's timing; the LEF has 1.0's
       outline and 500 pins, and M1 to M7 open over the keep-out alone
   * - ``signoff run signoff/kapok_trig_eco.toml --release`` on R10's final database, after the record run
     - SIGNOFF FAIL: 29 checks passed, electrical among them and the record's 20 figures equal; slack failed, as
       the release bars fail every open item (55 minutes at 8 jobs)
   * - ``repair_timing -setup -sequence vt_swap`` on R10's routed database with its extraction (scratch session)
     - stopped with signal 11 in the global router's callback on the first master swap
   * - R11's swap step on R10's routed and extracted database (commit d088d08)
     - 8 cells swapped to SL in place (3 flops, 5 gates), no net routed again; setup at SS from -23.7 to +12.4
       ps, hold +23.5 ps (SS) and +8.4 ps (FF) unchanged, worst slew 312.5 ps; the report step's new extraction
       agrees
   * - ``signoff run signoff/kapok_trig_eco.toml --record`` on R11's final database
     - SIGNOFF PASS: 29 checks passed; setup +12.4 ps at SS, hold +23.5, +14.4 and +8.4 ps at SS, TT and FF;
       cells added 2,191, removed 1,426, resized 17, moved 10, nets rerouted 11,102; IR drop 1.72% VDD and 1.99%
       VSS at 86.7 mW; bench 6,001.3 Mb/s and 12.2 cycles of trigger latency; mutants 29 of 30 and 18 of 20;
       18 figures written to runs/signoff.csv (59 minutes)
   * - ``make own-checks`` on R11's final database
     - PASS: hold buffers 3.20% (crossing 0.03%, macro pin 0.87%, scan path 1.93%, other 0.37%), core_clk
       339.8 ps and skew 40.5 ps at SS, smp_clk 202.2 ps, macro clocks 3.4 to 16.2 ps ahead of their flops, SLVT
       7.41% of 73,286 cells, utilization 55.58%, keep-out clean
   * - ``make scan-sim``, ``xprop-sim``, ``xprop-sim-netlist`` on R11's final netlist
     - PASS: 16 chains traced and shifted; no control output unknown after reset, on the patched RTL and on the
       netlist
   * - ``make views`` with ``VIEWS_KEEPOUT_OPEN=1``, ``make check-lef-release`` on R11's final database
     - PASS: Liberty for both modes at SS, TT and FF checked against the block's timing; the LEF has 1.0's
       outline and 500 pins, and M1 to M7 open over the keep-out alone
   * - ``signoff run signoff/kapok_trig_eco.toml --release`` on R11's final database, after the record run
     - SIGNOFF PASS: 30 checks passed, the record's 20 figures equal; bench 12 runs in 25.6 s with commit
       c5be808's bench, lines 99.56%, branches 99.53%, mutants 30 of 30 and 18 of 20 (55 minutes at 8 jobs)
   * - R12: ``make eco11 FLOW_THREADS=12`` in a clean clone, in three parts, then ``make signoff
       FLOW_THREADS=12 SIGNOFF_ARGS=--record`` (commit 7dd60df)
     - every database identical by SHA-1 to R11's, the GDS identical in content; SIGNOFF PASS for 1.0 with 28
       checks passed and for 1.1 with 29, every figure of 1.1 equal to R11's release run but the bench's time;
       own checks, scan shift, both four-state simulations, views and LEF check PASS on both (2 h 21 min)
   * - R12: ``signoff run signoff/kapok_trig_eco.toml --release`` on R12's results, after its record run
     - SIGNOFF PASS: 30 checks passed, the record's 20 figures equal; mutants 30 of 30 and 18 of 20 (68 minutes
       at 7 jobs, beside 1.0's release run)
   * - ``.ci/run`` from a clean clone of commit 98e45c4 with an empty HOME
     - PASS in 25 minutes: the function checks of both releases, mutants among them, and the flow through global
       placement with the early sign-off run and the floorplan check

Listed misses
~~~~~~~~~~~~~

None. Every target of the specification is met on 1.1's final layout.

Known weaknesses
~~~~~~~~~~~~~~~~

- Two mutants survive: the top bits of DROP_COUNT (bit 32) and LOST_RECORDS (bit 29), which need 2^32 drops or
  2^29 lost records. The dump FIFO's empty compare, which the readout never meets at the specified clock
  ratios, is caught by the histogram run's dump at 2 GHz, a reader clock outside the specification.
- The lane order reverses every eight words besides rotating, since rotation alone let lane i + 1 lose 7 of 8
  meetings with lane i. Data that repeats in step with the 16-word turn can still skew the shares; the check
  covers random data.
- The slicer's whole-UI step between words is read from 4 phase bits, exact while the step from slot 31 to slot
  0 stays within 7/16 UI, and its behind flag is one bit, which matters only below about 0.5 Gb/s with very large
  corrections.
- A packet whose payload was all sent but whose trailer had not loaded when the core reset was seen now ends
  aborted, where 1.0 marked it complete.
- Synthesis recodes the readout's state machine with two flops where 1.0 had four, so the ECO rebuilds 105 of
  the readout's endpoints.
- The ECO's detailed route takes 158 minutes at 12 threads, and each later round about 50 minutes: every
  iteration of the router covers the whole die, however few nets changed.
- OpenROAD's resizer does not repair a routed database with extracted parasitics in place: its moves crashed on
  the missing global routes (runs/r9_eco_resize.rst). The resize step works round it by repairing on global
  routes of every net in a session of its own and applying the list of changes to the routed database. The
  list joins nets and cells by name, and how R8c's first round, which ran the resizer on the routed database
  directly, avoided the crash was not found.
- The change step joins the patched synthesis's nets to the routed ones by name, so its new loads of input ports
  land ahead of the ports' buffers; only the third round's resize step moves them (``ECO_PORT_LOADS``). The wire
  RC scale of 1.7 for the nets that a repair changes is the 90th percentile of one measurement, not a model of
  the strip's detours: the third round's estimate was still 33.7 ps better than its route.
- Setup at SS is closed by threshold swaps alone (R11), so the lane rotation's select nets still fan out to ten
  loads over 25 um of the strip above the bank row. The swaps were weighed for setup at the slow corner and for
  hold at every corner; their leakage was not weighed, beyond the SLVT share of 7.41%.
- The ECO finds the changed logic by random simulation. The sign-off command's equivalence check found two
  registers that it had rebuilt with a falsely matched net; ``eco/changed_registers.txt`` names them, and they are
  rebuilt without reuse.

Release 1.0
-----------

Release 1.0 of kapok_trig is the design of commit e2aee19: the RTL of the freeze (d11ac9b), which is locked, with
the flow, the ECO and the constraints of that commit. Its results come from run R6, one ``make signoff FLOW_THREADS=12`` in a
clean clone of e2aee19 with an empty build folder, from synthesis to the views (runs/r6_closure.rst). The commits
after e2aee19 change no file that the flow, the ECO or the views read. They add documents, records, the model's
measurement scripts and the worst-path script, and empty the pending list.

Verdict
~~~~~~~

``signoff run signoff/kapok_trig.toml --release`` ran from the project's folder on R6's results (its build folder),
with signoff/pending empty, from 04:24 to 05:20. It compared the lock and judged every check::

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS kapok_trig: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that were not applicable have nothing to judge here: nothing is frozen, the kit has no antenna rules,
no view is rebuilt, no macro is a hardened block and no fault is listed. R6's own make signoff had ended SIGNOFF
FAIL on the same results, with 25 checks passed, because signoff/pending still listed R4's two misses, under which
nothing failed any more. The rows were removed in commit 6f3d73d, and every project script passed on R6
(runs/r6_closure.rst).

Run R12 (runs/r12_clean_rebuild.rst) rebuilt 1.0 in a clean clone of commit 7dd60df with databases identical by
SHA-1 to R6's. Its ``make signoff`` gave SIGNOFF PASS kapok_trig with 28 checks passed and every project script
passing, and ``signoff run signoff/kapok_trig.toml --release`` on its results gave SIGNOFF PASS with 29 checks
passed, the record's 20 figures equal.

Deliverables
~~~~~~~~~~~~

``make signoff`` writes every deliverable into ``build/``. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - deliverable
     - where
   * - GDS
     - build/views/kapok_trig.gds, the ECO's final layout
   * - LEF
     - build/views/kapok_trig.lef, checked against the GDS
   * - Liberty
     - build/views/kapok_trig_func_{SS,TT,FF}.lib and kapok_trig_shift_{SS,TT,FF}.lib, each checked against the
       block's own timing at its corner
   * - netlist and SPEF
     - build/views/kapok_trig.v and kapok_trig.spef
   * - constraints
     - constraints/kapok_trig_func.sdc and kapok_trig_shift.sdc, copied into build/views
   * - classified hold report
     - runs/hold_report.rst, written by ``make hold-report`` from R6's sign-off run

Listed misses
~~~~~~~~~~~~~

None. Every target of the specification is met in R6, and signoff/pending is empty.

Two margins are thin. Shift hold at FF is +4.8 ps at the output axis_tdata[41], against the +5 ps that flat
timing at the chip's top would like, because the flow adds its 15 ps hold allowance to the tester's inputs alone.
Func setup at SS is +5.5 ps on bank 2's read-modify-write path, of which the ECO's flavour swap on that bank's
read clock cost 8.9 ps.

Known weaknesses
~~~~~~~~~~~~~~~~

- The readout does not close a packet whose word axis_tready holds for the whole of a core reset: no aborted
  trailer follows. The handshake model, made to follow the RTL's acknowledge at H1, finds it, so ``make model``
  fails. The RTL of the freeze is unchanged.
- Under a frequency offset between data and sample clock the slicer loses or repeats a bit where a word boundary
  passes a bit centre, at any loop gain. This is seen on the reference model only.
- Six mutants survive: the slicer's slot for the sixth bit position (no case ends a matching symbol there), the
  dump FIFO's empty compare (the readout never finds it empty at the specified clock ratios), upper bits of three
  long counters, and the shift-mode reset bypass, which the functional bench never enters.
- The SRAM macros have typical views only. Every macro timing and power figure carries a 10% derate and is an
  estimate.
- Histogram updates that find their bank busy are dropped and counted: 24.2% at 8 Gb/s in the bench's histogram
  run and about 60% at 6 Gb/s on random data in the model. The dropped lane depends on the data, so the bins are
  biased (doc/integration.rst, Histogram update drops).
- The Liberty models give one clock-to-output time per output, the latest, for hold too, so hold at the top looks
  up to 114.6 ps better than it is on some outputs at SS (acq_ready). The LEF blocks M1 to M9 over the keep-out as well.
- The ECO weighs no setup when it swaps a macro clock buffer's threshold flavour.

Building and checking
---------------------

The test command of continuous integration is ``make ci``, which ``.ci/run`` calls. ``make signoff`` builds
release 2.1 from the committed files: the patched copy of the sources, synthesis, the flow to GDS, the ECO stage on
the routed database, the sign-off run and the project's checks. make resumes at the first unfinished stage. The
detailed route peaks near 28 GB, so nothing else large should run beside it. ``python3 scripts/worst_paths.py
build/signoff/kapok_trig_2_1/timing --run R --commit C --out F`` writes the worst paths.

The chains of releases 1.0, 1.1 and 1.2 (the 1.0 flow from rtl/ alone, ``eco/eco.mk`` with ``eco/eco.tcl``,
``eco/eco12.mk`` with ``eco/eco12.tcl``, ``eco/spare_plan.py``, ``eco/def_hold.py`` and
``eco/revision_eco.py``, and the configurations ``signoff/kapok_trig.toml``, ``signoff/kapok_trig_eco.toml`` and
``signoff/kapok_trig_eco12.toml``) stay in the tree outside the build and CI. ``make signoff`` at commit 071c66b
runs them, in about 12 hours. Release 2.0's build (variants ``rel20`` and ``rel20_eco``, with
``signoff/kapok_trig_2_0.toml`` and ``design_2_0.json``) differs from 2.1's only in leaving out
``eco/release_2_1.patch``, and ``make signoff`` at commit 54b4453 runs it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - what it does
   * - ``make ci``
     - everything that CI runs: the sign-off command's lock, design, bench, coverage and mutants checks of release
       2.1 and the bench at N_INTERP = 10, beside the flow through global placement, then the early sign-off run
       on the globally placed database and the floorplan check
   * - ``make src``
     - the patched copy of RTL, bench, model and cases in build/src (1.0 with the patches of 1.1, 1.2, 2.0 and 2.1)
   * - ``make function``
     - ``signoff run signoff/kapok_trig_2_1.toml --only lock,design,bench,coverage,mutants``
   * - ``make bench-n10``
     - the bench's latency run at N_INTERP = 10, where a word can complete two symbols
   * - ``make place``
     - synthesis, floorplan, revision tie pairs, scan swap, power grid, global placement and scan stitching
   * - ``make final``
     - the whole flow to GDS: placement, clock trees, routing, fill
   * - ``make eco``
     - the ECO on the routed database: threshold-flavour swaps, and repair with a detailed route where they fall
       short
   * - ``make signoff``
     - ``make eco``, then ``signoff run signoff/kapok_trig_2_1.toml``, the own checks, the revision check, the
       simulations and the views
   * - ``make own-checks``
     - hold buffers by class, clock insertion and skew, macro clock leads, SLVT share, keep-out and utilization
   * - ``make check-revision``, ``make check-revision-fault``
     - each metal-revision bit from its own tie pair into the read logic, and the ID in the layout against the
       RTL's, and the same check on a copy with bit 3 left folded, which must fail
   * - ``make scan-sim``, ``make xprop-sim``, ``make xprop-sim-netlist``
     - scan shift and four-state simulations
   * - ``make views``
     - GDS, LEF, Liberty at SS, TT and FF for both modes, netlist, SPEF and SDC, each checked, in build/views
   * - ``make hold-report RUN= COMMIT=``
     - the classified hold report from a sign-off run
   * - ``make report-timing``
     - slack of a stage's database at one corner and mode
   * - ``make early``
     - ``signoff run --early`` on the placed database
   * - ``make check-floorplan``
     - utilization, keep-out, pins, macros, layers and chains of the placed design
   * - ``make picture``
     - the layout picture from the final database, runs/images/layout_2_1.png
   * - ``make grid-estimate``
     - static drop of a trial grid (``GRID=``) on a routed database, with an earlier sign-off run's power
   * - ``make cases``
     - regenerates the cases of the patched copy from its reference model
   * - ``make model``
     - the Murphi models of the patched copy: bank pipeline and the arm, stop, dump and snapshot handshake with
       the readout (outside CI)

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - folder
     - contents
   * - rtl/
     - SystemVerilog, one module per file, with ``kapok_trig`` as the top
   * - models/
     - simulation models of the two register-file macros, with the pins of their LEF views
   * - tb/
     - the self-checking testbench ``kapok_trig_tb``
   * - model/
     - the Python reference model, the case generator, the loop and histogram measurements and the Murphi
       protocol models
   * - tests/cases/
     - stimulus and expected results written by ``model/gen_cases.py``
   * - tests/scan/, tests/xprop/, tests/cells/
     - the scan shift and four-state testbenches and the models of the clock gate and lockup latch
   * - constraints/
     - SDC for the functional and shift modes, and the flow's SDC
   * - flow/
     - the ORFS configuration and its Tcl hooks: outline, pins, macros, power grid, scan swap and stitch, clock
       trees, and the ECO on the routed database
   * - scripts/
     - the floorplan check, the own sign-off checks, the scan and four-state simulations, the hand-off views, the
       hold report, the worst paths and the layout picture
   * - eco/
     - the patches of releases 1.1, 1.2, 2.0 and 2.1 to RTL, bench and model, and the ECO chains of 1.1 and 1.2,
       which run at commit 071c66b
   * - signoff/
     - the sign-off configuration of 2.1 (kapok_trig_2_1.toml), those of 1.0, 1.1, 1.2 and 2.0 (kapok_trig.toml,
       kapok_trig_eco.toml, kapok_trig_eco12.toml, kapok_trig_2_0.toml), the specification's limits and the pending list
   * - doc/
     - the specification, the interface, the design review, the integration notes and this release note
   * - runs/
     - the run table and the records of runs that decided something
