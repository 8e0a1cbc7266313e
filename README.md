# kapok_trig

kapok_trig is one channel of the eye-qualified protocol trigger of a serial-data oscilloscope ASIC. It takes 32
eight-bit ADC samples per nanosecond on a forwarded clock, recovers the serial clock from threshold crossings,
decodes 8b/10b and pulses the timebase when programmed header fields match, and beside the trigger it tests every
sample against a hexagon eye mask, records mask hits in an event SRAM and builds an eye histogram in eight
register-file banks. It is built flat in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) with OpenROAD-flow-scripts, with
six interpolators, so the highest data rate is 6 Gb/s.

![final layout of release 2.1](runs/images/layout_2_1.png)

Release 2.1's final layout from run R16, with the flops coloured by unit.

Release 2.1 is not signed off. Release 2.0 (run R14, commit 54b4453) is the last signed-off layout. 2.1's RTL
is 1.0's with the changes of 1.1, 1.2 and 2.0 and one more correction: a header that ends early at a K symbol or
an errored symbol releases the frame's first mask hit, so its record is written at once and no longer waits for
the frame's end. ID reads 0x4B540400. Run R15 took it from synthesis to a clean detailed route, and run R16 routed
the ECO stage's changes and ran `make signoff` on commit 759e604: the sign-off command gave SIGNOFF PASS with 28
checks, but two of the project's own checks failed (`check_clocks` and the views' model check). Run R17 laid 2.1
out again with a changed ECO stage (commit 55b4018): both of those checks pass on its layout, but its sign-off run
failed on its netlist, where the ECO gave a new cell and its net one name. The name is mended in the tree, and the
ECO and sign-off have not been run again. signoff/pending lists the three items. Macro timing and power figures
are estimates, as the kit's SRAM views are typical only. The table gives R16's figures, which the sign-off command
passed ([runs/r16_release_2_1_signoff.rst](runs/r16_release_2_1_signoff.rst)); R17's are in
[runs/r17_release_2_1_eco.rst](runs/r17_release_2_1_eco.rst).

| target | specification | 2.1 | run, commit |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | met | +6.3 ps func, +1,738.3 ps shift | R16, 759e604 |
| hold at SS, TT and FF | met, +5 ps aim | +20.8, +13.4, +4.4 ps in both modes (0.6 ps under the aim at FF) | R16, 759e604 |
| hold buffers | under 8% of cell area | 3.21%, by class in [runs/hold_report_2_1.rst](runs/hold_report_2_1.rst) | R16, 759e604 |
| core_clk insertion and skew | 350 ps, 80 ps | 329.3 ps, 34.4 ps at SS | R16, 759e604 |
| smp_clk insertion | 350 ps | 199.4 ps at SS | R16, 759e604 |
| slew | Liberty's 320 ps | 281.1 ps at FF, 279.5 ps at SS | R16, 759e604 |
| trigger latency | 16 core cycles at most | 12.2 cycles | R16, 759e604 |
| decoded line rate per interpolator | 990 Mb/s at least | 1,000.2 Mb/s | R16, 759e604 |
| cells | about 50,000 | 69,236 synthesized, 72,386 placed | R16, 759e604 |
| SLVT share | 25% of cells at most | 6.67% | R16, 759e604 |
| static IR drop | 3% per rail | 1.73% VDD, 2.00% VSS at 86.6 mW | R16, 759e604 |
| die area | 24,605 um2 at most | 24,604 um2 (the outline of the RTL freeze) | R16, 759e604 |
| starting utilization | 53% | 52.73% at the floorplan, 55.10% final | R15, c68baad; R16, 759e604 |
| keep-out | no cell, no signal wire | none on M1 to M7 | R16, 759e604 |

## Releases

- 1.0, commit e2aee19 on the RTL frozen at d11ac9b, signed off in run R6 and again in R12.
- 1.1, an ECO on 1.0's routed layout that fixes the slicer's bit slips at a word boundary, the readout's open
  packet after a core reset with the stream held, and the histogram's drops on the highest lanes. Signed off in
  R12, with the release runs of both passing ([runs/r12_clean_rebuild.rst](runs/r12_clean_rebuild.rst)).
- 1.2, an ECO on 1.1's final database that adds a metal-programmable revision field and 112 spare groups. Not
  signed off: routing and DRC spacing misses beside the new wiring, listed item by item in signoff/pending
  ([runs/r13_eco_1_2.rst](runs/r13_eco_1_2.rst)).
- 2.0, a new layout of 1.2's RTL with three corrections ([runs/r14_release_2_0.rst](runs/r14_release_2_0.rst)).
  It keeps 1.0's outline, pins and floorplan scripts and the revision field, and has no spare groups. Signed off
  in R14, with a fault that 2.1 mends: a first mask hit after a header that ended early waited for the frame's
  end and was lost if CTRL.event_en went to 0 before it. `make signoff` at commit 54b4453 builds it (variants
  rel20 and rel20_eco, signoff/kapok_trig_2_0.toml).
- 2.1, a new layout of 2.0's RTL in which a header that ends early releases the frame's first mask hit
  ([runs/r15_release_2_1.rst](runs/r15_release_2_1.rst)). Not signed off: R16's layout (commit 759e604) gave
  SIGNOFF PASS and failed two project checks ([runs/r16_release_2_1_signoff.rst](runs/r16_release_2_1_signoff.rst)),
  and R17's layout (commit 55b4018) passes those checks but its sign-off run failed on a name clash in its netlist
  ([runs/r17_release_2_1_eco.rst](runs/r17_release_2_1_eco.rst)). `make signoff` builds it (variants rel21 and
  rel21_eco, signoff/kapok_trig_2_1.toml).

The flow of 1.0 and the ECO chains of 1.1 and 1.2 (eco/eco.mk, eco/eco12.mk and the scripts they call, and the
configurations signoff/kapok_trig.toml, kapok_trig_eco.toml and kapok_trig_eco12.toml) stay in the tree outside
the build and CI. `make signoff` at commit 071c66b runs them.

[doc/release.rst](doc/release.rst) gives the figures of every release, their runs, listed misses and known
weaknesses.

## Open

- 2.1 is not signed off (signoff/pending). On R16's layout `check_clocks` finds bank 2's rclk 26.9 ps ahead of
  its launching flops (plan 0 to 20 ps), and the views' model check finds the `axil_rdata[3]` delay table at 10 fF
  more load up to 12.4 ps off the block (10 ps tolerance). The ECO stage now puts a delay cell in front of a macro
  clock buffer that leads by over 19 ps, keeping its wire, and moves output buffers over 25 um from their pins
  beside them. On R17's layout both checks pass (leads 3.6 to 19.7 ps, tables within 2.85 ps), but its sign-off
  run failed gatesim, equiv, rtl, structure, crossings, power and ir, and the scan simulation failed, because the
  delay cell and its output net were both named `macro_clock_delay_7`, which Yosys and Verilator reject. The net
  is now `macro_clock_delayed_7`; the ECO (about 45 minutes) and `make signoff` have to run again. Bank 3's rclk
  leads by 19.7 ps in R17, 0.3 ps inside the window.
- Two macro clock buffers (bank 0's and the event SRAM's rclk) are RVT, chosen by the ECO's flavour swap, where
  the plan gives the clock tree LVT.
- Hold at FF is +4.4 ps in 2.1, met but 0.6 ps under the +5 ps aim.
- Release 1.2 is not signed off: the DRC deck finds five 20 nm corner-to-corner misses in its sampled windows
  and the routing check 29 corner-to-corner and 6 end-of-line misses beside the ECO's new wiring, and its spares
  reach 40.3 um, not 15 um (signoff/pending). 2.0 and then 2.1 replace its layout in the build.
- Two mutants survive, bit 5 of one 7-bit segment of the drop counter and bit 29 of LOST_RECORDS. They need
  more drops or lost records than a bench run gives, and no register presets them.
- The bench's run time depends on the load. The twelve runs took 43 s in R14's `make function` beside a detailed
  route, over the 40 s aim, and their simulations 32.5 s in R16's sign-off run (Verilator's wall times, without
  compilation).
- Releases 2.0 and 2.1 have no spare cells, so a metal-only change of either can set its revision bits but has
  no gates to fix logic with.

## Building and testing

The tools are the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with its ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout
with its Python module and Python 3. `make picture` also needs Debian's python3-pil, and `make model` rumur.

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench,
coverage and mutants checks of release 2.1 and the bench at N_INTERP = 10, beside the flow through global
placement, then the early sign-off run on the placed database and the floorplan check.

`make signoff` builds release 2.1 from the committed files and runs the sign-off command, the project's checks,
the simulations and the hand-off views on it. In R15 and R16 the flow took about 2 h 45 min at `FLOW_THREADS=12`,
the detailed route 96 minutes of it, the ECO stage about 50 minutes more, and the sign-off run about 45
minutes. The chain resumes: the same command starts again at the first unfinished stage, since every stage writes
its database when it ends and make skips what is already built. The detailed route peaks near 28 GB.

Every make target and folder is listed in [doc/release.rst](doc/release.rst). `build/` holds every generated
file and is never committed.
