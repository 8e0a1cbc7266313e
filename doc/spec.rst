kapok_trig specification
========================

kapok_trig is one channel of the eye-qualified protocol trigger of a serial-data oscilloscope. It receives 32
eight-bit ADC samples per nanosecond, recovers the serial clock from threshold crossings, decodes 8b/10b symbols
and pulses the timebase when programmed header fields match. Alongside the trigger it tests every sample against a
hexagon eye mask, records mask hits in an event memory, and accumulates an eye histogram of 64 phases by 64
amplitudes. Histogram and event records leave on a 64-bit AXI4-Stream, and the block is configured through
AXI4-Lite.

The block is one flat level in ASAP7 at 1.0 GHz, about 50,000 cells and nine SRAM macros. The top module is
``kapok_trig`` with the parameter ``N_INTERP``, the number of crossing interpolators, which is 6 (see
`Interpolator count`_). The maximum data rate is ``N_INTERP`` Gb/s, so 6 Gb/s. Ports, registers and packet
formats are given in *kapok_trig interface*.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 36 14

   * - clock
     - source
     - period
     - relation
     - reset port
   * - smp_clk
     - ADC deserializer, forwarded with the sample bus
     - 1.0 ns
     - mesochronous to core_clk at an unknown phase, timed as asynchronous
     - smp_rst_n
   * - core_clk
     - chip PLL
     - 1.0 ns
     - reference
     - core_rst_n
   * - cfg_clk
     - clock generator, core_clk divided by 2
     - 2.0 ns
     - synchronous to core_clk, rising edges aligned
     - cfg_rst_n
   * - rd_clk
     - acquisition-memory controller
     - 2.5 ns
     - asynchronous to all others
     - rd_rst_n
   * - scan_clk
     - tester
     - 10 ns
     - shift mode only
     - none

Each clock enters on its own port and is named after it in the constraints. cfg_clk is a port rather than a
divider inside the block, so its tree is balanced to core_clk's and paths between the two are timed as one
synchronous system without exceptions. Register outputs in the cfg_clk domain drive core logic directly.

Each root passes through a ``clock_mux`` (instances ``u_smp_clk_mux``, ``u_core_clk_mux``, ``u_cfg_clk_mux`` and
``u_rd_clk_mux``) that selects scan_clk when scan_mode is 1.

Resets
------

The four reset ports are active low and asynchronous. Each port enters a ``reset_sync`` (two plain flops) in
every domain that uses it, and every other flop resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. The synchronizer outputs are active high. In shift mode they are taken from the ports, so the
tester controls reset directly. All clocks must run while a reset is asserted.

A reset of one domain also reaches, through the far domain's own synchronizer, the far side of every crossing
that touches it, so both ends of each FIFO and handshake restart together.

.. list-table:: Domains reset by each port
   :header-rows: 1
   :widths: 14 18 68

   * - port
     - own domain
     - also reset, through that domain's synchronizer
   * - smp_rst_n
     - smp
     - the read side of the mesochronous FIFO in core
   * - core_rst_n
     - core
     - the FIFO write side in smp, csr_axil's address handshakes in cfg, the readout and its pointer
       synchronizers in rd
   * - cfg_rst_n
     - cfg
     - none
   * - rd_rst_n
     - rd
     - the event memory pointers, the dump FIFO write side, the arm and stop receiver and the dump snapshot
       handshake, all in core

Core reset delay
~~~~~~~~~~~~~~~~

The core logic reset ``core_rst`` asserts 8 core cycles after the core synchronizer output asserts, counted by an
8-stage shift register on the free core clock that needs no reset of its own, and deasserts together with it. In
shift mode ``core_rst`` follows the synchronizer output without the delay. In those 8 cycles the cfg and rd
synchronizers of core_rst_n (at most 2 cfg cycles, 4 ns, and 2 rd cycles, 5 ns, after the port falls) have
already lowered axil_awready, axil_arready and acq_ready, and every command accepted before that has reached core
logic that is not yet in reset. The worst case is an acq_arm taken at the rd edge where acq_ready falls, 5 ns
after the port edge. Its toggle crosses with a 1.0 ns bound and passes two core stages, and the arm acts at the
core edge 9 ns after the port edge. The earliest core reset edge is 1 ns (synchronizer) plus 8 ns (delay) plus
1 ns (first edge with ``core_rst`` high), 10 ns after the port edge. This holds only because acq_ready is
decoded from the rd synchronizer outputs and is not registered, and the core acts on the synchronized toggle without
a further register. A write whose data is accepted on AXI4-Lite at the last cfg edge before axil_wready falls
(4 ns) is written at the next cfg edge and acts in core by 7 ns.

Effect of each reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

smp_rst_n
   The FIFO write pointer returns to zero and the core read side follows it, so the core sees no valid words
   during the reset and until the first word written after it has crossed. The core keeps its state. Samples
   lost in the gap break the bit stream, so decode errors may be counted until the next comma realigns the
   symbols.

core_rst_n
   All core state is reset by the delayed ``core_rst`` (see `Core reset delay`_): crossing detection, the NCO
   (loaded from NCO_PHASE and NCO_FREQ), alignment, frame tracking, counters, trigger state (disarmed, trg
   outputs zero), histogram control, the arm and stop receiver, a dump in progress with its snapshot request,
   the event write pointer and the dump FIFO write side. Records not yet read are discarded. After the reset the
   histogram runs its clear sweep (128 cycles) by itself. The register file in cfg keeps its values, but
   csr_axil accepts no address while core is in reset. The readout sees the reset through its own synchronizer,
   before core logic enters reset, and holds the snapshot acknowledge and its read pointers at zero while it
   does. A packet open in any rd cycle in which the readout sees the reset sets its abort flag, which stays set
   after the reset has ended and clears only when the packet's trailer loads. While the flag is set the readout
   issues no record or dump FIFO read and starts no packet. The word in its output register and a record read
   already in flight still go out, and the trailer, marked aborted, loads as soon as the register can take it,
   so a word that axis_tready holds for the whole reset is followed by the trailer (see `Protocol models`_).
   Release 1.0 closed a packet only in a cycle in which it saw the reset and could load the trailer, so such a
   word left the packet open. acq_ready is low.

cfg_rst_n
   The register file returns to its reset values and the AXI4-Lite slave goes idle, abandoning a transfer in
   progress. The core is not reset, but uses the reset register values from the next core edge, so for example
   triggers stop because TRIG_CTRL.pattern_en returns to zero.

rd_rst_n
   The readout output stage drops axis_tvalid, its packet state, abort flag and read pointers return to zero,
   and acq_ready is low. In core, the event write pointer returns to zero, so records not yet read are
   discarded, a dump in progress ends, and the arm and stop receiver and the snapshot handshake restart. A dump
   requested while the readout is in reset stays pending until it leaves reset. Histogram contents, counters and
   trigger state are kept.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The minimum pulse width at every reset port is 64 ns, which is 64 core, 32 cfg and 26 rd cycles. A reset must
finish its work before any domain leaves it, and the earliest release comes about 1 ns after the port rises. The
longest chain belongs to core_rst_n. It runs through the core synchronizer, the 8-cycle delay and the clock gates,
and then through the synchronizers to the rd side.

.. list-table:: core_rst_n, worst case after the port falls
   :header-rows: 1
   :widths: 64 18 18

   * - step
     - adds
     - done by
   * - core synchronizer output asserts (two core stages)
     - 2 ns
     - 2 ns
   * - ``core_rst`` asserts after the 8-cycle delay
     - 8 ns
     - 10 ns
   * - first reset edge at every core flop, gated ones included, since the forced enable passes each gate's
       latch in the low phase before it
     - 1 ns
     - 11 ns
   * - reset pointers and toggles reach the rd synchronizers (0.5 ns bound) and pass both rd stages
     - 5.5 ns
     - 16.5 ns
   * - rd logic behind those synchronizers takes its reset state
     - 2.5 ns
     - 19 ns

Every pipeline valid bit and every state flop has a synchronous reset, so each core pipeline is clear at its first
reset edge, and data registers without a reset are held behind a cleared valid bit. The synchronizers carry no
reset. They are flushed with the reset values of their sources, which the last two rows count. The rd side's own
view of core_rst_n (5 ns, then one rd edge) and the reset rd pointers returning to core (1.0 ns bound, two core
stages, one core edge, 11.5 ns in all) finish inside the same 19 ns.

The other ports finish sooner. rd_rst_n needs about 12 ns (5 ns rd synchronizer and one rd edge, then the reset rd
pointers cross with a 1.0 ns bound and pass two core stages and one core edge). smp_rst_n needs about 7 ns and
cfg_rst_n about 6 ns. The 64 ns minimum is more than three times the longest chain, so one figure serves all four
ports with margin for the reset source's own tolerance. Resets of several ports may overlap in any order.

Modes
-----

There are two modes, ``func`` and ``shift``. In ``shift``, scan_mode = 1 selects scan_clk at the roots of all four
functional trees, scan_en opens every clock gate and selects the scan inputs, and the reset synchronizer outputs
follow the reset ports. The shift-mode port budgets in the sign-off configuration are 3.0 ns each way against
scan_clk, 30% of its period. Capture mode is not signed off. Functional operation holds scan_mode and scan_en at 0.

Pipeline
--------

All units run on core_clk unless noted. Stages are named by core cycles after the FIFO read register (W0). A word
is 32 samples ``s[0]`` to ``s[31]`` plus a valid bit, ``s[0]`` being earliest in time, and ``s[-1]`` is the last
sample of the previous valid word.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - unit
     - input at
     - output at
     - function
   * - sample_capture (smp_clk)
     - pins
     - FIFO entry
     - falling-edge capture register, FIFO write on the next rising edge
   * - meso_fifo
     - FIFO entry
     - W0
     - Gray write pointer through two stages, read register into core_clk
   * - crossing_detect
     - W0
     - W2
     - threshold crossings with hysteresis, parallel prefix over the word
   * - crossing_compact
     - W2
     - W4
     - first ``N_INTERP`` crossings in slot order, excess counted
   * - crossing_interp (x ``N_INTERP``)
     - W4
     - W8
     - crossing position to 1/64 sample, restoring divider
   * - cdr_loop
     - W0, W8
     - W1
     - NCO phase of every slot, phase detector, loop filter
   * - bit_slicer and gearbox
     - W1
     - W3
     - up to ``N_INTERP`` + 1 bits per word
   * - comma_align, dec_8b10b (x2)
     - W3
     - W6
     - symbol alignment and decode, up to two symbols per cycle
   * - field_match
     - W6
     - W8
     - frame tracking, byte-by-byte pattern compare
   * - trigger_ctrl
     - W8
     - W9
     - arm state, holdoff, registered trg outputs
   * - mask_test
     - W1
     - W4, delayed to W8
     - hexagon and limit test of all 32 samples
   * - event_recorder
     - W8
     - event SRAM
     - hit records, Gray pointers to rd_clk
   * - eye_histogram
     - W1
     - W5 (bank write)
     - lane select (W2), bank arbitration (W3), read (W4), increment and write (W5)
   * - readout (rd_clk)
     - SRAM, dump FIFO
     - stream
     - event and dump packets
   * - csr_axil (cfg_clk)
     - AXI4-Lite
     - registers
     - register file, command pulses toward core

The slicer, mask test and histogram use the NCO's phases for the current word, which are a prediction. None of
them waits for the interpolators, so the CDR loop delay does not enter the trigger latency.

csr_axil's ID register carries the revision of the block, with its fields and each release's value given in
*kapok_trig interface*. The base revision is a constant of the RTL. The metal revision comes from ``revision_code``
(instance ``u_csr.u_revision``), which holds a TIEHI and a TIELO side by side for each bit, both kept through
synthesis and by the flow's tie repair. The flow places the eight pairs in one row under the read-data pins, fixed
before global placement. Each bit's net runs from one cell of its pair into the read logic, so a change in metal
alone can set or clear the bit. ID is read on cfg_clk, so these paths have the 2 ns period. The bench reads ID
after every reset that it applies and checks each field on its own.

Sample capture and mesochronous FIFO
------------------------------------

``{smp_valid, smp_data}`` (257 bits) is captured on the falling edge of smp_clk and written on the next rising
edge into one of four FIFO entries. The write pointer advances every smp_clk cycle and invalid words are written
too, since each entry carries its valid bit. The pointer is kept as a 3-bit Gray code (2-bit index and a wrap
bit) and crosses to core_clk through a ``sync_2ff``.

While the read side is in reset its pointer follows the synchronized write pointer. After that it reads one
entry in every core cycle in which the synchronized write pointer differs from its own, which is every cycle,
since both clocks run at 1.0 GHz. An entry is thus read in the cycle after its pointer leaves the synchronizer.
The read register holds ``word_valid`` and ``word_data``. In a cycle with nothing to read, ``word_valid`` is 0.
The timing of this read is derived under `FIFO read before overwrite`_.

Crossing detection
------------------

THRESHOLD gives the threshold ``thr`` and the band ``band``, with ``lo = max(thr - band, 0)`` and
``hi = min(thr + band, 255)``. The detector keeps a level ``L`` (the side of the last reported crossing) and an
armed flag ``A``, both 0 after reset. Samples of valid words are taken in slot order, and the report test comes
before the arm update, so a sample that reports does not also arm.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - state
     - sample ``s[j]``
     - result
   * - ``L = 0``, ``A = 1``
     - ``s[j] >= thr``
     - rising crossing at slot j, ``L = 1``, ``A = 0``
   * - ``L = 1``, ``A = 1``
     - ``s[j] < thr``
     - falling crossing at slot j, ``L = 0``, ``A = 0``
   * - ``L = 0``, no report
     - ``s[j] < lo``
     - ``A = 1``
   * - ``L = 1``, no report
     - ``s[j] >= hi``
     - ``A = 1``

The hysteresis only qualifies an edge. The pair passed on, ``s[j-1]`` and ``s[j]``, is always the one that
straddles the threshold. Invalid words pass no samples and leave the state unchanged. The unit evaluates the rule
as a parallel prefix over the four-state transition functions of the 32 samples (depth 5).

crossing_compact picks the first ``N_INTERP`` flagged slots in slot order with a prefix count and one
multiplexer per interpolator. Each interpolator receives its slot, ``s[slot-1]``, ``s[slot]`` and the direction.
Crossings beyond ``N_INTERP`` in a word add their number to EXCESS_CROSSINGS (32-bit, saturating).

Interpolation
-------------

Each interpolator is a 4-stage restoring divider.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - direction
     - numerator
     - denominator
   * - rising
     - ``thr - s[j-1]``
     - ``s[j] - s[j-1]``
   * - falling
     - ``s[j-1] - thr``
     - ``s[j-1] - s[j]``

The fraction is ``frac = min(floor(64 * num / den), 63)``. Because the pair straddles the threshold, the fraction
lies in [0, 1). The crossing lies ``(j - 1) + frac / 64`` sample periods after sample 0 of its word. The output
``pos = 64 * slot + frac`` (11 bits) is the same time relative to ``s[-1]``, in 1/64 sample. Each interpolator has
a clock gate that is closed while no valid crossing is in its pipeline.

A THRESHOLD write can reach the interpolators while a crossing found under the old value is in flight, and the
pair then need not straddle ``thr``. ``num`` and ``den`` are 8-bit, so such a pair gives
``frac = min(floor(64 * (num mod 256) / den), 63)``.

NCO and loop
------------

Phases are in UI with 16 fractional bits and wrap modulo 1 UI. ``freq`` is the phase advance per sample
(unsigned, 16 bits, 0x4000 = 0.25 UI per sample = 8 Gb/s). The NCO keeps ``phi``, the phase of sample 0 of the
next word to reach the slicer.

For each valid word leaving to the slicer, slot k gets ``p[k] = phi + k * freq`` (mod 1), and ``phi`` then
advances by ``32 * freq``. Invalid words do not advance it. The slot's 6-bit phase is ``phase6[k] = p[k][15:10]``.

The phase detector takes each interpolator result as it arrives, about 10 cycles after its word. With ``phase0``
and ``freq`` the sample-0 phase and the frequency of that word (kept in a short history), the NCO phase at the
crossing is ``phase0 + ((pos - 64) * freq) >>> 6``, and the error ``e`` is that phase read as a signed value in
[-0.5, 0.5) UI, since transitions belong at phase 0. ``E`` is the sum of the errors of one word's crossings.
Because ``e`` is the phase at a transition, the loop subtracts the correction, with arithmetic shifts set by
LOOP_GAIN:

* ``phi <= phi + 32 * freq - (E >>> KP)``, modulo 2^16,
* ``freq_acc <= freq_acc - (E >>> KI)``, modulo 2^24.

``freq_acc`` is a 24-bit register that holds ``freq`` in its upper 16 bits and 8 further fraction bits below it,
so ``E >>> KI`` is added at 1/256 of the ``freq`` LSB. The phase moves by ``32 * freq`` per word, and an integral
step at the ``freq`` LSB would outweigh the proportional step. KP = 15 or KI = 15 turns that path off. Both
corrections are applied in the cycle after a word's sum is complete, whether or not a valid word leaves in that
cycle. The loop delay is 14 cycles, from a word at W0 to the first word whose slot phases include the correction
from that word's crossings. The reference model (``loop_delay = 14``) applies the correction from valid word n
first to the phases of valid word n + 14, which matches the RTL for a stream in which every word is valid.

CMD.nco_load sets ``phi`` to NCO_PHASE and ``freq`` to NCO_FREQ before the next valid word reaches the slicer,
and core reset loads the same values. Corrections from words before the load that are still in the loop are
discarded. With both paths off the NCO is open loop and the phase of slot k of the n-th valid word after the load
is exactly ``NCO_PHASE + (32 n + k) * NCO_FREQ`` (mod 1). NCO_FREQ_NOW reads the current ``freq``. The lowest
rate in the test plan is 1 Gb/s (NCO_FREQ = 0x0800) and the highest is ``N_INTERP`` Gb/s (``N_INTERP`` x 0x0800,
0x3000 at 6 Gb/s).

Loop gains
~~~~~~~~~~

LOOP_GAIN resets to KP = 6 and KI = 15, so the integral path is off by default. The stable settings were measured
on the reference model with the 14-cycle loop delay (``python3 model/loop_range.py``), on framed 8b/10b traffic
with 0.08 UI peak edge jitter. A setting is stable at a rate when the loop, started 0.3 UI from lock, holds the
phase error of the crossings in words 2,001 to 6,000 to a standard deviation of at most 0.1 UI and a peak below
0.4 UI, with the data rate 200 ppm below, equal to and 200 ppm above the NCO rate.

.. list-table:: Stable KI for each KP
   :header-rows: 1
   :widths: 16 28 28 28

   * - KP
     - 1 Gb/s
     - 3 Gb/s
     - 6 Gb/s
   * - 0 to 2
     - none
     - none
     - none
   * - 3
     - 5 to 15
     - none
     - none
   * - 4
     - 6 to 15
     - 9 to 15
     - none
   * - 5
     - 6 to 15
     - 7 to 15
     - 10 to 15
   * - 6
     - 7 to 15
     - 8 to 15
     - 8 to 15
   * - 7
     - 8 to 15
     - 8 to 15
     - 9 to 15
   * - 8
     - 10 to 15
     - 9 to 15
     - 9 to 15
   * - 9
     - 11 to 15
     - 10 to 15
     - 10 to 15
   * - 10
     - 13 to 14
     - 12 to 14
     - 12 to 14
   * - 11
     - none
     - 13 to 14
     - 13 to 14
   * - 12 to 15
     - none
     - none
     - none

Below the listed KP the proportional path rings through the loop delay, and below the listed KI the integral path
does. With KP = 10 and the integral path off, the static phase error at 200 ppm reaches 0.35 UI. From KP = 12
on, the proportional path is too weak to hold lock at 200 ppm, or to keep the spread below 0.1 UI with KI = 13
or 14. The reset setting is stable at every rate, and so is KP = 6 with any KI from 8 to 14. The arithmetic shift
rounds towards minus infinity, so with the integral path on the loop settles at a small positive mean phase error,
0.015 UI at KI = 11 and 0.08 UI at KI = 14, both at 1 Gb/s.

.. list-table:: Tracking with KP = 6, over 30,000 words after 6,000, slips and symbol errors per 10,000 words
   :header-rows: 1
   :widths: 10 12 13 10 11 13 10 11

   * - Gb/s
     - offset (ppm)
     - KI = 15, mean error (UI)
     - slips
     - symbol errors
     - KI = 11, mean error (UI)
     - slips
     - symbol errors
   * - 1
     - -200
     - 0.022
     - 0
     - 0
     - 0.015
     - 0
     - 0
   * - 1
     - 0
     - 0.001
     - 0
     - 0
     - 0.016
     - 0
     - 0
   * - 1
     - +200
     - -0.021
     - 0
     - 0
     - 0.015
     - 0
     - 0
   * - 3
     - -200
     - 0.022
     - 0
     - 0
     - 0.008
     - 0
     - 0
   * - 3
     - 0
     - 0.000
     - 0
     - 0
     - 0.008
     - 0
     - 0
   * - 3
     - +200
     - -0.021
     - 0
     - 0
     - 0.008
     - 0
     - 0
   * - 6
     - -200
     - 0.022
     - 0
     - 0
     - 0.004
     - 0
     - 0
   * - 6
     - 0
     - 0.000
     - 0
     - 0
     - 0.004
     - 0
     - 0
   * - 6
     - +200
     - -0.021
     - 0
     - 0
     - 0.004
     - 0
     - 0

Both settings hold lock at every offset. The standard deviation of the phase error stays between 0.046 and
0.048 UI, its peak below 0.14 UI, and every bit that the slicer takes has the value sent. No bit is lost or
repeated where a bit centre falls at a word boundary, since the slicer carries the interval of its last bit
across words (see `Slicer`_). With a frequency offset the word boundary passes a bit centre every
1 / (offset x rate) words, which is 833 words at 6 Gb/s and 200 ppm, and at 0 ppm it stays at one data phase.
``python3 model/slip_scan.py`` in the patched copy (``make eco-src``) counts slips over all 64 static data phases at 0, +200 and -200 ppm, at 1, 3 and
6 Gb/s with both settings, over 3,000 words at 0 ppm and three passes of the boundary otherwise, and finds none.
The release 1.0 slicer slipped on 1 to 3 of the 64 phases at 0 ppm, one of them 225 times in 3,000 words at 6 Gb/s,
and on nearly every phase with an offset. The workload run of the bench decodes 6,001.3 Mb/s at 6 Gb/s with the
reset setting and passes, which confirms the default on the RTL.

Slicer
------

Slot k carries a bit centre when the UI centre (phase 0.5) lies in the slot's window of one sample period. With
``lo = 0.5 - freq / 2`` and ``c[k] = p[k] - lo`` (mod 1), slot k is a centre when ``c[k] < freq``. The bit is
``s[k] >= thr``.

Each slot belongs to one unit interval, counted from its phase with whole unit intervals included,
``n[k] = floor(phi + k * freq - lo)``, so a new interval begins at each window. The slicer keeps the interval of
the last bit that it took and takes from each valid word the first slot of every later interval, in slot order,
each with its slot index. Within a word that slot is the centre. Between two words the proportional correction
moves ``phi`` by ``E >>> KP``. Where it moves ``phi`` back, slots whose interval has already given its bit give
none. Where it moves ``phi`` forward past the window of an interval, slot 0 takes that interval's bit, at most
``E >>> KP`` after the window. Every unit interval thus gives exactly one bit, and the gearbox packs them into a
continuous stream. A word carries at most ``N_INTERP`` + 1 bits, since ``freq`` is at most ``N_INTERP / 32`` UI
per sample. A word whose slots all lie in intervals already taken gives no bit and leaves the carried interval
as it is.

The NCO does not keep the whole unit intervals of ``phi``, so the slicer finds how many of them the phase passes
from slot 31 of the last valid word to slot 0 of the next from the top four phase bits ``a`` and ``b`` of the two
slots. With ``d = b - a`` (mod 16) read as a signed value in [-8, 8), the phase passes ``floor((a + d) / 16)``
whole unit intervals, which is -1, 0 or 1. This is exact while the step from slot 31 to slot 0, ``freq`` less
the correction, lies within 7/16 UI either way. With the stable gains under `Loop gains`_ the correction stays
within a few hundredths of a UI, so the step stays near ``freq``, which is at most 0.19 UI at 6 Gb/s.
Core reset and CMD.nco_load restart the carried interval, starting from the first word that carries the loaded
phase, and that word takes slot 0 only when it is a centre. Invalid words leave the carried interval as it is.
The carried interval is decided within the slicer's two stages, so the stage timing in `Pipeline`_ is unchanged.

In release 1.0 each word took its centre slots alone, so a bit whose centre fell at a word boundary was taken
twice or not at all when the correction moved ``phi`` between the two words.

Decode and frames
-----------------

Bits are in transmission order ``abcdei fghj``, ``a`` first. comma_align searches all ten offsets for K28.5
(0011111010 or 1100000101 in that order) and locks the symbol boundary at the first comma (STATUS.aligned). It
realigns at any later comma found at another offset. At a realignment, bits before the comma that were not in a
symbol decoded from earlier words are dropped, and the comma is the next symbol. After core reset the search reads
nine zero bits ahead of the first bit, so a stream that begins with the last eight or nine bits of 0011111010
aligns on it. Two decoders take up to two symbols per cycle. Each symbol carries its byte, a K flag, an error flag
(code or running disparity), and the slot of its last bit. The comma that aligns or realigns the symbols sets the
running disparity, so it decodes without error at either disparity. DECODE_ERRORS counts errored symbols (32-bit,
saturating), and SYMBOL_COUNT counts symbols decoded without error (32-bit, wrapping).

K27.7 (0xFB) starts a frame (SOF), K29.7 (0xFD) ends it (EOF), and K28.5 is idle. FRAME_COUNT increments at each
SOF, so the first frame after reset is frame 1 and 0 means that no frame has started. It wraps modulo 2^32,
and after a wrap frame 0 is treated as the time before the first frame. A frame runs from its SOF to the next SOF. Its header is the first eight data bytes after the SOF,
bytes 0 to 7. A K symbol, an errored symbol or an EOF before byte 7 ends the header early.

Patterns and trigger
--------------------

Four patterns p = 0 to 3 each have eight value bytes and eight mask bytes. ``last(p)`` is the highest header byte
with a non-zero mask. Pattern p matches a frame when every header byte b up to ``last(p)`` has
``(byte ^ VALUE[b]) & MASK[b] == 0``, and it fires in the cycle in which byte ``last(p)`` is decoded. A pattern
whose masks are all zero never fires, and a header that ends before ``last(p)`` gives no match. The match event
carries the set of matching patterns, the frame count and the slot of the symbol's last bit. When two symbols
decoded in one cycle each complete a pattern, one event is formed with both patterns and the slot of the earlier
symbol that completes a pattern enabled in TRIG_CTRL.

trigger_ctrl is armed by CMD.arm or acq_arm and disarmed by CMD.stop or acq_stop, or after one trigger when
CTRL.single = 1. A match event with a pattern enabled in TRIG_CTRL, while armed and outside holdoff, sets
trg_pulse for one core cycle with ``trg_index`` the slot and ``trg_tag`` the low 16 bits of the frame count. The
holdoff counter then loads TRIG_HOLDOFF, so matches in the next TRIG_HOLDOFF cycles are not triggered and count
HOLDOFF_DROPS. TRIGGER_COUNT counts pulses. trg_index and trg_tag keep their values between pulses.

Mask test
---------

For each sample of a valid word, with ``dx = |phase6[k] - 32|`` and ``dy = |s[k] - M|``:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - region
     - condition, tested in this order
     - meaning
   * - 1
     - ``dy <= H`` and ``dx <= W`` and ``dx + (dy >> S) <= C``
     - inside the hexagon
   * - 2
     - ``s[k] > U``
     - above the upper limit
   * - 3
     - ``s[k] < L``
     - below the lower limit
   * - 0
     - otherwise
     - no hit

The first sample in slot order with a non-zero region gives the word's hit (region, slot and amplitude), so a word
has at most one hit. The result is delayed from W4 to W8 to meet frame tracking for the same word. The test runs
only while CTRL.mask_en = 1, and its clock gate is closed otherwise.

Event records
-------------

A hit belongs to the frame that frame tracking holds when the hit's word reaches it. The first hit of a frame is
held until byte 7 of that frame's header is decoded, or until the header ends early or the frame ends, and then
its 64-bit record is written. A first hit that arrives after that point is written at once. Hits while
FRAME_COUNT = 0 are each written at once with frame count and header fields zero. Later hits of a frame that
already has its record count EXTRA_HITS. The record carries header bytes 0 and 1, the patterns matched in the
frame so far (whether enabled for triggering or not) and whether the header was complete. Its layout is given in
*kapok_trig interface*.

The records go to a 64 x 64 two-clock SRAM (``event_ram``), written on core_clk and read on rd_clk. A record that
finds 64 unread records is lost and counts LOST_RECORDS. The write pointer advances at the core edge after the
record's write, so a read that follows the pointer never meets a write in progress.

Hits while CTRL.event_en = 0 are ignored. They take no record and count no EXTRA_HITS. A held record is written
only if CTRL.event_en = 1 when its write falls. Otherwise it is not written and counts neither LOST_RECORDS nor
EXTRA_HITS.

Eye histogram
-------------

Running
~~~~~~~

The histogram starts counting on an arm (CMD.arm or acq_arm) and stops on a stop (CMD.stop or acq_stop). Stop
acts at lane select, so samples of words after the stop are not offered. The stages behind it drain, with the
update clock gate held open for three cycles after stop, so every counted sample reaches its bin before a clear
or dump can start.

Lanes and bins
~~~~~~~~~~~~~~

Eight lanes each take one slot of every valid word, set in LANE_SLOT_LO and LANE_SLOT_HI. The default slot of lane
i is ``4i + (i mod 4)``, that is 0, 5, 10, 15, 16, 21, 26 and 31. A lane's bin is its slot's ``phase6`` and
amplitude ``amp = s[slot]``. A bin is (phase[5:0], amp[7:2]) and holds a 16-bit count that saturates at 0xFFFF.
One 64-bit word holds the four bins that differ only in amp[3:2].

The bins live in eight banks of 128 x 64 bits (``hist_ram`` around ``fakeregfile_128x64``). ``thr_l`` is
THRESHOLD.thr[7:4] latched when a clear sweep starts, and the mapping below uses it for updates and for the dump.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - quantity
     - definition
   * - level
     - ``r = (amp[7:4] - thr_l + 8) mod 16``
   * - bank
     - ``{phase[5:4], r[3]}``
   * - row
     - ``{phase[3:0], r[2:0]}``
   * - field
     - bits ``[16 * amp[3:2] +: 16]`` of the row

The mapping is a bijection, so each bin has exactly one place. At 8 Gb/s the default lanes 0 to 3 fall at four
different values of phase[5:4] for any NCO phase, and lanes 4 to 7 likewise, while r[3] separates the two eye
levels wherever the threshold sits. Only lanes i and i + 4 on the same level meet in one bank, about two drops in
eight on random data. Because the mapping is latched at a clear, a threshold change while running or between stop
and dump does not move bins.

Arbitration and counts
~~~~~~~~~~~~~~~~~~~~~~

In each bank the requesting lane that comes first in the word's lane order wins and the others are dropped. The
order follows a 4-bit turn count ``t``, which core reset and the start of every clear sweep set to zero and which
advances by one with each word binned while running. Invalid words and words while stopped leave it unchanged.
While ``t[3] = 0`` the order starts at lane ``t[2:0]`` and runs upward (``t[2:0] + 1`` next, mod 8), and while
``t[3] = 1`` it starts there and runs downward. In 16 successive words each lane comes first twice and each of two
lanes comes before the other 8 times, so two lanes that meet win equally often unless the data repeats with the
turn. Release 1.0 gave the bank to the lowest requesting lane, so all drops fell on the higher lanes.

DROP_COUNT adds the number dropped (0 to 7 per word), which does not depend on the order, and SAMPLE_TOTAL adds 8
for every valid word offered while running. Both are 48 bits, so accepted updates plus DROP_COUNT equal
SAMPLE_TOTAL exactly. A clear sweep sets both to zero.

Bank pipeline and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank reads its row at edge t and writes the incremented whole word at edge t + 1, with the write mask tied
high. The macro returns old data when a row is read at the edge at which it is written, so the read row is
compared one cycle early with the row in the increment stage, and a registered result selects the word being
written in place of the macro output. The same row can therefore be updated in successive cycles without loss.
The one-cycle path is derived under `Bank path`_.

Clear, dump and command order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clear sweep writes zero to rows 0 to 127 of all banks in 128 cycles, latches ``thr_l`` and zeroes SAMPLE_TOTAL,
DROP_COUNT and the turn count. It is started by CMD.clear and by itself after core reset.

A dump reads all 1024 words in phase-amplitude order, word ``w = 16 * phase + a`` with ``a = amp[7:4]``, mapped
to bank and row with ``thr_l``, into the dump FIFO (8 x 64 bits, core to rd). It first takes a snapshot of
SAMPLE_TOTAL and DROP_COUNT, which crosses to rd by a request and acknowledge toggle. The dump stalls while the
dump FIFO is full and never drops a word.

Updates, the sweep and the dump never use a bank in the same cycle, so each bank port has one user per cycle. The
rules below keep them apart.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - command arrives while
     - outcome
   * - arm, while a clear or dump runs or is pending
     - remembered (arm_pending). Counting starts when the last of them ends, and no sample is counted before then
   * - clear, while running
     - remembered (clear_pending). The sweep starts after stop and drain
   * - clear, while a dump runs
     - remembered. The sweep starts when the dump ends
   * - dump, while running
     - refused, and STATUS.dump_refused is set (sticky)
   * - dump, while a sweep runs, during the drain or with the readout in reset
     - remembered (dump_pending). The dump starts when the sweep or drain ends and the readout is out of reset
   * - clear or dump, while the same operation runs
     - remembered once. The operation runs again after the current one
   * - stop, with an arm pending
     - the pending arm is cancelled

When several operations are pending they start one at a time in the order clear, dump, arm. The trigger's own
armed state follows arm and stop at once and does not wait for these operations.

Readout
-------

The readout on rd_clk sends two kinds of packet on the AXI4-Stream, each closed by a trailer word with
axis_tlast = 1. An event packet carries 1 to 16 records, those waiting when its header is sent. A dump packet
carries two header words with the snapshot of SAMPLE_TOTAL and DROP_COUNT and the 1024 histogram words. Packets
are never interleaved, and a pending dump goes first between packets. Event packets are sent while CTRL.event_en = 1 and
records are waiting. A reset of core seen in rd lets the readout send the word in its output register and a
record read in flight, and then close the packet with a trailer marked aborted (see `Effect of each reset
alone`_). Formats and rules are in *kapok_trig interface*.

Trigger latency
---------------

The bound is 16 core cycles from the smp_clk edge that captures the word holding the last bit of the matching
field to the core_clk edge that launches trg_pulse, without contention. Because patterns are compared byte by
byte, the bound holds for a field that ends at any header byte and at every rate.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - core cycles, worst
   * - falling-edge capture to FIFO write on the next rising edge
     - 0.5
   * - Gray write pointer to the first synchronizer stage (0.5 ns bound plus up to one period)
     - 1.5
   * - second synchronizer stage
     - 1
   * - FIFO read register (W0)
     - 1
   * - NCO slot phases (W1)
     - 1
   * - slicer and gearbox (W3)
     - 2
   * - alignment and decode (W6)
     - 3
   * - byte compare (W8)
     - 2
   * - trigger register (W9)
     - 1
   * - total with ideal clocks
     - 13
   * - one more edge for the difference between smp_clk and core_clk insertion delays
     - 14

The budget leaves 2 cycles under the bound. A match that falls in the holdoff after a previous pulse is a
contention case and is not bound. The latency run of the bench measures the largest latency seen (``FIGURE
trigger_latency_cycles``), 12.2 cycles on the RTL at 6 Gb/s.

Clock-domain crossings
----------------------

Every crossing has ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, never a clock group. The
exceptions name the synchronizer and FIFO registers rather than clocks, so they still match in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 11 27 22 8 32

   * - from, to
     - signals
     - scheme
     - bound
     - reason for the bound
   * - smp, core
     - FIFO entries (4 x 257)
     - qualified by the synchronized pointer
     - 0.5 ns
     - entry read by 3.5 ns, rewritten at 4.0 ns
   * - smp, core
     - FIFO write pointer (3-bit Gray)
     - two-stage synchronizer
     - 0.5 ns
     - successive values arrive in order, and each entry is read before it is rewritten
   * - core, rd
     - event write pointer (7-bit Gray)
     - two-stage synchronizer
     - 0.5 ns
     - successive values arrive in order
   * - rd, core
     - event read pointer (7-bit Gray)
     - two-stage synchronizer
     - 1.0 ns
     - launched on the 2.5 ns rd_clk
   * - core, rd
     - event SRAM rows
     - two-clock macro, read only behind the write pointer
     - none
     - no timing arc through the array
   * - core, rd
     - dump FIFO entries (8 x 64)
     - qualified by the synchronized pointer
     - 0.5 ns
     - entry settled before its pointer can arrive
   * - core, rd
     - dump FIFO write pointer (4-bit Gray)
     - two-stage synchronizer
     - 0.5 ns
     - successive values arrive in order
   * - rd, core
     - dump FIFO read pointer (4-bit Gray)
     - two-stage synchronizer
     - 1.0 ns
     - launched on rd_clk
   * - rd, core
     - acq_arm, acq_stop
     - toggle, two-stage synchronizer, edge detect
     - 1.0 ns
     - launched on rd_clk, and commands 2.5 ns apart keep their order
   * - core, rd
     - snapshot request toggle
     - two-stage synchronizer
     - 0.5 ns
     - launched on core_clk
   * - core, rd
     - SAMPLE_TOTAL and DROP_COUNT snapshots (2 x 48)
     - held stable from request to acknowledge
     - 0.5 ns
     - settled before the request can arrive
   * - rd, core
     - snapshot acknowledge toggle
     - two-stage synchronizer
     - 1.0 ns
     - launched on rd_clk
   * - cfg, rd
     - CTRL.event_en
     - two-stage synchronizer
     - 1.0 ns
     - a level changed only by a register write, half the cfg_clk period
   * - reset port, each domain
     - the four resets
     - ``reset_sync``
     - 1.0 ns
     - asynchronous input
   * - cfg, core
     - registers, commands, status, counters
     - synchronous
     - timed
     - one clock system

The bits of a value that changes near the receiving edge can be sampled in different cycles (Y. Li, *Reliability
Techniques for Data Communication and Storage in FPGA-Based Circuits*, Brigham Young University, 2012, chapter
"Issues of TMR Circuits with Clock Domain Crossing", section "Sampling Uncertainty"). The drop count can rise by up
to seven in one cycle, so it cannot cross as a Gray code. It crosses as a snapshot held stable while the request
toggles across and the acknowledge returns, and a second dump cannot start until the acknowledge of the first has
returned. acq_arm and acq_stop are single-cycle pulses on a slower clock. Each is turned into a level change of a
toggle flop that the core detects after its synchronizer, as in the same work's chapter "Mitigation Solutions and
Fault Injection Tests", section "Short Pulse Synchronization".

Scan and clock gating
---------------------

Every flop is a scan flop (SDFH for rising-edge and SDFL for falling-edge flops, whose single QN output inverts
the chain). Synthesis maps to plain flops with DFFHQx4 barred, and a script swaps them for their scan twins after
floorplan and stitches 16 chains by location after global placement. Chain lengths differ by at most one flop. A
chain changes clock tree only through a lockup latch (DLLx1, transparent while its clock is low), and no chain
ends on a synchronizer's first stage. Each scan_in port drives its chain through a BUFx2 beside the pin, and each
scan_out port is driven through one from the AND gate that holds it low outside shift, so no port meets a flop
or gate directly. The lockup latch is placed beside the last flop of the tree that it leaves, so a leaf of that
tree clocks it.

The 257 capture flops are the only falling-edge flops. In shift mode every tree carries scan_clk, and a rising
flop followed by a falling flop passes a bit in half a cycle, so a chain that runs rising, falling, rising loses
one bit. Each chain therefore begins with all its falling-edge flops, followed by the rising ones. The shift
convention is that scan_in changes in the low phase of scan_clk (three quarters of the period after the rising
edge) and scan_out is sampled just before each rising edge. With that convention each chain's delay in cycles
equals its flop count, and the scan shift simulation (``make scan-sim``) checks it for every chain.

Clock gates are ``clock_gate`` wrappers around ICGx1_ASAP7_75t_R with SE tied to scan_en. Every gate's enable is
ORed with its domain's synchronized reset, so every gated flop sees its reset. Only datapath update stages are
gated.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - gated stage
     - enable
   * - each crossing interpolator
     - a valid crossing in its pipeline
   * - mask test
     - CTRL.mask_en
   * - histogram lane select, arbitration and bank update stages
     - running, or within three cycles after stop

Control state, counters, the dump, the clear sweep, the snapshot handshake, every synchronizer and every wake-up
flag run on the free clock. The flow's constraints leave scan_mode and scan_en free, with scan_clk and the
functional clocks physically exclusive behind the clock muxes, so that one SDC times the functional paths and hold
repair sees the scan paths behind the gates. The sign-off shift constraints set scan_mode and scan_en to 1.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle at 1.2:1, width to height, fixed at RTL freeze. Its core area comes from a starting
utilization of 53% of standard cells and macros over the core less the keep-out, with every flop counted at the
area of the scan flop that replaces it (SDFHx1 at 0.3645 um2 against DFFHQNx1 at 0.2916 um2, 0.0729 um2 more).
The keep-out takes 0.2 W by 0.25 H, which is 5% of the core.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - formula
   * - standard-cell area
     - ``A_std = A_synth + 0.0729 um2 * N_flop``
   * - core area
     - ``A_core = (A_std + A_macro) / (0.53 * 0.95)``
   * - core width and height
     - ``W = sqrt(1.2 * A_core)``, ``H = W / 1.2``

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 14 14 14 14

   * - basis
     - flops
     - other cells
     - ``A_std``
     - ``A_macro``
     - ``A_core``
     - W x H
   * - planning estimate
     - 12,000
     - 38,000
     - 7,700 um2
     - 2,480 um2
     - 20,200 um2
     - 156 x 130 um
   * - first synthesis, ``N_INTERP`` = 6
     - 9,552
     - 61,934
     - 9,734.1 um2
     - 2,481.2 um2
     - 24,260 um2
     - 170.6 x 142.2 um

The synthesis area of 11,469 um2 includes the macros, so the formula gives 8,987 + 0.0729 x 9,552 = 9,684 um2
for ``A_std``. The table uses instead the flow's own count at floorplan (``make place``, message FLW-0702), which
takes every flop at its scan twin's area, 9,734.1 um2, and which is read from the synthesized netlist before the
flow removes its buffers. The outline is snapped to the track and row grid at 1.2:1, which gives a core of
171.072 x 142.020 um (24,296 um2) inside a die of 173.232 x 144.180 um, a margin of 1.08 um. The keep-out on the
grid leaves 23,116.7 um2 of free core, so utilization at floorplan is 52.84% (FLW-0703). After placement, with
the flow's buffer removal and repair, ``make check-floorplan`` measures 52.37% on the detail-placed database of
the same run (9,628.7 um2 of cells, 2,481.2 um2 of macros), and 52.36% on the global placement that CI checks.

The floorplan check (``make check-floorplan``) measures utilization on the placed design after the scan swap,
together with the keep-out, pin sides, macro orientation, chains and routing layers.

The RTL is frozen at commit d11ac9b, and with it the outline. Its synthesis in run R1 gave 69,272 cells with
9,686 flops, 9,574.4 um2 of standard cells at scan area and 2,481.2 um2 of macros (FLW-0702), which the rule
above turns into a die of 171.936 x 143.100 um and a core of 169.776 x 140.940 um, 52.95% utilized over the
22,767.8 um2 of core less the keep-out (FLW-0703). The same run measured 52.33% after global placement and
54.66% in the final layout, with clock buffers, hold buffers and repair. After the freeze an RTL change needs a
reason from a report, a review or a failing test.

Regions
~~~~~~~

The data flow runs west to east across the middle, and the histogram lanes drop south into the bank row.

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - region
     - place
     - contents
   * - keep-out
     - south-west, 0.2 W by 0.25 H
     - the sample-clock PLL's loop filter. No cells and no M1 to M7 wires (placement and routing blockage). M8 and
       M9 supply straps may cross
   * - west column
     - x < 0.2 W, above the keep-out
     - sample pins, smp_clk pin just above the keep-out, capture flops in columns beside their pins, FIFO entries,
       and at its east edge the write pointer flops with the first synchronizer stages
   * - centre west
     - beside the FIFO read side
     - crossing detection, compaction, interpolators, CDR loop
   * - centre
     -
     - slicer, decode, field match, mask test
   * - north band
     - under the north pins
     - csr_axil
   * - east upper
     - by the trg pins
     - trigger_ctrl
   * - east lower
     - by the axis and acq pins
     - readout, dump FIFO, event_recorder, event SRAM (R0, pins facing west, flush with the east edge just above
       the bank row, east pins north of it)
   * - south row
     - east of the keep-out, flush with the south edge
     - eight histogram banks in four facing pairs (MY, logic channel, R0), each pair's two bank pipelines in its
       channel

Macro pins lie on one long edge, so each pair faces its logic. Halo and channel widths follow from a global route
of the first placement. M1 to M7 carry signals.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 12 48 40

   * - side
     - ports
     - placement
   * - west
     - smp_clk, smp_data, smp_valid, smp_rst_n
     - above the keep-out, smp_clk just above it
   * - east
     - trg_pulse, trg_index, trg_tag, axis_*, acq_*
     - trigger above, stream and acquisition control below
   * - north
     - axil_*, core_clk, cfg_clk, rd_clk, the other resets, scan ports
     - core_clk and cfg_clk at the centre, rd_clk at the east end

Spare cells
-----------

Release 1.2's layout carries spare groups, added by its ECO on 1.1's final database, so that a later fix can be
made in metal alone. Releases 2.0 and 2.1 are laid out again from synthesis and have no spare groups. A group holds
the cells below, all LVT, with every input (clock pins too) on the net of its own TIELO and every output unloaded.
No spare is on a scan chain, and every spare cell and tie net is dont_touch, so that no repair takes one.

.. list-table::
   :header-rows: 1

   * - role
     - cell
     - count
   * - logic
     - NAND2x1, NOR2x1, INVx1
     - 2 each
   * - complex gates
     - AOI22x1, OAI22x1, XOR2x2
     - 1 each
   * - buffer and delay
     - BUFx2, HB4xp67 (the delay cell of the hold repair)
     - 1 each
   * - storage and clock
     - SDFHx1 (the design's scan flop), ICGx1
     - 1 each
   * - tie
     - TIELOx1
     - 1

A group takes 6.43 um of row, 1.74 um2. Groups stand on a lattice of rows 11 um apart with a group every 22 um in a
row, each row offset by half of that, and more groups are added where a site is left out of reach. A group goes
only into free sites of 1.1's layout, outside the keep-out, the macros and their halos, more than 1 um from any
cell on a path within 30 ps of setup slack at SS (the +10 ps aim and 20 ps beside it), and only where 1.1's wiring
keeps clear of its cells: no M1 shape and no M2 wire or via over a signal pin on M1, and no shape of 1.1 within
the minimum spacing (18 nm) of any M1 or M2 shape of the cell on the same layer, pins and obstructions alike (the
flop's and clock gate's M2 among them). A group may be split over free gaps up to 5 um from its lattice point.
The spares take at most 1.9% of the standard-cell area. The reach of a site is the Manhattan distance to the
farthest cell of its nearest group, and the aim is 15 um. The figures reached and the cause of the miss are in
*kapok_trig releases*.

Power
-----

The grid runs from the M1 and M2 followpins to a mesh on M8 and M9 that carries only supply. Each rail is fed
from the chip's bumps, one per rail every 43.2 um in both directions, and each bump lands on a crossing of its
rail's M8 and M9 straps. Each VSS bump sits 3.6 um west and 18.0 um north of a VDD bump, on the nearest
crossing of VSS straps, so the feed points are no denser than one per 40 x 40 um per rail (16 for VDD, 12 for
VSS inside the die).

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of each rail (um)
     - note
   * - M1, M2
     - east-west
     - 0.018
     - 0.54
     - followpins on every row
   * - M5
     - north-south
     - 0.12
     - 2.16
     - over the rows, and over each macro's M4 supply pins
   * - M6
     - east-west
     - 0.288
     - 4.32
     - crosses the macros
   * - M7
     - north-south
     - 0.544
     - 5.4
     - M7 carries almost no signal wire, so it joins M6 to M8 densely
   * - M8
     - east-west
     - 2.0
     - 10.8
     - the layer's widest strap
   * - M9
     - north-south
     - 2.0
     - 10.8
     - the layer's widest strap

The V6 arrays use a cut pitch of 0.078 um and the V8 arrays 0.114 um, since the default arrays break the deck's
via spacing and the GDS wire check. M8 and M9 get ``set_layer_rc`` so that the flow's own drop analysis runs.
The keep-out holds no grid below M8.

The limit is 3% static drop per rail at the workload's power, with 1.5 mW added for each histogram macro and
0.5 mW for the event macro. The kit's typical-only macro view already gives each histogram macro 5.5 mW of
internal power, and the sign-off command adds the 1.5 mW to it, so the bank row at the south edge draws about
56 mW of the 86 mW (run R1), and it sets the grid. Most of its current runs up through M6, M7 and M8 within a
bank's width. With the first grid (M7 straps every 21.6 um, M8 and M9 straps 1.6 um wide every 21.6 um, feed
points between the M8 straps), R1 dropped 9.78% on VDD and 8.17% on VSS. Most of that lay in the M9 segments
between each feed point and the nearest M8 strap, and in the M6 runs to banks that had no M7 strap above them.
With the present grid the sign-off command measured 1.72% on VDD and 1.99% on VSS in run R2, worst at the
banks. These figures rest on the typical-only macro model.

Vt and margins
--------------

Flops and clock trees use LVT, logic uses LVT and RVT, and SLVT goes only onto paths that miss without it, at most
25% of cells. Setup is signed off at SS (0.63 V, 100 C) with a 5% derate and 30 ps uncertainty, and hold at SS,
TT and FF with 10 ps. core_clk insertion is at most 350 ps with 80 ps skew, and smp_clk insertion at most 350 ps.
``make check-clocks`` reports insertion and skew for each tree. Hold buffers stay under 8% of
standard-cell area, reported by endpoint class (domain crossing, macro pin, scan path, other) after the tree and
at sign-off by ``make check-hold-buffers``. The HB1xp67 to HB4xp67 delay cells are kept for hold repair.

The kit ships only a typical Liberty view of the SRAM macros, with fixed delays (218 ps clock to data, 50 ps setup
and hold). Every macro timing figure below is therefore an estimate and carries a 10% derate.

Clock trees
-----------

Each tree is built by the flow's tree builder from the output of its root clock mux, in BUFx12 LVT buffers,
with its wires estimated on M5 and routed on M4 and above. The tree builder gives the root nets a non-default
rule of double spacing. The following steps of the flow's own clock-tree hooks shape the trees.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - reason
   * - root muxes resized to AO21x2 LVT before the tree
     - synthesis makes them AO21x1 RVT gates, 55 ps at SS, and each drives a whole tree
   * - clock gates that drive more than 100 flops copied before the tree, one copy for each group of at most 100
       flops by location, every copy on the gate's clock, enable and test enable
     - the mask test's first-stage gate drove 801 flops through four buffer levels, which made it the slowest
       branch of core_clk, and the tree builder padded every other branch to meet it
   * - macro clock pins taken off their nets before the tree. Afterwards each pin gets a buffer of its own
       (BUFx4f to BUFx24) beside the driver of a tree net zero to three levels above the free leaf nearest the
       pin. The level and size are those that bring the pin 10 ps ahead of the mean clock arrival of the flops
       that launch into the inputs it clocks, at SS with parasitics estimated from placement
     - a macro clock pin loads 25 fF, fifty flop clock pins. Left on the tree, the macros get a tree of their own
       that arrives well ahead of their channel flops. On a leaf or a trunk net they slow every flop behind it. The
       10 ps lead lies in the middle of the planned 0 to 20 ps (see Macro pin hold budget), so routing can move it
       either way
   * - delay buffers at the cfg_clk root to bring its mean arrival near core_clk's at SS
     - the two are timed as one synchronous system, and the cfg_clk tree is a sixth of the size
   * - one clock gate for each histogram bank and a second gate for the mask test's first stage, in the RTL
     - one gate across the whole bank row made the deepest subtree of core_clk and set its insertion delay

After the tree the flow reads its constraints again, so that the port budgets count from the mean arrival of
each built tree, and repairs setup and hold at SS and FF together with the HB delay cells freed.

Derived sizes and margins
-------------------------

Interpolator count
~~~~~~~~~~~~~~~~~~

The plan started from ``N_INTERP`` = 8, with 6 to 10 allowed after trial synthesis, and the setting is the one
whose first synthesis lies nearest 50,000 cells. A quick Yosys and ABC mapping to RVT cells at SS gives 61,901
cells at ``N_INTERP`` = 8 and 57,253 at 6, so one interpolator step is about 2,300 cells and no setting in the
range reaches 50,000. ``N_INTERP`` is therefore 6 (the ``kapok_trig`` default), and the highest data rate is
6 Gb/s. The flow's own synthesis (``make place``, ``SYNTH_ARGS = -noabc``, LVT, RVT and SLVT) gives 71,495
instances and 11,469 um2 at ``N_INTERP`` = 6, the nine macros included, with 9,552 flops.

Bank path
~~~~~~~~~

The bank's one-cycle path runs from the macro clock through the read data, the two-input forwarding multiplexer
and the 16-bit saturating increment to the macro's write data setup.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part
     - ps
   * - macro clock to data, 218 ps with 10% derate
     - 240
   * - forwarding multiplexer and saturating increment
     - 215
   * - macro setup, 50 ps with 10% derate
     - 55
   * - path
     - about 510
   * - period less 30 ps uncertainty and the 5% derate on the path (25 ps)
     - about 945

The path uses about 54% of the time available. The address compare is registered one cycle early, so it is not on
this path.

Falling-edge capture window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample bus is timed at the pins against smp_clk with 450 ps maximum and 60 ps minimum input delay, so the data
at a pin is valid from 450 ps to 1,060 ps after the rising edge. With ``L`` the smp_clk insertion delay to the
capture flops and ``d`` the data path from pin to flop, a capture on the falling edge (500 ps) needs

* setup: ``450 + d_max + t_setup + 30 <= 500 + L``, met for ``L`` above about 50 ps,
* hold: ``500 + L + t_hold + 10 <= 1060 + d_min``, met for ``L`` below about 550 ps.

The insertion limit of 350 ps lies inside this window. A rising-edge capture at 1,000 ps would need ``L`` under
about 80 ps for hold, which a tree that reaches 257 flops beside the keep-out cannot meet.

Pointer bound
~~~~~~~~~~~~~

A Gray pointer bit launched at edge t with delay up to the bound ``B`` and the next value's bit launched at
t + T with delay near zero arrive in order only if ``B < T - skew``. With 80 ps skew and T = 1.0 ns, a bound of
1.0 ns fails and 0.5 ns leaves 420 ps. Everything launched on smp_clk or core_clk is therefore bound at 0.5 ns, half
the launching period. Launches on rd_clk (T = 2.5 ns) keep 1.0 ns.

FIFO read before overwrite
~~~~~~~~~~~~~~~~~~~~~~~~~~

Times are taken at the flops' clock pins. Entry w and the pointer that follows it are written at smp_clk edge t.
The pointer reaches the first synchronizer stage by t + 0.5 ns and is captured by the next core edge, at most
t + 1.5 ns. The second stage follows at t + 2.5 ns at the latest and the read register at t + 3.5 ns. The
earliest read is at t + 2.0 ns, when the entry has been stable since t + 0.5 ns. Entry w is written again at
t + 4.0 ns, so the read window [t + 2.0, t + 3.5] ns leaves 0.5 ns before the overwrite and 1.5 ns after the write.
With a 1.0 ns pointer bound the read could come at t + 4.0 ns, on the overwriting edge. The pointer flops and first
synchronizer stages sit together at the east edge of the west column so that the bound is met with margin.

Macro pin hold budget
~~~~~~~~~~~~~~~~~~~~~

The macro input pins that need hold are, per histogram bank, 7 read address, 1 read enable, 7 write address,
1 write enable and 64 write data pins (the write mask is tied high), and for the event macro 6 write address,
1 write enable, 64 write data, 6 read address and 1 read enable pins, 718 in all. Each needs

``d_hold = t_hold,macro + 10 ps - (t_flop - t_macro) - t_cq,min - t_wire,min``

of added delay, where ``t_flop - t_macro`` is how far the macro clock arrives ahead of the launching flops'
clock. With macro clocks 80 ps behind their flops the added buffers would reach about 9.2% of cell area. Every
macro's clocks therefore hang near the leaves that clock its channel flops (see Clock trees) and should arrive
0 to 20 ps before them, which keeps ``d_hold`` at or below the macro hold plus uncertainty less clock-to-q. The
hold buffer area by class is reported by ``make check-hold-buffers``.

Verification
------------

The reference model produces stimulus and expected results into ``tests/cases/``. The self-checking bench
``kapok_trig_tb`` runs with ``+test=NAME``, and its runs are those below, as release 1.1 has them. Release 1.0's
bench, which judges the frozen RTL, had the threshold change as a run of its own (``thr_latch``) and no ``slicer``
run.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - checks
   * - workload
     - an 8b/10b stream at ``N_INTERP`` Gb/s with jitter, decoded line rate (ten code bits for each symbol
       that SYMBOL_COUNT counts over the window), interpolator count and largest trigger latency
       (``FIGURE decoded_mbps``, ``FIGURE interpolators``, ``FIGURE trigger_latency_cycles``), activity for
       power
   * - histogram
     - every bin, bins plus drops against the sample total, forwarding on back-to-back updates of one row, drop
       fraction against the model at 8 Gb/s with levels near 0x50 and 0xD0 (``FIGURE drop_fraction``), each
       lane's share of drops among the lanes that meet, the long counters past their low segments, a
       threshold change between stop and dump, and a dump read with rd_clk at 2 GHz, which outruns the dump
       FIFO's writer so that the FIFO runs empty mid-dump
   * - slicer
     - every symbol count, decode error count, frame count and trigger against the model with a bit centre at the
       word boundary and just past it at 1, 3 and 6 Gb/s, offsets of +200 and -200 ppm over about three passes of
       a bit centre across the boundary, the phase stepping back at 1 Gb/s with KP = 3, gaps of invalid words and
       an smp_rst_n pulse, and the NCO loaded mid-stream
   * - mask
     - mask regions and every record's frame count and fields, hits in the first word of a frame and in the words
       either side of the start-of-frame word, readout from idle
   * - crossing
     - crossing positions to 1/64 against the model, samples inside the band
   * - latency
     - fields ending at bytes 0 and 7 at the lowest and highest rates, latency at most 16 cycles
   * - stop_full
     - stop with the pipeline full, then clear and dump
   * - resets
     - each reset alone and together, in mid-traffic, in each cycle of a transfer between clocks, and an access
       in the first cycle after each reset ends; core resets with axis_tready holding H0, H1, a dump word or an
       event record, a second core reset before the trailer and an rd reset while the abort is held, each
       followed by the next packet
   * - reset_min
     - the resets at the minimum length, alone and together, from a random start state, an arm crossing at each
       rd cycle of a core reset, and the registers' reset values, access types, byte strobes and unmapped
       addresses
   * - ordering
     - every pair of commands in the order table of *kapok_trig interface*
   * - phase_sweep
     - smp_clk phase swept against core_clk
   * - backpressure
     - axis_tready held low during event and dump packets

Two Murphi models check one bank's read-modify-write pipeline cycle by cycle, and the arm, stop, clear, dump and
snapshot handshake between core_clk and rd_clk. ``make model-eco`` runs release 1.1's models from the patched
copy, and ``make model`` release 1.0's, whose handshake model fails on the open packet that 1.1 fixes. ``make xprop-sim`` is a four-state simulation
after reset in which no control output may be unknown.

Protocol models
~~~~~~~~~~~~~~~

``hist_bank.m`` steps one bank on core_clk edges: lane select, arbitration, the macro that reads at edge t and
writes the whole word at t+1 (a read at the edge that writes the same row returns old data), the registered
compare that forwards the word being written, drops and the sample total, stop at lane select with three hold
cycles, the clear sweep, dump reads and the deferral of arm, clear and dump. It runs at 2 lanes, 1 bank, 2 rows, 2
bins a word and bins saturating at 1, and checks each bin against a reference count, accepted plus dropped
against the total, that no update is in flight when a clear starts, that sweep, dump and updates never share a
port, and that every pending command finishes within 16 cycles once stopped. It leaves out bins of 2 or more, 4
bins a word, full size, resets in mid-operation, stop together with clear or dump in one cycle,
``clear_counters`` and the threshold mapping.

``acq_handshake.m`` models the acq_arm toggle crossing, the snapshot request and acknowledge, the dump FIFO
pointers and the event memory pointers (one entry each), command sequencing, both reset ports with their
synchronizers and the 8-cycle core reset delay, with two or three core_clk edges between rd_clk edges. The
readout follows the RTL cycle by cycle. Its output register takes the event header, records, H0, H1, the data
words and the trailer, and a record read returns into the register at the next rd edge. The acknowledge takes
the value of the request as H1 is loaded. The abort flag is set while a packet is open and the readout sees the
core reset, stops record and dump FIFO reads, makes the trailer aborted and clears when the trailer loads. In
core the dump, its snapshot request, the event write pointer and the arm receiver are reset by the delayed core
reset or by rd_rst_n.

The model runs in two settings. The first has acq_arm pulses, stop, clear and dump commands and one reset event a
run, with axis_tready low only on H0 and the trailer. The readout setting has mask hits that write records, dump
commands, axis_tready low on any word, and a second reset event (either port, or both) while a packet cut by a
core reset is open or its trailer waits. In both a dump command comes only while no dump is pending, and a clear
only while neither is pending.

The model checks that both header words read the snapshot that core held, that a request comes only after the
last one was acknowledged, that an arm taken while acq_ready is high arrives exactly once, that no complete
packet's header carries counts from before a later clear, that a packet open when the readout sees a core reset
sends no further record or dump word, that a trailer is marked aborted exactly when a core reset cut its packet,
that a record is read only once written and not yet read or discarded (outside rd's own reset), that a record is
written only to a free entry and its read finds the output register free, that acq_ready is low whenever either
end of the arm crossing is in reset, and that every dump can complete with its packet closed and every record can
be read. Its covers include each kind of word held on the bus through a whole core reset, a record read in flight
as the reset is seen, and a second core reset and an rd reset while the abort flag is set. It leaves out acq_stop
(the same circuit as acq_arm), count values, a late sample of the dump FIFO and event write pointers in rd and of
the event read pointer in core (with one entry a late sample only delays a word), FIFO and memory depth above 1
(so an event packet carries one record), changes of CTRL.event_en, a third reset event, acq_arm in the readout
setting, a clear while a dump is pending, and a repeated clear or dump while the same one is pending.

.. list-table:: Model runs of release 1.1, ``make model-eco`` with two threads
   :header-rows: 1
   :widths: 34 36 16 14

   * - model
     - verdict
     - states
     - time
   * - ``hist_bank.m``
     - no error
     - 212,596
     - 75 s
   * - ``acq_handshake.m``
     - no error
     - 1,225,738
     - 189 s
   * - ``acq_handshake.m``, readout setting
     - no error
     - 458,006
     - 48 s

Each model fails on a broken variant (``make -f model/murphi/Makefile model-broken``, one thread, so that the
shortest counterexample is reported): without the forwarding compare a bin loses a count, and with the snapshot
reloaded while requested rd reads a changing value. The handshake model has two more. With the abort lasting only
while the readout sees the reset, as in release 1.0, it fails "packet cut by a core reset ends aborted" (393,084
states, 29 s): a dump starts, core_rst_n falls and the readout loads H0 in the rd cycle in which its synchronizer
output rises. axis_tready stays low on H0 for as long as rd sees the reset, so no cycle can load the trailer, and
once the reset has ended the readout sends H1 and waits for dump words that only the next dump supplies. With the
abort held to the trailer but reads stopped only by the reset itself, the readout setting fails "record read only
once written and not yet read or discarded" (141,962 states, 7 s): an event header held through the reset is
taken after it, and the trailer loads in the same rd cycle as a record read from the pointer that the reset
cleared, so the read pointer runs ahead of the write pointer and stale records follow.

The models settled these rules, which the RTL has not yet been checked against by a bench case:

* A pending arm gives way to a clear or dump command that arrives in the same cycle, so the dump goes first.
* The core end of the dump and snapshot takes the delayed core reset, as the rest of core does. The readout clears
  its acknowledge as soon as it sees the reset, and that change can reach core within the 8-cycle delay. Where it
  reads as an acknowledge, the dump that it answers is still writing its words, because the readout acknowledges
  at H1, so no dump can start before core logic is reset.
* A core reset delay of 5 cycles is the shortest that keeps acq_ready low while core logic is in reset, so 8
  leaves 3 cycles of margin.
* The event read pointer that the readout clears when it sees a core reset reaches core within the reset delay
  and can make an unread entry look free, so core may write over it. Every record written then is discarded when
  core logic enters reset, and the readout reads no record before that, so none of them is sent.
