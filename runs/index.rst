Runs
====

Each row is one run of the flow. Slack is at SS with 5% derates and 30 ps setup uncertainty, with ideal clocks
before the clock tree. Hold, DRC and routing figures wait for the first routed run.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - P0
     - first integration, before the loop and slicer changes
     - detailed placement
     - -35.6
     - -8,621
     - not timed
     - 0.193 (global placement)
     - not run
     - 9,628.7
     - p0_first_placement.rst
   * - P1
     - commit 8f50746
     - detailed placement
     - -35.2
     - -8,613
     - not timed
     - 0.193 (global placement)
     - not run
     - 9,411.0
     - p1_placement.rst
