kapok_trig interface
====================

kapok_trig is seen through five interfaces: the sample bus from the ADC deserializer, the trigger output to the
timebase, acquisition control with the AXI4-Stream readout on the readout clock, AXI4-Lite registers, and scan.
This document gives what is seen at each port and register, and the outcome wherever two requests meet on one
address or resource. The function behind them is given in *kapok_trig specification*.

Signals ending in ``_n`` are active low. Bit 0 is the least significant bit. A transfer on a valid and ready
pair happens at a rising edge of its clock at which both are high. Figures are for ``N_INTERP`` = 6, the
``kapok_trig`` default, at which the block takes up to 6 Gb/s.

Ports
-----

.. list-table:: Sample bus (west)
   :header-rows: 1
   :widths: 16 6 7 12 59

   * - port
     - dir
     - width
     - clock
     - description
   * - smp_clk
     - in
     - 1
     -
     - forwarded sample clock, 1.0 GHz, mesochronous to core_clk
   * - smp_rst_n
     - in
     - 1
     - async
     - sample domain reset
   * - smp_data
     - in
     - 256
     - smp_clk
     - sample k is ``smp_data[8k+7:8k]``, k = 0 earliest in time, unsigned codes. Input delay 450 ps maximum and
       60 ps minimum to the rising edge at the pin
   * - smp_valid
     - in
     - 1
     - smp_clk
     - word valid, timed as smp_data

.. list-table:: Trigger, acquisition control and readout (east)
   :header-rows: 1
   :widths: 16 6 7 12 59

   * - port
     - dir
     - width
     - clock
     - description
   * - trg_pulse
     - out
     - 1
     - core_clk
     - high for one core cycle per trigger. Output delay 500 ps
   * - trg_index
     - out
     - 5
     - core_clk
     - slot (0 to 31) of the last bit of the matching field, in the word that completed it
   * - trg_tag
     - out
     - 16
     - core_clk
     - low 16 bits of the frame count of the matching frame
   * - acq_arm
     - in
     - 1
     - rd_clk
     - arm command, taken in a cycle in which acq_ready is high. Input delay 1.1 ns
   * - acq_stop
     - in
     - 1
     - rd_clk
     - stop command, taken like acq_arm
   * - acq_ready
     - out
     - 1
     - rd_clk
     - low while rd or core is in reset. Output delay 1.1 ns
   * - axis_tdata
     - out
     - 64
     - rd_clk
     - stream data. Output delay 1.1 ns
   * - axis_tvalid
     - out
     - 1
     - rd_clk
     - stream valid
   * - axis_tlast
     - out
     - 1
     - rd_clk
     - high on the trailer word of each packet
   * - axis_tready
     - in
     - 1
     - rd_clk
     - stream ready. Input delay 1.1 ns

.. list-table:: Registers, clocks and test (north)
   :header-rows: 1
   :widths: 16 6 7 12 59

   * - port
     - dir
     - width
     - clock
     - description
   * - core_clk
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - core_rst_n
     - in
     - 1
     - async
     - core domain reset
   * - cfg_clk
     - in
     - 1
     -
     - register clock, 500 MHz, core_clk divided by 2 with rising edges aligned
   * - cfg_rst_n
     - in
     - 1
     - async
     - register domain reset
   * - rd_clk
     - in
     - 1
     -
     - readout clock, 400 MHz, asynchronous
   * - rd_rst_n
     - in
     - 1
     - async
     - readout domain reset
   * - axil_awaddr, axil_araddr
     - in
     - 12
     - cfg_clk
     - byte address. All AXI4-Lite ports have 900 ps input and output delay
   * - axil_awvalid, axil_awready
     - in, out
     - 1
     - cfg_clk
     - write address handshake
   * - axil_wdata
     - in
     - 32
     - cfg_clk
     - write data
   * - axil_wstrb
     - in
     - 4
     - cfg_clk
     - byte strobes
   * - axil_wvalid, axil_wready
     - in, out
     - 1
     - cfg_clk
     - write data handshake
   * - axil_bresp
     - out
     - 2
     - cfg_clk
     - write response, 0 OKAY, 2 SLVERR
   * - axil_bvalid, axil_bready
     - out, in
     - 1
     - cfg_clk
     - write response handshake
   * - axil_arvalid, axil_arready
     - in, out
     - 1
     - cfg_clk
     - read address handshake
   * - axil_rdata
     - out
     - 32
     - cfg_clk
     - read data
   * - axil_rresp
     - out
     - 2
     - cfg_clk
     - read response, 0 OKAY, 2 SLVERR
   * - axil_rvalid, axil_rready
     - out, in
     - 1
     - cfg_clk
     - read data handshake
   * - scan_clk
     - in
     - 1
     -
     - 100 MHz, shift only
   * - scan_mode
     - in
     - 1
     - static
     - 1 selects scan_clk at all four clock roots and takes resets from the ports
   * - scan_en
     - in
     - 1
     - scan_clk
     - shift enable, opens every clock gate
   * - scan_in
     - in
     - 16
     - scan_clk
     - chain inputs
   * - scan_out
     - out
     - 16
     - scan_clk
     - chain outputs

AxPROT is not carried. Signal inputs are driven by BUFx4_ASAP7_75t_R and outputs are loaded with 10 fF in the
constraints. Port budgets count from the mean clock arrival at the port registers, except the sample bus, which
is timed at the pins because its clock is forwarded with it. In shift mode the scan ports have 3.0 ns input and output
delay to scan_clk, 30% of its period. Functional operation holds scan_mode and scan_en at 0.

Sample bus
----------

A word is taken at every smp_clk cycle. Words with smp_valid = 0 carry no samples. The bus has no handshake, so
words that arrive while smp or core is in reset are discarded. The block sustains ``N_INTERP`` Gb/s of 8b/10b data.
The workload run measures the decoded line rate as ten code bits for each symbol that SYMBOL_COUNT counts, over a
window, and checks it against at least 990 Mb/s per interpolator.

Trigger output
--------------

trg_pulse, trg_index and trg_tag are registered on core_clk. trg_pulse is high for one core cycle per trigger.
trg_index and trg_tag are valid in that cycle and hold their values until the next trigger. All three are zero
after core reset.

The pulse rises no more than 16 core cycles after the smp_clk falling edge that captures the word holding the last
bit of the matching field. A match in the holdoff of an earlier pulse gives no pulse and is outside this bound.

Acquisition control
-------------------

An acq_arm or acq_stop is taken at a rd_clk edge at which it and acq_ready are high. Each such edge is one
command, and commands may come in successive cycles. They take effect in core in their order, 2 to 4 core cycles
later. When acq_arm and acq_stop are high at the same edge, only the stop is taken. acq_ready is low while rd is
in reset or core is in reset as seen from rd, and rises in the first rd cycle after both have left reset.

AXI4-Lite registers
-------------------

The slave handles one write and one read at a time. The write and read channels are independent.

Write
   axil_awready is high while no write address is held, no write response is waiting and neither cfg nor core is
   in reset. axil_wready follows the same rule for write data. The slave takes address and data in either order
   or together and holds them. At the first cfg edge after it holds both, it writes the register, honouring wstrb
   per byte, and raises bvalid, which stays high until bready.

Read
   axil_arready is high while no read address is held, no read response is waiting and neither cfg nor core is in
   reset. At the first cfg edge after the address handshake, rvalid rises with rdata, sampled from the register at that
   edge, and stays high until rready.

Responses are OKAY for mapped addresses and SLVERR for unmapped ones, where reads return 0 and writes have no
effect. Address bits [1:0] are ignored. Writes to read-only registers are ignored with OKAY. Reserved bits read 0
and ignore writes.

A written value is used by core logic from the core edge after the register is written. A CMD bit acts in core
at that edge, so a read whose address handshake follows the write response sees its effect in STATUS.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 19 8 12 52

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4B540300
     - [7:0] metal revision, [15:8] base revision, [31:16] prefix 0x4B54
   * - 0x004
     - CONFIG
     - RO
     - 0x00000806
     - [7:0] ``N_INTERP``, [15:8] lanes (8)
   * - 0x008
     - CTRL
     - RW
     - 0x00000003
     - [0] mask_en, [1] event_en, [3] single
   * - 0x00C
     - CMD
     - WO
     - reads 0
     - [0] arm, [1] stop, [2] clear, [3] dump, [4] nco_load, [5] clear_counters
   * - 0x010
     - STATUS
     - RO
     - 0x00000004, then 0
     - [0] armed, [1] running, [2] clearing, [3] dumping, [4] arm_pending, [5] clear_pending, [6] dump_pending,
       [7] aligned, [8] dump_refused
   * - 0x020
     - THRESHOLD
     - RW
     - 0x00000880
     - [7:0] thr, [15:8] band
   * - 0x024
     - NCO_FREQ
     - RW
     - 0x00004000
     - [15:0] UI per sample, 16 fractional bits (0x4000 = 8 Gb/s)
   * - 0x028
     - NCO_PHASE
     - RW
     - 0x00000000
     - [15:0] phase in UI, 16 fractional bits
   * - 0x02C
     - LOOP_GAIN
     - RW
     - 0x00000F06
     - [3:0] KP, [11:8] KI, 15 turns the path off. KI = 15 by default, so the integral path is off
   * - 0x030
     - MASK_BOX
     - RW
     - 0x00000000
     - [7:0] centre M, [15:8] half height H, [21:16] half width W, [29:24] corner C
   * - 0x034
     - MASK_LIMIT
     - RW
     - 0x0000FF00
     - [7:0] lower L, [15:8] upper U, [18:16] slope S
   * - 0x040
     - TRIG_CTRL
     - RW
     - 0x00000000
     - [3:0] pattern_en, bit p enables pattern p
   * - 0x044
     - TRIG_HOLDOFF
     - RW
     - 0x00000000
     - [15:0] holdoff in core cycles
   * - 0x050
     - LANE_SLOT_LO
     - RW
     - 0x0F0A0500
     - slot of lane i (i = 0 to 3) at [8i+4:8i]
   * - 0x054
     - LANE_SLOT_HI
     - RW
     - 0x1F1A1510
     - slot of lane i (i = 4 to 7) at [8(i-4)+4:8(i-4)]
   * - 0x080
     - SAMPLE_TOTAL_LO
     - RO
     - 0
     - [31:0] bits 31:0
   * - 0x084
     - SAMPLE_TOTAL_HI
     - RO
     - 0
     - [15:0] bits 47:32, latched by the last read of SAMPLE_TOTAL_LO
   * - 0x088
     - DROP_COUNT_LO
     - RO
     - 0
     - [31:0] bits 31:0
   * - 0x08C
     - DROP_COUNT_HI
     - RO
     - 0
     - [15:0] bits 47:32, latched by the last read of DROP_COUNT_LO
   * - 0x090
     - FRAME_COUNT
     - RO
     - 0
     - frames started since core reset, wrapping
   * - 0x094
     - EXCESS_CROSSINGS
     - RO
     - 0
     - crossings beyond ``N_INTERP`` in a word
   * - 0x098
     - EXTRA_HITS
     - RO
     - 0
     - mask hits in frames that already have their record
   * - 0x09C
     - LOST_RECORDS
     - RO
     - 0
     - records that found the event memory full
   * - 0x0A0
     - TRIGGER_COUNT
     - RO
     - 0
     - trigger pulses
   * - 0x0A4
     - HOLDOFF_DROPS
     - RO
     - 0
     - matches of a pattern enabled in TRIG_CTRL, in holdoff while armed
   * - 0x0A8
     - DECODE_ERRORS
     - RO
     - 0
     - symbols with a code or disparity error
   * - 0x0AC
     - NCO_FREQ_NOW
     - RO
     - NCO_FREQ
     - [15:0] current frequency of the loop
   * - 0x0B0
     - SYMBOL_COUNT
     - RO
     - 0
     - symbols decoded without error, wraps
   * - 0x100 + 16p
     - PATTERN_p_VALUE_LO
     - RW
     - 0
     - value bytes 0 to 3 of pattern p (p = 0 to 3)
   * - 0x104 + 16p
     - PATTERN_p_VALUE_HI
     - RW
     - 0
     - value bytes 4 to 7
   * - 0x108 + 16p
     - PATTERN_p_MASK_LO
     - RW
     - 0
     - mask bytes 0 to 3
   * - 0x10C + 16p
     - PATTERN_p_MASK_HI
     - RW
     - 0
     - mask bytes 4 to 7

Header byte b of a pattern register sits at bits ``[8(b mod 4)+7 : 8(b mod 4)]``. Every other address is unmapped.

ID tells software which release it is talking to. Its fields are constant and are not changed by any reset or write.

.. list-table:: ID fields
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - source
   * - [31:16]
     - prefix
     - 0x4B54 in every release
   * - [15:8]
     - base revision
     - a constant of the RTL, raised by a release that changes the base layers
   * - [7:0]
     - metal revision
     - one pair of tie cells for each bit, all 0 in each new base revision

.. list-table:: ID by release
   :header-rows: 1
   :widths: 12 16 18 18 36

   * - release
     - ID
     - base revision
     - metal revision
     - note
   * - 1.0
     - 0x4B540001
     - 0x00
     - 0x01
     - one constant, before the fields were defined
   * - 1.1
     - 0x4B540001
     - 0x00
     - 0x01
     - the same constant, so 1.0 and 1.1 cannot be told apart
   * - 1.2
     - 0x4B540200
     - 0x02
     - 0x00
     -
   * - 2.0
     - 0x4B540300
     - 0x03
     - 0x00
     -
   * - 2.1
     - 0x4B540400
     - 0x04
     - 0x00
     -

Each metal-revision bit is wired to either the TIEHI or the TIELO of its own pair, which stand side by side, so a
metal-only change sets a bit by moving its wire from the TIELO to the TIEHI of its pair, and clears it by the
reverse move.

CTRL.single disarms the trigger after one pulse. STATUS.dump_refused is sticky and is cleared by
CMD.clear_counters. STATUS reads 0x00000004 during the clear sweep that follows core reset and 0 after it.
STATUS.dumping is set from a dump's start until it has read its 1024 words. Between one operation ending and the
next pending one starting, the pending bit shows alone for one core cycle.

EXCESS_CROSSINGS, EXTRA_HITS, LOST_RECORDS, TRIGGER_COUNT, HOLDOFF_DROPS and DECODE_ERRORS are 32-bit and saturate
at 0xFFFFFFFF. CMD.clear_counters zeroes them, SYMBOL_COUNT and STATUS.dump_refused. It leaves FRAME_COUNT, which
numbers the frames, and SAMPLE_TOTAL and DROP_COUNT, which a clear sweep zeroes. Core reset zeroes every counter.
TRIGGER_COUNT counts at the core edge that raises trg_pulse.

SAMPLE_TOTAL and DROP_COUNT are 48-bit. A read of the LO register returns bits 31:0 and latches bits 47:32 into the
HI register, so reading LO and then HI gives one consistent value. A read of HI returns the bits latched at the last
read of LO, or 0 if there was none since reset.

Commands
~~~~~~~~

A write to CMD with several bits set gives the commands of one core cycle. arm starts the histogram counting and
arms the trigger. stop ends both. clear starts a clear sweep of the histogram (128 core cycles), which also zeroes
SAMPLE_TOTAL and DROP_COUNT and latches THRESHOLD.thr[7:4] for the bin mapping. dump sends the histogram as a dump
packet. nco_load loads NCO_PHASE and NCO_FREQ into the NCO before the next valid word reaches the slicer.
NCO_PHASE and NCO_FREQ have no other effect until the next nco_load or core reset.

The loop subtracts its corrections. With ``E`` the summed phase error of one word's crossings, each word gives
``phi <= phi + 32 * freq - (E >>> KP)``, and ``E >>> KI`` is subtracted from a 24-bit frequency register whose
upper 16 bits are ``freq`` (NCO_FREQ_NOW), so the integral path acts at 1/256 of the ``freq`` LSB. A word's
correction first reaches the slot phases of the word 14 cycles behind it at the FIFO read register. The settings
below are stable with the data rate 200 ppm below, equal to or 200 ppm above the NCO rate. The criterion and the
stable KI for every KP are given in the specification (Loop gains).

.. list-table:: Stable LOOP_GAIN settings
   :header-rows: 1
   :widths: 20 40 40

   * - rate
     - KP, with KI = 15
     - KI, with KP = 6
   * - 1 Gb/s
     - 3 to 9
     - 7 to 15
   * - 3 Gb/s
     - 4 to 9
     - 8 to 15
   * - 6 Gb/s
     - 5 to 9
     - 8 to 15

Readout stream
--------------

The readout sends packets on the AXI4-Stream, each closed by a trailer word with axis_tlast = 1. axis_tvalid stays
high until axis_tready, with tdata and tlast stable. tvalid may be low between beats of a packet. Packets are never
interleaved.

An event packet is sent while CTRL.event_en = 1, records are waiting and no dump packet is due. It carries n
records, the number waiting when its header is sent, at most 16, in the order they were written. Within an event
packet, records follow at one every two rd cycles while axis_tready is high. A record is available a few rd cycles
after it is written. CTRL.event_en reaches the readout through a synchronizer, so a change takes effect between
packets a few rd cycles after the write.

A dump packet is sent for each dump. Its headers carry SAMPLE_TOTAL and DROP_COUNT as they were when the dump
started, which is after every counted sample has reached its bin. Its data words follow in phase-amplitude order.

.. list-table:: Packet words
   :header-rows: 1
   :widths: 22 78

   * - word
     - bits
   * - event header
     - [63:56] 0x01, [55:8] 0, [7:0] n
   * - event record
     - see `Event record`_
   * - dump header H0
     - [63:56] 0x02, [55:48] 0, [47:0] SAMPLE_TOTAL
   * - dump header H1
     - [63:56] 0x03, [55:48] 0, [47:0] DROP_COUNT
   * - dump data word w
     - w = 16 x phase + a for phase 0 to 63 and a 0 to 15. Bits [16j+15:16j] hold the count of the bin at that
       phase with amplitude bits [7:4] = a and [3:2] = j, saturated at 0xFFFF
   * - trailer
     - [63:56] 0xFF, [55:49] 0, [48] aborted, [47:16] 0, [15:0] payload word count

The payload word count is the number of records, or of dump data words, sent in the packet. It is n or 1024 in a
complete packet. A packet that is open while rd sees a core reset is cut. It sends the word on the bus and, in
an event packet, the record whose read was already in flight, and then ends with a trailer with aborted = 1,
even if all of its payload words were sent. The count gives the payload words sent, so a dump packet cut with H0
or H1 on the bus ends with count 0. No further record or dump word is sent in it, and no packet starts before its
trailer, however long axis_tready holds the word on the bus. Phase is in 1/64 UI with the eye centre at 32, and
amplitude is the ADC code.

Event record
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [63:40]
     - frame count, low 24 bits. 0 for a hit before the first frame
   * - [39:32]
     - header byte 0
   * - [31:24]
     - header byte 1
   * - [23:20]
     - patterns matched in the frame so far, bit 20 + p for pattern p, whether enabled or not
   * - [19]
     - header complete (byte 7 decoded)
   * - [18:16]
     - region, 1 hexagon, 2 above the upper limit, 3 below the lower limit
   * - [15:8]
     - amplitude of the hit sample
   * - [7:5]
     - 0
   * - [4:0]
     - slot of the hit sample

Header bytes not yet decoded when the record is written read 0. A record is written when the frame's header is
complete, or when the header or the frame ends first. Hits before the first frame are written at once, one record
each.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - two or more lanes address one histogram bank in one word
     - the lane first in the word's rotating order (specification, Arbitration and counts) updates its bin and the others
       are dropped. DROP_COUNT adds the number dropped and SAMPLE_TOTAL adds 8. Release 1.0 let the lowest lane win
   * - a lane updates a row of a bank that the previous word also updated (read during write)
     - the read takes the word being written, so both updates land
   * - bin updates, clear sweep and dump on one bank
     - never in the same cycle, by the command rules below
   * - arm and stop in one core cycle, from CMD bits of one write or from CMD and acq_arm or acq_stop together
     - stop wins. The histogram stops, the trigger disarms and a pending arm is cancelled
   * - acq_arm and acq_stop at the same rd edge
     - only the stop is taken
   * - arm while running
     - no change
   * - arm while a clear or dump runs or is pending
     - the trigger arms at once. The histogram records arm_pending and starts counting when those operations end,
       and counts no sample before then
   * - a match in the same core cycle as an arm
     - judged against the state before the arm, so no pulse
   * - clear while running
     - clear_pending. The sweep starts after stop, once the three drain cycles have passed
   * - dump while running, including stop and dump in one write
     - refused. STATUS.dump_refused is set, a stop in the same write acts, and nothing else changes
   * - dump while a clear runs, or dump and clear in one write
     - dump_pending. The dump starts when the sweep ends, and reads the cleared histogram
   * - clear while a dump runs
     - clear_pending. The sweep starts when the dump has read all 1024 words
   * - arm, clear or dump while the readout is in reset
     - arm and clear act normally. A dump stays pending until the readout leaves reset
   * - dump during the three cycles after stop
     - dump_pending. The dump starts when the drain ends
   * - clear or dump while the same operation runs
     - remembered once. The operation runs again after the current one
   * - several operations pending
     - they start one at a time in the order clear, dump, arm
   * - register write while running
     - used from the next core edge. A word in flight may meet the old value in earlier stages and the new one in
       later stages. The histogram's bin mapping uses the threshold latched at the last clear
   * - THRESHOLD written between stop and dump
     - no effect on the dump, whose mapping uses the latched threshold
   * - NCO_PHASE or NCO_FREQ written
     - no effect until nco_load or core reset
   * - clear_counters and a counter increment in one core cycle
     - the counter reads 0 afterwards
   * - AXI4-Lite read and write in one cycle
     - the channels are independent and their order is free. A read of the address written in the same cycle
       returns the old or the new value
   * - read of a 48-bit counter
     - read LO, then HI. The LO read latches HI at the edge at which its rvalid rises
   * - axis_tready low
     - the beat is held. The dump waits on its 8-word FIFO and loses nothing. Records wait in the event memory
   * - event memory full (64 unread records)
     - the new record is lost and LOST_RECORDS counts it
   * - dump due while an event packet is being sent
     - the event packet finishes, then the dump packet follows
   * - records and a dump both waiting between packets
     - the dump packet goes first
   * - a match during holdoff while armed
     - no pulse. HOLDOFF_DROPS counts it
   * - a match while disarmed
     - no pulse and no count
   * - two symbols in one core cycle each completing a pattern
     - one pulse, with trg_index the slot of the earlier symbol that completes a pattern enabled in TRIG_CTRL
   * - reset during a transfer
     - see `Resets at the ports`_

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 13 17 17 17 18 18

   * - reset
     - sample bus
     - trg_*
     - acq_*
     - axis_*
     - axil_*
   * - smp_rst_n
     - words discarded
     - no pulses from the missing words
     - no change
     - no change
     - no change
   * - core_rst_n
     - words discarded
     - all zero
     - acq_ready low
     - the word on the bus completes, then an open packet is closed by a trailer with aborted = 1, also when
       axis_tready holds the word past the end of the reset (release 1.0 left that packet open). Waiting
       records are discarded
     - awready and arready low. A transfer already accepted completes with its response
   * - cfg_rst_n
     - no change
     - no pulses while TRIG_CTRL is 0
     - no change
     - no change
     - bvalid and rvalid low, and a transfer in progress is abandoned. Registers return to their reset values
   * - rd_rst_n
     - no change
     - no change
     - acq_ready low
     - tvalid low from the second rd_clk edge after rd_rst_n falls, with no trailer. Waiting records are
       discarded and a dump in progress ends
     - no change

Each port accepts a transfer again in its first cycle in which the logic behind it is out of reset: axil_awready
and axil_arready when both cfg and core are out of reset as seen by cfg, acq_ready when both rd and core are out of
reset as seen by rd. An arm accepted during the clear sweep that follows core reset arms the trigger at once and
starts the histogram after the sweep. Every reset port needs a low pulse of at least 64 ns, with all clocks running.

Scan
----

scan_mode is static. In shift mode (scan_mode = 1, scan_en = 1) each of the 16 chains shifts one bit per scan_clk
cycle from scan_in[i] to scan_out[i]. scan_in changes in the low phase of scan_clk, three quarters of the period
after the rising edge, and scan_out is sampled just before each rising edge. A chain's delay in cycles equals its
flop count. Chain lengths differ by at most one flop, and the lengths are given by the stitching run. The reset
ports act directly on the logic in shift mode.
