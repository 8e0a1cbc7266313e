T1: the functional ECO tried on a stand-in change
==================================================

Before the release 1.1 patch was complete, the ECO stage of ``eco/eco.mk`` was run on the 1.0 routed database
(run R6's, from commit 418a936) with a stand-in RTL change: one new flop in bit_slicer, ``rise_q <= ph_valid &
~valid_q``, XORed into bit 0 of the bit count. The change is not part of any release; it was synthesized by the
flow's own synthesis into FLOW_VARIANT ``ecotest`` and taken through the change, route and report steps at 8
threads. Nothing of T1 is a signed-off result.

Finding the changed logic
-------------------------

The first version of ``eco/netlist_eco.py`` compared structural signatures (cell functions, buffers and
inverter pairs looked through, like inputs sorted). On 1.0's own synthesis against its routed netlist it found
no changed endpoint, as it should. On the stand-in synthesis it found 4,599 changed endpoints in every unit,
because ABC maps the flat design as a whole and a change in one place moves its choices elsewhere::

   netlist_eco: 4599 changed endpoints, 1 new flops, 0 removed flops, 24689 new cells, 24690 new nets

Signatures are now the values of every net under 8,192 random patterns on the register, macro and port
outputs, from the cells' Liberty functions, with a quarter of the patterns each drawn at a one probability of
1/2, 1/8 and 7/8 so that wide AND and OR terms switch. Registers keep their RTL names; the four that synthesis
names by number are matched by their output net, whose name the layout kept. A changed endpoint's new logic
reuses every routed net whose value it needs::

   netlist_eco: 2 changed endpoints, 1 new flops, 0 removed flops, 4 new cells, 5 new nets

Random patterns can call two different functions equal. The sign-off command's equivalence check is the
judge: ``signoff run --only equiv,frozen`` on the changed database against the stand-in synthesis passed
(6 of 6 items, 218 s), with ``cells_added`` 9, ``cells_removed`` 2, ``cells_resized`` 16, ``cells_moved`` 12.

Routing
-------

The first detailed route stopped at once::

   [ERROR DRT-0222] Pin hold8997/Y is not visited by any guide

hold8997 was a hold buffer between u_mask.above_q[30] and the next flop's SI. The new flop went into the chain
after u_mask.above_q[30], its QN took over that SI, and the buffer was left driving nothing. Fix: the buffers on
a scan path that the new flop bypasses are removed with the dead logic.

The second route ended clean, in 57 minutes at 8 threads and 25.2 GB (pin access 6 minutes, then 1,093, 286, 268
and 0 violations after iterations of 22, 20, 4 and 3 minutes).

Macro clock buffers
-------------------

T1's change step resized the macro clock buffers for setup slack at the macros on estimated wires. Routing
then moved the leads by up to 12 ps from the estimate, and the flow's own report after the ECO read::

   eco: after fast: setup 0.0 ps on 8 endpoints, hold -4.0 ps on 2 endpoints, 0 slew or capacitance misses
   eco: after: u_hist.bank\[2\].u_bank.u_mem.u_ram/wclk leads by -0.7 ps with BUFx4f_ASAP7_75t_SL

The hold miss was bank 0's ren_in at FF (-4.02 ps), whose read clock buffer the estimate put at a 17.3 ps lead
and routing at 5.5 ps. Fix: the ECO now changes only the threshold flavour of a macro clock buffer, LVT or RVT,
which keeps its place and its extracted wires, and only for a macro with less than 15 ps of setup slack or a lead
outside 2 to 18 ps. It does so first, on the extracted parasitics, before anything is estimated.

The lockup latches borrow, so the timer reads 0 ps of setup slack on every path into them. Setup repair with
a margin in the ECO session leaves them out (``set_false_path -setup`` to their D pins, in that session only).
