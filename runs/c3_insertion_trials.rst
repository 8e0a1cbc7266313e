C3: trials on core_clk insertion delay
======================================

R1 ended with 369.4 ps of core_clk insertion at SS on the routed database (``make check-clocks``, with the
port's driving cell and the 5% late derate), against 350 ps. On R1's clock tree database, with parasitics
estimated from placement, the same check reads 395.4 ps, so the trials below compare against that figure. Each
trial ran the flow's clock tree step on R1's placement (commit 2714638 hooks, four threads) in a scratch work
area and was measured at SS with ``scripts/check_clocks.tcl`` and ``make check-hold-buffers``. None was routed.

The deepest path of R1's tree at SS::

   port to root mux (BUFx4 driving 67 um)      41 ps
   AO21x2 root mux                              49 ps
   three BUFx12 levels of the clock gates' tree 108 ps
   ICGx1 clock gate                             33 ps
   four levels under u_mask.front_clk          157 ps
   total                                       ~388 ps

The tree builder treats the 17 clock gates as macro sinks and gives them a tree of their own. The 4,942 free
registers get a second tree behind its own top buffer and five levels of BUFx12, and the builder pads that tree
with two delay buffers (about 50 ps) to meet the slowest gated branch, with nine more on shorter gated branches.
Every branch therefore ends near the slowest gated one.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - insertion (ps)
     - skew (ps)
     - hold buffers
     - setup / hold WNS (ps)
   * - R1
     - none
     - 395.4
     - 63.9
     - 2.03%
     - 0.00 / +7.85
   * - 1
     - macro clustering size 12, diameter 150 um
     - 419.6
     - 70.4
     - 2.05%
     - 0.00 / +6.93
   * - 2
     - macro clustering size 8, diameter 100 um
     - 422.3
     - 54.2
     - 2.19%
     - 0.00 / +7.06
   * - 3
     - as 2, with BUFx12, BUFx16f and BUFx24 in the buffer list
     - 424.5
     - 67.1
     - 2.25%
     - -0.70 / +2.02
   * - 4
     - clock gates resized to ICGx2 (LVT)
     - 395.4
     - 76.4
     - 3.25%
     - 0.00 / +11.82
   * - 5
     - as 4, one of the two padding buffers of the free register tree removed
     - 377.6
     - 59.7
     - 2.85%
     - -4.65 / +11.82

Macro clustering of size 20 within 200 um stopped the tree builder on an assertion in its sink clustering. The
builder's ``-delay_buffer_derate`` changed nothing in this OpenROAD version (11 delay buffers either way). Larger
buffers in the list and different sink clustering (sizes 10 to 30, diameters 30 to 50 um) gave 381 to 414 ps on
the tree step alone.

The best trial gains about 18 ps and costs 0.8 points of hold buffers and 4.65 ps of setup, and it removes a
buffer by the name the tree builder gives it, so it was not taken into the flow. The gap that remains is the
depth of the clock gates' own tree ahead of the gated subtrees, which every other branch is padded to meet. A
shallower gate tree, for instance the gates placed closer to the root or driven by a hand-built trunk, is the
next step. core_clk insertion stays a listed miss in signoff/pending.
