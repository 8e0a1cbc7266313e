# kapok_trig

kapok_trig is one channel of the eye-qualified protocol trigger of a serial-data oscilloscope ASIC. It takes 32
eight-bit ADC samples per nanosecond on a forwarded clock, recovers the serial clock from threshold crossings,
decodes 8b/10b symbols and pulses the timebase when programmed header fields match. Beside the trigger it tests
every sample against a hexagon eye mask, records mask hits in an event SRAM and accumulates an eye histogram in
eight register-file banks. It is built flat in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) with OpenROAD-flow-scripts.

![placed layout](runs/images/placed.png)

The picture shows the placed design of run P1: the hatched south-west corner
is the keep-out for the sample-clock PLL's loop filter, the dark blocks are the nine SRAM macros, coloured cells
are flops by unit and grey cells are logic. It is drawn by `scripts/layout_picture.py` from a cell list that
`scripts/dump_cells.tcl` writes.

## Status

The design is not signed off. It has reached a placed database with the scan flops swapped in and sixteen
chains stitched, on RTL that passes every bench run. Clock trees, routing, GDS and the whole sign-off run are the
next work, and every check that waits for them stands in `signoff/pending`. `N_INTERP` is 6, the setting nearest
the planned 50,000 cells (see the specification's interpolator count), so the highest data rate is 6 Gb/s.

Figures come from commit `8f50746`: the bench figures from `make function`, the layout figures from run P1
(`make place`, then `make report-placed` and `make check-floorplan`), recorded in `runs/`.

| target | specification | measured | source |
|---|---|---|---|
| cells, synthesized by the flow | about 50,000, size check at most 100,500 | 69,159 at N_INTERP = 6 | P1 synthesis |
| setup at SS, 5% OCV, 30 ps uncertainty | met | -35.2 ps at placement with ideal clocks, only on the 257 falling-edge capture flops; worst register-to-register path in core_clk +17.8 ps | P1 placement |
| hold at SS, TT and FF | met | not measured: no clock tree yet | |
| hold buffers by endpoint class | under 8% of cell area | not measured | |
| core_clk insertion and skew | 350 ps, 80 ps | not measured | |
| smp_clk insertion | 350 ps | not measured | |
| trigger latency | 16 core cycles at most | 12.2 cycles, largest seen | bench workload |
| decoded line rate per interpolator | 990 Mb/s at least | 1,000.2 Mb/s (6,001.3 Mb/s with 6) | bench workload |
| SLVT share | 25% of cells at most | 6.8% at placement | P1 placement |
| static IR drop | 3% per rail | not measured | |
| starting utilization | 53% | 52.22% after the scan swap and placement | P1 placement |

Closed: the bench (twelve runs, all passing under `signoff run --only lock,design,bench`), the early sign-off
run on the placed database, and the floorplan check, which was also seen to fail on a damaged database.

Open, and known weak:
- Coverage and mutants have not been run to their bars, and mutants are not yet in CI.
- The `[[crossing]]` entries of the sign-off configuration are not written, and no layout or timing sign-off
  check has run: all wait for the clock tree and routing (`signoff/pending`).
- The Murphi models settled three rules that no bench case checks on the RTL yet: a pending arm gives way to a
  clear or dump that arrives in the same cycle, the dump and snapshot end of the core side takes the core reset
  without the 8-cycle delay, and the readout acknowledges a snapshot when the packet is closed (the RTL
  acknowledges when it loads H1, an order the model did not cover).
- The flow's SDC leaves scan_mode free, with scan_clk and the functional clocks physically exclusive behind the
  clock muxes, where the plan held it at 1; the sign-off shift SDC still sets it.
- The HB delay cells stay barred in synthesis and `flow/hold_cells.tcl`, which frees them for hold repair, is not
  yet sourced, since the flow stops before the clock tree.
- The closest placed paths are the loop's frequency multiples (+17.8 ps) and the dump FIFO to stream register
  crossing (+19.8 ps of its 0.5 ns bound).
- CI took 43 minutes on six threads from a clean checkout with an empty HOME (commit e5a714e, on a loaded
  machine), most of it synthesis and global placement, against an aim of 20.
- The integral path of the loop is off by default; its stable range of KI has not been measured.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; the top is `kapok_trig` |
| models/ | simulation models of the two register-file macros, with the pins of their LEF views |
| tb/ | the self-checking testbench `kapok_trig_tb` |
| model/ | the Python reference model, the case generator and the Murphi protocol models |
| tests/cases/ | stimulus and expected results written by `model/gen_cases.py` |
| constraints/ | SDC for the functional and shift modes, and the flow's SDC |
| flow/ | the ORFS configuration and its Tcl hooks: outline, pins, macros, power grid, scan swap and stitch |
| scripts/ | the floorplan check and the layout picture |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| doc/ | the specification, the interface, the design review |
| runs/ | the run table and the records of runs that decided something |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design and bench
checks, the flow through global placement, the early sign-off run on the placed database and the floorplan check.

| command | what it does |
|---|---|
| `make ci` | everything that CI runs |
| `make function` | `signoff run signoff/kapok_trig.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, scan swap, power grid, placement and scan stitching |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, keep-out, pins, macros, layers and chains of the placed design |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi models of the bank pipeline and the arm, stop, dump and snapshot handshake (outside CI) |

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator, Python 3, and rumur
for `make model`. `build/` holds every generated file and is never committed.
