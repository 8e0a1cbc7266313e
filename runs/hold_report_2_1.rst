Hold report of run R16 (commit 759e604), written by scripts/check_hold_buffers.tcl
through make hold-report from 6_final.odb and the sign-off timing of each mode and corner.

Hold buffers
============

Hold buffers are the cells that hold repair inserts (hold<n>) and the HB delay cells, which serve
hold repair alone. Each counts in the class of the endpoints in its fan-out cone. A buffer whose
cone reaches several classes (798 buffers) counts in the first of domain crossing, macro pin,
scan path and other. Domain crossings are the pins that the functional constraints release from
hold, with the first stages of the synchronizers. The share is of the 10063.7 um2
of standard cells, against the limit of 8%.

================ ======== =========== ==================
class            buffers  area (um2)  share of cell area
================ ======== =========== ==================
domain crossing  49       5.00        0.05%
macro pin        799      81.55       0.81%
scan path        1985     202.59      2.01%
other            328      33.48       0.33%
total            3161     322.61      3.21%
================ ======== =========== ==================

Hold slack by endpoint class
============================

Every endpoint with a hold check in the sign-off timing (extracted parasitics, 5% derate, 10 ps
uncertainty) is counted once, at its worst check. Crossing endpoints that the constraints release
from hold have no check and are not counted.

===== ====== =============== ========= ================ ==========
mode  corner class           endpoints worst slack (ps) below zero
===== ====== =============== ========= ================ ==========
func  SS     domain crossing 321       63.1             0
func  SS     macro pin       714       63.3             0
func  SS     scan path       9666      20.8             0
func  SS     other           9464      27.9             0
func  TT     domain crossing 321       40.1             0
func  TT     macro pin       714       34.1             0
func  TT     scan path       9666      13.4             0
func  TT     other           9464      17.5             0
func  FF     domain crossing 321       25.8             0
func  FF     macro pin       714       5.5              0
func  FF     scan path       9666      4.4              0
func  FF     other           9464      9.2              0
shift SS     domain crossing 0         none             0
shift SS     macro pin       714       63.3             0
shift SS     scan path       9701      20.8             0
shift SS     other           9480      27.9             0
shift TT     domain crossing 0         none             0
shift TT     macro pin       714       34.1             0
shift TT     scan path       9701      13.4             0
shift TT     other           9480      17.5             0
shift FF     domain crossing 0         none             0
shift FF     macro pin       714       5.5              0
shift FF     scan path       9701      4.4              0
shift FF     other           9480      9.2              0
===== ====== =============== ========= ================ ==========
