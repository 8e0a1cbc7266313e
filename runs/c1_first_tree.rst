C1: first clock tree on the P1 placement
========================================

The first run of the clock tree stage (``make cts``, eight threads) on the P1 placement, with the macro clock
pins held off the tree and hung afterwards on the nearest ungated leaf of their own clock, and with the flow's
constraints read again after the tree. It was stopped once and then run to the end, and it decided four changes.

The first attempt stopped in hold repair, which reported a hold miss of 4.7 ns::

   [INFO RSZ-0046] Found 5547 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -4727.718 | -41973.895 | _119228_/B

``_119228_`` is one of the clock muxes, an AND2 of scan_clk and the scan_mode select. With scan_mode left free
and given an input delay, OpenSTA times a clock gating check at every mux, which no buffer can meet. The flow's
constraints now take scan_mode as the static mode pin that it is (a false path from the port, with its reason),
and the run was repeated. The sign-off constraints hold scan_mode by case analysis and are unchanged.

The repeated run ended at::

   [INFO RSZ-0046] Found 5546 endpoints with hold violations.
       final |       0 |      27 |            0 |    +5.3% | -23.427 | -87.207 | u_hist.bank[4].u_bank.u_mem.u_ram/wdata_in[29]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max -6.51
   worst slack min -23.39

``make report-timing`` on its database (estimated parasitics) gave:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - SS
     - -6.5
     - -37.2
     - +25.3
     - 0
   * - FF
     - +0.0
     - 0
     - -23.4
     - -85.2

Every remaining miss is at a histogram macro's write data. The worst setup path shows why::

   361.5 ^ u_hist.bank[0].u_bank.last_word_q[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   541.3 v hold14648/Y (HB4xp67_ASAP7_75t_R)
   670.9 v hold8814/Y (HB4xp67_ASAP7_75t_R)
  1114.2 ^ hold8971/Y (HB4xp67_ASAP7_75t_R)
  1309.1 v hold8972/Y (HB4xp67_ASAP7_75t_R)
  1309.9 v u_hist.bank[0].u_bank.u_mem.u_ram/wdata_in[27] (fakeregfile_128x64)
  1375.7 ^ u_hist.bank[0].u_bank.u_mem.u_ram/wclk (fakeregfile_128x64)

The macros' typical-only view asks 50 ps of hold at every corner, while the flops and gates that feed them are
three times faster at FF than at SS. Hold repair at FF therefore put four HB4 cells (about 500 ps at SS) on the
forwarding path, which then missed setup at SS. The macro clock pin sat on the same leaf as its channel flops,
30 ps behind its leaf buffer, so nothing of the plan's 0 to 20 ps lead was there.

The core_clk insertion reached 376 ps at the macro clock pins at SS, over the 350 ps target. Of that, 55 ps was
the root clock mux, which synthesis had made an AO21x1 RVT gate, and 71 ps were the three buffers that the tree
builder added to balance the register tree against the deeper trees behind the clock gates.

The crossings check of the sign-off command, run on this database, found a synchronizer first stage
(``u_reset.u_cfg_core_rst_sync.stage1_q``) ending a chain segment, so that it fed a lockup latch as well as its
second stage, and one unlisted crossing (``u_csr.event_en`` into the readout's synchronizer).

Changes that followed:

- the macro clock pins hang one buffer above the nearest free leaf of their own clock, which gives them the
  plan's lead over their channel flops;
- the root clock muxes are resized to the X2 LVT cell of their kind before the tree is built;
- cfg_clk gets delay buffers at its root until its mean arrival matches core_clk's at SS;
- the hold margin of the flow's repair fell from 15 to 8 ps;
- the stitcher never ends a chain or a segment on a first synchronizer stage, and the event enable joined the
  synchronizer entry.
