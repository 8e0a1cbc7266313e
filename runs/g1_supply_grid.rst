G1: supply grid for the static drop limit
=========================================

Run R1 signed off with 9.78% static drop on VDD and 8.17% on VSS, against 3%. The sign-off command's own lines
for VDD::

   Total power      : 8.64e-02 W
   Worstcase IR drop: 6.85e-02 V
   Percentage drop  : 9.78 %
   Maximum current  : 1.76e-02 A

The drop on the cell pins rose evenly from 13 mV at the north edge to 68 mV at the histogram banks on the south
edge. The segment currents of the same run showed 17.6 mA in each M9 strap between a southern feed point and the
next M8 strap, 9.5 um further north. A 1.6 um M9 strap at 0.401 ohm a square gives about 2.4 ohm over that
distance, so about 42 mV of the drop lay in M9 alone. The feed points sat on the M9 straps halfway between M8
straps, so every feed's current ran along M9 before it could spread. The bank row draws most of the power, since
each histogram macro's typical view gives it 5.5 mW of internal power and the sign-off adds 1.5 mW to it. Bank 0
had no M7 strap above it, so its current ran sideways along the M6 straps from the nearest M7 strap 7 to 15 um
away.

Each trial grid was rebuilt on R1's routed database by ``make grid-estimate`` (scripts/grid_estimate.tcl), with
R1's instance power from the sign-off run, the kit's sheet resistances and the feed points given. Its first
line reproduces R1's sign-off figures exactly, so the others compare directly. Signal wires are left in place,
so a trial does not show conflicts between new straps and routing.

.. list-table::
   :header-rows: 1

   * - trial
     - grid
     - feed points
     - VDD
     - VSS
   * - 0
     - R1: M7 0.544 um every 21.6 um, M8 and M9 1.6 um every 21.6 um
     - R1's, between M8 straps
     - 9.78%
     - 8.17%
   * - 1
     - R1
     - on M8 and M9 crossings, VSS staggered in x
     - 4.79%
     - 6.61%
   * - 2
     - M7 every 5.4 um
     - as 1
     - 2.40%
     - 4.59%
   * - 3
     - as 2, M8 and M9 2.0 um every 10.8 um
     - as 1
     - 1.75%
     - 3.01%
   * - 4
     - as 3
     - VSS staggered in x and y, nearer the east banks
     - 1.75%
     - 2.01%
   * - 5
     - as 3, macro M5 straps 0.216 um wide
     - as 4
     - 1.67%
     - not run
   * - 6
     - as 3, macro M5 straps 0.216 um every 1.08 um
     - as 1
     - 1.58%
     - 2.79%

Trial 4 became the grid: M7 straps every 5.4 um (M7 carried 397 um of signal wire in R1), M8 and M9 at the
layers' widest strap of 2.0 um every 10.8 um, and the bumps on M8 and M9 crossings, VDD every 43.2 um and VSS
midway between them. 3.2 um straps on M8 were refused by the grid generator (PDN-0107, at most 2.0 um). The
wider macro straps of trials 5 and 6 gained less than 0.2 points and would take M5 tracks over the macro pins,
so they were left out. ``make grid-estimate`` on R1 with the committed grid and the sign-off configuration's feed
points, each 2.0 um square, gave 1.72% on VDD and 1.99% on VSS. The remaining drop lies at the banks (8 to
14 mV), inside the macros' own M5 straps and V4 and V5 cuts. All figures rest on the typical-only macro model.
The next full run measures the grid at sign-off.

Before the full run, the grid and the scan port buffers went through synthesis, floorplan and global placement
in a scratch work area (T1). The floorplan check first failed there, since it did not follow the new buffer from
the last gate to scan_out::

   FAIL chains: chain 0 does not end on scan_out[0], chain 1 does not end on scan_out[1], ...

It now follows buffers, and passed with 52.33% utilization and 16 chains of 605 to 606 flops. The early sign-off
run on that placement passed. In run R2 the sign-off command measured 1.72% on VDD and 1.99% on VSS.
