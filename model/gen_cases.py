#!/usr/bin/env python3
"""Write the kapok_trig_tb cases into tests/cases/."""

import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from kapok_trig_model import (  # noqa: E402
    CMD_ARM, CMD_CLEAR, CMD_DUMP, CMD_NCO_LOAD, CMD_STOP, K27_7, K28_5,
    K29_7, MAPPED, RW_REGS, KapokModel, encode_stream, frame_symbols, pack_word,
    waveform, words_of, REG_CMD, REG_CTRL, REG_DECODE_ERRORS, REG_DROP_COUNT_HI,
    REG_DROP_COUNT_LO, REG_EXCESS_CROSSINGS, REG_EXTRA_HITS, REG_FRAME_COUNT,
    REG_HOLDOFF_DROPS, REG_LANE_SLOT_HI, REG_LANE_SLOT_LO, REG_LOOP_GAIN, REG_LOST_RECORDS,
    REG_MASK_BOX, REG_MASK_LIMIT, REG_NCO_FREQ, REG_NCO_FREQ_NOW, REG_NCO_PHASE, REG_PATTERN,
    REG_SAMPLE_TOTAL_HI, REG_SAMPLE_TOTAL_LO, REG_STATUS, REG_SYMBOL_COUNT, REG_THRESHOLD,
    REG_TRIGGER_COUNT, REG_TRIG_CTRL, REG_TRIG_HOLDOFF)

COMMAND = "python3 model/gen_cases.py"
N_RANGE = range(6, 11)

# rate of the cases that decode frames but do not depend on N_INTERP: within the
# lowest maximum rate (6 Gb/s), with the phase grid that the mask case needs
DECODE_GBPS = 4

# operation codes, as kapok_trig_tb reads them
OP_END = 0x00
OP_WRITE = 0x01
OP_CHECK = 0x02
OP_CHECKM = 0x03
OP_VALUE = 0x04
OP_SEND = 0x05
OP_SYNC = 0x06
OP_WAIT = 0x07
OP_DUMP = 0x08
OP_VALUE64 = 0x09
OP_TREADY = 0x0A
OP_EVENTS = 0x0B
OP_LOST = 0x0C
OP_TRIGS = 0x0D
OP_ACQ = 0x0E
OP_SNAP = 0x0F
OP_CHECKD = 0x10
OP_WINDOW_START = 0x11
OP_WINDOW_END = 0x12
OP_HOOK = 0x13
OP_DUMP_PREFIX = 0x14
OP_PHASE = 0x15
OP_COUNTS = 0x17
OP_DUMP_SUM = 0x18
OP_DROP_FIGURE = 0x19
OP_SEND_WAIT = 0x1A

TREADY_HIGH = 0
TREADY_RANDOM = 1
TREADY_LOW = 2


class Scenario:
    """Operations for the bench, with the model run alongside them."""

    def __init__(self, name, n_interp=8):
        self.name = name
        self.model = KapokModel(n_interp)
        self.ops = []
        self.lines = []
        self.hist = []
        self.snaps = {}
        self.record_hist = False

    def op(self, code, a=0, b=0):
        assert 0 <= a < 1 << 24 and 0 <= b < 1 << 32, (code, a, b)
        self.ops.append((code, a, b))

    def write(self, addr, value):
        self.model.write(addr, value)
        self.op(OP_WRITE, addr, value)

    def cmd(self, bits):
        self.write(REG_CMD, bits)

    def check(self, addr, value=None):
        if value is None:
            value = self.model.read(addr)
        self.op(OP_CHECK, addr, value)

    def check_mask(self, addr, mask, value=None):
        if value is None:
            value = self.model.read(addr) & mask
        self.op(OP_CHECKM, addr, mask)
        self.op(OP_VALUE, 0, value)

    def check_counters(self):
        for addr in (REG_FRAME_COUNT, REG_EXCESS_CROSSINGS, REG_EXTRA_HITS, REG_LOST_RECORDS,
                     REG_TRIGGER_COUNT, REG_HOLDOFF_DROPS, REG_DECODE_ERRORS, REG_SYMBOL_COUNT,
                     REG_NCO_FREQ_NOW):
            self.check(addr)

    def check_totals(self):
        self.check(REG_SAMPLE_TOTAL_LO)
        self.check(REG_SAMPLE_TOTAL_HI)
        self.check(REG_DROP_COUNT_LO)
        self.check(REG_DROP_COUNT_HI)

    def snap(self, addr):
        self.snaps[addr] = self.model.read(addr)
        self.op(OP_SNAP, addr)

    def check_delta(self, addr):
        self.op(OP_CHECKD, addr, (self.model.read(addr) - self.snaps[addr]) & 0xFFFFFFFF)

    def send(self, words, valid=True, wait=False):
        """Queue words for the sample bus; the model takes them at once."""
        start = len(self.lines)
        previous = None
        for samples in words:
            out = self.model.word(valid, samples)
            if self.record_hist and "hist" in out:
                self.hist.append(out["hist"])
            key = (valid, tuple(samples))
            if previous == key and self.lines[-1][0] < 0xFFFF:
                self.lines[-1][0] += 1
            else:
                self.lines.append([1, valid, pack_word(samples)])
            previous = key
        self.op(OP_SEND_WAIT if wait else OP_SEND, len(self.lines) - start)
        return start

    def idle(self, count):
        self.send([[0] * 32] * count, valid=False)

    def sync(self, cycles=80):
        self.op(OP_SYNC, cycles)

    def wait(self, cycles):
        self.op(OP_WAIT, cycles)

    def tready(self, mode, percent=50):
        self.op(OP_TREADY, mode, percent)

    def acq(self, arm=False, stop=False):
        self.op(OP_ACQ, int(arm) | int(stop) << 1)
        if stop:
            self.model.command(CMD_STOP)
        elif arm:
            self.model.command(CMD_ARM)

    def dump(self):
        self.model.command(CMD_DUMP)
        packet = self.model.dumps[-1]
        self.op(OP_DUMP, len(self.model.dumps) - 1)
        self.value64(packet["total"])
        self.value64(packet["drops"])

    def dump_sum(self):
        """Dump whose bins are checked only against the totals."""
        self.model.command(CMD_DUMP)
        self.model.dumps.pop()
        self.op(OP_DUMP_SUM, 0, self.model.sample_total & 0xFFFFFFFF)

    def value64(self, value):
        self.op(OP_VALUE64, value >> 32 & 0xFFFF, value & 0xFFFFFFFF)

    def events(self):
        self.op(OP_EVENTS, len(self.model.records))

    def triggers(self):
        self.op(OP_TRIGS, len(self.model.triggers))

    def hook(self, number, effect=None):
        if effect is not None:
            effect(self.model)
        self.op(OP_HOOK, number)

    def finish(self):
        gains = self.model.regs[REG_LOOP_GAIN]
        assert self.model.unstraddled == 0 or gains == 0x0F0F, self.name
        self.op(OP_END, len(self.model.triggers), len(self.model.records))
        self.ops.insert(0, (OP_COUNTS, len(self.model.triggers), len(self.model.records)))

    def write_files(self, out):
        header = "// generated by model/gen_cases.py (%s), case %s\n" % (COMMAND, self.name)

        def emit(suffix, rows, digits):
            with open(os.path.join(out, "%s.%s.hex" % (self.name, suffix)), "w") as handle:
                handle.write(header)
                for row in rows:
                    handle.write("%0*x\n" % (digits, row))

        emit("ops", [code << 56 | a << 32 | b for code, a, b in self.ops], 16)
        emit("words", [count << 260 | int(valid) << 256 | data for count, valid, data in self.lines], 69)
        emit("trig", [t["word"] << 32 | t["tag"] << 16 | t["index"] for t in self.model.triggers], 16)
        emit("rec", self.model.records, 16)
        emit("dump", [w for packet in self.model.dumps for w in packet["words"]], 16)
        hist_rows = []
        for updates in self.hist:
            row = 0
            for lane, (dropped, phase, amp6) in enumerate(updates):
                row |= (int(dropped) << 15 | phase << 6 | amp6) << (16 * lane)
            hist_rows.append(row)
        emit("hist", hist_rows, 32)


# stimulus helpers

def rate_freq(gbps):
    return gbps * 0x0800


class Line:
    """A transmitter whose segments join without a break in disparity or symbol
    alignment: each segment holds whole words and whole symbols, with bit edges
    at NCO phase 0 of an open-loop NCO loaded with the given phase."""

    def __init__(self):
        self.rd = -1

    def segment(self, symbols, gbps, phase, **shape):
        symbols = list(symbols)
        while (10 * len(symbols)) % gbps:
            symbols.append((K28_5, True))
        bits, self.rd = encode_stream(symbols, self.rd, final=True)
        return self.samples(bits, gbps, phase, **shape)

    def samples(self, bits, gbps, phase, **shape):
        spu = 65536.0 / rate_freq(gbps)
        offset = -(phase / 65536.0) * spu
        count = len(bits) // gbps * 32
        self.bits, self.spu, self.offset = bits, spu, offset
        return waveform(bits, spu, offset=offset, count=count, **shape)

    def segment_with_error(self, symbols, gbps, phase, index, **shape):
        """As segment, with the neutral symbol at index replaced by an invalid code group
        after which the running disparity is the transmitter's again."""
        symbols = list(symbols)
        while (10 * len(symbols)) % gbps:
            symbols.append((K28_5, True))
        head, rd = encode_stream(symbols[:index], self.rd, final=True)
        bits, self.rd = encode_stream(symbols, self.rd, final=True)
        assert sum(bits[10 * index:10 * index + 10]) == 5
        code = "0000001010" if rd < 0 else "1111110101"
        bits[10 * index:10 * index + 10] = [int(c) for c in code]
        return self.samples(bits, gbps, phase, **shape)


def commas(count):
    return [(K28_5, True)] * count


def pattern_regs(sc, p, values, masks):
    lo = sum(values[b] << (8 * b) for b in range(4))
    hi = sum(values[b] << (8 * (b - 4)) for b in range(4, 8))
    mlo = sum(masks[b] << (8 * b) for b in range(4))
    mhi = sum(masks[b] << (8 * (b - 4)) for b in range(4, 8))
    base = REG_PATTERN + 16 * p
    sc.write(base, lo)
    sc.write(base + 4, hi)
    sc.write(base + 8, mlo)
    sc.write(base + 12, mhi)


def open_loop(sc, gbps, phase=0, threshold=0x0880):
    sc.write(REG_LOOP_GAIN, 0x0F0F)
    sc.write(REG_THRESHOLD, threshold)
    sc.write(REG_NCO_FREQ, rate_freq(gbps))
    sc.write(REG_NCO_PHASE, phase)
    sc.cmd(CMD_NCO_LOAD)


def mask_off(sc):
    sc.write(REG_MASK_BOX, 0)
    sc.write(REG_MASK_LIMIT, 0x0000FF00)


def mask_regs(centre, half_height, half_width, corner, lower, upper, slope):
    box = corner << 24 | half_width << 16 | half_height << 8 | centre
    limit = slope << 16 | upper << 8 | lower
    return box, limit


def random_frames(rng, count, patterns=None, payload=(6, 14), idle=3):
    symbols = []
    headers = []
    for f in range(count):
        header = [rng.randrange(256) for _ in range(8)]
        if patterns:
            header = patterns(f, header)
        headers.append(header)
        payload_bytes = [rng.randrange(256) for _ in range(rng.randint(*payload))]
        symbols += frame_symbols(header, payload_bytes, idle=idle)
    return symbols, headers


def prologue(sc):
    sc.wait(200)


# cases

def case_workload(n):
    sc = Scenario("workload_n%d" % n, n)
    rng = random.Random(100 + n)
    prologue(sc)
    sc.write(REG_LOOP_GAIN, 0x0F06)
    sc.write(REG_NCO_FREQ, rate_freq(n))
    sc.write(REG_NCO_PHASE, 0)
    sc.cmd(CMD_NCO_LOAD)
    box, limit = mask_regs(0, 0, 0, 0, 0x10, 0xE8, 0)
    sc.write(REG_MASK_BOX, box)
    sc.write(REG_MASK_LIMIT, limit)
    full = [0x3C, 0x96, 0x0F, 0xE1, 0x55, 0xAA, 0x12, 0x34]
    pattern_regs(sc, 0, [0x5A] + [0] * 7, [0xFF] + [0] * 7)
    pattern_regs(sc, 1, full, [0xFF] * 8)
    pattern_regs(sc, 2, [0, 0, 0, 0xA0, 0, 0, 0, 0], [0, 0, 0, 0xF0, 0, 0, 0, 0])
    pattern_regs(sc, 3, [0, 0xC3, 0, 0, 0, 0x3C, 0, 0], [0, 0xFF, 0, 0, 0, 0xFF, 0, 0])
    sc.write(REG_TRIG_CTRL, 0xF)
    sc.write(REG_TRIG_HOLDOFF, 0)

    def fields(f, header):
        if f % 4 == 1:
            header[0] = 0x5A
        if f % 5 == 2:
            header = list(full)
        if f % 3 == 0:
            header[3] = 0xA0 | (header[3] & 0x0F)
        if f % 7 == 3:
            header[1], header[5] = 0xC3, 0x3C
        return header

    words_target = 2800
    frames = int(words_target * n / 10 / 24)
    symbols, _ = random_frames(rng, frames, fields, payload=(8, 16), idle=2)
    symbols = commas(16) + symbols + commas(8)
    line = Line()
    samples = line.segment(symbols, n, 0, jitter=0.08, noise=3, rise=1.5, seed=n)
    bits, spu, offset = line.bits, line.spu, line.offset

    # spikes above the upper limit between two ones of the payload
    position = 0
    header_bytes = None
    for byte, k in symbols:
        position += 10
        if k:
            header_bytes = 0 if byte == K27_7 else None
            continue
        if header_bytes is None:
            continue
        header_bytes += 1
        if header_bytes <= 8 or rng.random() > 0.15:
            continue
        for b in range(position - 8, position - 2):
            if bits[b] and bits[b + 1]:
                edge = int(round(offset + (b + 1) * spu))
                if 0 < edge < len(samples):
                    samples[edge] = 0xF8
                break

    sc.tready(TREADY_RANDOM, 70)
    sc.cmd(CMD_ARM)
    sc.send(words_of(samples))
    sc.wait(600)
    sc.op(OP_WINDOW_START, REG_SYMBOL_COUNT)
    sc.wait(1500)
    sc.op(OP_WINDOW_END, REG_SYMBOL_COUNT)
    sc.sync(120)
    sc.cmd(CMD_STOP)
    sc.wait(20)
    sc.check_counters()
    sc.check(REG_SAMPLE_TOTAL_LO)
    sc.check(REG_SAMPLE_TOTAL_HI)
    sc.check_mask(REG_STATUS, 0x83)
    sc.triggers()
    sc.events()
    sc.dump_sum()
    sc.finish()
    return sc


def case_histogram():
    sc = Scenario("histogram")
    rng = random.Random(7)
    prologue(sc)
    mask_off(sc)
    sc.tready(TREADY_RANDOM, 60)

    def segment(threshold, low, high, phase, lanes=None, count=1500, arm_pin=True, seed=1):
        open_loop(sc, 8, phase=phase, threshold=threshold)
        if lanes is not None:
            sc.write(REG_LANE_SLOT_LO, lanes[0])
            sc.write(REG_LANE_SLOT_HI, lanes[1])
        sc.cmd(CMD_CLEAR)
        sc.wait(300)
        sc.check_totals()
        symbols = commas(8) + [(rng.randrange(256), False) for _ in range(count * 8 // 10 + 8)]
        samples = Line().segment(symbols, 8, phase, jitter=0.15, noise=10, low=low, high=high,
                                 rise=2.0, seed=seed)
        if arm_pin:
            sc.acq(arm=True)
        else:
            sc.cmd(CMD_ARM)
        sc.wait(40)
        sc.check_mask(REG_STATUS, 0x03, 0x03)
        sc.send(words_of(samples)[:count])
        sc.sync()
        if arm_pin:
            sc.cmd(CMD_STOP)
        else:
            sc.acq(stop=True)
        sc.wait(40)
        sc.check_mask(REG_STATUS, 0x03, 0x00)
        sc.check_totals()
        sc.op(OP_DROP_FIGURE, 0, sc.model.drop_count * 1000000 // max(1, sc.model.sample_total))
        sc.dump()

    segment(0x0890, 0x50, 0xD0, 0x1000, seed=11)
    segment(0x0470, 0x30, 0xB8, 0x2400, seed=12, arm_pin=False)
    segment(0x0890, 0x50, 0xD0, 0x0000, lanes=(0x03020100, 0x1F1E1D1C), count=600, seed=13)
    segment(0x0A40, 0x18, 0x80, 0xC000, lanes=(0x04080C10, 0x0105090D), count=600, seed=14)
    sc.finish()
    return sc


def case_thr_latch():
    sc = Scenario("thr_latch")
    rng = random.Random(8)
    prologue(sc)
    mask_off(sc)
    sc.tready(TREADY_HIGH)
    open_loop(sc, 8, phase=0x0800, threshold=0x0880)
    sc.cmd(CMD_CLEAR)
    sc.wait(300)
    symbols = commas(4) + [(rng.randrange(256), False) for _ in range(700)]
    samples = Line().segment(symbols, 8, 0x0800, jitter=0.1, noise=12, rise=2.0, seed=21)
    words = words_of(samples)
    sc.cmd(CMD_ARM)
    sc.send(words[:500])
    sc.sync()
    sc.cmd(CMD_STOP)
    sc.write(REG_THRESHOLD, 0x08C0)
    sc.wait(20)
    sc.dump()
    sc.write(REG_THRESHOLD, 0x0830)
    sc.dump()

    sc.cmd(CMD_CLEAR)
    sc.wait(300)
    sc.dump()
    sc.cmd(CMD_ARM)
    sc.send(words[500:])
    sc.sync()
    sc.cmd(CMD_STOP)
    sc.write(REG_THRESHOLD, 0x08F0)
    sc.wait(20)
    sc.dump()

    # saturation: four bins gain one count in every word
    sc.write(REG_THRESHOLD, 0x0880)
    sc.cmd(CMD_CLEAR)
    sc.wait(300)
    sc.cmd(CMD_ARM)
    constant = [0xA4] * 16 + [0x5C] * 16
    sc.send([constant] * 65600)
    sc.sync()
    sc.cmd(CMD_STOP)
    sc.wait(20)
    sc.check_totals()
    sc.dump()
    sc.finish()
    return sc


def probe_ends(sc, words):
    """Symbol ends (word, slot, byte, k) that the scenario's model would give next."""
    model = copy.deepcopy(sc.model)
    ends = []
    for index, samples in enumerate(words):
        for byte, k, error, slot in model.word(True, samples)["symbols"]:
            ends.append((index, slot, byte, k))
    return ends


def slot_at(phase, phase6, gbps=None):
    """Slots of an open-loop word whose phase is phase6 (in 1/64 UI), repeated to eight entries."""
    freq = rate_freq(gbps or DECODE_GBPS)
    slots = [k for k in range(32) if ((phase + k * freq) & 0xFFFF) >> 10 == phase6]
    return (slots * 8)[:8]


def case_mask():
    sc = Scenario("mask")
    rng = random.Random(9)
    phase = 0x0C00
    prologue(sc)
    gbps = DECODE_GBPS
    open_loop(sc, gbps, phase=phase)
    box, limit = mask_regs(0x80, 0x20, 20, 24, 0x18, 0xE8, 1)
    sc.write(REG_MASK_BOX, box)
    sc.write(REG_MASK_LIMIT, limit)
    header = [0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x77, 0x88]
    pattern_regs(sc, 0, [0x11] + [0] * 7, [0xFF] + [0] * 7)
    pattern_regs(sc, 1, [0x11, 0x22] + [0] * 6, [0xFF, 0xFF] + [0] * 6)
    pattern_regs(sc, 2, header, [0xFF] * 8)
    pattern_regs(sc, 3, [0, 0, 0, 0, 0x05, 0, 0, 0], [0, 0, 0, 0, 0x0F, 0, 0, 0])
    sc.write(REG_TRIG_CTRL, 0xF)
    sc.tready(TREADY_RANDOM, 50)
    line = Line()

    # phases 3, 19, 35 and 51 (1/64 UI); slots at 35 carry the bit centres
    early = slot_at(phase, 19)
    late = slot_at(phase, 51)

    def first_after(word, after, slots):
        return min(s for s in slots if s > after)

    def hexagon_value(level):
        return 0x88 if level > 0x80 else 0x79

    def spike(level):
        return 0xF0 if level > 0x80 else 0x10

    def put(samples, word, slot, make):
        level = samples[word * 32 + slot]
        assert level in (0x40, 0xC0)
        samples[word * 32 + slot] = make(level) if callable(make) else make(level)

    frames = [
        ("sof_word", header, 6),
        ("next_word", [0x11, 0x20, 0x33, 0x44, 0x15, 0x00, 0x00, 0x00], 6),
        ("short", None, 0),
        ("late", header, 10),
        ("after_eof", [0x10, 0x22, 0x30, 0x40, 0x50, 0x60, 0x70, 0x80], 4),
        ("three", [0x99, 0x22, 0x33, 0x44, 0x25, 0x66, 0x77, 0x88], 10),
        ("clean", [rng.randrange(256) for _ in range(8)], 6),
        ("slope", [0x11, 0x21, 0x33, 0x44, 0x55, 0x66, 0x77, 0x88], 8),
    ]
    symbols = commas(12)
    for name, head, payload in frames:
        if name == "short":
            symbols += [(K27_7, True), (0x11, False), (0x22, False), (K29_7, True)] + commas(4)
        else:
            symbols += frame_symbols(head, [rng.randrange(256) for _ in range(payload)], idle=4)
    symbols += commas(6)
    samples = line.segment(symbols, gbps, phase)
    words = words_of(samples)
    ends = probe_ends(sc, words)
    sofs = [(w, s) for w, s, byte, k in ends if k and byte == K27_7]
    eofs = [(w, s) for w, s, byte, k in ends if k and byte == K29_7]

    # frame 0, before any SOF
    put(samples, 3, late[0], hexagon_value)
    # first frame: in the SOF word after the SOF, then in the next word
    w, s = sofs[0]
    if s >= max(late + early):
        w, s = w + 1, -1
    put(samples, w, first_after(w, s, early + late), hexagon_value)
    put(samples, w + 1, late[1], spike)
    # second frame: the word after the SOF word
    w, s = sofs[1]
    put(samples, w + 1, early[0], spike)
    # short frame, between SOF and EOF
    w, s = sofs[2]
    put(samples, w + 2, late[0], hexagon_value)
    # after the header
    w, s = sofs[3]
    put(samples, w + -(-100 // gbps), early[2], spike)
    # after EOF, before the next SOF
    w, s = eofs[4]
    put(samples, w + 2, late[3], spike)
    # three words with hits, two in each word
    w, s = sofs[5]
    for offset_words in (3, 5, 9):
        put(samples, w + offset_words, early[1], spike)
        put(samples, w + offset_words, late[5], hexagon_value)
    # hexagon corner: outside by the slope, then inside
    w, s = sofs[7]
    put(samples, w + 2, late[2], lambda level: 0x80 + 14 if level > 0x80 else 0x80 - 14)
    put(samples, w + 4, early[2], lambda level: 0x80 + 20 if level > 0x80 else 0x80 - 20)
    sc.send(words_of(samples))
    sc.sync()
    sc.events()
    sc.check_counters()

    # mask test off, then recording off
    for ctrl in (0x2, 0x1):
        sc.write(REG_CTRL, ctrl)
        samples = line.segment(commas(4) + frame_symbols(header, [1, 2, 3, 4, 5, 6], idle=4), gbps, phase)
        for word in (2, 6, 10, 14):
            put(samples, word, late[4], spike)
        sc.send(words_of(samples))
        sc.sync()
        sc.check(REG_EXTRA_HITS)
        sc.check(REG_FRAME_COUNT)
    sc.write(REG_CTRL, 0x3)
    sc.events()

    # full event memory: 80 short frames with one hit each
    sc.tready(TREADY_LOW)
    before = len(sc.model.records)
    short = commas(4)
    for f in range(80):
        short += [(K27_7, True), (rng.randrange(256), False), (K29_7, True)] + commas(2)
    samples = line.segment(short + commas(4), gbps, phase)
    words = words_of(samples)
    for w, s, byte, k in probe_ends(sc, words):
        if k and byte == K27_7:
            put(samples, w + 1, late[6], spike)
    sc.send(words_of(samples))
    sc.sync(200)
    sc.op(OP_LOST, len(sc.model.records), before)
    sc.tready(TREADY_RANDOM, 50)
    sc.wait(3000)

    # memory usable again
    samples = line.segment(commas(4) + frame_symbols(header, [9, 9], idle=4), gbps, phase)
    w, s, byte, k = [end for end in probe_ends(sc, words_of(samples)) if end[3] and end[2] == K27_7][0]
    put(samples, w + 2, late[2], spike)
    sc.send(words_of(samples))
    sc.sync()
    sc.events()
    sc.check(REG_FRAME_COUNT)
    sc.check(REG_EXTRA_HITS)
    sc.check(REG_DECODE_ERRORS)
    sc.finish()
    return sc



def case_crossing(n):
    sc = Scenario("crossing_n%d" % n, n)
    prologue(sc)
    mask_off(sc)
    sc.write(REG_CTRL, 0x2)
    sc.write(REG_LOOP_GAIN, 0x000F)

    def case(threshold, freq, phase, words, settle=16, level=None):
        # return to code 0 first, so that no armed edge meets the new threshold
        sc.send([[0] * 32] * (settle + 1))
        sc.write(REG_THRESHOLD, threshold)
        sc.write(REG_NCO_FREQ, freq)
        sc.write(REG_NCO_PHASE, phase)
        sc.cmd(CMD_NCO_LOAD)
        tail = words[-1][-1] if level is None else level
        sc.send(words + [[tail] * 32] * settle)
        sc.sync(40)
        sc.check(REG_NCO_FREQ_NOW)
        sc.check(REG_EXCESS_CROSSINGS)

    low = [40] * 32
    high = [220] * 32

    # hysteresis: 70 arms, 132 reports with the 70/132 pair, 190 is past the band
    word = [100] * 32
    word[9:12] = [70, 132, 190]
    word[12:] = [190] * 20
    case(0x0880, 0x4000, 0x0000, [[100] * 32, word])
    # falling with a sample inside the band
    word = [200] * 32
    word[20:23] = [131, 126, 60]
    word[23:] = [60] * 9
    case(0x0880, 0x4000, 0x1234 & 0xFFC0, [[200] * 32, word])
    # slot 0 uses the last sample of the previous word
    first = [30] * 32
    second = [150] * 32
    case(0x0880, 0x2000, 0x8000, [first, second])
    # a sample equal to the threshold counts as high
    word = [30] * 32
    word[5:] = [0x80] * 27
    case(0x0880, 0x1040, 0x0F00, [[30] * 32, word])
    # band edges clipped at 0 and 255: no rising crossing without an arm
    word = [3] * 8 + [0] * 8 + [200] * 16
    case(0x1004, 0x4000, 0x0000, [[200] * 32, word, [10] * 32])
    word = [255] * 8 + [245] * 24
    case(0x10FA, 0x4000, 0x0000, [[100] * 32, [251] * 32, word])
    # more crossings than interpolators in one word
    word = [0x20 if k % 2 == 0 else 0xE0 for k in range(32)]
    case(0x0880, 0x4000, 0x3000, [low, word], level=0x20)
    word = [0x20 if (k // 3) % 2 == 0 else 0xE0 for k in range(32)]
    case(0x0880, 0x4000, 0x0000, [low, word], level=0x20)
    # exactly n_interp crossings
    word = [0x20] * 32
    for c in range(n):
        if c % 2 == 0:
            word[3 * c + 1:] = [0xE0] * (31 - 3 * c)
        else:
            word[3 * c + 1:] = [0x20] * (31 - 3 * c)
    case(0x0880, 0x4000, 0x0400, [low, word])
    # interpolation fractions across the word
    rng = random.Random(31 + n)
    for trial in range(8):
        thr = rng.randint(0x40, 0xC0)
        before = rng.randint(0, thr - 1)
        after = rng.randint(thr, 255)
        slot = rng.randint(0, 31)
        word = [before] * slot + [after] * (32 - slot)
        lead = [before] * 32
        if slot == 0:
            lead[31] = before
        freq = rng.choice([0x0800, 0x1000, 0x2000, 0x4000, rate_freq(n)])
        case(0x0800 | thr, freq, rng.randrange(0, 0x10000, 64), [[255] * 32, lead, word])
        word = [after] * slot + [before] * (32 - slot)
        case(0x0800 | thr, freq, rng.randrange(0, 0x10000, 64), [[0] * 32, [after] * 32, word])
    # invalid words keep the previous sample
    sc.write(REG_THRESHOLD, 0x0880)
    sc.write(REG_NCO_FREQ, 0x4000)
    sc.write(REG_NCO_PHASE, 0x0200)
    sc.cmd(CMD_NCO_LOAD)
    sc.send([[0x10] * 32])
    sc.idle(5)
    sc.send([[0x30] * 31 + [0x50]], valid=False)
    sc.send([[0xF0] * 32] + [[0xF0] * 32] * 16)
    sc.sync(40)
    sc.check(REG_NCO_FREQ_NOW)
    sc.check(REG_EXCESS_CROSSINGS)

    # proportional path alone: one crossing steps the phase by its error, and the
    # histogram shows in which word the step lands (the loop delay)
    sc.send([[0] * 32] * 17)
    sc.write(REG_LOOP_GAIN, 0x0F00)
    sc.write(REG_THRESHOLD, 0x0880)
    sc.write(REG_NCO_FREQ, 0x4000)
    sc.write(REG_NCO_PHASE, 0x0000)
    sc.cmd(CMD_NCO_LOAD)
    sc.cmd(CMD_CLEAR)
    sc.wait(300)
    sc.cmd(CMD_ARM)
    word = [0x20] * 5 + [0xE0] * 27
    sc.send([[0x20] * 32, word] + [[0xE0] * 32] * 24)
    sc.sync(40)
    sc.cmd(CMD_STOP)
    sc.wait(20)
    sc.dump()
    sc.finish()
    return sc


def case_latency(n):
    sc = Scenario("latency_n%d" % n, n)
    rng = random.Random(40 + n)
    prologue(sc)
    sc.write(REG_CTRL, 0x2)
    mask_off(sc)
    sc.tready(TREADY_HIGH)
    first = [0xA1, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08]
    last = [0x71, 0x72, 0x73, 0x74, 0x75, 0x76, 0x77, 0x78]
    pattern_regs(sc, 0, [0xA1] + [0] * 7, [0xFF] + [0] * 7)
    pattern_regs(sc, 1, last, [0xFF] * 8)
    pattern_regs(sc, 2, [0] * 8, [0] * 8)
    sc.write(REG_TRIG_CTRL, 0x7)
    line = Line()

    def run(gbps, phase, frames):
        open_loop(sc, gbps, phase=phase)
        symbols = commas(6)
        for header in frames:
            symbols += frame_symbols(header, [rng.randrange(256) for _ in range(3)], idle=3)
        symbols += commas(4)
        samples = line.segment(symbols, gbps, phase)
        sc.send(words_of(samples))
        sc.sync(60)

    # fields ending at header byte 0 and byte 7, at the lowest and highest rates
    sc.cmd(CMD_ARM)
    for gbps in (1, n):
        phase = 0x0000 if gbps == 1 else 0x0800
        run(gbps, phase, [first, last, first[:1] + last[1:], last])
        sc.triggers()
        sc.check(REG_TRIGGER_COUNT)
        sc.check(REG_FRAME_COUNT)
    sc.check(REG_DECODE_ERRORS, 0)

    # holdoff over two frame lengths, then a single trigger
    spacing = 10 * (1 + 8 + 3 + 1 + 3) / n
    sc.write(REG_TRIG_HOLDOFF, int(spacing * 2.5))
    run(n, 0x0800, [first] * 8)
    sc.triggers()
    sc.check(REG_HOLDOFF_DROPS)
    sc.check(REG_TRIGGER_COUNT)
    sc.write(REG_TRIG_HOLDOFF, 0)
    sc.write(REG_CTRL, 0xA)
    sc.cmd(CMD_ARM)
    run(n, 0x0800, [first] * 3)
    sc.triggers()
    sc.check_mask(REG_STATUS, 0x01)
    sc.check(REG_TRIGGER_COUNT)
    sc.write(REG_CTRL, 0x2)
    sc.cmd(CMD_ARM)

    # a K symbol inside the header, a disabled pattern, then a code error between frames
    sc.write(REG_TRIG_CTRL, 0x5)
    broken = [(K27_7, True)] + [(b, False) for b in last[:4]] + commas(1) + \
        [(b, False) for b in last[4:]] + [(K29_7, True)] + commas(3)
    symbols = commas(6) + broken + frame_symbols(last, [1], idle=2) + [(0xB5, False)] + \
        frame_symbols(first, [2], idle=3) + commas(3)
    error_at = symbols.index((0xB5, False))
    open_loop(sc, n, phase=0x0800)
    samples = line.segment_with_error(symbols, n, 0x0800, error_at)
    sc.snap(REG_DECODE_ERRORS)
    sc.send(words_of(samples))
    sc.sync(60)
    sc.triggers()
    sc.check_delta(REG_DECODE_ERRORS)
    sc.check(REG_TRIGGER_COUNT)
    sc.check(REG_FRAME_COUNT)
    sc.finish()
    return sc


def case_stop_full():
    sc = Scenario("stop_full")
    rng = random.Random(12)
    prologue(sc)
    mask_off(sc)
    sc.tready(TREADY_HIGH)
    open_loop(sc, 8, phase=0x0400, threshold=0x0880)
    sc.write(REG_LANE_SLOT_LO, 0x0B070301)
    sc.write(REG_LANE_SLOT_HI, 0x1C18140F)
    symbols = commas(4) + [(rng.randrange(256), False) for _ in range(440)]
    samples = Line().segment(symbols, 8, 0x0400, jitter=0.1, noise=14, rise=2.0, seed=41)
    sc.acq(arm=True)
    sc.wait(40)
    sc.record_hist = True
    sc.send(words_of(samples))
    sc.record_hist = False
    sc.hook(1)
    sc.sync()
    sc.model.command(CMD_STOP)
    sc.op(OP_DUMP_PREFIX, 0)
    sc.cmd(CMD_CLEAR)
    sc.wait(300)
    sc.check_totals()
    sc.dump()

    # readout starting from idle
    sc.wait(4000)
    box, limit = mask_regs(0, 0, 0, 0, 0x10, 0xE8, 0)
    sc.write(REG_MASK_BOX, box)
    sc.write(REG_MASK_LIMIT, limit)
    word = [0x80] * 32
    word[17] = 0xF2
    sc.send([word])
    sc.sync()
    sc.events()
    sc.wait(4000)
    sc.dump()
    sc.wait(4000)
    word[4] = 0x02
    sc.send([word])
    sc.sync()
    sc.events()
    sc.check(REG_EXTRA_HITS)
    sc.finish()
    return sc


def case_phase_sweep():
    sc = Scenario("phase_sweep")
    rng = random.Random(13)
    prologue(sc)
    sc.tready(TREADY_HIGH)
    for step, phase_ps in enumerate((0, 130, 250, 370, 500, 620, 750, 880, 960)):
        sc.op(OP_PHASE, phase_ps)
        sc.model.reset_core()
        sc.wait(300)
        mask_off(sc)
        open_loop(sc, DECODE_GBPS, phase=0x0800)
        pattern_regs(sc, 0, [0xC5] + [0] * 7, [0xFF] + [0] * 7)
        sc.write(REG_TRIG_CTRL, 0x1)
        sc.cmd(CMD_ARM)
        frames = []
        for f in range(6):
            header = [rng.randrange(256) for _ in range(8)]
            header[0] = 0xC5 if f == 3 else header[0] & 0x7F
            frames += frame_symbols(header, [rng.randrange(256) for _ in range(10)], idle=3)
        samples = Line().segment(commas(8) + frames + commas(4), DECODE_GBPS, 0x0800, noise=8,
                                 seed=50 + step)
        words = words_of(samples)
        sc.send(words[:60])
        sc.idle(3)
        sc.send(words[60:])
        sc.sync()
        sc.cmd(CMD_STOP)
        sc.wait(20)
        sc.triggers()
        sc.check_totals()
        sc.check(REG_FRAME_COUNT)
        sc.check(REG_SYMBOL_COUNT)
        sc.check(REG_DECODE_ERRORS, 0)
        if step in (0, 4, 8):
            sc.dump()
    sc.finish()
    return sc


def case_backpressure():
    sc = Scenario("backpressure")
    rng = random.Random(14)
    prologue(sc)
    open_loop(sc, DECODE_GBPS, phase=0x0C00)
    box, limit = mask_regs(0, 0, 0, 0, 0x10, 0xE8, 0)
    sc.write(REG_MASK_BOX, box)
    sc.write(REG_MASK_LIMIT, limit)
    line = Line()
    late = slot_at(0x0C00, 51)
    for percent in (10, 50, 90):
        sc.tready(TREADY_RANDOM, percent)
        symbols = commas(4)
        for f in range(40):
            symbols += [(K27_7, True)] + [(rng.randrange(256), False) for _ in range(3)] + \
                [(K29_7, True)] + commas(1)
        samples = line.segment(symbols, DECODE_GBPS, 0x0C00)
        for w in range(2, len(samples) // 32, 2):
            slot = rng.choice(late)
            level = samples[w * 32 + slot]
            samples[w * 32 + slot] = 0xF4 if level > 0x80 else 0x0C
        sc.cmd(CMD_ARM)
        sc.send(words_of(samples))
        sc.sync()
        sc.cmd(CMD_STOP)
        sc.events()
        sc.check(REG_LOST_RECORDS)
        sc.check(REG_EXTRA_HITS)
        sc.check(REG_DECODE_ERRORS, 0)
        sc.dump()
    sc.tready(TREADY_RANDOM, 30)
    sc.write(REG_CTRL, 0x0)
    sc.cmd(CMD_CLEAR)
    sc.wait(300)
    sc.dump()
    sc.finish()
    return sc


def case_traffic():
    """Background traffic for the reset and ordering runs (open loop)."""
    sc = Scenario("traffic")
    rng = random.Random(15)
    symbols = commas(6)
    for f in range(60):
        symbols += frame_symbols([rng.randrange(256) for _ in range(8)],
                                 [rng.randrange(256) for _ in range(6)], idle=2)
    samples = Line().segment(symbols, DECODE_GBPS, 0x0C00, noise=6, seed=77)
    late = slot_at(0x0C00, 51)
    for w in range(5, len(samples) // 32, 9):
        slot = rng.choice(late)
        level = samples[w * 32 + slot]
        samples[w * 32 + slot] = 0xF4 if level > 0x80 else 0x0C
    sc.model.write(REG_LOOP_GAIN, 0x0F0F)
    sc.model.write(REG_NCO_FREQ, rate_freq(DECODE_GBPS))
    sc.model.write(REG_NCO_PHASE, 0x0C00)
    sc.model.command(CMD_NCO_LOAD)
    sc.send(words_of(samples))
    sc.finish()
    return sc


def register_table():
    """The register count, then pairs of rows: {flags, address, reset value} and the implemented bits."""
    rows = [len(MAPPED)]
    for addr in sorted(MAPPED):
        reset, mask = RW_REGS.get(addr, (None, 0))
        flags = int(addr in RW_REGS) | int(reset is not None) << 1 | int(addr == REG_CMD) << 2
        rows.append(flags << 60 | addr << 48 | (reset or 0))
        rows.append(mask)
    return rows


def write_registers(out):
    header = "// generated by model/gen_cases.py (%s), register map\n" % COMMAND
    with open(os.path.join(out, "registers.hex"), "w") as handle:
        handle.write(header)
        for row in register_table():
            handle.write("%016x\n" % row)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--only", default=None)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    builders = []
    for n in N_RANGE:
        builders += [(("workload_n%d" % n), lambda n=n: case_workload(n)),
                     (("crossing_n%d" % n), lambda n=n: case_crossing(n)),
                     (("latency_n%d" % n), lambda n=n: case_latency(n))]
    builders += [("histogram", case_histogram), ("thr_latch", case_thr_latch), ("mask", case_mask),
                 ("stop_full", case_stop_full), ("phase_sweep", case_phase_sweep),
                 ("backpressure", case_backpressure), ("traffic", case_traffic)]
    for name, build in builders:
        if args.only and not name.startswith(args.only):
            continue
        sc = build()
        sc.write_files(args.out)
        print("%-16s ops %5d lines %6d triggers %3d records %3d dumps %d" % (
            name, len(sc.ops), len(sc.lines), len(sc.model.triggers), len(sc.model.records),
            len(sc.model.dumps)))
    write_registers(args.out)


if __name__ == "__main__":
    main()
