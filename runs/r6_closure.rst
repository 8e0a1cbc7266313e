R6: the closure run, from a clean clone to the views
====================================================

A fresh clone of commit ``e2aee19``, with an empty build folder under /var/cache and an empty HOME, ran ``make
signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` once, from synthesis through the flow, the ECO, the sign-off
command, the project's own checks, the simulations and the views. No result of another run was used and the thread
count stayed at 12. It started at 01:04 and ended at 04:47, after 3 hours 42 minutes; make exited with an error because the sign-off
command's verdict was FAIL on two stale pending rows (below), and every other part passed. Against R4 the flow had the fixes of X1 (x1_eco_on_r4.rst):
the port budgets' reference registers chosen on estimated wires, hold repair on the tester's inputs 15 ps past
the budget, a 20% slew margin, and the ECO stage on the routed database.

Stage times::

   1_2_yosys        4:30      3_3_place_gp    9:42      5_1_grt      8:08
   2_1_floorplan    0:37      3_4_resized     1:22      5_2_route   85:39 (27.4 GB peak)
   4_1_cts         17:56      3_5_place_dp    3:11      6_report     5:28

For its first 80 minutes a detailed route left over from an ECO trial ran beside it on eight threads (24 GB).
That slowed placement and the tree step but changes no result, since every stage repeats exactly at a fixed
thread count. It was stopped as R6's detailed route began.

Placement repaired 16 slew violations with 32 buffers (R4: 8 with 18). The tree step inserted 2,088 hold
buffers and ended at 0.00 ps of setup and +11.05 ps of hold in the flow's view. Global routing ended with no
overflow (M2 45.0%, M3 40.9%), and its repair added 17 slew buffers on 9 nets and 79 hold buffers, ending at
+12.0 ps of hold. Detailed routing reached no violation in its eighth pass (25,530, 3,987, 3,107, 114, 4, 5, 5,
0), with 408,256 um of wire and 795,703 vias.

The ECO
-------

The ECO read the routed database with the SPEF at both corners, with the tester's budgets as signed off::

   eco: before slow: setup 0.0 ps on 8 endpoints, hold 13.8 ps on 0 endpoints, 0 slew or capacitance misses
   eco: before fast: setup 0.0 ps on 8 endpoints, hold 4.5 ps on 0 endpoints, 0 slew or capacitance misses
   eco: flavour: u_hist.bank\[6\].u_bank.u_mem.u_ram/rclk leads by 19.3 ps with BUFx4f_ASAP7_75t_L, 4.5 ps with BUFx4f_ASAP7_75t_R
   eco: flavour: u_hist.bank\[2\].u_bank.u_mem.u_ram/rclk leads by 20.2 ps with BUFx24_ASAP7_75t_L, 11.4 ps with BUFx24_ASAP7_75t_R
   eco: flavour: u_hist.bank\[0\].u_bank.u_mem.u_ram/rclk leads by 21.9 ps with BUFx4f_ASAP7_75t_L, 6.7 ps with BUFx4f_ASAP7_75t_R
   eco: left after the swaps: 0 slew or capacitance misses, 0 macro clock leads outside 1 to 19 ps, setup 0.0 ps, hold 4.5 ps
   eco: no new cells are needed, and the wiring is kept

It changed three cells, the clock buffers of three macro read clocks, from LVT to RVT, added no cell and rerouted
no net. The 0.0 ps of setup is at the lockup latches, which borrow. The slew fix before routing held: no pin came
within 5% of Liberty's 320 ps. The swap on bank 2's read clock made its read data 8.9 ps later, and the bank's
read-modify-write path at SS went from +14.4 ps before the ECO to +5.5 ps after it (``make report-timing`` on
both databases). Its lead of 20.2 ps lay 0.2 ps outside the plan's window, and RVT was the only flavour that
brought it inside, so the ECO paid setup that the plan did not ask for. It weighs no setup, which is its main
weakness.

Flow and sign-off
-----------------

The ECO's report of the 20 worst shift hold endpoints at FF agrees with the sign-off command's to 0.5 ps, the
flow being the more pessimistic (mean 0.2 ps)::

   endpoint                                 sign-off    flow
   axis_tdata[41]                                  4.8     4.5
   axis_tdata[62]                                  6.8     6.5
   u_csr.axil_rdata[26]$_SDFFE_PP0P_/D             7.6     7.2
   axis_tdata[43]                                  7.6     7.3
   axis_tdata[45]                                  7.7     7.4
   u_csr.axil_rdata[24]$_SDFFE_PP0P_/D             7.9     7.4
   axis_tdata[38]                                  8.6     8.3
   u_hist.bank[0].u_bank.u_mem.u_ram/ren_in        8.9     8.9
   axis_tdata[30]                                  9.5     9.2
   u_csr.total_hi_q[12]$_SDFFE_PP0P_/D             9.9     9.4
   u_csr.axil_rdata[28]$_SDFFE_PP0P_/D            10.1     9.6
   u_csr.axil_rdata[27]$_SDFFE_PP0P_/D            10.4     9.9
   interp[3].u_interp.out_pos[8]$_DFF_P_/SI        9.9     9.9
   u_csr.axil_rdata[19]$_SDFFE_PP0P_/D            10.4     9.9
   interp[3].u_interp.out_pos[3]$_SDFF_PP1_/SI    10.0    10.0
   interp[0].u_interp.out_pos[3]$_SDFF_PP1_/SI    10.2    10.2
   u_mask.amplitude2_q[0][19]$_DFF_P_/D           10.2    10.2
   u_match.match_tag[15]$_DFF_P_/SI               10.2    10.2
   u_csr.pattern_q[5][12]$_SDFFCE_PN0P_/SI        10.3    10.3
   u_cdr.ph_ui[80]$_DFF_P_/SI                     10.4    10.4

Sign-off
--------

The sign-off command ended::

   SIGNOFF FAIL kapok_trig (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record
   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*/*: nothing fails under the pending row kapok_trig:electrical:slew/*/*: remove the row
   FAIL  slack        36 of 37 items passed
           fail pending/hold/shift/*: nothing fails under the pending row kapok_trig:slack:hold/shift/*: remove the row

Every item of the two checks passed. They failed on the rows that signoff/pending still held for R4's misses,
which R6 no longer has, so the rows were removed (commit 6f3d73d). The lock check had nothing to compare in the
clone, which stands outside the project's folder. The release run (doc/release.rst) judged the same results again
with the pending list empty and the lock compared, and gave SIGNOFF PASS with 29 checks passed. Other figures of the run: worst slew 284.9 ps at SS, 259.7 ps
at TT and 269.6 ps at FF, all under the 304 ps that 5% below Liberty's 320 ps allows; IR drop 1.72% on VDD and
1.99% on VSS at 86.5 mW; 0 DRC violations and LVS by tracing; 72,521 placed cells, 69,350 synthesized.

Worst slack by mode and corner at flop, macro and port endpoints (the sign-off command's sta.tsv; the excerpts
are in r6_worst_paths.rst)::

   func  SS  setup   +5.5  u_hist.bank[2] read-modify-write, at wdata_in[18]
   func  SS  hold   +26.5  interp[3].den_2_q[3]/SI
   func  TT  setup +105.6  smp_data to u_capture.capture_q[49]
   func  TT  hold   +16.2  interp[0].out_pos[3]/SI
   func  FF  setup  +86.8  smp_data to u_capture.capture_q[60]
   func  FF  hold    +8.9  u_hist.bank[0] macro ren_in
   shift SS  setup +1737.5 scan_in to u_capture.capture_q[10]/SI
   shift SS  hold   +19.6  output axis_tdata[62]
   shift TT  setup +1791.9
   shift TT  hold   +11.3  output axis_tdata[62]
   shift FF  setup +1824.1
   shift FF  hold    +4.8  output axis_tdata[41]

The project's own checks all passed (the SS figures are the verdict, TT and FF are for information)::

   check_hold_buffers: PASS, 3.21% within 8.0% (crossing 0.02%, macro pin 0.87%, scan path 1.94%, other 0.37%)
   core_clk insertion 332.5 ps, limit 350; skew 42.8 ps, limit 80
   smp_clk insertion 201.8 ps, limit 350
   cfg_clk mean arrival minus core_clk mean arrival 12.6 ps
   macro clock leads 4.5 to 17.4 ps over the 18 pins (bank 6 rclk to bank 7 wclk)
   check_clocks: PASS
   check_vt: PASS, SLVT is 7.12% of 72521 cells, limit 25.0%
   utilization 55.21% (cells 10088.5 um2, macros 2481.2 um2, core less keep-out 22767.8 um2)
   check_keepout: PASS
   SCAN PASS (16 chains, 9686 of 9686 scan flops, 20 lockup latches)

Both four-state simulations (the RTL, and the synthesized netlist in which synchronous resets are gates) ran the
resets alone and in traffic and ended ``XPROP PASS``, with no control output unknown after reset.

The views passed their checks: the LEF against the GDS within 0.0 nm, and each of the six Liberty models against
the block's own timing within 0.00 ps for setup, hold, clock to output and clock insertion, with the delay tables
within 7.64 ps at 10 fF more load (build/views/README.txt). The classified hold report (runs/hold_report.rst) and
the worst paths (r6_worst_paths.rst) were written from this run's sign-off reports, and runs/signoff.csv is its
record.

Compared with R4, func setup at SS fell from +16.1 to +5.5 ps, 8.9 ps of it by the ECO's swap on bank 2's read
clock. Shift hold at FF rose from -0.2 to +4.8 ps, and func hold at FF from +7.9 to +8.9 ps. The +5 ps that flat
timing at the top would like is met everywhere but shift at FF, where the output axis_tdata[41] has +4.8 ps
against the tester's strobe, an output budget that the flow repairs without the 15 ps it adds to inputs.
