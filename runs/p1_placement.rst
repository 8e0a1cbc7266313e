P1: placement of the integrated RTL
===================================

The flow through detailed placement (``make place``, eight threads) on commit 8f50746, whose RTL passes all
twelve bench runs. It gives the figures of the README. Against P0 the loop's slot-phase stage was rebuilt to
register the small multiples of the frequency and the slicer takes a window test, and the loop's sign and
integral fraction were corrected.

Synthesis and floorplan::

   69159 1.13E+04 cells
   [INFO FLW-0702] Cells 9531.1 um2 with 9682 flops at scan area, macros 2481.2 um2.
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 171.936 143.100 ) um
   [INFO IFP-0101] Core BBox: (  1.080  1.080 ) ( 170.856 142.020 ) um

The flow's synthesis has 69,159 cells (2,336 fewer than P0's) and 11,256 um2. Global placement ended at an
overflow of 0.193.

``make check-floorplan``::

   PASS outline 171.936 x 143.100 um, 1.202:1
   PASS keep-out holds no cell or row
   PASS utilization 52.22% (cells 9411.0 um2, macros 2481.2 um2)
   PASS every flop is a scan flop
   PASS 16 chains of 605 to 606 flops, 20 lockup latches
   check_floorplan: all passed

``make report-placed`` (ideal clocks)::

   tns max -8613.43
   wns max -35.18
   u_cdr.minus_triple_q[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  940.80  922.99   17.81 (MET)
   u_capture.capture_q[256]$_DFF_N_/D (SDFLx1_ASAP7_75t_L)  440.91  476.09  -35.18 (VIOLATED)
   u_readout.axis_tdata[57]$_SDFFCE_PP1P_/D (SDFHx1_ASAP7_75t_L)  476.22  456.41   19.82 (MET)
   cells 67157, scan flops 9682, SLVT 4568 (6.8%)

As in P0, every failing endpoint is one of the 257 falling-edge sample capture flops, whose window needs the
smp_clk tree's insertion (at least about 50 ps) that an ideal clock lacks. The worst core_clk path, now the loop's
registered frequency multiples, meets with 18 ps, and the worst crossing bound (dump FIFO entry to the stream
register, 0.5 ns) with 20 ps. The placed design is therefore within the 50 ps bound with no RTL change pending
from timing.

Not run: clock tree, hold at any corner, routing, DRC, IR drop. The shift mode was not timed here.

.. list-table::
   :header-rows: 1

   * - figure
     - P0
     - P1
   * - flow synthesis cells
     - 71,495
     - 69,159
   * - die (um)
     - 173.232 x 144.180
     - 171.936 x 143.100
   * - utilization after placement
     - 52.37%
     - 52.22%
   * - WNS, all endpoints (ps)
     - -35.6
     - -35.2
   * - worst core_clk register path (ps)
     - +10.2
     - +17.8
   * - SLVT share
     - not measured
     - 6.8%

The floorplan check was also run on a damaged copy of this database (one cell moved into the keep-out, the event
SRAM mirrored), written by a throwaway script, and failed as it must::

   FAIL 1 cells or rows in the keep-out, first _064078_
   FAIL macros: u_event.u_ram is MX, not R0, u_event.u_ram is not just above the bank row
   check_floorplan: 2 failed
