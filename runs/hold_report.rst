Hold report of run R6 (commit e2aee19), written by scripts/check_hold_buffers.tcl
through make hold-report from 6_final.odb and the sign-off timing of each mode and corner.

Hold buffers
============

Hold buffers are the cells that hold repair inserts (hold<n>) and the HB delay cells, which serve
hold repair alone. Each counts in the class of the endpoints in its fan-out cone. A buffer whose
cone reaches several classes (777 buffers) counts in the first of domain crossing, macro pin,
scan path and other. Domain crossings are the pins that the functional constraints release from
hold, with the first stages of the synchronizers. The share is of the 10088.5 um2
of standard cells, against the limit of 8%.

================ ======== =========== ==================
class            buffers  area (um2)  share of cell area
================ ======== =========== ==================
domain crossing  24       2.45        0.02%
macro pin        863      88.08       0.87%
scan path        1918     195.72      1.94%
other            367      37.46       0.37%
total            3172     323.71      3.21%
================ ======== =========== ==================

Hold slack by endpoint class
============================

Every endpoint with a hold check in the sign-off timing (extracted parasitics, 5% derate, 10 ps
uncertainty) is counted once, at its worst check. Crossing endpoints that the constraints release
from hold have no check and are not counted.

===== ====== =============== ========= ================ ==========
mode  corner class           endpoints worst slack (ps) below zero
===== ====== =============== ========= ================ ==========
func  SS     domain crossing 321       60.6             0
func  SS     macro pin       714       80.5             0
func  SS     scan path       9670      26.5             0
func  SS     other           9468      31.7             0
func  TT     domain crossing 321       40.2             0
func  TT     macro pin       714       37.1             0
func  TT     scan path       9670      16.2             0
func  TT     other           9468      19.6             0
func  FF     domain crossing 321       24.7             0
func  FF     macro pin       714       8.9              0
func  FF     scan path       9670      9.9              0
func  FF     other           9468      10.2             0
shift SS     domain crossing 0         none             0
shift SS     macro pin       714       80.5             0
shift SS     scan path       9706      26.5             0
shift SS     other           9484      19.6             0
shift TT     domain crossing 0         none             0
shift TT     macro pin       714       37.1             0
shift TT     scan path       9706      16.2             0
shift TT     other           9484      11.3             0
shift FF     domain crossing 0         none             0
shift FF     macro pin       714       8.9              0
shift FF     scan path       9706      9.9              0
shift FF     other           9484      4.8              0
===== ====== =============== ========= ================ ==========
