R17: release 2.1 laid out again with a changed ECO repair; both project checks pass, the sign-off run fails on a name clash
===========================================================================================================================

R16's layout of release 2.1 (commit 759e604) gave SIGNOFF PASS from the sign-off command, and failed two of the
project's own checks: ``check_clocks`` (bank 2's rclk 26.9 ps ahead of its launching flops, plan 0 to 20 ps) and
the views' model check (the ``axil_rdata[3]`` delay table at 10 fF more load up to 12.4 ps off the block, 10 ps
tolerance). R17 changed the ECO repair (commit 55b4018), built 2.1 from synthesis with ``make flow-final
FLOW_THREADS=12`` and ``make eco FLOW_THREADS=12``, and ran ``make signoff FLOW_THREADS=13 SIGNOFF_ARGS=--record``
on that commit.

The flow up to the routed database repeated R15 exactly at 12 threads: 69,245 cells, 52.73% utilization, 3,074
hold buffers after the tree with setup -0.2 ps and hold +11.0 ps in the flow's view, 527,393 um of global route,
and 25,212, 3,782, 2,615, 58, 3, 3, 0 router violations.

The change
----------

``check_clocks`` on R15's routed database (``rel21/6_final.odb`` with its SPEF, SS) showed bank 2's rclk ahead by
31.9 ps, bank 0's rclk by 23.0 ps and the event SRAM's rclk by 21.4 ps. Bank 2's buffer (BUFx12, LVT) stands at
(126.3, 52.4) um on a level-3 tree net and drives a 67 um wire to its pin at (79.0, 32.9) um. R16's retune
resized it on an estimate made on that wire, and the resize routed the wire again. In ``flow/eco.tcl`` now:

* a macro clock pin that leads by more than 19 ps (``ECO_LEAD_DELAY_ABOVE``) keeps its buffer, in LVT, and its
  wire, and a delay cell (BUFx2, BUFx3 or BUFx4f, LVT, whichever estimate comes nearest 10 ps) goes between the
  tree net and the buffer. A pin between 17 and 19 ps is kept;
* an output buffer more than 25 um (``ECO_PORT_BUFFER_MAX``) from its pin moves beside it;
* a change of threshold flavour alone no longer counts a cell as changed, so its wires are kept.

The repair's lines::

   eco: flavour: u_hist.bank\[2\].u_bank.u_mem.u_ram/rclk leads by 31.9 ps with BUFx12_ASAP7_75t_L, 21.1 ps with BUFx12_ASAP7_75t_R
   eco: u_hist.bank\[7\].u_bank.u_mem.u_ram/wclk leads by 17.9 ps with BUFx8_ASAP7_75t_L, kept, a delay cell would take it under the window
   eco: u_hist.bank\[2\].u_bank.u_mem.u_ram/rclk leads by 21.1 ps with BUFx12_ASAP7_75t_R, now 12.7 ps with BUFx12_ASAP7_75t_L behind macro_clock_delay_7 BUFx2_ASAP7_75t_L
   eco: output buffer output971 of axil_rdata[3] moved from 85.7 um of its pin to (58.4, 141.8) um
   eco: 22 cells new, resized or moved (1 macro clock pins retuned, 18 output buffers moved), 60 nets to route again, 15 of them kept nets over those cells' pins

A first repair, stopped before its route, had put a delay cell on bank 7's wclk at 17.9 ps, estimated at 2.5 ps,
close to the window's low end; the 17 to 19 ps rule came from that. The ECO route converged in one attempt: 297,
5, 4, 0 violations in 30 minutes at 12 threads, 25.6 GB peak. The ECO's view after it: setup 0.0 ps at the 8
lockup latches, hold +20.8 ps (slow) and +4.4 ps (fast), no slew or capacitance miss.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - R16's layout
     - R17's layout
   * - ``check_clocks`` (SS)
     - fail, bank 2's rclk 26.9 ps
     - pass, 3.6 to 19.7 ps over 18 pins, bank 2's rclk 14.0 ps, bank 3's rclk 19.7 ps
   * - views' model check, delay tables at 10 fF
     - fail, ``axil_rdata[3]`` 10.8 ps (TT) to 12.4 ps (FF)
     - pass, at most 2.85 ps (``trg_tag[10]``, SS); every other views check passes
   * - hold buffers, SLVT, keep-out, revision, four-state simulations
     - pass
     - pass (3.21%, SLVT 6.67% of 72,387 cells)
   * - scan shift simulation
     - pass
     - **fail**: Verilator, "Instance has the same name as variable: 'macro_clock_delay_7'"
   * - sign-off command
     - SIGNOFF PASS, 28 checks
     - **SIGNOFF FAIL**: 21 passed (slack, electrical, clocks, routing, drc, lvs among them); gatesim, equiv, rtl,
       structure, crossings, power and ir failed

Every failed check stopped at reading the netlist::

   ERROR: Cannot add cell `\macro_clock_delay_7' because a signal with the same name was already created

The ECO named the delay cell and its output net alike, which the database allows and the Verilog netlist does
not. Since the commit after 55b4018 the net is ``macro_clock_delayed_N``. The ECO (about 45 minutes) and ``make
signoff`` (about an hour with the project's checks and views) have not been run again, so 2.1 is not signed off
and signoff/pending lists ``check-clocks``, ``views-model`` and ``release-2-1-netlist``. The --record run wrote
partial rows (no power figures), which were not committed: runs/signoff.csv keeps R16's rows.

Weaknesses
----------

* Bank 3's rclk leads by 19.7 ps, 0.3 ps inside the window. It rose from 16.6 ps when the delay cell took the
  place of bank 2's buffer on the tree net that both hang on.
* Bank 0's and the event SRAM's rclk buffers are RVT, from the ECO's flavour swap, as in R16; the plan gives the
  clock tree LVT.
* Hold at FF is +4.4 ps in the ECO's view, 0.6 ps under the +5 ps aim.
