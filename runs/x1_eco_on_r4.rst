X1: the three R4 misses traced, and the ECO stage tried on R4's routed database
================================================================================

R4 ended with three misses of a few picoseconds (r4_gate_copies.rst): shift hold at FF at one scan port path,
slew on one placement-buffered net, and one macro clock lead. Each was traced on R4's own results, with
openroad sessions on ``6_final.odb`` and ``6_final.spef`` (or ``5_1_grt.odb`` with parasitics from the global
routes) and the sign-off command's reports in ``timing/shift/FF``. The ECO stage of ``flow/eco.tcl`` was then run
on a copy of R4's routed database. Nothing of X1 is a result that was signed off.

Shift hold at FF
----------------

Sign-off read -0.2 ps from scan_in[5] to u_csr.lane_slot[20]/SI, after the flow had repaired hold with a 12 ps
margin and ended global routing at +12.0 ps. The same path was reported in three views, all at the fast corner
with both corners loaded, as the flow loads them. Times are in ps::

   view                                        reference register          ref.   data at SI  capture  slack
   sign-off, FF alone, extracted               u_mask.room_q[0][9]         193.7  274.0       263.4    -0.2
   flow at global route, estimated wires       u_cdr.ph_ui[40]             217.7  319.3       277.6    +33.5
   extracted, reference chosen before the SPEF u_cdr.ph_ui[40]             202.8  283.2       263.4    +9.0
   extracted, reference chosen after the SPEF  fast corner's register      (not printed)             -0.6

Two causes add up. The tester's budget counts from the register nearest the mean scan_clk arrival, which the
SDC picks when it is read. The flow read its constraints after the tree on bare wires, and the register it
picked sits 9 ps later at FF than the one sign-off picks on the extracted block. The global route's estimate of
the port net was also long: the port buffer drove 23.3 fF with a 128.8 ps slew at SI, where extraction found
13.4 fF and 70.3 ps, so the data arrived 21 ps later than it does. The flow's view was 34 ps optimistic on this
path. The 20 worst shift hold endpoints at FF, in a session that reads the SPEF before the constraints and takes
the fast corner's register, agree with sign-off to 0.5 ps (mean 0.3 ps, flow pessimistic). With the register
nearest both corners' means they agreed to 1.1 ps::

   endpoint                                 sign-off  flow
   u_csr.lane_slot[20]$_SDFFE_PP0P_/SI        -0.2    -0.6
   u_csr.thr[0]$_SDFFE_PP0P_/SI                2.2     1.8
   u_csr.w_data_q[0]$_DFFE_PP_/D               3.8     3.4
   u_csr.axil_rdata[25]$_SDFFE_PP0P_/D         4.9     4.4
   u_hist.bank[1].u_bank.u_mem.u_ram/wdata_in[37]  7.9  7.9

Fixes (commit e2aee19): the tree step estimates the wires before it reads the constraints, the flow SDC takes
the fast corner's register for the tester's budget, and the flow repairs hold on the tester's inputs 15 ps past
the budget. The ECO times the budget itself on extracted wires.

Slew
----

net7327 is driven by place7328 (BUFx10), one of five placement buffers on u_csr.lane_slot[11], a lane slot
configuration bit whose inverted output feeds the histogram's lane select muxes ahead of u_hist.lane_amp_q
(105 inputs on this branch, 102 of them OA211 and NAND2). The branch's loads lie about 20 um from the buffer. The flow held its slew to 304 ps on
estimated wires, and routing took it to 340.4 ps at SS and 355.0 ps at FF, against Liberty's 320 ps. A faster
threshold flavour of the driver (BUFx10 SL) brought it only to 331.3 and 352.2 ps, since the wire sets the slew.
Fix: SLEW_MARGIN from 5 to 20 in flow/config.mk, so such nets get their buffer trees before routing. The ECO
holds every pin to 304 ps on extracted wires.

Macro clock lead
----------------

The lead of each macro clock pin over its launching flops was measured at SS on the tree step's database with
estimated wires and on the routed database with the SPEF. Routing moves the leads both ways, so no offset of
the target absorbs it::

   run   pins  mean shift  smallest  largest  mean of the magnitudes
   R3    18    +2.6 ps     -0.8 ps   +11.9 ps  2.8 ps
   R4    18    +0.4 ps     -10.0 ps  +8.4 ps   3.0 ps

R3 had no per-pin buffers, R4 had them. The largest R4 shifts are bank 0 and bank 1 wclk (-8.4, -10.0 ps) and
bank 0 rclk (+8.4 ps). The ECO retunes a pin outside 1 to 19 ps on the extracted wires: first with another
threshold flavour of its buffer, which keeps the wiring (bank 0 wclk went from -1.7 to +4.1 ps with BUFx12 SL),
and in a routed ECO by buffer size.

The ECO's detailed route
------------------------

The first version always repaired and routed. On R4 it added 7 HB4xp67 hold buffers and 3 BUFx24 slew
buffers, resized 2 macro clock buffers and routed 67 nets again. The router computed pin access for the whole
block (6 minutes) and then worked over the whole die in every pass::

   [INFO DRT-0199]   Number of violations = 967.     (pass 0, 19 minutes, 26.1 GB)
   [INFO DRT-0199]   Number of violations = 296.     (pass 1, 15 minutes)
   [ERROR DRT-1231] Pin u_hist.bank\[3\].u_bank.last_word_q\[31\]$_DFF_P_/SE does not have access point

The pin belongs to a kept net. A routed ECO therefore costs more than an hour of routing and needs the
retry that 'signoff help closing' describes, which flow/eco.tcl now makes: the nets of such pins lose their
wires and the route runs again, up to three times. Since a swap between threshold flavours needs no new wires,
the ECO now tries those first, and routes only for a miss that they leave. That path was not run to its end
on R4, whose scan port hold miss needs a buffer.

R5
--

R5 was a clean clone of commit dfa7035 (the first ECO stage, the fast-corner reference and the 20% slew margin)
running ``make signoff FLOW_THREADS=12``. Placement repaired 16 slew violations with 32 buffers where R4's had 8
with 18, and the tree step ended at 0.00 ps of setup and +11.06 ps of hold in the flow's view. It was stopped as
its detailed routing began, 62 minutes in, once X1 had shown that its ECO would stop at DRT-1231 and that the
reference register was still chosen on bare wires in the tree step. Its results were not used further.
