Runs
====

Each row is one run of the flow. Setup slack is at SS with 5% derates and 30 ps setup uncertainty, with ideal
clocks before the clock tree, parasitics estimated from placement after it and extracted ones at sign-off. Hold
is the worst of SS and FF. runs/signoff.csv holds the main figures of the last whole sign-off run.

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
   * - C1
     - commit 8f50746, first clock tree
     - clock tree
     - -6.5
     - -37.2
     - -23.4
     - not routed
     - not run
     - not measured
     - c1_first_tree.rst
   * - E1
     - C1 with the macro clock buffers, root muxes and cfg_clk balancing
     - global route
     - 0.0
     - 0
     - +1.6
     - 0 (global route)
     - stopped in detailed routing
     - not measured
     - c2_tree_iterations.rst
   * - R1c
     - commit 2714638, first full pass
     - clock tree
     - 0.0
     - 0
     - +7.9
     - 0 (global route)
     - see R1
     - 9,946.8 (standard cells)
     - c2_tree_iterations.rst
   * - R1
     - RTL of commit d11ac9b, flow of commit 2714638
     - GDS, sign-off run
     - +28.4 (func SS)
     - 0
     - func -0.6 (FF); shift -106.5 (SS)
     - 0 (global route)
     - 0 (router), see sign-off
     - 9,962.7 (standard cells)
     - r1_first_full_pass.rst
   * - G1
     - grid trials on R1's routed database
     - static drop estimate
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - as R1
     - g1_supply_grid.rst
   * - T1
     - the G1 grid and scan port buffers, to global placement
     - global placement, floorplan and early checks
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 52.33% utilization
     - g1_supply_grid.rst (last paragraph)
   * - C3
     - clock tree trials on R1's placement
     - clock tree
     - 0.0 to -4.65
     - not measured
     - +2.0 to +11.8
     - not routed
     - not run
     - as R1
     - c3_insertion_trials.rst
   * - R2
     - RTL of commit d11ac9b, flow of commit b344888, make signoff from a clean clone
     - GDS, sign-off run, own checks, simulations, views
     - +16.2 (func SS)
     - 0
     - func +7.7 (FF); shift -106.2 (SS), -27.8 with the shift constraints of d36aab6
     - 0 (global route)
     - 0 (router), sign-off drc passes
     - 10,112.8 (standard cells)
     - r2_clean_signoff.rst
   * - R3a
     - flow of commit 60dfd0b
     - stopped in the clock tree stage's constraint reload
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
     - r2_clean_signoff.rst
   * - R3
     - flow of commit f179f7b, clean clone, make signoff continued from global routing
     - GDS, sign-off run, own checks, simulations, views
     - +17.0 (func SS)
     - 0
     - func +5.5 (FF); shift +0.5 (FF)
     - 0 (global route)
     - 0 (router), sign-off drc passes
     - 10,124.0 (standard cells)
     - r3_shift_budgets.rst
   * - C4a, C4b
     - clock tree trials on R3's placement: tuned macro clock buffers, then clock gate copies as well
     - clock tree
     - 0.0
     - not measured
     - func +6.5 (C4a), +11.1 (C4b) (flow view)
     - not routed
     - not run
     - hold buffers 3.01% (C4b)
     - c4_gate_copies_and_macro_leads.rst
   * - R4
     - flow of commit a9f5f6d on R3's placement, make signoff from the clock tree on
     - GDS, sign-off run, own checks, simulations, views
     - +16.1 (func SS)
     - 0
     - func +7.9 (FF); shift -0.2 (FF, one endpoint)
     - 0 (global route)
     - 0 (router)
     - 10,074.6 (standard cells)
     - r4_gate_copies.rst
   * - X1
     - ECO stage of commit dfa7035 on a copy of R4's routed database
     - ECO repair; its detailed route stopped at DRT-1231 in the third pass
     - not timed after the ECO
     - not timed
     - -0.6 (FF) before the ECO, in the ECO's view
     - not measured
     - 967, then 296 (ECO route passes)
     - 7 hold and 3 slew buffers added, 2 macro clock buffers resized
     - x1_eco_on_r4.rst
   * - R5
     - clean clone of commit dfa7035, make signoff at 12 threads
     - stopped at the start of detailed routing, after X1 showed that its ECO could not finish
     - 0.00 (flow view after the tree)
     - not measured
     - +11.1 (flow view after the tree)
     - 0 (global route)
     - not run
     - not measured
     - x1_eco_on_r4.rst
   * - R6
     - clean clone of commit e2aee19, make signoff at 12 threads from synthesis to the views
     - GDS after the ECO (three flavour swaps, no new wiring), sign-off run, own checks, simulations, views
     - +5.5 (func SS)
     - 0
     - func +8.9 (FF); shift +4.8 (FF)
     - 0 (global route)
     - 0 (router), sign-off drc passes
     - 10,088.5 (standard cells)
     - r6_closure.rst
   * - T1
     - ECO of ``eco/`` on R6's routed database with a stand-in change of one flop, at 8 threads
     - GDS; equivalence and frozen checks on the changed database
     - 0.0 (flow view after the ECO, lockup latches)
     - not measured
     - -4.0 (FF, flow view after the ECO: a resized macro clock buffer)
     - 0 (global route)
     - 1,093, 286, 268, then 0 (router)
     - 9 cells added, 16 resized, 12 moved
     - t1_eco_method.rst
   * - R7
     - release 1.1: ECO of commit d976a72 on R6's routed database, at 12 threads
     - change list, placement, scan, repair and global route; detailed route stopped after four iterations
     - +5.2 (flow view before routing, SS)
     - 0 (flow view)
     - +8.4 (FF, flow view before routing)
     - 0 (global route of the rerouted nets)
     - 16,912, 4,852, 3,920, 3,047 (router, stopped)
     - 2,163 cells added, 1,427 removed
     - r7_eco_1_1.rst
   * - R8
     - release 1.1: ECO on R6's routed database with R7's change list, new cells spread (three free sites) and
       the kept nets through their clusters routed again (R8b), then a repair on the routed database (R8c), at
       12 threads
     - routed database (R8b); repair on it and route of the 308 changed nets, clean (R8c)
     - -117.3 (flow view, R8b routed, SS); -74.5 after R8c's repair and route
     - not summed
     - +7.9 (FF, flow view, R8c routed)
     - 0 (global route)
     - R8a: 19,320, 4,709, stopped; R8b: 17,472, 2,891, 1,938, 494 ... 0 after 28 iterations
     - 2,171 cells added, 1,426 removed, 11 resized, 9 moved; nets rerouted 9,994 before routing
     - r8_eco_route.rst
   * - R9
     - release 1.1: a second round of repair on R8c's routed database by the whole resizer in a session of its
       own (``resize`` step), its changes applied and routed, at 12 threads
     - GDS; sign-off run (``--record``), own checks, simulations, views
     - -53.5 (func SS, sign-off, 15 endpoints)
     - -370.2 (func SS, sign-off)
     - func +25.2 (SS), +14.6 (TT), +8.7 (FF); shift the same
     - 0 (global route)
     - 4,135, 795, 572, 68, 11, 7, 7, 0 (router)
     - 6 cells added and 72 resized in the round; 10,172.3 (standard cells)
     - r9_eco_resize.rst
   * - R10
     - release 1.1: a third round of repair on R9's routed database (input ports' loads behind their buffers, the
       changed nets' wire RC scaled by 1.7, threshold swaps kept in place), ECO of commit d0d0d77, at 12 threads;
       a fourth round at a 35 ps margin tried and dropped (-47.2 ps after its route)
     - GDS; sign-off run (``--record``), own checks, simulations, views
     - -23.7 (func SS, sign-off, 10 endpoints)
     - -125.8 (func SS, sign-off)
     - func +23.5 (SS), +14.4 (TT), +8.4 (FF); shift the same
     - 0 (global route)
     - 996, 271, 178, 13, 0 (router)
     - 3 cells added and 8 resized in the round, 8 port loads moved; 10,172.5 (standard cells)
     - r10_eco_round3.rst
   * - R11
     - release 1.1: threshold swaps on round three's routed and extracted database (``swap`` step), ECO of
       commit d088d08, at 12 threads
     - GDS; sign-off run (``--record``, SIGNOFF PASS), own checks, simulations, views; release run with commit
       c5be808's bench (SIGNOFF PASS)
     - +12.4 (func SS, sign-off, worst flop endpoint)
     - 0
     - func +23.5 (SS), +14.4 (TT), +8.4 (FF); shift the same
     - no net routed again
     - 0 (sign-off routing and DRC)
     - 8 cells swapped to SL in place; 10,172.5 (standard cells)
     - r11_threshold_swaps.rst
   * - R12
     - clean rebuild at 12 threads (``make eco11``), empty build folder and HOME, in parts across sessions:
       commit ba14bb6, then commit 9767d2c from 1.1's patched copy on, then 7dd60df (records alone) for the
       last extraction, the swaps and the GDS
     - GDS; ``make signoff`` (``--record``): SIGNOFF PASS for 1.0 (28 checks) and 1.1 (29 checks), own checks,
       simulations, views; release runs of both (SIGNOFF PASS, 29 and 30 checks)
     - +12.4 (func SS, sign-off, worst flop endpoint), as R11; every database identical by SHA-1 to the saved
       one of R6 or R8 to R11
     - 0
     - func +23.5 (SS), +14.4 (TT), +8.4 (FF); shift the same
     - 0 (global route)
     - 17,472, 2,891, 1,938, 494 ... 0 after 28 iterations (as R8b); then 3,320, 696, 584, 72, 4, 1, 1, 0 (as
       R9)
     - as R6 and R11; 10,172.5 (standard cells)
     - r12_clean_rebuild.rst
   * - R13
     - release 1.2 (``make eco12``) on R12's clean clone at 12 threads, route at 14, commit bea87a8
     - GDS; sign-off run SIGNOFF FAIL (27 passed; routing, DRC and record failed); every own check, simulation and
       view of 1.2 passed
     - +12.3 (func SS, sign-off, worst flop endpoint)
     - 0
     - func +22.9 (SS), +14.2 (TT), +8.0 (FF); shift the same
     - not run again; 151 nets routed alone with every other net held
     - 450, 44, 7, 0 (router, new nets alone); sign-off: 29 corner and 6 end-of-line spacing misses (routing), 5
       corner misses (DRC, sampled windows)
     - 1,568 spare cells and 27 revision cells added; 10,368.5 (standard cells)
     - r13_eco_1_2.rst
   * - R14
     - release 2.0 (``make signoff``, ``--record``) from synthesis, flow at 12 threads, sign-off at 13, commit
       575b59c
     - GDS; sign-off run SIGNOFF PASS (28 checks); every own check of 2.0 passed
     - -34.6 at placement (ideal clocks); +12.9 (func SS, sign-off, worst flop endpoint)
     - -8,628 at placement; 0 at sign-off
     - func +26.3 (SS), +16.6 (TT), +6.4 (FF); shift the same
     - 0 (global route)
     - 25,375, 3,915, 3,067, 82, 7, 6, 6, 0 (router); 0 at sign-off
     - 10,160.0 (standard cells)
     - r14_release_2_0.rst
   * - R15
     - release 2.1 (``make eco``) from synthesis, flow at 12 threads, commit c68baad
     - routed database; the ECO stage's detailed route stopped unconverged, no sign-off run
     - -0.2 after the clock tree (flow's view); -0.7 at SS on the routed, extracted database (flow's view)
     - not read
     - +20.6 (SS), +4.8 (FF) on the routed, extracted database (flow's view)
     - 0 (global route)
     - 25,212, 3,782, 2,615, 58, 3, 3, 0 (router); ECO route 522, 276, then 799, 552, 1,073 when stopped
     - 11,248.2 at synthesis
     - r15_release_2_1.rst
   * - R16
     - release 2.1's ECO stage on R15's database with the new route step, then ``make signoff`` (``--record``),
       sign-off at 13 threads, commit 759e604
     - GDS; sign-off run SIGNOFF PASS (28 checks), release run SIGNOFF PASS (29); project checks ``check_clocks``
       and the views' model check fail
     - +6.3 (func SS, sign-off, worst flop endpoint)
     - 0 at sign-off
     - func +20.8 (SS), +13.4 (TT), +4.4 (FF); shift the same
     - not run again (R15's global route)
     - ECO route 250, 4, 3, 0 (router); 0 at sign-off
     - 10,063.7 (standard cells)
     - r16_release_2_1_signoff.rst
   * - R17
     - release 2.1 from synthesis with the changed ECO repair (``make eco``, ``make signoff``), flow at 12 threads,
       sign-off at 13, commit 55b4018
     - GDS; ``check_clocks`` and the views' model check pass; SIGNOFF FAIL (gatesim, equiv, rtl, structure,
       crossings, power, ir) on a cell and net of one name in the netlist
     - 0 at the lockup latches (ECO's view); sign-off slack check passed
     - 0 at sign-off (slack check passed)
     - +20.8 (SS), +4.4 (FF) in the ECO's view
     - 0 (global route)
     - 25,212, 3,782, 2,615, 58, 3, 3, 0 (router); ECO route 297, 5, 4, 0; sign-off routing check passed
     - 10,064 (standard cells)
     - r17_release_2_1_eco.rst
