R7: release 1.1 as a functional ECO on R6's routed database
===========================================================

R7 takes the routed database of release 1.0 (run R6, the ECO stage's ``6_final.odb`` and ``6_final.spef``) to
release 1.1 with the scripts of commit d976a72: ``make build/orfs/logs/asap7/kapok_trig/eco11/6_0_eco_report.log
FLOW_THREADS=12``, run in the project's folder, whose build folder held R6's results. The flow, the constraints and
the 1.0 ECO were not run again; their files are unchanged since R6 (commit e2aee19). The RTL that R7 synthesized
is the patched copy's, equal to what ``make eco-src`` writes from ``eco/release_1_1.patch``.

Change list
-----------

``eco/netlist_eco.py`` compared the synthesis of the patched RTL with the routed netlist under 32,768 random
patterns (runs/t1_eco_method.rst)::

   netlist_eco: 245 changed endpoints, 15 new flops, 3 removed flops, 2098 new cells, 2113 new nets
   netlist_eco: changed endpoints in <synthesis>u_hist: 4
   netlist_eco: changed endpoints in <synthesis>u_readout: 1
   netlist_eco: changed endpoints in <synthesis>u_slicer: 10
   netlist_eco: changed endpoints in u_dump_fifo: 7
   netlist_eco: changed endpoints in u_event: 1
   netlist_eco: changed endpoints in u_hist: 72
   netlist_eco: changed endpoints in u_readout: 105
   netlist_eco: changed endpoints in u_slicer: 45

Units marked ``<synthesis>`` are the new flops' own inputs. The new flops are the slicer's carry (10), the
histogram's turn count (4) and the readout's abort flag (1). The
removed ones are the slicer's ``centre_q[0]``, which 1.1 no longer reads, and two of the readout's four state
flops: synthesis recodes the readout's state machine with two flops where 1.0 had four, and every readout
register that decodes the state changes with it (105 endpoints). Outside the three units only the dump FIFO's
read pointer and the event memory's read enable changed, both gated by the abort flag.

Three trials of the change step decided the final form:

- Registers whose synthesis suffix changed (``bit_slot[25]$_DFF_P_`` became ``$_SDFF_PN0_``, since the new slicer
  gives those bits a reset term) were first taken as removed and added. They are now matched by their name less
  the suffix. The csr's four state flops, which synthesis names by number, are paired in order within their
  clock. This took the list from 300 endpoints, 33 new flops and 3,347 new cells to the one above.
- A removed state flop still fed logic that the random patterns had called unchanged, since its value never
  mattered there (FLW-0798). Endpoints whose routed logic reaches a removed flop are now rebuilt too.
- With the change list applied and the new cells placed, the new nets had no parasitics: the kept nets had their
  SPEF and the new ones only pin loads. A new turn-count flop drove 35 loads, at 455 ps of slew once estimated,
  and the repair saw none of it (-222 ps at SS after repair on the estimate). The new nets are now estimated from
  placement and the SPEF is read again for the kept nets. The repair then ended at +5.2 ps::

   eco11: changed slow: setup 0.0 ps on 8 endpoints, hold 8.5 ps on 0 endpoints
   eco11: changed fast: setup 0.0 ps on 8 endpoints, hold -3.6 ps on 4 endpoints
   eco11: repaired slow: setup 5.2 ps on 0 endpoints, hold 26.5 ps on 0 endpoints
   eco11: repaired fast: setup 86.8 ps on 0 endpoints, hold 8.4 ps on 0 endpoints

Equivalence
-----------

The sign-off command's equivalence check on the first changed database (``signoff run --only equiv,frozen``
with ``files.odb`` set to ``6_0_eco11_change.odb``) failed on two registers::

   FAIL  equiv        5 of 6 items passed, 363 s
           fail registers: 2 of 9732 registers' next states differ from the synthesised netlist:
           u_readout.rd_ptr_q[5], u_readout.rd_ptr_q[6]

Both were changed endpoints, rebuilt from the synthesis, but with a routed net that the patterns had called equal
to the one needed: the difference lies in the carry into the pointer's upper bits, which few patterns reach.
``eco/changed_registers.txt`` now names the pointer, and such a register is rebuilt from the synthesis with no
reuse of routed logic (31 cells more). Every bit of a register with one changed bit is rebuilt as well. On the
second changed database the check passed::

   PASS  frozen       3 of 3 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 221 s

Macro clocks
------------

Bank 2's read-modify-write path had 5.5 ps of setup slack at sign-off in R6, after 1.0's ECO had swapped its read
clock buffer to RVT. The ECO now picks, for a macro with under 15 ps of slack, the flavour of each of its clock
buffers that gives the macro the most slack with the lead between 2 and 18 ps, on the extracted wires. Flavours
share a layout, so nothing moves and no wire changes::

   eco11: u_hist.bank\[2\].u_bank.u_mem.u_ram/rclk: BUFx24_ASAP7_75t_R lead 11.4 ps slack 5.5 ps, now BUFx24_ASAP7_75t_R lead 11.4 ps slack 5.5 ps
   eco11: u_hist.bank\[2\].u_bank.u_mem.u_ram/wclk: BUFx16f_ASAP7_75t_L lead 14.6 ps slack 5.5 ps, now BUFx16f_ASAP7_75t_R lead 6.3 ps slack 12.8 ps

The read clock stays RVT, since LVT puts its lead at 20.2 ps. The write clock's later edge gives the path 7.3 ps.
