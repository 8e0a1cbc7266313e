R11: threshold swaps on the routed and extracted database
=========================================================

R10's final database (round three) missed setup at SS by 23.7 ps on 10 histogram update registers. Each
earlier round had repaired on estimated wires and then routed the nets it changed, and each route took
detours that the estimate lacked, so the repair's gain did not survive it. R11 adds a last step that changes
no wire: ``ECO_STEP=swap`` in ``eco/eco.tcl`` (make target ``6_1_fill.odb``, after ``6_0_eco11_routed4.spef``).
Round three's routed database is now the intermediate ``6_0_eco11_routed4.odb``; the change step and the three
rounds before it are unchanged and were not run again. Extraction and the step ran at 12 threads
(``FLOW_THREADS=12``), on commit d088d08.

The swap step
-------------

The step loads the routed database with its OpenRCX extraction and takes every cell on the worst path to each
endpoint within 10 ps of failing at the slow corner (``ECO11_SWAP_SETUP_MARGIN``). A cell of the R or L flavour
is swapped to SL when the two masters have the same size, pin shapes and obstructions on the routing and cut
layers, which holds for every cell of ASAP7's 7.5-track libraries. The swap stays if it raises the worst or the
total setup slack at the slow corner without lowering the worst, and if hold at every corner stays at or above
the 8 ps margin (``ECO11_HOLD_MARGIN``) or where it was. Otherwise the old master goes back. Passes repeat until
one keeps nothing. Since no cell moves and no net changes, the extracted parasitics still hold after the
swaps, and the step writes the final database with its fillers and wiring as they were.

OpenROAD's own ``repair_timing -sequence vt_swap`` was tried first on the same database and stopped with
signal 11 inside the global router's callback on the first master swap (``grt::GlobalRouter::addDirtyNet``
from ``odb::dbInst::swapMaster``), since the session has detailed wiring and no global route. The step uses
OpenSTA's ``replace_cell`` after estimating parasitics from placement, as the post step does, and then reads
the extraction over the estimate.

The step's log::

   eco11: routed slow: setup -23.7 ps on 18 endpoints, hold 23.5 ps on 0 endpoints
   eco11: routed fast: setup 0.0 ps on 8 endpoints, hold 8.4 ps on 0 endpoints
   eco11: u_hist.level_offset_q[0]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, setup at slow -12.3 ps, TNS -45.1 ps
   eco11: eco11_081734 OA222x2_ASAP7_75t_R to OA222x2_ASAP7_75t_SL, setup at slow -12.3 ps, TNS -21.5 ps
   eco11: eco11_081738 AOI22x1_ASAP7_75t_R to AOI22x1_ASAP7_75t_SL, setup at slow -12.3 ps, TNS -21.5 ps
   eco11: eco11_081513 AO221x1_ASAP7_75t_R to AO221x1_ASAP7_75t_SL, setup at slow -3.4 ps, TNS -8.4 ps
   eco11: u_hist.lane_amp_q[1][13]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, setup at slow 3.0 ps, TNS 0.0 ps
   eco11: eco11_081721 AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_SL, setup at slow 4.6 ps, TNS 0.0 ps
   eco11: u_hist.lane_amp_q[0][12]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, setup at slow 7.6 ps, TNS 0.0 ps
   eco11: eco11_081553 AND3x1_ASAP7_75t_L to AND3x1_ASAP7_75t_SL, setup at slow 12.4 ps, TNS 0.0 ps
   eco11: swapped slow: setup 12.4 ps on 0 endpoints, hold 23.5 ps on 0 endpoints
   eco11: swapped fast: setup 86.9 ps on 0 endpoints, hold 8.4 ps on 0 endpoints
   eco11: threshold swaps: 8 cells, no cell moved and no net routed again

The eight endpoints at 0 ps are the lockup latches, which borrow. The largest gain came from the launching flop
of the lane offset, ``u_hist.level_offset_q[0]``, which took 11.4 ps off the worst path and 80.7 ps off the
total. Three of the swapped cells are flops (the offset and two lane amplitude registers), and five are gates
that the ECO added. The step took 132 s after a 100 s load.

An earlier trial of the same loop in a scratch session had not yet taken flops (their names did not resolve)
and stopped at -1.6 ps with nine swaps; the step as committed reaches the flops through OpenSTA's pin objects.

The report step, run on the swapped database with a new extraction, agreed::

   eco: after slow: setup 0.0 ps on 8 endpoints, hold 23.5 ps on 0 endpoints, 0 slew or capacitance misses
   eco: after fast: setup 0.0 ps on 8 endpoints, hold 8.4 ps on 0 endpoints, 0 slew or capacitance misses

The sign-off run
----------------

``signoff run signoff/kapok_trig_eco.toml --record --out build/signoff/kapok_trig_eco -j 8`` on R11's final
database, with no pending row, ran for 59 minutes::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS kapok_trig_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS in the functional mode is +12.4 ps at the worst flop endpoint (``u_hist.lane_amp_q[0][28]`` to
``u_hist.upd_row_q[1][0]``), against 1.0's +5.5 ps. Bank 2's read-modify-write path, which 1.0's ECO left at
+5.5 ps after a flavour swap on the bank's clock, reads +12.6 ps, since the change step's lead check gave the
bank's write clock buffer its R flavour back. Hold is unchanged: +23.5 ps (SS), +14.4 ps (TT) and +8.4 ps (FF)
in both modes. The worst slew is 312.5 ps (SS), 287.9 ps (TT) and 299.4 ps (FF). Against 1.0 the ECO has added
2,191 cells, removed 1,426, resized 17 and moved 10, and rerouted 11,102 nets (goals 3,200, 300 and 12,000).
IR drop is 1.72% (VDD) and 1.99% (VSS) at 86.7 mW.

Beside it, on the same database: ``make own-checks`` passed (hold buffers 3.20%: crossing 0.03%, macro pin
0.87%, scan path 1.93%, other 0.37%; core_clk 339.8 ps with 40.5 ps of skew, smp_clk 202.2 ps, macro clocks 3.4
to 16.2 ps ahead of their flops at SS; SLVT 7.41% of 73,286 cells; utilization 55.58%; keep-out clean), as did
``make scan-sim`` (16 chains), ``xprop-sim``, ``xprop-sim-netlist``, ``make views`` with ``VIEWS_KEEPOUT_OPEN=1``
and ``make check-lef-release``. The worst paths per mode and corner are in runs/r11_worst_paths.rst and the
classified hold report in runs/hold_report_1_1.rst.

Before and after
----------------

=========================== ========================= ==============
figure                      R10 (round three)         R11 (swaps)
=========================== ========================= ==============
setup, func SS              -23.7 ps, 10 endpoints    +12.4 ps
TNS, func SS                -125.8 ps                 0
hold SS, TT, FF             +23.5, +14.4, +8.4 ps     the same
worst slew SS               312.5 ps                  312.5 ps
SLVT share                  7.40%                     7.41%
cells resized against 1.0   14                        17
nets rerouted against 1.0   11,102                    11,102
verdict of the record run   SIGNOFF OPEN              SIGNOFF PASS
=========================== ========================= ==============

The release run
---------------

``signoff run signoff/kapok_trig_eco.toml --release --out build/signoff/kapok_trig_eco_release -j 8`` on the
same database ran with the bench of commit c5be808, which adds to the histogram run a dump read with rd_clk at
2 GHz, so that the reader outruns the dump FIFO's writer and the FIFO runs empty mid-dump. A first release run
with the older bench was stopped after six minutes to take the new bench. The second ran for 55 minutes::

   PASS  bench        19 of 19 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS kapok_trig_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutants are 30 of 30 caught over all modules, the dump FIFO's empty compare among them, and 18 of 20 in
control logic; the two survivors are the top bits of DROP_COUNT and LOST_RECORDS. Commit ba14bb6 added a guard
to the swap step for a cell with no SL master, which no cell of R11 met, so R11's database stands for it.

Not done
--------

R7 to R11 ran the chain from R6's database a step at a time on saved results. The clean rebuild R12
(runs/r12_clean_rebuild.rst) then made every database of it again, identical to R11's, and its ``make
signoff`` gave SIGNOFF PASS for both configurations with every figure of this run.

The swaps were weighed at the slow corner for setup only. The fast and typical corners' setup was read after
them (+86.9 and +105.8 ps) and not targeted.
