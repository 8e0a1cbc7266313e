kapok_trig integration
======================

The scope ASIC places four copies of kapok_trig, one for each input channel. Each copy is a hard block with a die
of 171.936 x 143.100 um, signal pins on its west, east and north edges, supply pins on its M9 straps and a keep-out
in its south-west corner for the sample-clock PLL's loop filter. ``make views`` writes the files that the chip
reads into ``build/views``: the GDS, the LEF abstract, Liberty models at SS, TT and FF in functional and in scan
shift mode, the netlist, the SPEF and the SDC of both modes. It checks every Liberty model against the block's own
timing in the model's mode and corner.

Release 2.1 is the layout that the build makes, not signed off (signoff/pending), built from synthesis with 1.0's floorplan, pin, grid and clock
scripts and the outline of the RTL freeze, so its outline, pin places and grid are 1.0's (runs R15 and R16,
runs/r16_release_2_1_signoff.rst). ``make signoff`` builds it and ``make views`` writes its views into
``build/views``. On R16's layout its TT and FF Liberty models give the ``axil_rdata[3]`` delay at 10 fF more load up to 12.4 ps
short of the block's, whose output buffer stood far from its pin; on R17's, whose ECO moves such buffers beside
their pins, every model is within 2.85 ps. Release 2.0 is the last signed-off layout. Release 2.0 (run R14) is built at commit
54b4453. Releases 1.1 and 1.2 were ECOs on 1.0's and 1.1's layouts and are built at commit 071c66b. Figures below are from run R6 (release 1.0, commit
e2aee19, runs/r6_closure.rst) unless a table names another run, so the port timing in the tables is 1.0's, and
2.1's own is in its Liberty models and in *kapok_trig releases*, which also records the sign-off and release
verdicts. Ports, registers and transfers are given in *kapok_trig interface*, and the function behind them in
*kapok_trig specification*.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - kapok_trig.gds
     - the routed layout after the ECO
   * - kapok_trig.lef
     - the abstract. The supplies are pins on the M9 straps. In release 1.1 M1 to M7 are blocked over the outline
       less the keep-out, and M8 and M9 over the whole outline; release 1.0's abstract blocks M1 to M9 everywhere
   * - kapok_trig_func_SS.lib, kapok_trig_func_TT.lib, kapok_trig_func_FF.lib
     - functional-mode timing models. They have no scan arcs, since this mode holds scan_mode and scan_en at 0
   * - kapok_trig_shift_SS.lib, kapok_trig_shift_TT.lib, kapok_trig_shift_FF.lib
     - scan shift mode timing models, with setup and hold arcs from every scan_in pin to scan_clk and an arc from
       scan_clk to every scan_out pin. In this mode the reset pins reach acq_ready, axis_tvalid, axil_awready,
       axil_wready and axil_arready directly, so these models also have arcs from the reset pins to them
   * - kapok_trig.v, kapok_trig.spef
     - the final netlist and its extracted parasitics, for flat timing at the top
   * - kapok_trig_func.sdc, kapok_trig_shift.sdc
     - the block's constraints for functional and scan shift mode

Each model is written in an openroad session of its own, with that corner's cell Liberty alone, the SPEF and
propagated clocks. The models are written from the mode's constraints without ``set_driving_cell``, because
``write_timing_model`` would otherwise count the clock pin's driver into every arc. They therefore leave out the
ports' driving cells, and also the derates and the clock uncertainty, which the chip applies itself. Setup and
hold are single values for each input edge and clock edge, and clock to output is the latest arrival, for hold
too. The shift sessions read the kit's sequential Liberty with the condition removed from the clock gates' falling
clock arc. With scan_en at 1 that condition always holds and OpenSTA would then drop the gate's plain arc, so no
flop behind a gate would be clocked.

``make views`` compares every setup, hold, clock to output, input to output and clock insertion arc of each model
with the block's own timing in a session of its own, at the model's mode and corner, from the same constraints
without derates and with zero uncertainty. An arc without its match fails, as does a difference over 3 ps. The
delay tables are read again with 10 fF more on every output, within 10 ps, since a table moves only the driver's
delay with the load and not the wire's. Every model of R6 passed.

.. list-table:: Liberty models against the block's own timing (R6, make views)
   :header-rows: 1
   :widths: 18 10 10 12 12 12 12 14

   * - model
     - setup arcs
     - hold arcs
     - clock to output arcs
     - input to output arcs
     - largest difference (ps)
     - largest difference at 10 fF more (ps)
     - earliest clock to output before the latest (ps)
   * - func_SS
     - 660
     - 642
     - 256
     - none
     - 0.00
     - -4.90
     - 114.6
   * - func_TT
     - 660
     - 642
     - 256
     - none
     - 0.00
     - -6.39
     - 71.5
   * - func_FF
     - 660
     - 642
     - 256
     - none
     - 0.00
     - -7.64
     - 48.0
   * - shift_SS
     - 682
     - 682
     - 286
     - 18
     - 0.00
     - -4.90
     - 93.5
   * - shift_TT
     - 682
     - 682
     - 286
     - 18
     - 0.00
     - -6.39
     - 63.3
   * - shift_FF
     - 682
     - 682
     - 286
     - 18
     - 0.00
     - -7.64
     - 47.6

The largest differences at 10 fF more are at axis_tdata[62]. In the shift models all 16 scan_in pins have setup and
hold arcs to scan_clk, and all 16 scan_out pins an arc from it. Because a clock to output arc gives the latest
arrival, the earliest arrival at an output can be up to 114.6 ps sooner (acq_ready in functional mode at SS, and
93.5 ps at axil_arready in shift mode). Hold at the top should therefore be checked with the netlist and the SPEF,
not with the models. The SRAM macros inside the block have a typical view alone, so every model's share from them
is an estimate (see `SRAM macros`_).

Clocks
------

.. list-table:: Clock pins
   :header-rows: 1
   :widths: 12 12 10 66

   * - pin
     - place
     - period
     - what the chip must provide
   * - core_clk
     - north, centre
     - 1.0 ns
     - the reference, from the chip PLL
   * - cfg_clk
     - north, centre
     - 2.0 ns
     - core_clk divided by 2, rising edges aligned with core_clk's at the pins (see `cfg_clk alignment`_)
   * - smp_clk
     - west, just above the keep-out
     - 1.0 ns
     - forwarded by the ADC deserializer with the sample bus, the same frequency as core_clk at any phase (see
       `Sample clock`_)
   * - rd_clk
     - north, east end
     - 2.5 ns
     - from the acquisition-memory controller, asynchronous to the others
   * - scan_clk
     - north, centre
     - 10 ns
     - from the tester, shift mode only

In R6's LEF, core_clk, scan_clk and cfg_clk lie on the north edge at x = 84.816, 85.968 and 87.120 um and rd_clk
at x = 169.344 um, all on M5. smp_clk lies on the west edge at y = 36.624 um, on M4. Each clock passes a
``clock_mux`` at its root that selects scan_clk while scan_mode is 1.

cfg_clk alignment
~~~~~~~~~~~~~~~~~

cfg_clk and core_clk are one synchronous system inside the block. Register outputs on cfg_clk drive core logic
directly, and core status is read into cfg registers, with no synchronizer in either direction. The sign-off
configuration declares the pair with ``related_clocks = [["cfg_clk", "core_clk"]]``, so the crossing check treats
these paths as synchronous, and the functional SDC creates both clocks on their pins with their rising edges at
time 0 and times every path between them without exception. The block's sign-off therefore assumes that the two
rising edges coincide at the pins. An offset between the pins comes out of the slack of these paths one for one.
If cfg_clk arrives late, paths from cfg_clk to core_clk lose setup and paths from core_clk to cfg_clk lose hold. If
it arrives early, the opposite pair loses.

.. list-table:: Worst slack of register paths between cfg_clk and core_clk, in ps (R6, functional mode)
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - path
     - check
     - SS
     - TT
     - FF
     - limits cfg_clk
   * - cfg_clk to core_clk
     - setup
     - 14.7
     - 272.8
     - 411.7
     - late
   * - cfg_clk to core_clk
     - hold
     - 44.7
     - 29.7
     - 17.1
     - early
   * - core_clk to cfg_clk
     - setup
     - 398.1
     - 586.2
     - 688.1
     - early
   * - core_clk to cfg_clk
     - hold
     - 79.9
     - 48.2
     - 27.4
     - late

The closest paths are u_csr.mask_slope[0] to u_mask.region_q[1][23] (setup at SS) and u_csr.cmd[3] to
u_cmd_pulse.cmd_seen_q[3] (hold at FF). The chip must therefore hold the rising edge of cfg_clk at its pin within
14.7 ps after and 17.1 ps before the rising edge of core_clk at its pin, at every corner. The 30 ps setup and
10 ps hold uncertainty of the block's constraints are already held back and are not part of this window. Inside
the block the cfg_clk tree is padded at its root so that its mean arrival follows core_clk's, 13.2 ps later at SS
(see `Insertion delay`_).

Insertion delay
~~~~~~~~~~~~~~~

The chip's trees must balance the four copies, and each chip register that talks to a copy must be balanced to
that copy's registers. The block's latency from each clock pin to its registers follows. Latencies count from the
clock's edge at the input of the BUFx4_ASAP7_75t_R that the constraints place in front of every pin, with the
5% derates of sign-off. The mean is taken, as sign-off takes it for the port budgets, midway between the early
and the late latency of each register, and the earliest and latest figures are the extremes of the early and the
late latency. Falling-edge flops are counted from the falling edge. The latest figure at SS is the insertion delay
that ``make check-clocks`` judges (350 ps limit for core_clk and smp_clk).

.. list-table:: Register clock latency in functional mode, in ps (R6, flops only)
   :header-rows: 1
   :widths: 20 12 12 18 18 18

   * - clock
     - corner
     - flops
     - mean
     - earliest
     - latest
   * - core_clk
     - SS
     - 7,429
     - 287.7
     - 247.0
     - 332.5
   * - core_clk
     - TT
     - 7,429
     - 210.8
     - 179.9
     - 241.7
   * - core_clk
     - FF
     - 7,429
     - 167.9
     - 142.3
     - 191.3
   * - cfg_clk
     - SS
     - 819
     - 300.9
     - 268.7
     - 329.7
   * - cfg_clk
     - TT
     - 819
     - 222.8
     - 199.1
     - 244.8
   * - cfg_clk
     - FF
     - 819
     - 178.9
     - 159.8
     - 197.0
   * - smp_clk
     - SS
     - 1,292
     - 173.7
     - 153.5
     - 201.8
   * - smp_clk
     - TT
     - 1,292
     - 126.8
     - 112.8
     - 144.3
   * - smp_clk
     - FF
     - 1,292
     - 100.7
     - 90.0
     - 112.6
   * - rd_clk
     - SS
     - 146
     - 138.5
     - 125.6
     - 157.3
   * - rd_clk
     - TT
     - 146
     - 101.9
     - 92.4
     - 116.2
   * - rd_clk
     - FF
     - 146
     - 82.1
     - 74.3
     - 94.1

In shift mode scan_clk runs through all four functional trees behind their root muxes, so each copy has four
scan_clk branches of different latency.

.. list-table:: Register clock latency of scan_clk in shift mode, in ps (R6, flops only)
   :header-rows: 1
   :widths: 20 12 12 18 18 18

   * - tree
     - corner
     - flops
     - mean
     - earliest
     - latest
   * - all trees
     - SS
     - 9,686
     - 356.2
     - 216.0
     - 446.9
   * - all trees
     - TT
     - 9,686
     - 260.2
     - 158.3
     - 329.7
   * - all trees
     - FF
     - 9,686
     - 205.9
     - 126.1
     - 263.6
   * - core_clk tree
     - SS
     - 7,429
     - 366.7
     - 320.0
     - 417.5
   * - core_clk tree
     - TT
     - 7,429
     - 267.8
     - 232.7
     - 302.9
   * - core_clk tree
     - FF
     - 7,429
     - 211.8
     - 183.2
     - 238.2
   * - cfg_clk tree
     - SS
     - 819
     - 410.2
     - 370.1
     - 446.9
   * - cfg_clk tree
     - TT
     - 819
     - 302.0
     - 272.6
     - 329.7
   * - cfg_clk tree
     - FF
     - 819
     - 241.1
     - 217.6
     - 263.6
   * - smp_clk tree
     - SS
     - 1,292
     - 275.3
     - 245.7
     - 322.9
   * - smp_clk tree
     - TT
     - 1,292
     - 199.6
     - 179.4
     - 229.5
   * - smp_clk tree
     - FF
     - 1,292
     - 157.2
     - 142.0
     - 177.9
   * - rd_clk tree
     - SS
     - 146
     - 235.7
     - 216.0
     - 261.3
   * - rd_clk tree
     - TT
     - 146
     - 172.6
     - 158.3
     - 191.8
   * - rd_clk tree
     - FF
     - 146
     - 137.5
     - 126.1
     - 153.2

The sign-off's port reference also counts the lockup latches of the scan chains, which moves the means by at most
0.5 ps. At SS its means are 287.8 ps for core_clk, 301.4 ps for cfg_clk, 173.8 ps for smp_clk, 138.5 ps for rd_clk
and 356.3 ps for scan_clk in shift mode. How these figures were measured is given under `Measurements`_.

Sample clock
~~~~~~~~~~~~

smp_clk is forwarded by the ADC deserializer with the 256-bit sample bus and smp_valid. It must have exactly the
frequency of core_clk, since the mesochronous FIFO behind the capture registers has four entries, reads one entry
in every core cycle and has no flow control. Its phase to core_clk is unknown and may take any value. The block
times the FIFO's crossing as asynchronous, with 0.5 ns bounds on the Gray write pointer and the entries, and the
bench sweeps the phase (``+test=phase_sweep``). One more core edge for the difference between the two insertion
delays is counted in the 16-cycle trigger latency.

The sample bus is timed at the pins against the rising edge of smp_clk at its pin, with 450 ps maximum and 60 ps
minimum input delay. A word is thus valid at the pins from 450 ps to 1,060 ps after the rising edge that it belongs
to. The chip must route smp_clk and the 257 data pins from the deserializer so that this window holds at the
block's pins. The block captures the bus on the falling edge of smp_clk, at 500 ps plus the capture flops' latency
L, which meets setup for L above about 50 ps and hold for L below about 550 ps. In R6 the smp_clk tree reaches its
flops between 90.0 ps (FF, early) and 201.8 ps (SS, late), the latest at a capture flop.

.. list-table:: Sample bus slack at the capture flops, in ps (R6 sign-off, functional mode)
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - check
     - SS
     - TT
     - FF
     - worst path
   * - setup
     - 141.1
     - 105.6
     - 86.8
     - smp_data[60] to u_capture.capture_q[60] at FF, smp_data[49] to u_capture.capture_q[49] at SS and TT
   * - hold
     - 347.9
     - 406.1
     - 437.6
     - smp_data[249] to u_capture.capture_q[249] at SS and TT, smp_data[251] to u_capture.capture_q[251] at FF

Setup is tightest at FF, where the capture edge comes earliest. Data that settles at a pin up to 86.8 ps after the
450 ps of the constraints, or changes up to 347.9 ps before the 60 ps, still meets the capture flops at every
corner.

The smp_clk pin lies on the west edge at y = 36.624 um, 0.7 um above the keep-out's top edge at 35.910 um. The
sample pins follow it northwards, smp_valid at 37.008 um and smp_data[0] to smp_data[255] from 37.392 to 140.496
um, and smp_rst_n ends the row at 140.880 um. The chip brings smp_clk to its pin from the west, beside the keep-out
and not across it. The capture flops stand in columns next to their pins. A rising-edge capture would need L under
about 80 ps, which a tree that reaches 257 flops from a pin beside the keep-out cannot meet, so the bus is
captured on the falling edge.

Resets
------

The four reset pins (smp_rst_n, core_rst_n, cfg_rst_n and rd_rst_n) are active low and asynchronous. Each enters a
two-stage synchronizer in every domain that it resets, so the chip may assert and release them at any time without
synchronizing them itself. The functional constraints bound each pin's path to the first synchronizer stages at
1.0 ns and check no hold there. A reset of one domain also resets, through the far domain's own synchronizer, the
far side of every crossing that touches it. The effect of each reset at the ports is given in *kapok_trig
interface*.

The chip brings each copy out of power-up in this order:

1. Start all four functional clocks. Every clock must run while any reset is asserted, since every flop except
   the synchronizers resets synchronously.
2. Hold all four reset pins low for at least 64 ns after the last clock is running.
3. Release the resets in any order. Resets of several pins may also overlap in any order later on.

After core_rst_n is released the histogram runs its clear sweep by itself for 128 core cycles, during which STATUS
reads 0x00000004. An arm accepted during the sweep arms the trigger at once and starts the histogram after the
sweep. Each port accepts a transfer in its first cycle in which the logic behind it is out of reset. axil_awready
and axil_arready rise once both cfg and core are out of reset as seen by cfg, and acq_ready once both rd and core
are out of reset as seen by rd.

.. list-table:: Minimum reset pulse (from the specification)
   :header-rows: 1
   :widths: 16 20 64

   * - pin
     - minimum low pulse
     - longest chain that the pulse must cover
   * - core_rst_n
     - 64 ns
     - about 19 ns, made of the core synchronizer (2 ns), the 8-cycle core reset delay (8 ns), the first reset
       edge at every flop through the clock gates (1 ns), the reset pointers through the rd synchronizers (5.5 ns)
       and the rd logic behind them (2.5 ns)
   * - rd_rst_n
     - 64 ns
     - about 12 ns
   * - smp_rst_n
     - 64 ns
     - about 7 ns
   * - cfg_rst_n
     - 64 ns
     - about 6 ns

64 ns is 64 core, 32 cfg and 26 rd cycles, more than three times the longest chain, which leaves margin for the
reset source's own tolerance. Core logic enters reset 8 core cycles after its synchronizer output asserts, so that
commands accepted on the other clocks before their ports close still reach it. In shift mode the synchronizers
are bypassed and the reset pins act directly on the logic.

Ports
-----

The budgets below are those that the block was signed off with. Every signal input is driven by
BUFx4_ASAP7_75t_R and every output is loaded with 10 fF in the constraints. Except on the sample bus, a budget
counts from the mean clock arrival at the block's registers and not from the edge at the clock pin. The SDC names
a register nearest that mean as the reference pin of each input and output delay, so a budget is the time outside
the block measured from the edge as the block's registers see it. A chip register balanced to the copy's mean
register latency (see `Insertion delay`_) therefore has exactly the budget. The sample bus is timed at the pins,
because its clock is forwarded with it.

An input's maximum delay is the latest time after the reference edge at which the data may arrive at the pin, and
its minimum delay the earliest time at which it may change. An output's maximum delay is the time that the
receiver needs before the next reference edge, and its minimum delay the receiver's hold time after the edge.

.. list-table:: Port budgets as signed off (constraints/kapok_trig_func.sdc and kapok_trig_shift.sdc)
   :header-rows: 1
   :widths: 20 32 11 12 12 13

   * - interface
     - ports
     - clock
     - input max, min (ps)
     - output max, min (ps)
     - counted from
   * - sample bus, west
     - smp_data[255:0], smp_valid
     - smp_clk
     - 450, 60
     -
     - the edge at the smp_clk pin
   * - trigger, east
     - trg_pulse, trg_index[4:0], trg_tag[15:0]
     - core_clk
     -
     - 500, 0
     - mean register arrival
   * - readout and acquisition control, east
     - axis_tready, acq_arm, acq_stop
     - rd_clk
     - 1,100, 0
     -
     - mean register arrival
   * - readout and acquisition control, east
     - axis_tdata[63:0], axis_tvalid, axis_tlast, acq_ready
     - rd_clk
     -
     - 1,100, 0
     - mean register arrival
   * - registers, north
     - axil_awaddr, axil_awvalid, axil_wdata, axil_wstrb, axil_wvalid, axil_bready, axil_araddr, axil_arvalid,
       axil_rready
     - cfg_clk
     - 900, 0
     -
     - mean register arrival
   * - registers, north
     - axil_awready, axil_wready, axil_bresp, axil_bvalid, axil_arready, axil_rdata, axil_rresp, axil_rvalid
     - cfg_clk
     -
     - 900, 0
     - mean register arrival
   * - resets
     - smp_rst_n, core_rst_n, cfg_rst_n, rd_rst_n
     - own domain
     - 1.0 ns bound to the first synchronizer stage, no hold
     -
     - the pin
   * - scan, shift mode
     - scan_in[15:0] and every functional input
     - scan_clk
     - 3,000, 0
     -
     - mean register arrival
   * - scan, shift mode
     - scan_out[15:0] and every functional output
     - scan_clk
     -
     - 3,000, 0
     - mean register arrival

The shift budgets are 30% of the scan_clk period each way. In functional mode the constraints hold scan_mode,
scan_en and scan_in[15:0] at 0, so the chip must drive them to 0 there. The margin left at each interface follows.

.. list-table:: Worst port slack in functional mode, in ps (R6 sign-off)
   :header-rows: 1
   :widths: 30 12 10 12 10 26

   * - interface
     - setup
     - corner
     - hold
     - corner
     - worst hold path
   * - sample bus inputs
     - 86.8
     - FF
     - 347.9
     - SS
     - smp_data[249]
   * - trigger outputs
     - 289.6
     - SS
     - 52.0
     - FF
     - trg_index[0]
   * - readout and acquisition inputs
     - 682.3
     - SS
     - 13.1
     - FF
     - acq_stop to u_acq.stop_toggle_q
   * - readout and acquisition outputs
     - 925.5
     - SS
     - 67.9
     - FF
     - axis_tdata[41]
   * - register inputs
     - 451.5
     - SS
     - 91.6
     - FF
     - axil_arvalid
   * - register outputs
     - 797.7
     - SS
     - 50.5
     - FF
     - axil_rdata[8]
   * - resets, to the 1.0 ns bound
     - 742.4
     - SS
     - none
     -
     - no hold check

In shift mode the worst port hold is at FF, 4.8 ps at the output axis_tdata[41] against the tester's strobe. The
flow repairs hold on the tester's inputs with 15 ps beyond the budget but on its outputs to the budget alone. The
next interfaces are scan_out[15] at 19.3 ps, scan_in[14] at 22.6 ps and axil_wdata[30] at 29.1 ps, all at FF.

Scan
----

Every flop is a scan flop, and the block's 9,686 flops form 16 chains from scan_in[i] to scan_out[i]. The chains
were stitched by location after global placement (flow/scan_stitch.tcl, FLW-0762 and FLW-0763 in the placement
log), in four columns by x, each cut in four by y. Every chain starts with all its falling-edge flops, followed by
one clock tree after another, and a lockup latch (DLLx1, transparent while its clock is low) clocked by the tree
that is left joins two trees. Each scan_in pin drives its chain through a BUFx2 beside the pin, and each scan_out
pin is driven through a BUFx2 from an AND gate with scan_en, so scan_out is low outside shift.

.. list-table:: Scan chains (R6 final netlist after the ECO, traced by scripts/scan_chains.py in make scan-sim)
   :header-rows: 1
   :widths: 8 10 50 20 12

   * - chain
     - flops
     - segments in shift order, by tree
     - lockup latches
     - scan_out
   * - 0
     - 606
     - smp_clk falling edge 75, core_clk 224, smp_clk 307
     - scan_lockup_0, 1
     - as scan_in
   * - 1
     - 606
     - smp_clk falling edge 55, core_clk 337, smp_clk 214
     - scan_lockup_2, 3
     - as scan_in
   * - 2
     - 606
     - smp_clk falling edge 50, core_clk 347, smp_clk 209
     - scan_lockup_4, 5
     - as scan_in
   * - 3
     - 606
     - smp_clk falling edge 77, core_clk 224, smp_clk 305
     - scan_lockup_6, 7
     - as scan_in
   * - 4
     - 606
     - cfg_clk 20, core_clk 586
     - scan_lockup_8
     - as scan_in
   * - 5
     - 606
     - cfg_clk 23, core_clk 583
     - scan_lockup_9
     - as scan_in
   * - 6
     - 605
     - cfg_clk 13, core_clk 592
     - scan_lockup_10
     - inverted
   * - 7
     - 605
     - cfg_clk 30, core_clk 575
     - scan_lockup_11
     - inverted
   * - 8
     - 605
     - core_clk 605
     - none
     - inverted
   * - 9
     - 605
     - cfg_clk 72, core_clk 533
     - scan_lockup_12
     - inverted
   * - 10
     - 605
     - cfg_clk 56, core_clk 549
     - scan_lockup_13
     - inverted
   * - 11
     - 605
     - cfg_clk 473, core_clk 132
     - scan_lockup_14
     - inverted
   * - 12
     - 605
     - core_clk 605
     - none
     - inverted
   * - 13
     - 605
     - core_clk 520, rd_clk 85
     - scan_lockup_15
     - inverted
   * - 14
     - 605
     - cfg_clk 36, core_clk 512, rd_clk 57
     - scan_lockup_16, 17
     - inverted
   * - 15
     - 605
     - cfg_clk 96, core_clk 505, rd_clk 4
     - scan_lockup_18, 19
     - inverted

The first segment of chains 0 to 3 holds the 257 falling-edge capture flops of the sample bus. There are 20 lockup
latches in all. Each chain's delay in cycles equals its flop count, and ``make scan-sim`` passed on R6's final
netlist with every chain shifting at 100 MHz.

.. list-table:: Scan pins by mode
   :header-rows: 1
   :widths: 16 24 60

   * - pin
     - functional mode
     - shift mode
   * - scan_mode
     - 0
     - 1, static. It selects scan_clk at all four clock roots and takes the resets from the pins
   * - scan_en
     - 0
     - 1. It opens every clock gate and selects every flop's scan input
   * - scan_clk
     - held low
     - 100 MHz
   * - scan_in[15:0]
     - 0
     - changes in the low phase of scan_clk, three quarters of the period after the rising edge
   * - scan_out[15:0]
     - held at 0 by the AND gate
     - sampled just before each rising edge of scan_clk

The root muxes are plain gates (``clock_mux``) with no glitch protection, so scan_mode may change only while the
clocks at the block are stopped. The shift constraints hold scan_en at 1 and do not time its changes, so it too
changes only with scan_clk stopped. Capture mode is not signed off. After a return to functional mode every
register holds chain data, and the block needs a reset of all four domains.

Joining chains
~~~~~~~~~~~~~~

The chip may drive each chain from a scan input of its own or join chains of the four copies into longer ones.
Chains 0 to 3 must then begin a joined chain, driven straight from a chip scan input that changes in the low phase
of scan_clk as the tester does. Their first segment is falling-edge flops, and a rising-edge flop ahead of it, as
at the end of every chain, would pass a bit to it in half a cycle, so the joined chain would be one cycle shorter
than its flop count. Chains 4 to 15 start with rising-edge flops and may follow any chain.

Each join goes through a lockup latch (DLLx1 or alike, transparent while scan_clk is low), placed beside the
scan_out pin of the copy that drives it and clocked from that copy's scan_clk branch. The latch holds the bit
through the high phase, so hold at the next copy's first flop does not depend on the skew between the two copies'
scan_clk trees, whose registers spread over about 230 ps within one copy at SS. Outside shift, scan_out is 0 and
the latch passes it while scan_clk rests low, so the next copy's scan_in stays at 0 as the functional constraints
assume. A joined chain's delay in cycles is the sum of its chains' flop counts, and it inverts when an odd number
of its chains invert. The chip times each join in its own shift-mode analysis.

Keep-out and supply
-------------------

The keep-out is reserved for the sample-clock PLL's loop filter. It takes a fifth of the width and a quarter of the
height at the south-west corner, rounded out to the site and row grid. Nothing of the block lies in it on M1 to
M7. The block's M8 and M9 supply straps cross it.

.. list-table:: Keep-out (R6, make check-keepout)
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - placement blockage
     - (0, 0) to (34.398, 35.910) um from the die's south-west corner
   * - wire blockage on M1 to M7
     - (0, 0) to (34.398, 35.874) um
   * - cells, signal wires and supply shapes on M1 to M7 in it
     - none
   * - supply shapes on M8 and M9 crossing it
     - 30

An abstract written with ``VIEWS_KEEPOUT_OPEN=1`` leaves the keep-out open on M1 to M7. The chip may place the loop
filter in it and route the filter's wiring and its own signals across it on these layers. On each of them the
obstruction covers the outline less the box of the wire blockage, which the writer reads from the database. That
box stops 0.036 um below the placement blockage, so the rail of the row along the keep-out's top edge stays under
the obstruction. M8 and M9 stay blocked over the whole outline, because the block's supply straps cross the
keep-out on them, and the pins are those of the default abstract. The abstract's size still covers the whole
outline, since the kit's technology LEF has no overlap layer that could give the block a rectilinear footprint, so
a tool that reads only the size treats the keep-out as part of the block. The default abstract, as in R6, blocks
every layer over the whole outline, the keep-out included.

``make check-lef-release`` compares an abstract (``LEF_RELEASE``) with an earlier one (``LEF_REFERENCE``). The
units, size, origin and every pin's direction, use, layers and shapes must be equal. On M1 to M7 the obstruction
must cover the outline outside the keep-out and nothing inside it, with the keep-out taken from the outline by the
floorplan's rule. Every other layer must be blocked as before.

The static IR drop of the block was computed with each rail fed at fixed points on M9, at the crossings of the
rail's M8 and M9 straps (2.0 um wide, every 10.8 um), as the chip's bumps would feed it. These are the
``[power]`` sources of signoff/kapok_trig.toml, one per rail every 43.2 um each way. The chip must feed each copy
at these points or denser.

.. list-table:: Supply feed points assumed by the IR drop figure (signoff/kapok_trig.toml)
   :header-rows: 1
   :widths: 10 10 40 30 10

   * - rail
     - layer
     - x (um)
     - y (um)
     - points
   * - VDD
     - M9
     - 29.608, 72.808, 116.008, 159.208
     - 8.48, 51.68, 94.88, 138.08
     - 16
   * - VSS
     - M9
     - 26.008, 69.208, 112.408, 155.608
     - 26.48, 69.68, 112.88
     - 12

Each rail takes every combination of its x and y values. Two points lie over the keep-out, VDD at (29.608, 8.48)
and VSS at (26.008, 26.48).

.. list-table:: Power and static IR drop (R6 sign-off)
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - power
     - 86.5 mW at TT in functional mode, with the activity of the bench's workload run, 1.5 mW added for each
       histogram macro and 0.5 mW for the event macro. The macros take 60.5 mW of it
   * - VDD drop
     - 1.72% of the 0.70 V TT supply (12.1 mV), at u_hist.bank[5]'s macro
   * - VSS drop
     - 1.99% (14.0 mV), at u_hist.bank[5]'s macro
   * - limit
     - 3% per rail

The drop was computed with ideal supplies at the feed points. The chip's own grid drops further on the way to
those points, under the current of all four copies (about 346 mW together), and the two drops add. If the chip
holds each rail to 3% in all, its grid may drop at most 1.28% on VDD and 1.01% on VSS at a copy's feed points. The
power and the drop rest on the typical-only macro views and are estimates.

Hold margin at the top
----------------------

The block's worst hold slack in each mode and corner is the margin left for the chip's flat timing. Flat timing at
the top reads a few picoseconds worse than the block alone, because the block's pins then see the chip's drivers,
wires and clock slews in place of the BUFx4 and 10 fF of its own constraints.

.. list-table:: Worst hold slack, in ps (R6 sign-off, extracted parasitics, 5% derates, 10 ps uncertainty)
   :header-rows: 1
   :widths: 10 10 12 68

   * - mode
     - corner
     - slack
     - endpoint
   * - func
     - SS
     - 26.5
     - interp[3].u_interp.den_2_q[3]/SI, from u_compact.x_slot[26]
   * - func
     - TT
     - 16.2
     - interp[0].u_interp.out_pos[3]/SI, from u_match.slot_q[1]
   * - func
     - FF
     - 8.9
     - u_hist.bank[0]'s macro pin ren_in, from u_hist.dump_read_q[0]
   * - shift
     - SS
     - 19.6
     - output axis_tdata[62], from u_readout.axis_tdata[62]
   * - shift
     - TT
     - 11.3
     - output axis_tdata[62], from u_readout.axis_tdata[62]
   * - shift
     - FF
     - 4.8
     - output axis_tdata[41], from u_readout.axis_tdata[41]

At FF in functional mode the endpoint classes keep 8.9 ps at macro pins, 9.9 ps on scan paths, 10.2 ps at other
flops and 24.7 ps at domain crossings (runs/hold_report.rst). In shift mode at FF the register endpoints keep at
least 7.6 ps (u_csr.axil_rdata[26]), and the worst endpoints are readout outputs against the tester's strobe. The
FF margins are thus a few picoseconds in both modes. The chip therefore repairs hold on its own side of the ports
rather than counting on the block's margin, and checks the scan pins and the readout outputs again in its flat
analysis.

SRAM macros
-----------

.. list-table::
   :header-rows: 1
   :widths: 38 22 40

   * - instance
     - macro
     - clocks
   * - u_hist.bank[0] to bank[7], u_bank.u_mem.u_ram
     - fakeregfile_128x64
     - rclk and wclk on core_clk
   * - u_event.u_ram
     - fakeregfile_64x64
     - wclk on core_clk, rclk on rd_clk

The kit ships a typical Liberty view alone for both macros, with fixed delays (218 ps clock to data, 50 ps setup
and hold), and it serves at SS, TT and FF. The constraints derate the macros' cell delays by 10% (0.90 early, 1.10
late) and their checks by 10% late. Every figure that rests on the macros is therefore an estimate. These are the
hold slack at macro pins (among them the functional FF worst of 8.9 ps), the bank path's setup (+5.5 ps at SS on
u_hist.bank[2]'s read-modify-write, the functional worst at flop, macro and port endpoints), the power and the IR
drop, and the macros' share of the Liberty views. The chip's flat analysis should use the same macro views with the
same derate.

Histogram update drops
----------------------

Each valid word offers eight samples to the histogram, one for each lane, and each bank takes one update per
cycle. A sample's bank is ``{phase[5:4], r[3]}``, the quarter of the UI that it falls in and the side of the
threshold that its level lies on, so two lanes meet when they fall in the same quarter on the same level. One of
them wins by the turning lane order given under Arbitration and counts in *kapok_trig specification*, and the
others are dropped and counted in DROP_COUNT. How many are dropped depends only on how
many lanes meet and not on which of them wins, so the drop fractions below hold for release 1.0, in which the
lowest lane always won, and for release 1.1 alike.

The default lane slots ``4i + (i mod 4)`` are placed for 8 Gb/s, four samples to the UI. Lanes 0 to 3 then fall in
four different quarters for any NCO phase, and lane i + 4 lies exactly 4 UI after lane i, in the same quarter.
Only lanes i and i + 4 meet, and only when their bits are equal, which on random data is half the time, so two
updates in eight are dropped. The 24.2% that the bench reports as ``FIGURE drop_fraction`` comes from its
histogram run at 8 Gb/s (NCO_FREQ = 0x4000, levels near 0x50 and 0xD0), not from the workload run, and equals the
model's figure for the same words.

At 6 Gb/s a sample period is 3/16 UI. Slots 0, 5, 10 and 15 then lie 0, 15/16, 14/16 and 13/16 UI after slot 0
(mod 1), and slots 16 to 31 repeat these phases, since 16 samples are exactly 3 UI. All eight lanes fall within
3/16 UI, in one quarter or two, so at most four banks are in reach and about 60% of the updates are dropped. The
reference model drops 63.9% in the bench's workload case at 6 Gb/s. While the data is locked to the sample clock
the lanes keep these phases, so the histogram fills only a strip of the eye, 16 of the 64 phase columns in the
workload case.

The figures below come from ``python3 model/hist_drops.py`` in the patched copy (``make eco-src``), with levels at 0x40 and 0xC0, the threshold at 0x80,
0.08 UI peak jitter and an open-loop NCO at the exact rate, over 64 data phases of 250 words each. The random
pattern is random bytes in 8b/10b, the clock-like pattern is D21.5 with a K28.5 in every 16 symbols, and the long
runs are repeated K28.7 (runs of five). The last three columns give, for the random pattern and the lane order of
release 1.1, the share of offered samples that is kept on the levels (within 0x10 of either), on the edges (0x60
to 0x9F) and in each phase column (lowest to highest).

.. list-table:: Dropped updates with the default lane slots (reference model)
   :header-rows: 1
   :widths: 8 12 14 12 12 10 10 14

   * - Gb/s
     - random
     - random, by data phase
     - clock-like
     - long runs
     - kept, levels
     - kept, edges
     - kept, by phase column
   * - 1
     - 42.0%
     - 38.9% to 49.9%
     - 37.4%
     - 47.3%
     - 0.58
     - 0.67
     - 0.44 to 0.83
   * - 2
     - 32.8%
     - 16.6% to 40.3%
     - 22.3%
     - 49.5%
     - 0.67
     - 0.69
     - 0.61 to 0.74
   * - 3
     - 42.3%
     - 19.7% to 53.3%
     - 41.5%
     - 53.6%
     - 0.57
     - 0.63
     - 0.46 to 0.72
   * - 4
     - 30.3%
     - 20.2% to 39.8%
     - 51.5%
     - 36.4%
     - 0.70
     - 0.68
     - 0.68 to 0.72
   * - 5
     - 26.0%
     - 19.4% to 35.0%
     - 24.4%
     - 24.2%
     - 0.74
     - 0.75
     - 0.58 to 0.82
   * - 6
     - 59.7%
     - 50.8% to 75.0%
     - 57.1%
     - 60.2%
     - 0.40
     - 0.43
     - 0.33 to 0.47
   * - 8
     - 24.2%
     - 22.9% to 25.9%
     - 45.1%
     - 10.0%
     - 0.76
     - 0.75
     - 0.74 to 0.77

A lane meets another in a word when another lane asks for the same bank, and its share of the drops is the
fraction of its meetings in which it is dropped. Under the turning order a lane comes first in 2 of every 16
words, and two lanes that meet alone each win 8 of 16. With three or more in one bank a lane that lies between two
others in the order wins less often, but every lane that meets another loses between 8 and 14 of 16 such words,
so on data that does not repeat with the turn no lane's share can exceed 1.75 times another's. The table below
gives the shares on random data with the default slots, from the same runs as the table above. The first figure
of the spread is over all 64 data phases. The second is the largest at a single data phase, among the lanes that
meet others in at least 40% of that phase's words. With 1,000 words for each phase it falls to 1.70 at 1 Gb/s, so
part of the 1.87 there is the noise of 250 words.

.. list-table:: Drop shares by lane, random data, default lane slots (reference model)
   :header-rows: 1
   :widths: 8 12 18 18 22 22

   * - Gb/s
     - dropped
     - share, release 1.0
     - share, release 1.1
     - release 1.1, largest over smallest
     - release 1.1, at one data phase
   * - 1
     - 42.0%
     - 0.00 to 1.00
     - 0.51 to 0.60
     - 1.18
     - 1.87
   * - 2
     - 32.8%
     - 0.00 to 1.00
     - 0.49 to 0.64
     - 1.30
     - 1.59
   * - 3
     - 42.3%
     - 0.00 to 1.00
     - 0.54 to 0.64
     - 1.19
     - 1.48
   * - 4
     - 30.3%
     - 0.00 to 1.00
     - 0.49 to 0.61
     - 1.25
     - 1.70
   * - 5
     - 26.0%
     - 0.00 to 1.00
     - 0.50 to 0.54
     - 1.09
     - 1.53
   * - 6
     - 59.7%
     - 0.00 to 1.00
     - 0.64 to 0.67
     - 1.04
     - 1.80

With release 1.0's order lane 0 never lost, and at every rate some lane lost all or nearly all of its meetings. The script exits with
an error when, under the order that ``--check`` names (1.1 by default), a lane's share of the drops is more than
twice another's among the lanes that meet, over all data phases or at one phase. It passes for release 1.1 and
fails at every rate with ``--check 1.0``. Repetitive data can still line up with the turn. The clock-like pattern
repeats every 320 bits, a multiple of 16 words at 1, 2, 4 and 5 Gb/s, and at 2 Gb/s its shares spread from 0.35
to 0.65.

The drops still bias the bins where they are many, since a sample is kept less often where more lanes meet, and
that depends on the bits under the lanes. The share kept therefore differs between phase columns and, at one
phase, between amplitudes. Release 1.1 spreads the drops over the lanes that meet, so no phase column is left to
one losing lane. On random data the share kept by phase column is 0.44 to 0.83 at 1 Gb/s and 0.33 to 0.47 at 6
Gb/s, against 0.13 to 0.90 and 0.28 to 0.63 with release 1.0's order, in which lane 0 kept every sample and at 6
Gb/s lanes 5 and 6 kept 5% and 7% of theirs. Repetitive data moves the drop share in either direction, to 45% for
the clock-like pattern and 10% for long runs at 8 Gb/s. Because DROP_COUNT is one total and not a count per bin, a
dump cannot be scaled back to the offered distribution, and the eye's shape is trustworthy only where drops are
few.

The lane slots are registers, so they can be set for the rate. At 6 Gb/s the slots 0, 6, 12, 2, 8, 14, 4 and 10
(LANE_SLOT_LO = 0x020C0600, LANE_SLOT_HI = 0x0A040E08) place the lanes at eight phases 1/8 UI apart, two in each
quarter. They drop 20.4% on random data (18.6% to 22.4% over data phase) and keep 0.78 to 0.81 of the samples in
each phase column (``--slots 0,6,12,2,8,14,4,10``). The same slots drop 63.6% at 1 Gb/s and 50.7% at 8 Gb/s.

Metal-only changes
------------------

Software tells the releases apart by the ID register (offset 0x000), whose fields are given in *kapok_trig
interface*.

.. list-table::
   :header-rows: 1

   * - release
     - ID
     - base revision
     - metal revision
   * - 1.0
     - 0x4B540001
     - none
     - none
   * - 1.1
     - 0x4B540001
     - none
     - none
   * - 1.2
     - 0x4B540200
     - 2
     - 0
   * - 2.0
     - 0x4B540300
     - 3
     - 0
   * - 2.1
     - 0x4B540400
     - 4
     - 0

Releases 1.2, 2.0 and 2.1 hold a tie pair for each metal-revision bit K, ``u_csr.u_revision.pair[K].u_low`` (TIELOx1)
with ``u_csr.u_revision.pair[K].u_high`` (TIEHIx1) to its right in the same row. In 1.2 the pairs stand beside the
read-data flops. In 2.0 and 2.1 the flow places the eight pairs in one row under the read-data pins, near (104.0, 141.2) um,
before global placement. Bit K's net runs from the L pin of the low cell into the read logic. A change sets the bit
by moving that wire's end to the H pin of the high cell, which drives nothing. ``make check-revision`` reads the
bits that a layout encodes and compares the ID with the RTL's.

Releases 2.0 and 2.1 have no spare groups, so a metal-only change of either can set its revision bits but has no
spare gates.
The rest of this section applies to 1.2's layout. The spare groups of *kapok_trig specification* (Spare cells) give
each fix its gates within the reach given there.
A change takes a spare off its group's tie net and wires it in. A spare flop is clocked from the leaf net of the
flops whose logic it joins, gated or free, so that it stops and runs with them. A spare taken for logic near the
histogram's clear or dump must therefore not use a gated update leaf, which is stopped while clear and dump run. The
flop is threaded into a chain of that leaf between two of its flops, on the shortest such chain, so that chain
lengths still differ by at most one and the new scan hop sees the leaf's own skew. A hop that misses hold in shift
mode at FF takes the group's HB4xp67. A spare clock gate takes its clock from the leaf that it gates. The change's
sign-off configuration starts from 1.2's final database with base_layers kept, and names each spare that it clocks
in the except list of the clock tree. The scan shift simulation through every chain and hold in shift mode at FF
then show whether the hop is right.

A metal-only change may alter signal wiring and vias on M1 to M7 outside the cells. Every base layer stays as it
is: wells, diffusion, gates, the cell layouts with their own M1, the fill and the taps. M8 and M9 carry the supply
mesh and stay too.

Measurements
------------

The clock latencies and the slack between cfg_clk and core_clk were measured on R6's final database after the ECO
(``eco/6_final.odb``) with its SPEF (``eco/6_final.spef``), in one openroad session for each corner and mode, with
two threads. Each session read that corner's Liberty with ``read_corner_libs`` from scripts/corner_libs.tcl, in
shift mode with ``read_view_libs`` from scripts/view_libs.tcl instead, whose clock gate arcs pass scan_clk while
scan_en is 1. It then read the database, the SPEF and the mode's SDC, and propagated the clocks. For every register
clock pin it took the early and the late latency of the active edge with the ``clock_arrival`` procedures of
/opt/signoff/sdc.tcl, which the SDC sources and which set the reference of the port budgets. Each flop was assigned
to a tree by following its clock net up through buffers, inverters and clock gates to the root mux. The slack
between cfg_clk and core_clk is that of the worst register-to-register path between the two clocks, found with
``find_timing_paths``, leaving out the lockup latches, whose paths carry exceptions. The sessions reproduce the
sign-off's worst hold slack in every mode and corner, its mean arrivals to 0.1 ps, and the insertion delays of
``make check-clocks``. The measuring script is not kept in the repository.

The remaining figures are read from R6's own reports, namely the sign-off timing (``timing/MODE/CORNER/hold.rpt``,
``setup.rpt`` and ``sta.tsv``), its power, IR drop and clock checks, the project's check_clocks output per corner,
``make check-keepout``, ``make scan-sim``, the LEF and the model checks that ``make views`` wrote, and the
placement log of the scan stitch. The histogram drops come from the reference model, not from a run of the flow.
