# kapok_trig

kapok_trig is one channel of the eye-qualified protocol trigger of a serial-data oscilloscope ASIC. It takes 32
eight-bit ADC samples per nanosecond on a forwarded clock, recovers the serial clock from threshold crossings,
decodes 8b/10b symbols and pulses the timebase when programmed header fields match. Beside the trigger it tests
every sample against a hexagon eye mask, records mask hits in an event SRAM and accumulates an eye histogram in
eight register-file banks. It is built flat in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) with OpenROAD-flow-scripts.

![final layout](runs/images/layout.png)

The picture shows the routed design of run R4: the hatched south-west corner is the keep-out for the
sample-clock PLL's loop filter, the dark blocks are the nine SRAM macros, coloured cells are flops by unit and
grey cells are logic. It is drawn by `scripts/layout_picture.py` from a cell list that `scripts/dump_cells.tcl`
writes (`make picture`).

## Status

The design is not signed off. Run R4 ran `make signoff` on the flow of commit `a9f5f6d` from the clock tree on,
with R3's synthesis, floorplan and placement, whose inputs that commit leaves unchanged (runs/r4_gate_copies.rst).
Its clock tree meets the insertion and skew targets. Three misses remain, each within a few picoseconds of its
limit and each left for an ECO on the routed database: one shift-mode hold endpoint at FF, the slew of one
placement-buffered net and one macro clock lead. Run R3 (runs/r3_shift_budgets.rst), on the flow of commit
`f179f7b`, met hold and slew everywhere and missed only the clock targets. `N_INTERP` is 6, the setting nearest
the planned 50,000 cells (see the specification's interpolator count), so the highest data rate is 6 Gb/s.

The RTL is frozen at commit `d11ac9b`. After the freeze an RTL change needs a reason from a report, a review or a
failing test. The outline is fixed at a die of 171.936 x 143.100 um and a core of 169.776 x 140.940 um, at
52.95% utilization of the core less the keep-out at floorplan (R1, `flow/outline.tcl`), 52.33% after placement
and 55.15% in R4's final layout.

Layout and timing figures come from run R4 (RTL of commit `d11ac9b`, flow of commit `a9f5f6d`, `make signoff
FLOW_THREADS=8 SIGNOFF_ARGS=--record` from the clock tree on, taken up again with `FLOW_THREADS=12` from global
routing after the out-of-memory killer stopped the first detailed route). The sign-off run of R4 wrote
runs/signoff.csv.

| target | specification | measured | source |
|---|---|---|---|
| cells, synthesized by the flow | about 50,000, size check at most 100,500 | 69,350 at N_INTERP = 6; 72,410 in the final layout | sign-off size, `make check-vt` |
| setup at SS, 5% OCV, 30 ps uncertainty | met | func +16.1 ps (SS), +105.9 ps (TT), +87.1 ps (FF) at flop and macro endpoints, 0 ps at the lockup latches, which borrow; shift met | sign-off slack |
| hold at SS, TT and FF | met | func +23.4 ps (SS), +14.6 ps (TT), +7.9 ps (FF); shift +23.4 ps (SS), +12.3 ps (TT), -0.2 ps at one endpoint (FF, miss); output hold met | sign-off slack |
| hold buffers by endpoint class | under 8% of cell area | 3.13%: crossing 0.02%, macro pin 0.84%, scan path 1.92%, other 0.35% | `make check-hold-buffers` |
| core_clk insertion and skew | 350 ps, 80 ps | 334.6 ps, 38.4 ps at SS, with the port's driving cell and the 5% late derate | `make check-clocks` |
| macro clock lead over launching flops | 0 to 20 ps (plan) | 17 of 18 pins from 2.8 to 18.9 ps; bank 0 wclk -1.7 ps (miss) | `make check-clocks` |
| smp_clk insertion | 350 ps | 204.2 ps at SS | `make check-clocks` |
| slew | Liberty's 320 ps | 340.4 ps on 32 pins at SS, 355.0 ps on 57 at FF, all on one net (miss) | sign-off electrical |
| trigger latency | 16 core cycles at most | 12.2 cycles, largest seen | bench workload |
| decoded line rate per interpolator | 990 Mb/s at least | 1,000.2 Mb/s (6,001.3 Mb/s with 6) | bench workload |
| SLVT share | 25% of cells at most | 7.13% | `make check-vt` |
| static IR drop | 3% per rail | 1.72% VDD, 1.99% VSS, at 86.6 mW | sign-off ir and power |
| starting utilization | 53% | 52.95% at floorplan | R1 floorplan |
| keep-out | no cell, no signal wire | none on M1 to M7 | `make check-keepout` |

The sign-off command's run on R3 passed design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, DRC, LVS, corners, parasitics, sdc,
constrained, exceptions, clocks and goals. Slack and electrical failed only on their pending rows, since nothing
failed under them any more. The lock check did not apply where the clone stood; `make function` runs it in CI.

The sign-off command's run on R4 (SIGNOFF FAIL) passed the same 25 checks, with IR drop 1.72% on VDD and 1.99%
on VSS at 86.6 mW. Slack and electrical fail on the misses above. On R4 the scan shift simulation
and the RTL four-state simulation passed; the netlist four-state simulation and the views were still running
when this was written, and both passed on R3.

Closed:
- Shift-mode hold at the ports, after the flow's constraints gave every functional port the tester's shift
  budget: R3 met hold in every mode and corner, where R2 missed by up to 106 ps.
- core_clk insertion and skew (R4).
- Static IR drop, after the grid above M6 was rebuilt (runs/g1_supply_grid.rst): M7 straps every 5.4 um, M8
  and M9 straps of 2.0 um every 10.8 um, and the bumps on M8 and M9 crossings.
- `make signoff` from a clean checkout, end to end, in about three hours (R2).
- The bench: twelve runs, all passing, 28 of 30 drawn mutants and 16 of 20 in control logic caught, 99.7% of
  lines and 99.2% of branches covered (R3), all in CI. `.ci/run` passed from a clean clone of commit e6eebb0
  with an empty HOME in 32 minutes, the mutants being the longest part (26 minutes beside the flow's 20).
- Routing with no violation, the layout checks of the sign-off command, LVS by tracing (ASAP7 has no LVS deck),
  equivalence of the final netlist with the synthesized one, crossings and structure.
- The scan ports each have a buffer, and the lockup latches sit on their own tree (clock slew passes).
- The scan shift simulation on the final netlist (`make scan-sim`): 16 chains of 605 to 606 flops, each chain's
  delay equal to its flop count, every flop on a chain, with every functional input and reset changing in each
  shift cycle.
- The four-state simulations of the RTL and the synthesized netlist, with no control output unknown after reset.
- The hand-off views (`make views`) at SS, TT and FF, each written in a session of its own.

Open, and known weak:
- Shift hold at FF misses by 0.2 ps at one endpoint (scan_in[5] to u_csr.lane_slot[20]), a path that had 0.5 ps in
  R3. The flow's hold repair judges it on estimated wires.
- Slew reaches 340.4 ps at SS on 32 pins of net7327, which a placement buffer drives into 105 mask-test gate
  inputs about 20 um away. The same net read up to 312 ps in R3 on the same placement.
- One macro clock pin, bank 0 wclk, trails its launching flops by 1.7 ps against the planned 0 to 20 ps lead. The
  tree step aims each pin at a 10 ps lead on estimated wires, and routing moved this one by 12 ps.
- These three are left for an ECO on the routed database with extracted parasitics, which is not written yet.
- core_clk insertion was 386.7 ps in R3 and is 334.6 ps in R4, after every clock gate with more than 100 flops
  was copied by location before the tree (runs/c4_gate_copies_and_macro_leads.rst).
- Six mutants survive within the bars: the slicer's slot for the sixth bit position (no case ends a matching
  symbol there), the dump FIFO's empty compare (the readout never finds it empty at the specified clock ratios),
  upper bits of three long counters, and the shift-mode reset bypass, which the functional bench never enters.
- Every macro timing and power figure is an estimate: the kit's SRAM views are typical only, with a 10% derate.
- The integral path of the loop is off by default. Its stable gains are measured on the reference model only
  (doc/spec.rst, Loop gains), since the bench has no run with a frequency offset. Under an offset the slicer loses
  or repeats a bit where a word boundary passes a bit centre, at any gain setting.
- `make model` fails: a packet whose word axis_tready holds for the whole of a core reset is not closed with an
  aborted trailer (doc/spec.rst, Protocol models).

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
| `make grid-estimate` | static drop of a trial grid (`GRID=`) on a routed database, with an earlier sign-off run's power |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi models of the bank pipeline and the arm, stop, dump and snapshot handshake (outside CI) |

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3, and rumur for `make model`. `build/` holds every generated file and is never committed.
