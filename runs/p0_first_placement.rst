P0: first synthesis and placement
=================================

The first run of the flow through detailed placement, on the RTL as first integrated with ``N_INTERP`` = 6, set
from two quick synthesis counts before it. It decided the interpolator count and showed that the placed design is
within the 50 ps bound that RTL work aims for. The RTL it read differs from the landed RTL in the loop filter
(sign and integral fraction) and in the slot-phase and slicer interface of ``cdr_loop`` and ``bit_slicer``.

Sizing
------

A quick Yosys and ABC mapping of the whole design to RVT cells at SS (``read_slang``, ``synth``, ``dfflibmap``,
``abc -D 1000``), outside the flow, counted:

.. list-table::
   :header-rows: 1

   * - N_INTERP
     - cells
     - flops
     - area (um2)
   * - 8
     - 61,901
     - 9,917
     - 7,912
   * - 6
     - 57,253
     - 9,501
     - 7,380

One interpolator step is about 2,300 cells, not the planned 1,300, because each interpolator also adds a phase
detector product in the loop. Every setting from 6 to 10 lies above 50,000 cells, so 6 is the nearest. The flow's
own synthesis (``-noabc``, no ``*xp*`` cells) then gave 71,495 cells and 11,469 um2 at 6, below the size check's
100,500.

Floorplan and placement
-----------------------

``flow/outline.tcl`` sized the core from 9,734.1 um2 of cells (every flop at scan area) and 2,481.2 um2 of macros::

   [INFO FLW-0702] Cells 9734.1 um2 with 9552 flops at scan area, macros 2481.2 um2.
   [INFO GPL-0012] Die BBox:  (  0.000  0.000 ) ( 173.232 144.180 ) um
   [INFO GPL-0013] Core BBox: (  1.080  1.080 ) ( 172.152 143.100 ) um
   [INFO FLW-0721] Swapped 9552 flops for their scan twins.

Global placement converged at an overflow of 0.193 after two timing-driven passes that inserted 2,759 buffers.
``make check-floorplan`` passed on the detailed placement, with utilization at 52.37% and 16 chains of 597 flops
joined by 19 lockup latches.

Timing at SS with ideal clocks, 5% derates and 30 ps uncertainty (``scripts/report_placed.tcl``)::

   tns max -8620.52
   wns max -35.60
   u_capture.capture_q[256]$_DFF_N_/D (SDFLx1_ASAP7_75t_L)  440.83  476.43  -35.60 (VIOLATED)
   u_cdr.ph_ui[63]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  946.37  936.16   10.21 (MET)
   u_readout.axis_tdata[48]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  476.31  458.03   18.27 (MET)

All 257 failing endpoints are the falling-edge capture flops of the sample bus. Their data arrives up to 450 ps
after the smp_clk edge at the pin and is captured 500 ps later, so with an ideal clock only the 30 ps of
uncertainty and the flop's setup remain. The smp_clk tree's insertion delay adds to the capture edge, and the
specification's window needs at least about 50 ps of it, so these paths close once the tree is built and are not
an RTL matter. The worst register-to-register path in core_clk, the slot phases of the loop, met with 10 ps.
