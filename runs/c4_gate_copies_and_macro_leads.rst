C4: clock gate copies and tuned macro clock buffers
===================================================

R2 ended with 388.3 ps of core_clk insertion at SS against 350 ps, and four of the eighteen macro clock pins
outside the planned 0 to 20 ps lead (``make check-clocks``). R3's clock tree, on the flow of commit
``f179f7b``, repeated both misses at the tree stage. The trials below ran the flow's tree step (ORFS
``do-cts``) on R3's placement in scratch work areas, three and four threads, and were measured with
``scripts/check_clocks.tcl`` and ``scripts/check_hold_buffers.tcl`` at SS with parasitics estimated from
placement. The check adds the port's driving cell and the 5% late derate. Figures at this stage read about
25 ps above the routed ones (R1: 395.4 ps at the tree, 369.4 ps routed).

Cause
-----

Tracing R3's tree (``4_cts.odb``, SS) from the root mux to each clock gate and to sample flops showed that
every branch but one carries delay buffers (``delaybuf_*``) that the tree builder adds to balance it. The one
without is the branch through ``u_mask.u_front_gate``, whose 801 flops hang four buffer levels below the gate::

   _120044_                         AO21x2 root mux   out  89.0 ps
   clkbuf_0_core_clk_root           BUFx12            out 126.6 ps
   clkbuf_1_0__f_core_clk_root      BUFx12            out 161.1 ps   (92.4, 44.5)
   clkbuf_leaf_4_core_clk_root      BUFx12            out 200.0 ps   (53.0, 43.7)
   u_mask.u_front_gate.u_icg        ICGx1             out 235.0 ps   (55.1, 73.2)
   clkbuf_0_u_mask.front_clk        BUFx12            out 271.3 ps
   clkbuf_2_3_0_u_mask.front_clk    BUFx12            out 305.8 ps
   clkbuf_3_7__f_u_mask.front_clk   BUFx12            out 344.1 ps
   clkbuf_leaf_52_u_mask.front_clk  BUFx12            out 382.8 ps

(arrivals without the driving cell and derate). With their delay buffers taken out, the free flops would be
clocked at about 320 ps, the bank gates' flops at about 300 ps and the interpolators' at about 290 ps. The
mask test's second gate (396 flops, 358 ps without its one delay buffer) and the histogram update gate
(182 flops, 337 ps) come next. The insertion delay is therefore set by the number of flops behind the largest
gates, and the rest of the tree is padded to it.

The macro clock buffers all hung two levels above their nearest free leaf, and a bank's read and write clock
pins shared one buffer, although the flops that launch into the write port arrive up to 24 ps apart from bank
to bank and differ from those of the read port.

Changes
-------

- ``flow/clock_gate_split.tcl``, before the tree: a clock gate with more than 100 flops is copied, one copy for
  each group of at most 100 flops, the groups cut across the longer side of their bounding box. Each copy
  shares the gate's clock, enable and test enable, so the function is unchanged. The update gate became 2
  gates, the mask test's second gate 4 and its first-stage gate 9, 12 copies in all.
- ``flow/macro_clock_buffers.tcl``, after the tree: one buffer for each macro clock pin. After the constraints
  are read again, every combination of level (0 to 3 above the nearest free leaf) and size (BUFx4f, BUFx6f,
  BUFx8, BUFx12, BUFx16f, BUFx24) is timed for all pins at once, and each pin keeps the one nearest a 10 ps
  lead over the mean of its launching flops, with scan_mode held at 0 so that only the functional clock
  counts. 24 rounds take about 7 minutes.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - core_clk insertion (ps)
     - skew (ps)
     - macro pins outside 0 to 20 ps
     - hold buffers
     - flow setup / hold (ps)
   * - R3
     - none (flow of commit ``f179f7b``)
     - 415.0
     - 52.5
     - 7 of 18
     - 3.63% (macro pin 1.05%)
     - -0.63 / +11.46
   * - C4a
     - tuned macro buffers, each placed beside its macro, levels 0 to 4
     - 468.0
     - 153.8
     - 15 of 18
     - not measured
     - 0.00 / +6.52
   * - C4b
     - clock gate copies, and tuned macro buffers placed beside the driver of the net they hang on
     - 352.9
     - 41.4
     - 0 of 18 (leads 5.5 to 15.2)
     - 3.01% (macro pin 0.80%)
     - 0.00 / +11.12

C4a failed because a buffer beside its macro, hung on a net three or four levels up, drew a long wire from that
trunk net, which slowed every flop behind the trunk by up to 53 ps. Each round had moved all pins together, so
the rounds did not show it, and the targets, taken before the rounds, no longer held. In C4b the buffer stands
beside the driver of the net it hangs on and drives the wire to the macro itself. The tune then prints the
launching flops' mean again after its choice, and the targets had moved by 1.0 ps at most.

C4b was committed as ``a9f5f6d`` and run to sign-off as R4 (r4_gate_copies.rst).
