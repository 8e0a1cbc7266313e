Hold report of run R14 (commit 575b59c), written by scripts/check_hold_buffers.tcl
through make hold-report from 6_final.odb and the sign-off timing of each mode and corner.

Hold buffers
============

Hold buffers are the cells that hold repair inserts (hold<n>) and the HB delay cells, which serve
hold repair alone. Each counts in the class of the endpoints in its fan-out cone. A buffer whose
cone reaches several classes (826 buffers) counts in the first of domain crossing, macro pin,
scan path and other. Domain crossings are the pins that the functional constraints release from
hold, with the first stages of the synchronizers. The share is of the 10160.0 um2
of standard cells, against the limit of 8%.

================ ======== =========== ==================
class            buffers  area (um2)  share of cell area
================ ======== =========== ==================
domain crossing  40       4.08        0.04%
macro pin        893      91.14       0.90%
scan path        1941     198.10      1.95%
other            302      30.82       0.30%
total            3176     324.14      3.19%
================ ======== =========== ==================

Hold slack by endpoint class
============================

Every endpoint with a hold check in the sign-off timing (extracted parasitics, 5% derate, 10 ps
uncertainty) is counted once, at its worst check. Crossing endpoints that the constraints release
from hold have no check and are not counted.

===== ====== =============== ========= ================ ==========
mode  corner class           endpoints worst slack (ps) below zero
===== ====== =============== ========= ================ ==========
func  SS     domain crossing 321       63.3             0
func  SS     macro pin       714       79.5             0
func  SS     scan path       9666      26.3             0
func  SS     other           9463      32.9             0
func  TT     domain crossing 321       41.5             0
func  TT     macro pin       714       36.1             0
func  TT     scan path       9666      16.6             0
func  TT     other           9463      18.8             0
func  FF     domain crossing 321       26.1             0
func  FF     macro pin       714       6.4              0
func  FF     scan path       9666      7.9              0
func  FF     other           9463      9.7              0
shift SS     domain crossing 0         none             0
shift SS     macro pin       714       79.5             0
shift SS     scan path       9701      26.3             0
shift SS     other           9479      32.9             0
shift TT     domain crossing 0         none             0
shift TT     macro pin       714       36.1             0
shift TT     scan path       9701      16.6             0
shift TT     other           9479      18.8             0
shift FF     domain crossing 0         none             0
shift FF     macro pin       714       6.4              0
shift FF     scan path       9701      7.9              0
shift FF     other           9479      7.6              0
===== ====== =============== ========= ================ ==========
