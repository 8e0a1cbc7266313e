# kapok_trig

kapok_trig is one channel of the eye-qualified protocol trigger of a serial-data oscilloscope ASIC. It takes 32
eight-bit ADC samples per nanosecond on a forwarded clock, recovers the serial clock from threshold crossings,
decodes 8b/10b and pulses the timebase when programmed header fields match, and beside the trigger it tests every
sample against a hexagon eye mask, records mask hits in an event SRAM and builds an eye histogram in eight
register-file banks. It is built flat in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) with OpenROAD-flow-scripts, with
six interpolators, so the highest data rate is 6 Gb/s.

![final layout of release 2.0](runs/images/layout_2_0.png)

Release 2.0's final layout from run R14, with the flops coloured by unit.

Release 2.0 is the signed-off layout. It is laid out again from synthesis, and its RTL is 1.0's with the
changes of 1.1 and 1.2 and three corrections: both loop corrections of a word reach the slot phases of the same
later word, a record held for its frame's header is written only while CTRL.event_en = 1, and trg_index comes
from a symbol whose pattern TRIG_CTRL enables. ID reads 0x4B540300. Run R14 built it with `make signoff` on
commit 575b59c. Its sign-off run gave SIGNOFF PASS with 28 checks passed and every project check passing, and
its release run (`--release`) gave SIGNOFF PASS with 29. Macro timing and power figures are estimates, as the
kit's SRAM views are typical only. The table gives 2.0's figures.

Release 2.0 keeps a fault of every release: a header that ends early at a K symbol or an errored symbol does not
release a first mask hit, so the hit's record waits for the frame's end and is lost if CTRL.event_en goes to 0
before it. Release 2.1 mends it and is what `make` now builds (ID 0x4B540400), but it is not signed off. Run R15
took it through the flow to a clean detailed route, and the ECO stage's detailed route on that database did not
converge, so 2.1 has no final database yet ([runs/r15_release_2_1.rst](runs/r15_release_2_1.rst)).

| target | specification | 2.0 | run, commit |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | met | +12.9 ps func, +1,736.1 ps shift | R14, 575b59c |
| hold at SS, TT and FF | met, +5 ps aim | +26.3, +16.6, +6.4 ps in both modes | R14, 575b59c |
| hold buffers | under 8% of cell area | 3.19%, by class in [runs/hold_report_2_0.rst](runs/hold_report_2_0.rst) | R14, 575b59c |
| core_clk insertion and skew | 350 ps, 80 ps | 345.6 ps, 59.3 ps at SS | R14, 575b59c |
| smp_clk insertion | 350 ps | 201.9 ps at SS | R14, 575b59c |
| slew | Liberty's 320 ps | 285.8 ps at SS | R14, 575b59c |
| trigger latency | 16 core cycles at most | 12.2 cycles | R14, 575b59c |
| decoded line rate per interpolator | 990 Mb/s at least | 1,000.2 Mb/s | R14, 575b59c |
| cells | about 50,000 | 70,014 synthesized, 73,121 placed | R14, 575b59c |
| SLVT share | 25% of cells at most | 7.06% | R14, 575b59c |
| static IR drop | 3% per rail | 1.73% VDD, 2.00% VSS at 86.7 mW | R14, 575b59c |
| die area | 24,605 um2 at most | 24,604 um2 (the outline of the RTL freeze) | R14, 575b59c |
| starting utilization | 53% | 53.17% at the floorplan, 55.52% final | R14, 575b59c |
| keep-out | no cell, no signal wire | none on M1 to M7 | R14, 575b59c |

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
  in R14. `make signoff` at commit 54b4453 builds it (variants rel20 and rel20_eco, signoff/kapok_trig_2_0.toml).
- 2.1, a new layout of 2.0's RTL in which a header that ends early releases the frame's first mask hit
  ([runs/r15_release_2_1.rst](runs/r15_release_2_1.rst)). Routed in R15, not signed off.

The flow of 1.0 and the ECO chains of 1.1 and 1.2 (eco/eco.mk, eco/eco12.mk and the scripts they call, and the
configurations signoff/kapok_trig.toml, kapok_trig_eco.toml and kapok_trig_eco12.toml) stay in the tree outside
the build and CI. `make signoff` at commit 071c66b runs them.

[doc/release.rst](doc/release.rst) gives the figures of every release, their runs, listed misses and known
weaknesses.

## Open

- Release 2.1 is not signed off. In R15 the ECO stage needed five new or resized cells on the routed database
  (setup -0.7 ps at SS and 18 slew or capacitance misses at FF in the flow's view), and its detailed route
  stopped at 1,073 violations, with M1 and M2 spacing markers that the router did not reduce. Its sign-off run,
  the project's checks and the views of 2.1 have not been run (signoff/pending). The sign-off command's slack,
  electrical and clocks checks on the routed database before the ECO found 18 loads of one net at up to 329.4 ps
  of slew at FF (limit 320 ps) and one bank write-data pin 0.7 ps short at SS, and passed the clocks.
- Release 1.2 is not signed off: the DRC deck finds five 20 nm corner-to-corner misses in its sampled windows
  and the routing check 29 corner-to-corner and 6 end-of-line misses beside the ECO's new wiring, and its spares
  reach 40.3 um, not 15 um (signoff/pending). 2.0 and then 2.1 replace its layout in the build.
- Two mutants survive, bit 5 of one 7-bit segment of the drop counter and bit 29 of LOST_RECORDS. They need
  more drops or lost records than a bench run gives, and no register presets them.
- The bench's twelve runs took 43 s in R14's sign-off run, beside other checks, over the 40 s aim.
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
the simulations and the hand-off views on it. On R15's build it stops in the ECO stage's detailed route. In R14 the flow and its ECO stage took about 3 hours at `FLOW_THREADS=12`, the
detailed route 100 minutes of it, and the sign-off run about 50 minutes. The chain resumes: the same command starts
again at the first unfinished stage, since every stage writes its database when it ends and make skips what is
already built. The detailed route peaks near 28 GB.

Every make target and folder is listed in [doc/release.rst](doc/release.rst). `build/` holds every generated
file and is never committed.
