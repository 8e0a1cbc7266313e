# kapok_trig

kapok_trig is one channel of the eye-qualified protocol trigger of a serial-data oscilloscope ASIC. It takes 32
eight-bit ADC samples per nanosecond on a forwarded clock, recovers the serial clock from threshold crossings,
decodes 8b/10b symbols and pulses the timebase when programmed header fields match. Beside the trigger it tests
every sample against a hexagon eye mask, records mask hits in an event SRAM and accumulates an eye histogram in
eight register-file banks. It is built flat in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) with OpenROAD-flow-scripts.

![final layout](runs/images/layout.png)

The picture shows the routed design of run R1: the hatched south-west corner is the keep-out for the
sample-clock PLL's loop filter, the dark blocks are the nine SRAM macros, coloured cells are flops by unit and
grey cells are logic. It is drawn by `scripts/layout_picture.py` from a cell list that `scripts/dump_cells.tcl`
writes (`make picture`).

## Status

The design is not signed off. Run R1 took the RTL of commit `d11ac9b` through scan, clock trees, routing and
GDS with no routing violation, and the sign-off command and the project's own checks ran on its result. Setup
is met in every corner. What is open stands in `signoff/pending` and in the list below. `N_INTERP` is 6, the
setting nearest the planned 50,000 cells (see the specification's interpolator count), so the highest data rate
is 6 Gb/s.

The RTL is frozen at commit `d11ac9b`. After the freeze an RTL change needs a reason from a report, a review or a
failing test. The outline is fixed at a die of 171.936 x 143.100 um and a core of 169.776 x 140.940 um, at
52.95% utilization of the core less the keep-out at floorplan (R1, `flow/outline.tcl`), 52.33% after placement
and 54.66% in the final layout.

Layout figures come from run R1 on the RTL of commit `d11ac9b` with the flow of commit `2714638`, sign-off
figures from `signoff run signoff/kapok_trig.toml` on its result (build/signoff/kapok_trig, with the slack rerun
after the shift constraints of commit `5962a64`), and the bench figures from `make function`.

| target | specification | measured | source |
|---|---|---|---|
| cells, synthesized by the flow | about 50,000, size check at most 100,500 | 69,272 at N_INTERP = 6; 71,427 in the final layout | R1 synthesis, `make check-vt` |
| setup at SS, 5% OCV, 30 ps uncertainty | met | +28.4 ps (func SS), +186 ps (TT), +272 ps (FF); shift met | sign-off slack |
| hold at SS, TT and FF | met | func +27.1 ps (SS), +11.5 ps (TT), -0.6 ps at one macro input (FF); shift -106.5 ps at 31 endpoints and -33.4 ps at 48 outputs (SS) | sign-off slack |
| hold buffers by endpoint class | under 8% of cell area | 2.18%: crossing 0.00%, macro pin 0.72%, scan path 1.31%, other 0.15% | `make check-hold-buffers` |
| core_clk insertion and skew | 350 ps, 80 ps | 369.4 ps (miss) with the port's driving cell and the 5% late derate, 68.4 ps, at SS | `make check-clocks` |
| smp_clk insertion | 350 ps | 205.5 ps at SS | `make check-clocks` |
| trigger latency | 16 core cycles at most | 12.2 cycles, largest seen | bench workload |
| decoded line rate per interpolator | 990 Mb/s at least | 1,000.2 Mb/s (6,001.3 Mb/s with 6) | bench workload |
| SLVT share | 25% of cells at most | 7.29% | `make check-vt` |
| static IR drop | 3% per rail | 9.78% VDD, 8.17% VSS (miss), at 86.4 mW | sign-off ir and power |
| starting utilization | 53% | 52.95% at floorplan | R1 floorplan |
| keep-out | no cell, no signal wire | none on M1 to M7 | `make check-keepout` |

The sign-off command's run on R1 passed lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure (after the listed constant and unread ports), crossings, placement, macros, grid, routing, antenna,
power, DRC, LVS, corners, parasitics, sdc, constrained, exceptions and goals. Slack, clocks, electrical, IR drop
and record stand open in `signoff/pending`, so the verdict is not SIGNOFF PASS.

Closed:
- The bench: twelve runs, all passing, 28 of 30 drawn mutants and 16 of 20 in control logic caught, 99.5% of
  lines and 98.6% of branches covered, all in CI. `.ci/run` passed from a clean clone of commit e6eebb0 with an
  empty HOME in 32 minutes, the mutants being the longest part (26 minutes beside the flow's 20).
- Routing with no violation, the layout checks of the sign-off command, LVS by tracing (ASAP7 has no LVS deck),
  equivalence of the final netlist with the synthesized one, crossings and structure.
- The scan shift simulation on the final netlist (`make scan-sim`): 16 chains of 605 to 606 flops, each chain's
  delay equal to its flop count, every flop on a chain.
- The four-state simulation of the RTL (`make xprop-sim`), with no control output unknown after reset.

Open, and known weak:
- Static IR drop is 9.78% on VDD and 8.17% on VSS against 3%, with 27.5 mV of average drop on VDD at 86.4 mW.
  The worst points are the histogram macros at the south edge, and the feed points are 16 per rail on M9. The
  grid between M9 and the rails needs more metal; this is the largest open item.
- One lockup latch's clock pin sees 157 ps of slew at TT against 60 ps, since the stitcher placed it beside the
  next segment, far from its own tree; the stitcher now places it by its own tree.
- core_clk insertion is 369.4 ps at SS against 350 ps. The deepest flops sit behind six levels of BUFx12 and the
  delay buffers that balance the register tree against the gated subtrees (runs/c2_tree_iterations.rst).
- Hold in shift mode misses at the reset ports' first synchronizer stages, the AXI4-Lite input registers and 48
  outputs, because every tree carries scan_clk in shift with insertions from 150 to 390 ps, and the flow's
  constraints of R1 gave the functional ports no shift budget. They now do (commit `5962a64`), for the next run.
- Hold in the functional mode misses by 0.6 ps at one histogram macro input at FF.
- The scan ports meet logic without a buffer (sign-off electrical).
- Of the macro clock pins, eleven of eighteen lead their launching flops by the planned 0 to 20 ps; five trail
  by up to 8.4 ps and two lead by 24 and 42 ps.
- `make signoff` has not yet run end to end from a clean checkout; R1 was built stage by stage in one work area,
  with some stages kept across constraint changes that touched only reset-bypass and scan-mode paths
  (runs/r1_first_full_pass.rst).
- Six mutants survive within the bars: the slicer's slot for the sixth bit position (no case ends a matching
  symbol there), the dump FIFO's empty compare (the readout never finds it empty at the specified clock ratios),
  upper bits of three long counters, and the shift-mode reset bypass, which the functional bench never enters.
- Every macro timing figure is an estimate: the kit's SRAM views are typical only, with a 10% derate.
- The integral path of the loop is off by default; its stable range of KI has not been measured.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; the top is `kapok_trig` |
| models/ | simulation models of the two register-file macros, with the pins of their LEF views |
| tb/ | the self-checking testbench `kapok_trig_tb` |
| model/ | the Python reference model, the case generator and the Murphi protocol models |
| tests/cases/ | stimulus and expected results written by `model/gen_cases.py` |
| tests/scan/, tests/xprop/, tests/cells/ | the scan shift and four-state testbenches and the models of the clock gate and lockup latch |
| constraints/ | SDC for the functional and shift modes, and the flow's SDC |
| flow/ | the ORFS configuration and its Tcl hooks: outline, pins, macros, power grid, scan swap and stitch, clock trees |
| scripts/ | the floorplan check, the own sign-off checks, the scan and four-state simulations, the hand-off views and the layout picture |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| doc/ | the specification, the interface, the design review |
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
| `make signoff` | the whole flow, `signoff run signoff/kapok_trig.toml`, the own checks, the simulations and the views |
| `make own-checks` | hold buffers by class, clock insertion and skew, SLVT share, keep-out and utilization |
| `make scan-sim`, `make xprop-sim`, `make xprop-sim-netlist` | scan shift and four-state simulations |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC for integration, in build/views |
| `make report-timing` | slack of a stage's database at one corner and mode |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, keep-out, pins, macros, layers and chains of the placed design |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi models of the bank pipeline and the arm, stop, dump and snapshot handshake (outside CI) |

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3, and rumur for `make model`. `build/` holds every generated file and is never committed.
