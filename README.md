# kapok_trig

kapok_trig is one channel of the eye-qualified protocol trigger of a serial-data oscilloscope ASIC. It takes 32
eight-bit ADC samples per nanosecond on a forwarded clock, recovers the serial clock from threshold crossings,
decodes 8b/10b symbols and pulses the timebase when programmed header fields match. Beside the trigger it tests
every sample against a hexagon eye mask, records mask hits in an event SRAM and accumulates an eye histogram in
eight register-file banks. It is built flat in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) with OpenROAD-flow-scripts.

![final layout](runs/images/layout.png)

The picture shows the routed design of run R6. The legend gives the colour of each unit's flops, the macros and
the keep-out for the sample-clock PLL's loop filter; brackets outside the outline mark the pin groups on each
edge and triangles the clock entry points. It is drawn from the final database by `scripts/dump_cells.tcl` and
`scripts/layout_picture.py` (`make picture`).

## Status

Run R6 met every target of the specification. It ran `make signoff` once from a clean clone with an empty build
folder, from synthesis through the flow, the ECO, the sign-off command and the project's own checks, simulations
and views, and every project script passed. The sign-off command's verdict on that run was SIGNOFF FAIL only
because signoff/pending still listed R4's misses, under which nothing failed any more: 25 checks passed, and slack
and electrical failed on those two rows alone. With the rows removed, the same results were judged again by
`signoff run --release`, which gave SIGNOFF PASS with 29 checks passed (doc/release.rst). The ECO on the routed
database changed three macro clock buffers from LVT to RVT and needed no new wiring (runs/r6_closure.rst).

The RTL is frozen at commit `d11ac9b`. The outline is fixed at a die of 171.936 x 143.100 um (24,604 um2) and a
core of 169.776 x 140.940 um, at 52.95% utilization of the core less the keep-out at floorplan. `N_INTERP` is 6,
the setting nearest the planned size (see the specification's interpolator count), so the highest data rate is
6 Gb/s.

All figures below come from run R6: `make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record` in a clean clone of
commit `e2aee19` with an empty build folder and an empty HOME, synthesis to the views in one make run
(runs/r6_closure.rst). runs/signoff.csv, runs/hold_report.rst and runs/r6_worst_paths.rst come from it.

| target | specification | measured in R6 | source |
|---|---|---|---|
| cells, synthesized by the flow | about 50,000, size check at most 100,500 | 69,350 at N_INTERP = 6; 72,521 in the final layout | sign-off size, `make check-vt` |
| setup at SS, 5% OCV, 30 ps uncertainty | met | func +5.5 ps (SS), +105.6 ps (TT), +86.8 ps (FF) at flop and macro endpoints, 0 ps at the lockup latches, which borrow; shift +1,737.5 ps and more | sign-off slack |
| hold at SS, TT and FF | met | func +26.5 ps (SS), +16.2 ps (TT), +8.9 ps (FF); shift +19.6 ps (SS), +11.3 ps (TT), +4.8 ps (FF) | sign-off slack |
| hold buffers by endpoint class | under 8% of cell area | 3.21%: crossing 0.02%, macro pin 0.87%, scan path 1.94%, other 0.37% | `make check-hold-buffers`, runs/hold_report.rst |
| core_clk insertion and skew | 350 ps, 80 ps | 332.5 ps, 42.8 ps at SS, with the port's driving cell and the 5% late derate | `make check-clocks` |
| macro clock lead over launching flops | 0 to 20 ps (plan) | 4.5 to 17.4 ps on all 18 pins at SS | `make check-clocks` |
| smp_clk insertion | 350 ps | 201.8 ps at SS | `make check-clocks` |
| slew | Liberty's 320 ps | 284.9 ps (SS), 259.7 ps (TT), 269.6 ps (FF) at the worst pin | sign-off electrical |
| trigger latency | 16 core cycles at most | 12.2 cycles, largest seen | bench workload |
| decoded line rate per interpolator | 990 Mb/s at least | 1,000.2 Mb/s (6,001.3 Mb/s with 6) | bench workload |
| SLVT share | 25% of cells at most | 7.12% | `make check-vt` |
| static IR drop | 3% per rail | 1.72% VDD, 1.99% VSS, at 86.5 mW | sign-off ir and power |
| die area | 24,605 um2 at most (outline of the RTL freeze) | 24,604 um2 | sign-off goals |
| starting utilization | 53% | 52.95% at floorplan, 55.21% final | R1 floorplan, `make check-keepout` |
| keep-out | no cell, no signal wire | none on M1 to M7 | `make check-keepout` |

Closed:
- Every target above, in one clean run (R6). The three misses of R4 were traced to their causes in
  runs/x1_eco_on_r4.rst and fixed there. Shift hold at the ports: the tree step now picks the port budgets'
  reference registers on estimated wires, and the flow repairs the tester's inputs 15 ps past their budget, since
  global routing overestimates the port nets. Slew: a 20% margin on estimated slew. Macro clock leads: the ECO
  retunes a pin outside 1 to 19 ps on the extracted wires.
- The ECO stage (`flow/eco.tcl`, `make eco`): on the routed database with the SPEF at both corners it first tries
  threshold-flavour swaps, which keep the wiring, and only for a miss that they leave repairs and routes again,
  retrying pins that the router finds without access (DRT-1231).
- The flow's view and sign-off's agree to 0.5 ps on the 20 worst shift hold endpoints at FF (R6).
- The sign-off command's layout, routing, DRC, LVS by tracing (ASAP7 has no LVS deck), equivalence, crossings,
  structure, power, IR drop, bench, coverage, mutants and gate-level checks (R6).
- The scan shift simulation through all 16 chains of 605 to 606 flops and the four-state simulations of the RTL
  and the synthesized netlist (R6).
- The hand-off views (`make views`): GDS, LEF checked against the GDS, Liberty at SS, TT and FF for both modes,
  each checked against the block's own timing, netlist, SPEF and both SDCs (R6). The classified hold report is
  runs/hold_report.rst, and the integration notes are doc/integration.rst.
- The loop's stable gains and frequency tracking, measured on the reference model (doc/spec.rst, Loop gains). The
  reset setting is stable at 1, 3 and 6 Gb/s.
- `.ci/run` from a clean clone with an empty HOME (commit e6eebb0, 32 minutes), and `make ci-flow` of commit
  6a86de1 in a clean clone.

Open, and known weak:
- Shift hold at FF is +4.8 ps at the output axis_tdata[41], under the 5 ps that flat timing at the top would
  like. The flow adds its 15 ps only to the tester's inputs, not to its outputs.
- Func setup at SS is +5.5 ps on bank 2's read-modify-write path. The ECO's swap of that bank's read clock buffer
  to RVT, which brought its lead from 20.2 to 11.4 ps, cost 8.9 ps of it. The ECO weighs no setup.
- `make model` fails: the handshake model, which now follows the RTL's acknowledge at H1, finds that a packet
  whose word axis_tready holds for the whole of a core reset is not closed with an aborted trailer
  (doc/spec.rst, Protocol models). The RTL is frozen and has not been changed.
- Under a frequency offset the slicer loses or repeats a bit where a word boundary passes a bit centre, at any
  gain setting (doc/spec.rst, Loop gains). The bench has no run with an offset, so this rests on the model.
- Histogram updates drop unevenly: 24.2% at 8 Gb/s and about 60% at 6 Gb/s on random data, and the dropped lane depends on the
  data, so the bins are biased (doc/integration.rst, Histogram update drops).
- Six mutants survive within the bars: the slicer's slot for the sixth bit position, the dump FIFO's empty
  compare, upper bits of three long counters, and the shift-mode reset bypass, which the functional bench never
  enters.
- Every macro timing and power figure is an estimate: the kit's SRAM views are typical only, with a 10% derate.
- The LEF abstract blocks M1 to M9 over the whole outline, the keep-out included.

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
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| doc/ | the specification, the interface, the design review, the integration notes and the release note |
| runs/ | the run table and the records of runs that decided something |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench,
coverage and mutants checks beside the flow through global placement, then the early sign-off run on the
globally placed database and the floorplan check.

| command | what it does |
|---|---|
| `make ci` | everything that CI runs |
| `make function` | `signoff run signoff/kapok_trig.toml --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan, scan swap, power grid, global placement and scan stitching |
| `make final` | the whole flow to GDS: placement, clock trees, routing, fill |
| `make eco` | the ECO on the routed database: threshold-flavour swaps, and repair with a detailed route where they fall short |
| `make signoff` | the flow and the ECO, `signoff run signoff/kapok_trig.toml`, the own checks, the simulations and the views |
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
| `make model` | the Murphi models of the bank pipeline and the arm, stop, dump and snapshot handshake (outside CI) |

`make signoff` rebuilds every result from the committed files. It took 3 hours 42 minutes in R6 at 12 threads; its
detailed route peaks near 28 GB, so nothing else large should run beside it. `python3
scripts/worst_paths.py build/signoff/kapok_trig/timing --run R --commit C --out F` writes the worst paths.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout with its Python module, Python 3, Debian's python3-pil for `make picture`, and rumur for `make model`.
`build/` holds every generated file and is never committed.
