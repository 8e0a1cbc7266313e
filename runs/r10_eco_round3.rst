R10: third and fourth rounds of repair on the routed database
===========================================================

R9's final database missed setup at SS by 53.5 ps on 15 histogram update registers, had one slew of 326.1 ps
and three input ports whose new loads hung ahead of the port's input buffer. R10 adds two more rounds of the
resize step and the post step (``eco/eco.mk`` targets ``6_0_eco11_changes3.tcl`` to ``6_1_fill.odb``), with
three changes to ``eco/eco.tcl`` that R9's record and the measurement below called for. R9's routed database is
now the intermediate ``6_0_eco11_routed3.odb``; the change step and the first two rounds are unchanged and
were not run again. Every step ran at 12 threads (``FLOW_THREADS=12``).

What the route does to a changed net
------------------------------------

A session of its own loaded R9's routed database with its extraction, dropped the signal wiring, routed every
net globally and estimated parasitics from the global routes. On the 212 nets whose connections R9's second
round changed, the extracted wire capacitance over the global route's estimate is::

   quartile 1.12, median 1.25, 75th percentile 1.37, 90th percentile 1.68, 95th 2.18; sum over sum 1.39
   largest: eco11_net_685 3.59, eco11_net_714 3.25, eco11_net_853 3.04, eco11_net_428 3.04 (19.9 fF, estimated 6.6)

``eco11_net_428`` is the net of R9's worst path (the NOR2x2 ``eco11_081960`` with ten loads). With every net on
its global route, setup at SS read -45.7 ps, against -53.5 ps from the extraction: the global route is near the
extraction for the nets that keep their wiring, and far from it on some of the nets that a repair changes.

The changes
-----------

- ``ECO_POST_RC_SCALE`` (resize step): the layer and wire resistance and capacitance are read again scaled, after
  the extraction is read, so that only the nets that the repair changes, which it times on their global routes,
  see them. R10 scales by 1.7, the 90th percentile above (``ECO11_POST3_RC_SCALE``).
- ``ECO_PORT_LOADS`` (resize step): a logic load on an input port's net moves to the net where the port's buffer
  chain (input and hold buffers with one load each) first meets logic, where 1.0's own loads of that port are.
  It moves only loads of ports with one buffer on the port's net. The moves are written into the change list
  like the resizer's.
- ``ECO_POST_KEEP_SWAPS`` (post step): a cell whose new master has the old one's size, pin shapes and
  obstructions on the routing and cut layers is neither legalized nor a reason to route its nets again. In
  ASAP7's 7.5-track libraries the R, L and SL masters of a cell differ only in the implant layers, so a
  threshold swap keeps the wiring that the extraction measured.

Round three
-----------

``ECO11_POST3_SETUP_MARGIN=10``, as R9's round::

   eco11: port axis_tready: 2 logic loads (eco11_064277_strict/B, eco11_098059/A2) moved from the port's net to net676 behind its buffers
   eco11: port core_rst_n: 1 logic loads (eco11_064279_strict/B) moved from the port's net to net678 behind its buffers
   eco11: port rd_rst_n: 1 logic loads (eco11_093847_strict/B) moved from the port's net to net679 behind its buffers
   eco11: port scan_mode: 4 logic loads (eco11_097997_strict/A1, eco11_065175_strict/A, eco11_064280_strict/A1, eco11_064279_strict/A) moved from the port's net to net681 behind its buffers
   eco11: routed slow: setup -53.5 ps on 23 endpoints, hold 25.2 ps on 0 endpoints
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0045] Inserted 1 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 8 instances: 1 up, 0 up match, 0 down, 7 VT
   [INFO RSZ-0043] Swapped pins on 9 instances.
   [INFO RSZ-0049] Cloned 1 instances.
   eco11: repaired slow: setup 10.0 ps on 0 endpoints, hold 25.2 ps on 0 endpoints
   eco11: repaired fast: setup 86.9 ps on 0 endpoints, hold 8.5 ps on 0 endpoints
   eco11: 7 cells swapped within their footprint keep their place and their nets' wiring
   eco11: post-route repair: cells added 3, resized 8, moved 0; 49 nets to route again, 16 of them kept nets over changed pins

scan_mode's net also carried new loads ahead of its buffer; the sign-off check did not name it, as scan_mode is
held at 0 in the configuration. A first post step without ``ECO_POST_KEEP_SWAPS`` listed 91 nets to route again
(40 kept nets over changed pins); it was replaced before any route. The route of the 49 nets ended clean after
four iterations (996, 271, 178, 13, 0 violations) in 2,959 s. The report step, every net extracted::

   eco: after slow: setup -23.7 ps on 18 endpoints, hold 23.5 ps on 0 endpoints, 0 slew or capacitance misses
   eco: after fast: setup 0.0 ps on 8 endpoints, hold 8.4 ps on 0 endpoints, 0 slew or capacitance misses

with the worst slew 312.5 ps at ``eco11_081771/A``. Ten histogram update registers fail, -23.7 to -4.6 ps; the
other eight endpoints are the lockup latches, which borrow. The worst path (slow corner)::

   Fanout    Cap   Slew  Delay   Time   Description
                     327.9  327.9   clock network delay (propagated)
        6   16.8   72.2   53.3  999.1 v eco11_081740/Y (AND2x2_ASAP7_75t_SL)
        4   10.3  169.9  115.2 1114.3 ^ clone11659/Y (NAND2x1_ASAP7_75t_R)
        1   10.2  130.6   68.4 1182.7 v eco11_081773/Y (OAI22x1_ASAP7_75t_SL)
        1    1.9   34.4   80.2 1262.9 v eco11_081774/Y (OR3x1_ASAP7_75t_R)
                     279.7 1279.7   clock network delay (propagated)
                             -23.7   slack (VIOLATED)

The clone that round three added drives 10.3 fF, and ``eco11_081773`` drives one load over 10.2 fF of wire.
The launching flop's clock arrives 48.2 ps after the capturing flop's, as in 1.0, whose tree the ECO keeps. The
round's estimate, +10.0 ps, was 33.7 ps better than its route, where R9's was 64 ps better.

Round four, tried and dropped
-----------------------------

A fourth round ran the same steps on round three's routed database at a 35 ps setup margin, to cover the 33.7 ps
that round three's estimate lacked::

   eco11: routed slow: setup -23.7 ps on 18 endpoints, hold 23.5 ps on 0 endpoints
   [INFO RSZ-0094] Found 67 endpoints with setup violations.
   [INFO RSZ-0045] Inserted 1 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 67 instances: 11 up, 0 up match, 0 down, 56 VT
   [INFO RSZ-0043] Swapped pins on 13 instances.
   [INFO RSZ-0049] Cloned 1 instances.
   eco11: repaired slow: setup 33.7 ps on 0 endpoints, hold 23.5 ps on 0 endpoints
   eco11: 41 cells swapped within their footprint keep their place and their nets' wiring
   eco11: post-route repair: cells added 2, resized 63, moved 11; 139 nets to route again, 57 of them kept nets over changed pins

Its route of 139 nets ended clean after eight iterations (1,985, 384, 307, 22, 2, 1, 1, 0) in 2,676 s, and the
report step read setup -47.2 ps at SS on two endpoints besides the lockup latches, hold +23.9 ps (SS) and +7.7 ps
(FF), worst slew 314.9 ps. The worst path now runs through the other select net of the lane rotation
(``eco11_082072``, NOR2x2, ten loads, 25.7 fF) and an AO222x2 that takes 120.2 ps behind it, and a path of the
clock recovery that the ECO does not change (``u_cdr.ph_ui[68]``, -3.8 ps) fails after the route of the kept
nets over the upsized cells. The estimate was 80.9 ps better than the route. The round was dropped: ``eco/eco.mk``
ends with round three, and its results are not kept.

So four attempts on the routed database have each moved the miss rather than removed it: the lane rotation's two
select nets (``eco11_net_428`` and the net of ``eco11_082072``) fan out to ten loads over 25 um of the strip
above the bank row, each repair there changes nets in the strip, and the route of those nets takes detours that
the global route does not show. Setup at SS stays a listed miss of 1.1 at round three's -23.7 ps. What should
remove it is a placement of the rotation's cells beside the update registers, or a change step that duplicates
the two select drivers per bank before the first route; neither was tried, since each reruns the ECO from the
change step (about five hours at 12 threads).

The sign-off run
----------------

``signoff run signoff/kapok_trig_eco.toml --record --out build/signoff/kapok_trig_eco -j 8`` on R10's final
database (round three), with signoff/pending holding the slack row alone, ran for 56 minutes::

   OPEN  slack        35 of 36 items passed
   PASS  electrical   13 of 13 items passed
   SIGNOFF OPEN kapok_trig_eco (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS in the functional mode is -23.7 ps, 10 of 20,128 endpoints missing by 125.8 ps in all, as in the
flow's view. Hold is +23.5 ps (SS), +14.4 ps (TT) and +8.4 ps (FF) in both modes. The worst slew is 312.5 ps at
``eco11_081771/A`` (SS), 287.9 ps (TT) and 299.4 ps (FF), and ``port_buffers`` finds no port that meets logic
ahead of a buffer. Against 1.0 the ECO has added 2,191 cells, removed 1,426, resized 14 and moved 10, and
rerouted 11,102 nets (goals 3,200, 300 and 12,000). IR drop is 1.72% (VDD) and 1.99% (VSS) at 86.7 mW. Beside it,
on the same database: ``make own-checks`` passed (hold buffers 3.20%: crossing 0.03%, macro pin 0.87%, scan path
1.93%, other 0.37%; core_clk 339.8 ps with 40.5 ps of skew, smp_clk 202.2 ps, macro clocks 3.4 to 16.2 ps ahead
of their flops at SS; SLVT 7.40% of 73,286 cells; utilization 55.58%; keep-out clean), as did ``make scan-sim``
(16 chains, 9,698 scan flops, 20 lockup latches), ``xprop-sim``, ``xprop-sim-netlist``, ``make views`` with
``VIEWS_KEEPOUT_OPEN=1`` and ``make check-lef-release``. The worst paths per mode and corner are in
runs/r10_worst_paths.rst and the classified hold report in runs/hold_report_1_1.rst.

The release run
---------------

``signoff run signoff/kapok_trig_eco.toml --release --out build/signoff/kapok_trig_eco_release -j 8`` on the
same database, after the record run, ran for 55 minutes::

   FAIL  slack        35 of 36 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL kapok_trig_eco (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults

The release bars fail every open item, so slack fails where the record run left it open; every other check,
electrical among them, passed.
