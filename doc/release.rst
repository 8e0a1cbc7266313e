kapok_trig releases
===================

Release 1.1
-----------

XXREL11

Release 1.0
-----------

Release 1.0 of kapok_trig is the design of commit e2aee19: the RTL of the freeze (d11ac9b) with the flow, the
ECO and the constraints of that commit. Its results come from run R6, one ``make signoff FLOW_THREADS=12`` in a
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
