# kapok_trig

kapok_trig is one channel of the eye-qualified protocol trigger of a serial-data oscilloscope ASIC. It takes 32
eight-bit ADC samples per nanosecond on a forwarded clock, recovers the serial clock from threshold crossings,
decodes 8b/10b symbols and pulses the timebase when programmed header fields match. Beside the trigger it tests
every sample against a hexagon eye mask, records mask hits in an event SRAM and accumulates an eye histogram in
eight register-file banks. It is built flat in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) with OpenROAD-flow-scripts.

Release 1.1 is the current design: an ECO on the routed layout of release 1.0 that fixes three functional
faults, the slicer's bit slips at a word boundary, the readout's open packet after a core reset with the stream
held, and the histogram's drops that fell on the highest lanes.

![final layout](runs/images/layout_1_1.png)

The picture shows release 1.1's final layout from run R11, with the cells that its ECO added or changed in
magenta: the slicer's carry in the middle, the histogram's lane order above the bank row, and the readout's abort
flag with the state decoding that changed with it at the east edge. The new cells stand with three free sites
beside each, so the clusters are wider than the logic needs. Filler cells are left out of the drawing, so the
gaps between cells show white. The legend gives the colour of each unit's flops, the macros and the keep-out for
the sample-clock PLL's loop filter; brackets outside the outline mark the pin groups on each edge and triangles
the clock entry points. It is drawn from R6's and R11's final databases by `scripts/dump_cells.tcl` and
`scripts/layout_picture.py` (`make picture-eco`; `make picture` draws 1.0).

## Status

Releases 1.0 and 1.1 are signed off. In run R12, a clean clone of commit 7dd60df rebuilt both with make from the
committed files, and `make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record` gave SIGNOFF PASS for 1.0
(`signoff/kapok_trig.toml`, 28 checks passed) and for 1.1 (`signoff/kapok_trig_eco.toml`, 29 checks passed),
with every project script passing on both (runs/r12_clean_rebuild.rst). 1.1's ECO changes the 1.0 routed
database, routes the changed nets (R8b), repairs it in three rounds on the routed database (R8c to R10) and ends
with threshold swaps that move no cell and change no wire (R11, runs/r11_threshold_swaps.rst): setup at SS went
from -23.7 ps in R10 to +12.4 ps. Hold is at least +8.4 ps at every corner in both modes. R12's databases are
identical by SHA-1 to those of R6 and R8 to R11, and its GDS identical in content, so the figures below hold for
both. `signoff run --release` of both configurations on R12's results gave SIGNOFF PASS with 29 and 30 checks
passed (doc/release.rst).

The 1.0 RTL is frozen at commit `d11ac9b` and is locked. The outline is fixed at a die of 171.936 x 143.100 um
(24,604 um2) and a core of 169.776 x 140.940 um. `N_INTERP` is 6, the setting nearest the planned size (see the
specification's interpolator count), so the highest data rate is 6 Gb/s.

Figures of 1.0 come from run R6: `make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record` in a clean clone of commit
`e2aee19` with an empty build folder and an empty HOME (runs/r6_closure.rst); runs/hold_report.rst and
runs/r6_worst_paths.rst come from it. Figures of 1.1 come from runs R10, the ECO of commit d0d0d77's `eco/` on R6's
routed database (runs/r9_eco_resize.rst, runs/r10_eco_round3.rst) and run R11, the threshold swaps of commit
d088d08's `eco/` on it (runs/r11_threshold_swaps.rst), with `signoff run signoff/kapok_trig_eco.toml --record`
and the project's own checks on R11's final database, and from the function checks of the release run with
the bench of commit c5be808. R12 (commit 7dd60df) repeated every one of them. The rows of runs/signoff.csv named
kapok_trig are R6's, those named kapok_trig_eco R11's; R12's `--record` wrote both again unchanged.

| target | specification | 1.0, measured in R6 | 1.1, measured in R11 and repeated in R12 | source |
|---|---|---|---|---|
| cells, synthesized by the flow | about 50,000, size check at most 100,500 | 69,350 at N_INTERP = 6; 72,521 in the final layout | 69,448 synthesized from the patched RTL; 2,191 added, 1,426 removed, 17 resized, 10 moved against 1.0, 11,102 nets rerouted (goal 12,000) | sign-off size and frozen, `make check-vt` |
| setup at SS, 5% OCV, 30 ps uncertainty | met | func +5.5 ps (SS), +105.6 ps (TT), +86.8 ps (FF) at flop and macro endpoints, 0 ps at the lockup latches, which borrow; shift +1,737.5 ps and more | func +12.4 ps (SS) at a histogram update register, bank 2's read-modify-write path +12.6 ps; +105.8 ps (TT), +86.9 ps (FF); 0 ps at the lockup latches; shift +1,734.5 ps and more (R10 -23.7 ps before the swaps) | sign-off slack |
| hold at SS, TT and FF | met; the block aims at +5 ps for flat timing at the top | func +26.5 ps (SS), +16.2 ps (TT), +8.9 ps (FF); shift +19.6 ps (SS), +11.3 ps (TT), +4.8 ps (FF) | func and shift +23.5 ps (SS), +14.4 ps (TT), +8.4 ps (FF) | sign-off slack, runs/hold_report_1_1.rst |
| hold buffers by endpoint class | under 8% of cell area | 3.21%: crossing 0.02%, macro pin 0.87%, scan path 1.94%, other 0.37% | 3.20%: crossing 0.03%, macro pin 0.87%, scan path 1.93%, other 0.37% | `make check-hold-buffers`, runs/hold_report.rst, runs/hold_report_1_1.rst |
| core_clk insertion and skew | 350 ps, 80 ps | 332.5 ps, 42.8 ps at SS, with the port's driving cell and the 5% late derate | 339.8 ps, 40.5 ps at SS; the new flops on existing leaves | `make check-clocks` |
| macro clock lead over launching flops | 0 to 20 ps (plan) | 4.5 to 17.4 ps on all 18 pins at SS | 3.4 to 16.2 ps on all 18 pins at SS | `make check-clocks` |
| smp_clk insertion | 350 ps | 201.8 ps at SS | 202.2 ps at SS | `make check-clocks` |
| slew | Liberty's 320 ps | 284.9 ps (SS), 259.7 ps (TT), 269.6 ps (FF) at the worst pin | 312.5 ps (SS) at eco11_081771/A; 287.9 ps (TT), 299.4 ps (FF) | sign-off electrical |
| trigger latency | 16 core cycles at most | 12.2 cycles, largest seen | 12.2 cycles (sign-off bench of 1.1) | bench workload |
| decoded line rate per interpolator | 990 Mb/s at least | 1,000.2 Mb/s (6,001.3 Mb/s with 6) | 1,000.2 Mb/s (sign-off bench of 1.1) | bench workload |
| SLVT share | 25% of cells at most | 7.12% | 7.41% of 73,286 cells | `make check-vt` |
| static IR drop | 3% per rail | 1.72% VDD, 1.99% VSS, at 86.5 mW | 1.72% VDD, 1.99% VSS, at 86.7 mW | sign-off ir and power |
| die area | 24,605 um2 at most (outline of the RTL freeze) | 24,604 um2 | 24,604 um2, outline, pins and pin order kept | sign-off goals and frozen |
| starting utilization | 53% | 52.85% at R6's floorplan, 55.21% final | 55.58% (R11 final) | R6 floorplan log, `make check-keepout` |
| keep-out | no cell, no signal wire | none on M1 to M7 | none on M1 to M7 | `make check-keepout` |

Closed in 1.1:
- The slicer's carry: zero slips on the model over all 64 data phases at 0 and +-200 ppm, at 1, 3 and 6 Gb/s and
  both loop gain settings, against 1 to 3 phases at 0 ppm and every phase at 200 ppm in 1.0
  (`model/slip_scan.py` in the patched copy). The bench's new slicer run checks every symbol count, decode error
  count, frame and trigger against the model at the word boundary, at +-200 ppm, with the phase stepping back and
  with the NCO loaded mid-stream; it fails on the 1.0 RTL and passes on 1.1.
- The readout's abort flag: `make model-eco` passes, and the resets run holds axis_tready through core resets on
  H0, H1, dump words and event records, with a second core reset and an rd reset while the abort is held; these
  cases fail on 1.0 (the event cases send 130 to 144 stale records) and pass on 1.1.
- The histogram's lane order: no lane's share of drops more than twice another's among the lanes that meet, at 1
  to 6 Gb/s on the model (`model/hist_drops.py`) and in the bench's histogram run; the drop fractions are 1.0's
  (doc/integration.rst, Histogram update drops).
- Function checks of 1.1 (release run, commit c5be808): bench 12 runs in 25.6 s, lines 99.56%, branches
  99.53%, mutants 30 of 30 and 18 of 20. Of 1.0's six survivors, the sixth bit slot, the shift-mode reset
  bypass, the sample total's segment carry and the dump FIFO's empty compare are now caught; the last by a dump
  in the histogram run read with rd_clk at 2 GHz, so that the reader outruns the writer and the FIFO runs empty
  mid-dump.
- The ECO stage (`eco/`) on R11's final database: `signoff run signoff/kapok_trig_eco.toml --record` gives
  SIGNOFF PASS with 29 checks passed (equivalence with the synthesis of the patched RTL, frozen outline, pins
  and pin order, slack, electrical, DRC, LVS, routing, IR drop, gate-level simulation and mutants among them),
  with 2,191 cells added of the goal's 3,200, 10 moved of 300 and 11,102 nets rerouted of 12,000. Hold is +23.5
  ps (SS), +14.4 ps (TT) and +8.4 ps (FF) in both modes, above the +5 ps aim, where 1.0's shift mode had +4.8 ps
  at FF. The own checks, the scan shift simulation through all 16 chains, both four-state simulations, the
  views and the LEF check pass on it. The release run on the same database, with commit c5be808's bench, gives
  SIGNOFF PASS with 30 checks passed and the record's 20 figures equal.
- Setup of 1.1 at SS, a listed miss from R8b to R10 (-117.3, -74.5, -53.5 and -23.7 ps): the swap step on R10's
  routed and extracted database swaps eight cells on the failing paths to the SL flavour in place, keeping each
  swap only where the slow corner's setup rises and hold stays at or above 8 ps, and takes setup to +12.4 ps
  with no net routed again (runs/r11_threshold_swaps.rst). Bank 2's read-modify-write path, +5.5 ps in 1.0, is
  at +12.6 ps.
- Electrical of 1.1, open in R9: the third round's resize step moves the logic loads of input ports behind the
  ports' buffers (axis_tready, core_rst_n, rd_rst_n and scan_mode, eight loads), and its repair takes the worst
  slew from 326.1 to 312.5 ps (runs/r10_eco_round3.rst).
- `.ci/run` from a clean clone of commit 98e45c4 with an empty HOME passed in 25 minutes: the function checks of
  both releases (mutants among them) and the flow through global placement with the early sign-off run and the
  floorplan check.
- The LEF of 1.1 is written open on M1 to M7 over the keep-out (`VIEWS_KEEPOUT_OPEN=1`), and
  `make check-lef-release` compares it with 1.0's: it fails on a pin moved by one track and passes on R6's
  database written open. The integration notes say what the chip may put there.

- The clean rebuild R12: `make eco11 FLOW_THREADS=12`, then `make signoff FLOW_THREADS=12
  SIGNOFF_ARGS=--record`, in one clean clone with an empty build folder and an empty HOME. The chain is longer
  than an eight-hour session, so it ran in three parts, each the same command, which starts at the first
  unfinished stage. Its databases are identical to the saved ones, and the sign-off runs gave SIGNOFF PASS for
  both configurations with every project script passing (runs/r12_clean_rebuild.rst).

Open:
- Two mutants of 1.1 survive, the top bits of two long counters (DROP_COUNT bit 32, LOST_RECORDS bit 29), which
  need 2^32 drops or 2^29 lost records. The bench may not reach inside the design to preload them, and no
  register presets them.
- The readout's state machine is recoded by synthesis in 1.1 with two flops where 1.0 had four, so the ECO
  rebuilds 105 readout endpoints for a change of one flop and five gates.

Known weak:
- Release 1.0 keeps its own faults, listed in doc/release.rst: the slicer's slips, the open packet after a core
  reset with the stream held (`make model` fails on 1.0), and the lane bias. Its shift hold at FF is +4.8 ps at
  axis_tdata[41], under the +5 ps aim, and its func setup +5.5 ps on bank 2's read-modify-write path.
- The ECO finds changed logic by random simulation of both netlists; two registers that it missed were found by
  the sign-off command's equivalence check and are rebuilt by name (`eco/changed_registers.txt`).
- Every macro timing and power figure is an estimate: the kit's SRAM views are typical only, with a 10% derate.
- The change step still joins the patched synthesis's nets to the routed ones by name, so its new loads of input
  ports land ahead of the ports' buffers; only the third round's resize step moves them (`ECO_PORT_LOADS`). The
  wire RC scale of 1.7 for the nets that a repair changes is one measured percentile, not a model of the strip's
  detours, and the third round's estimate was still 33.7 ps better than its route.
- Setup at SS is closed by threshold swaps alone (R11), so the lane rotation's select nets still fan out to ten
  loads over 25 um of the strip above the bank row, and the margin of +12.4 ps rests on eight SL cells. The swap
  step weighs setup at the slow corner and hold at every corner, not leakage beyond the SLVT share.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; the top is `kapok_trig` |
| models/ | simulation models of the two register-file macros, with the pins of their LEF views |
| tb/ | the self-checking testbench `kapok_trig_tb` |
| model/ | the Python reference model, the case generator, the loop and histogram measurements and the Murphi protocol models |
| tests/cases/ | stimulus and expected results written by `model/gen_cases.py` |
| tests/scan/, tests/xprop/, tests/cells/ | the scan shift and four-state testbenches and the models of the clock gate and lockup latch |
| constraints/ | SDC for the functional and shift modes, and the flow's SDC |
| flow/ | the ORFS configuration and its Tcl hooks: outline, pins, macros, power grid, scan swap and stitch, clock trees, and the ECO on the routed database |
| scripts/ | the floorplan check, the own sign-off checks, the scan and four-state simulations, the hand-off views, the hold report, the worst paths and the layout picture |
| eco/ | release 1.1: the patch to RTL, bench, model and cases, its design description, and the ECO that takes the 1.0 routed database to 1.1 |
| signoff/ | the sign-off configurations of 1.0 (kapok_trig.toml) and of the 1.1 ECO (kapok_trig_eco.toml), and the specification's limits |
| doc/ | the specification, the interface, the design review, the integration notes and the release note |
| runs/ | the run table and the records of runs that decided something |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench,
coverage and mutants checks of both releases beside the flow through global placement, then the early sign-off
run on the globally placed database and the floorplan check.

| command | what it does |
|---|---|
| `make ci` | everything that CI runs |
| `make function` | `signoff run signoff/kapok_trig.toml --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan, scan swap, power grid, global placement and scan stitching |
| `make final` | the whole flow to GDS: placement, clock trees, routing, fill |
| `make eco` | the ECO on the routed database: threshold-flavour swaps, and repair with a detailed route where they fall short |
| `make signoff` | `make signoff-base`, then `make signoff-eco` |
| `make signoff-base` | release 1.0: the flow and its ECO, `signoff run signoff/kapok_trig.toml`, the own checks, the simulations and the views |
| `make signoff-eco` | release 1.1: the patched copy, its synthesis, the ECO on 1.0's routed database, `signoff run signoff/kapok_trig_eco.toml`, the own checks, the simulations, the views with the LEF open over the keep-out, and the LEF against 1.0's |
| `make eco-src` | the patched copy of RTL, bench, model and cases in build/eco/src |
| `make function-eco` | lock, design, bench, coverage and mutants of release 1.1 |
| `make model-eco` | the Murphi models of release 1.1 (outside CI) |
| `make picture-eco` | the layout picture of release 1.1 with the ECO's cells marked |
| `make own-checks` | hold buffers by class, clock insertion and skew, macro clock leads, SLVT share, keep-out and utilization |
| `make scan-sim`, `make xprop-sim`, `make xprop-sim-netlist` | scan shift and four-state simulations |
| `make views` | GDS, LEF, Liberty at SS, TT and FF for both modes, netlist, SPEF and SDC, each checked, in build/views |
| `make hold-report RUN= COMMIT=` | the classified hold report from a sign-off run, as runs/hold_report.rst |
| `make report-timing` | slack of a stage's database at one corner and mode |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, keep-out, pins, macros, layers and chains of the placed design |
| `make picture` | the layout picture from the final database |
| `make grid-estimate` | static drop of a trial grid (`GRID=`) on a routed database, with an earlier sign-off run's power |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi models of release 1.0: bank pipeline and the arm, stop, dump and snapshot handshake (outside CI) |

`make signoff` rebuilds every result from the committed files. It took 3 hours 42 minutes in R6 at 12 threads,
before release 1.1. In R12 1.0's flow and ECO took about 2 h 30 min, 1.1's chain about 6 h and the two sign-off
runs with the project's checks 2 h 21 min, so a whole run is longer than an eight-hour session; make resumes at
the first unfinished stage. Its
detailed route peaks near 28 GB, so nothing else large should run beside it. `python3
scripts/worst_paths.py build/signoff/kapok_trig/timing --run R --commit C --out F` writes the worst paths.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout with its Python module, Python 3, Debian's python3-pil for `make picture`, and rumur for `make model`.
`build/` holds every generated file and is never committed.
