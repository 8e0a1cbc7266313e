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

The picture shows release 1.1's routed design from run R8 (R8b's routed database, before the repair on the
routed database, which added 11 cells), with the cells that its ECO added or changed in magenta: the slicer's
carry in the middle, the histogram's lane order above the bank row, and the readout's abort flag with the state
decoding that changed with it at the east edge. The new cells stand with three free sites beside each, so the
clusters are wider than R7's. Filler cells are left out of the drawing, so the gaps between cells show white.
The legend gives the colour of each unit's flops, the macros and the keep-out for the sample-clock PLL's loop
filter; brackets outside the outline mark the pin groups on each edge and triangles the clock entry points. It
is drawn from R6's final database and R8b's routed database by `scripts/dump_cells.tcl` and
`scripts/layout_picture.py` (`make picture-eco` draws it from the final databases; `make picture` draws 1.0).

## Status

Release 1.0 (run R6, design of commit e2aee19) is signed off: `signoff run signoff/kapok_trig.toml --release`
gave SIGNOFF PASS with 29 checks passed (doc/release.rst). Release 1.1 is not signed off. Its function is
complete and checked, and its ECO now routes: in run R8 the detailed route of the changed database ended with 0
violations after 28 iterations, once the new cells had three free sites beside each and the kept nets through
their clusters were routed again with them (runs/r8_eco_route.rst). On that routed database the sign-off
command's frozen, LVS, routing and DRC checks passed. Setup then read -117.3 ps at SS in the flow's extracted view, since the
route took detours in the clusters; a repair step on the routed database (R8c) brought it to +5.5 ps in that view,
and the 308 nets that it changed routed clean in eight iterations (50 minutes), but after that route setup read
-74.5 ps on 66 endpoints (hold +24.8 ps slow, +7.9 ps fast, no slew miss), since those nets took detours in the
dense strip above the bank row again. `signoff run signoff/kapok_trig_eco.toml --release` has not been run on the result.
signoff/pending lists the checks of `signoff/kapok_trig_eco.toml` that wait for 1.1's final database.

The 1.0 RTL is frozen at commit `d11ac9b` and is locked. The outline is fixed at a die of 171.936 x 143.100 um
(24,604 um2) and a core of 169.776 x 140.940 um. `N_INTERP` is 6, the setting nearest the planned size (see the
specification's interpolator count), so the highest data rate is 6 Gb/s.

Figures of 1.0 come from run R6: `make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record` in a clean clone of commit
`e2aee19` with an empty build folder and an empty HOME (runs/r6_closure.rst); runs/signoff.csv,
runs/hold_report.rst and runs/r6_worst_paths.rst come from it. Figures of 1.1 come from run R8, the ECO of this
commit's `eco/` on R6's routed database with R7's change list (runs/r8_eco_route.rst), from R7
(runs/r7_eco_1_1.rst), and from the 1.1 function checks of commit f90f681 (`signoff run
signoff/kapok_trig_eco.toml --only design,bench,coverage,mutants`).

| target | specification | 1.0, measured in R6 | 1.1, measured in R7 and R8 | source |
|---|---|---|---|---|
| cells, synthesized by the flow | about 50,000, size check at most 100,500 | 69,350 at N_INTERP = 6; 72,521 in the final layout | R8b: 2,171 added, 1,426 removed, 11 resized, 9 moved (sign-off frozen on the changed database) | sign-off size and frozen, `make check-vt` |
| setup at SS, 5% OCV, 30 ps uncertainty | met | func +5.5 ps (SS), +105.6 ps (TT), +86.8 ps (FF) at flop and macro endpoints, 0 ps at the lockup latches, which borrow; shift +1,737.5 ps and more | R8b routed: -117.3 ps in the flow's extracted view; R8c after its repair and route: -74.5 ps on 66 endpoints, not signed off | sign-off slack; ECO log |
| hold at SS, TT and FF | met; the block aims at +5 ps for flat timing at the top | func +26.5 ps (SS), +16.2 ps (TT), +8.9 ps (FF); shift +19.6 ps (SS), +11.3 ps (TT), +4.8 ps (FF) | R8c routed: +24.8 ps (slow), +7.9 ps (fast) in the flow's extracted view, both modes, not signed off | sign-off slack; ECO log |
| hold buffers by endpoint class | under 8% of cell area | 3.21%: crossing 0.02%, macro pin 0.87%, scan path 1.94%, other 0.37% | R7: 11 hold buffers added; R8c: 2 more | `make check-hold-buffers`, runs/hold_report.rst |
| core_clk insertion and skew | 350 ps, 80 ps | 332.5 ps, 42.8 ps at SS, with the port's driving cell and the 5% late derate | R8b routed: 339.4 ps, 40.2 ps at SS; the new flops on existing leaves | `make check-clocks` |
| macro clock lead over launching flops | 0 to 20 ps (plan) | 4.5 to 17.4 ps on all 18 pins at SS | R8b routed: 3.0 to 16.2 ps on all 18 pins in the flow's view; bank 2's write clock 6.5 ps after a flavour swap | `make check-clocks`; ECO log |
| smp_clk insertion | 350 ps | 201.8 ps at SS | R8b routed: 202.2 ps at SS | `make check-clocks` |
| slew | Liberty's 320 ps | 284.9 ps (SS), 259.7 ps (TT), 269.6 ps (FF) at the worst pin | not measured | sign-off electrical |
| trigger latency | 16 core cycles at most | 12.2 cycles, largest seen | 12.2 cycles | bench workload |
| decoded line rate per interpolator | 990 Mb/s at least | 1,000.2 Mb/s (6,001.3 Mb/s with 6) | 1,000.2 Mb/s | bench workload |
| SLVT share | 25% of cells at most | 7.12% | R8b routed: 7.31% | `make check-vt` |
| static IR drop | 3% per rail | 1.72% VDD, 1.99% VSS, at 86.5 mW | not measured | sign-off ir and power |
| die area | 24,605 um2 at most (outline of the RTL freeze) | 24,604 um2 | 24,604 um2, outline, pins and pin order kept | sign-off goals and frozen |
| starting utilization | 53% | 52.85% at R6's floorplan, 55.21% final | R8b routed: 55.56% | R6 floorplan log, `make check-keepout` |
| keep-out | no cell, no signal wire | none on M1 to M7 | R8b routed: none on M1 to M7 | `make check-keepout` |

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
- Function checks of 1.1: bench 12 runs in 27.7 s, lines 99.56%, branches 99.53%, mutants 29 of 30 and 18 of 20.
  Of 1.0's six survivors, the sixth bit slot, the shift-mode reset bypass and the sample total's segment carry
  are now caught.
- The ECO stage (`eco/`): equivalence with the synthesis of the patched RTL and the frozen outline, pins and pin
  order pass on R8b's changed database; frozen, LVS, routing and DRC pass on its routed database, with 2,171
  cells added of the goal's 3,200, 9 moved of 300 and 11,012 nets rerouted of 12,000. The own clock, Vt and
  keep-out checks pass on it.
- `.ci/run` from a clean clone of commit f90f681 with an empty HOME passed in 32 minutes: the function checks of
  both releases and the flow through global placement with the early sign-off run and the floorplan check.
- The LEF of 1.1 is written open on M1 to M7 over the keep-out (`VIEWS_KEEPOUT_OPEN=1`), and
  `make check-lef-release` compares it with 1.0's: it fails on a pin moved by one track and passes on R6's
  database written open. The integration notes say what the chip may put there.

Open:
- The sign-off of release 1.1. R8's detailed route converged (runs/r8_eco_route.rst), and the sign-off command
  passed frozen, LVS, routing and DRC on R8b's routed database; the repair on the routed database (R8c) routed clean but left
  setup at -74.5 ps in the flow's extracted view, so 1.1 has no final database yet; the release run of `signoff/kapok_trig_eco.toml`, the hold margin of +5 ps at every
  corner, the views and the project's own checks on 1.1's final layout were not run.
- R8's change step ran at 2 threads beside a route and its routes at 12; `make signoff` runs every step at
  FLOW_THREADS, and a run of the change step at 12 threads has not been compared with it.
- Three mutants of 1.1 survive: the dump FIFO's empty compare (the readout never finds the FIFO empty at the
  specified clock ratios) and two long counters' top bits (DROP_COUNT bit 32, LOST_RECORDS bit 29), which need
  2^32 drops or 2^29 lost records.
- The readout's state machine is recoded by synthesis in 1.1 with two flops where 1.0 had four, so the ECO
  rebuilds 105 readout endpoints for a change of one flop and five gates.

Known weak:
- Release 1.0 keeps its own faults, listed in doc/release.rst: the slicer's slips, the open packet after a core
  reset with the stream held (`make model` fails on 1.0), and the lane bias. Its shift hold at FF is +4.8 ps at
  axis_tdata[41], under the +5 ps aim, and its func setup +5.5 ps on bank 2's read-modify-write path.
- The ECO finds changed logic by random simulation of both netlists; two registers that it missed were found by
  the sign-off command's equivalence check and are rebuilt by name (`eco/changed_registers.txt`).
- Every macro timing and power figure is an estimate: the kit's SRAM views are typical only, with a 10% derate.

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

`make signoff` rebuilds every result from the committed files. It took 3 hours 42 minutes in R6 at 12 threads; its
detailed route peaks near 28 GB, so nothing else large should run beside it. `python3
scripts/worst_paths.py build/signoff/kapok_trig/timing --run R --commit C --out F` writes the worst paths.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout with its Python module, Python 3, Debian's python3-pil for `make picture`, and rumur for `make model`.
`build/` holds every generated file and is never committed.
