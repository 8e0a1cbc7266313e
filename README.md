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

The picture shows release 1.1's routed design from run R7, with the cells that its ECO added or changed in
magenta: the slicer's carry in the middle, the histogram's lane order above the bank row, and the readout's abort
flag with the state decoding that changed with it at the east edge. The legend gives the colour of each unit's
flops, the macros and the keep-out for the sample-clock PLL's loop filter; brackets outside the outline mark the
pin groups on each edge and triangles the clock entry points. It is drawn from the final databases of 1.0 and
1.1 by `scripts/dump_cells.tcl` and `scripts/layout_picture.py` (`make picture-eco`; `make picture` draws 1.0).

## Status

XXSTATUS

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
