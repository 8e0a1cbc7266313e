import random

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK48 = (1 << 48) - 1

# 8b/10b tables, written in transmission order (abcdei fghj)

SIX = [
    ("100111", "011000"), ("011101", "100010"), ("101101", "010010"), ("110001", "110001"),
    ("110101", "001010"), ("101001", "101001"), ("011001", "011001"), ("111000", "000111"),
    ("111001", "000110"), ("100101", "100101"), ("010101", "010101"), ("110100", "110100"),
    ("001101", "001101"), ("101100", "101100"), ("011100", "011100"), ("010111", "101000"),
    ("011011", "100100"), ("100011", "100011"), ("010011", "010011"), ("110010", "110010"),
    ("001011", "001011"), ("101010", "101010"), ("011010", "011010"), ("111010", "000101"),
    ("110011", "001100"), ("100110", "100110"), ("010110", "010110"), ("110110", "001001"),
    ("001110", "001110"), ("101110", "010001"), ("011110", "100001"), ("101011", "010100"),
]
SIX_K28 = ("001111", "110000")

FOUR_D = [
    ("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001"),
]
FOUR_A7 = ("0111", "1000")
FOUR_K = [
    ("1011", "0100"), ("0110", "1001"), ("1010", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("0101", "1010"), ("1001", "0110"), ("0111", "1000"),
]

K28_5 = 0xBC
K27_7 = 0xFB
K29_7 = 0xFD
VALID_K = {0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE}

COMMA_MINUS = "0011111010"
COMMA_PLUS = "1100000101"


def _next_rd(code, rd):
    ones = code.count("1")
    if ones * 2 > len(code):
        return 1
    if ones * 2 < len(code):
        return -1
    return rd


def encode_symbol(byte, k, rd):
    """Return (ten-bit string, running disparity after) for one symbol."""
    x = byte & 31
    y = byte >> 5
    if k and byte not in VALID_K:
        raise ValueError("not a K code: %02x" % byte)
    pair = SIX_K28 if (k and x == 28) else SIX[x]
    six = pair[0] if rd < 0 else pair[1]
    rd6 = _next_rd(six, rd)
    if k:
        four_pair = FOUR_K[y] if x == 28 else FOUR_A7
    elif y == 7 and ((rd6 < 0 and x in (17, 18, 20)) or (rd6 > 0 and x in (11, 13, 14))):
        four_pair = FOUR_A7
    else:
        four_pair = FOUR_D[y]
    four = four_pair[0] if rd6 < 0 else four_pair[1]
    return six + four, _next_rd(four, rd6)


DECODE = {}
for _rd in (-1, 1):
    for _byte in range(256):
        _code, _rd_out = encode_symbol(_byte, False, _rd)
        DECODE[(_code, _rd)] = (_byte, False, _rd_out)
    for _byte in sorted(VALID_K):
        _code, _rd_out = encode_symbol(_byte, True, _rd)
        DECODE[(_code, _rd)] = (_byte, True, _rd_out)


def _block_rd(block, rd):
    """Running disparity after a received sub-block (IEEE 802.3 clause 36)."""
    ones = block.count("1")
    if ones * 2 > len(block) or block in ("000111", "0011"):
        return 1
    if ones * 2 < len(block) or block in ("111000", "1100"):
        return -1
    return rd


def decode_symbol(code, rd):
    """Return (byte, k, error, rd after); error 0 none, 1 disparity, 2 code.
    The running disparity follows the received sub-blocks, valid or not."""
    rd_out = _block_rd(code[6:], _block_rd(code[:6], rd))
    if (code, rd) in DECODE:
        byte, k, table_rd = DECODE[(code, rd)]
        assert table_rd == rd_out
        return byte, k, 0, rd_out
    if (code, -rd) in DECODE:
        byte, k, _ = DECODE[(code, -rd)]
        return byte, k, 1, rd_out
    return 0, False, 2, rd_out


def encode_stream(symbols, rd=-1, final=False):
    """symbols: list of (byte, k). Returns a bit list in transmission order
    (and the running disparity after it when final is set)."""
    bits = []
    for byte, k in symbols:
        code, rd = encode_symbol(byte, k, rd)
        bits.extend(int(c) for c in code)
    return (bits, rd) if final else bits


# registers

REG_ID = 0x000
REG_CONFIG = 0x004
REG_CTRL = 0x008
REG_CMD = 0x00C
REG_STATUS = 0x010
REG_THRESHOLD = 0x020
REG_NCO_FREQ = 0x024
REG_NCO_PHASE = 0x028
REG_LOOP_GAIN = 0x02C
REG_MASK_BOX = 0x030
REG_MASK_LIMIT = 0x034
REG_TRIG_CTRL = 0x040
REG_TRIG_HOLDOFF = 0x044
REG_LANE_SLOT_LO = 0x050
REG_LANE_SLOT_HI = 0x054
REG_SAMPLE_TOTAL_LO = 0x080
REG_SAMPLE_TOTAL_HI = 0x084
REG_DROP_COUNT_LO = 0x088
REG_DROP_COUNT_HI = 0x08C
REG_FRAME_COUNT = 0x090
REG_EXCESS_CROSSINGS = 0x094
REG_EXTRA_HITS = 0x098
REG_LOST_RECORDS = 0x09C
REG_TRIGGER_COUNT = 0x0A0
REG_HOLDOFF_DROPS = 0x0A4
REG_DECODE_ERRORS = 0x0A8
REG_NCO_FREQ_NOW = 0x0AC
REG_SYMBOL_COUNT = 0x0B0
REG_PATTERN = 0x100

CMD_ARM = 0x01
CMD_STOP = 0x02
CMD_CLEAR = 0x04
CMD_DUMP = 0x08
CMD_NCO_LOAD = 0x10
CMD_CLEAR_COUNTERS = 0x20

ID_VALUE = 0x4B540001
DEFAULT_LANES = [4 * i + (i % 4) for i in range(8)]


def _lane_word(slots):
    return sum((s & 31) << (8 * i) for i, s in enumerate(slots))


# writable registers: reset value and implemented bits
RW_REGS = {
    REG_CTRL: (0x3, 0x0000000B),
    REG_THRESHOLD: (0x0880, 0x0000FFFF),
    REG_NCO_FREQ: (0x4000, 0x0000FFFF),
    REG_NCO_PHASE: (0x0000, 0x0000FFFF),
    REG_LOOP_GAIN: (0x0F06, 0x00000F0F),
    REG_MASK_BOX: (None, 0x3F3FFFFF),
    REG_MASK_LIMIT: (None, 0x0007FFFF),
    REG_TRIG_CTRL: (0x0, 0x0000000F),
    REG_TRIG_HOLDOFF: (0x0, 0x0000FFFF),
    REG_LANE_SLOT_LO: (_lane_word(DEFAULT_LANES[:4]), 0x1F1F1F1F),
    REG_LANE_SLOT_HI: (_lane_word(DEFAULT_LANES[4:]), 0x1F1F1F1F),
}
for _p in range(4):
    for _o in range(4):
        RW_REGS[REG_PATTERN + 16 * _p + 4 * _o] = (0x0, MASK32)

RO_REGS = [REG_ID, REG_CONFIG, REG_STATUS, REG_SAMPLE_TOTAL_LO, REG_SAMPLE_TOTAL_HI,
           REG_DROP_COUNT_LO, REG_DROP_COUNT_HI, REG_FRAME_COUNT, REG_EXCESS_CROSSINGS,
           REG_EXTRA_HITS, REG_LOST_RECORDS, REG_TRIGGER_COUNT, REG_HOLDOFF_DROPS,
           REG_DECODE_ERRORS, REG_NCO_FREQ_NOW, REG_SYMBOL_COUNT]
MAPPED = set(RW_REGS) | set(RO_REGS) | {REG_CMD}


def signed16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def sat32(value):
    return min(value, MASK32)


class Frame:
    def __init__(self, count):
        self.count = count
        self.bytes = []
        self.header_open = True
        self.ended = False
        self.flags = 0
        self.first_hit = None
        self.recorded = False


class KapokModel:
    """State of one channel after core reset; words go in through word()."""

    def __init__(self, n_interp=8, loop_delay=14):
        self.n_interp = n_interp
        self.loop_delay = loop_delay
        self.regs = {addr: (reset if reset is not None else 0) for addr, (reset, _) in RW_REGS.items()}
        self.records = []
        self.triggers = []
        self.dumps = []
        self.word_index = 0
        self.reset_core()

    # resets

    def reset_cfg(self):
        for addr, (reset, _) in RW_REGS.items():
            self.regs[addr] = reset if reset is not None else 0

    def reset_core(self):
        """Core reset; the word count goes on, since it numbers the words on the sample bus."""
        self.level = 0
        self.armed_edge = 0
        self.prev_sample = 0
        self.phi = self.regs[REG_NCO_PHASE]
        self.freq = self.regs[REG_NCO_FREQ]
        self.freq_fraction = 0
        self.pending_corr = {}
        self.window = []
        self.aligned = False
        self.bit_phase = 0
        self.rd = -1
        self.frame = None
        self.frame_count = 0
        self.counters = {name: 0 for name in (
            "excess", "extra", "lost", "triggers", "holdoff_drops", "decode_errors", "symbols")}
        self.trig_armed = False
        self.running = False
        self.holdoff_until = -1
        self.valid_count = 0
        self.unstraddled = 0
        self.hist = [[0] * 64 for _ in range(64)]
        self.sample_total = 0
        self.drop_count = 0
        self.dump_refused = False
        self.thr_latched = self.regs[REG_THRESHOLD] >> 4 & 15

    # registers

    def write(self, addr, value, strobe=0xF):
        if addr == REG_CMD:
            self.command(value & 0x3F)
            return
        if addr not in RW_REGS:
            return
        mask = RW_REGS[addr][1]
        bytes_mask = sum(0xFF << (8 * b) for b in range(4) if strobe >> b & 1)
        old = self.regs[addr]
        self.regs[addr] = ((old & ~bytes_mask) | (value & bytes_mask)) & mask

    def read(self, addr):
        if addr in RW_REGS:
            return self.regs[addr]
        values = {
            REG_ID: ID_VALUE,
            REG_CONFIG: self.n_interp | (8 << 8),
            REG_STATUS: self.status(),
            REG_SAMPLE_TOTAL_LO: self.sample_total & MASK32,
            REG_SAMPLE_TOTAL_HI: self.sample_total >> 32,
            REG_DROP_COUNT_LO: self.drop_count & MASK32,
            REG_DROP_COUNT_HI: self.drop_count >> 32,
            REG_FRAME_COUNT: self.frame_count & MASK32,
            REG_EXCESS_CROSSINGS: self.counters["excess"],
            REG_EXTRA_HITS: self.counters["extra"],
            REG_LOST_RECORDS: self.counters["lost"],
            REG_TRIGGER_COUNT: self.counters["triggers"],
            REG_HOLDOFF_DROPS: self.counters["holdoff_drops"],
            REG_DECODE_ERRORS: self.counters["decode_errors"],
            REG_NCO_FREQ_NOW: self.freq,
            REG_SYMBOL_COUNT: self.counters["symbols"] & MASK32,
            REG_CMD: 0,
        }
        return values[addr]

    def status(self):
        return (int(self.trig_armed) | int(self.running) << 1 | int(self.aligned) << 7
                | int(self.dump_refused) << 8)

    def field(self, addr, shift, width):
        return self.regs[addr] >> shift & ((1 << width) - 1)

    # commands act between words, with the histogram idle

    def command(self, bits):
        if bits & CMD_CLEAR_COUNTERS:
            for name in self.counters:
                self.counters[name] = 0
            self.dump_refused = False
        if bits & CMD_NCO_LOAD:
            self.phi = self.regs[REG_NCO_PHASE]
            self.freq = self.regs[REG_NCO_FREQ]
            self.freq_fraction = 0
            self.pending_corr = {}
        if bits & CMD_STOP:
            self.running = False
            self.trig_armed = False
        elif bits & CMD_ARM:
            self.running = True
            self.trig_armed = True
        if bits & CMD_CLEAR:
            if self.running:
                raise ValueError("clear while running is deferred; not modelled here")
            self.clear_sweep()
        if bits & CMD_DUMP:
            if self.running:
                self.dump_refused = True
            else:
                self.dumps.append(self.dump_packet())

    def clear_sweep(self):
        self.thr_latched = self.regs[REG_THRESHOLD] >> 4 & 15
        self.hist = [[0] * 64 for _ in range(64)]
        self.sample_total = 0
        self.drop_count = 0

    def dump_words(self):
        words = []
        for phase in range(64):
            for nibble in range(16):
                value = 0
                for j in range(4):
                    value |= self.hist[phase][nibble * 4 + j] << (16 * j)
                words.append(value)
        return words

    def dump_packet(self):
        return {"total": self.sample_total, "drops": self.drop_count, "words": self.dump_words()}

    # per-word processing

    def thresholds(self):
        thr = self.field(REG_THRESHOLD, 0, 8)
        band = self.field(REG_THRESHOLD, 8, 8)
        return thr, max(thr - band, 0), min(thr + band, 255)

    def detect(self, samples):
        thr, lo, hi = self.thresholds()
        found = []
        prev = self.prev_sample
        for j, s in enumerate(samples):
            if self.level == 0 and self.armed_edge and s >= thr:
                found.append((j, prev, s, 1))
                self.level = 1
                self.armed_edge = 0
            elif self.level == 1 and self.armed_edge and s < thr:
                found.append((j, prev, s, 0))
                self.level = 0
                self.armed_edge = 0
            else:
                if self.level == 0 and s < lo:
                    self.armed_edge = 1
                if self.level == 1 and s >= hi:
                    self.armed_edge = 1
            prev = s
        self.prev_sample = samples[31]
        return found

    def interpolate(self, crossing):
        thr = self.field(REG_THRESHOLD, 0, 8)
        slot, before, after, rising = crossing
        if rising:
            num, den = thr - before, after - before
        else:
            num, den = before - thr, before - after
        if not 0 <= num <= den or den == 0:
            # only after a threshold change with an armed edge; the position is then undefined
            self.unstraddled += 1
            return slot, 0
        frac = min(64 * num // den, 63)
        return slot, frac

    def loop_error(self, phase0, freq, slot, frac):
        offset = ((slot - 1) * 64 + frac) * freq
        phase = (phase0 + (offset >> 6)) & MASK16
        return signed16(phase)

    def word(self, valid, samples):
        """Process one word; returns a dict of what the word produced."""
        index = self.word_index
        self.word_index += 1
        out = {"index": index, "valid": valid}
        if not valid:
            return out
        n = self.n_interp
        thr = self.field(REG_THRESHOLD, 0, 8)

        # crossings and interpolation
        found = self.detect(samples)
        kept = found[:n]
        excess = len(found) - len(kept)
        self.counters["excess"] = sat32(self.counters["excess"] + excess)
        positions = [self.interpolate(c) for c in kept]
        out["crossings"] = positions

        # phases of this word
        phi, freq = self.phi, self.freq
        phases = [(phi + k * freq) & MASK16 for k in range(32)]
        out["phases"] = phases

        # loop filter
        error_sum = sum(self.loop_error(phi, freq, slot, frac) for slot, frac in positions)
        kp = self.field(REG_LOOP_GAIN, 0, 4)
        ki = self.field(REG_LOOP_GAIN, 8, 4)
        prop = 0 if kp == 15 else error_sum >> kp
        integ = 0 if ki == 15 else error_sum >> ki
        out["error_sum"] = error_sum
        valid_index = self.valid_count
        self.valid_count += 1
        due = valid_index + self.loop_delay - 1
        if prop or integ:
            p, i = self.pending_corr.get(due, (0, 0))
            self.pending_corr[due] = (p + prop, i + integ)
        p_now, i_now = self.pending_corr.pop(valid_index, (0, 0))
        # the error is the NCO phase at a transition, so it is subtracted: adding it
        # would push the NCO further from the transitions
        self.phi = (phi + 32 * freq - p_now) & MASK16
        # the integral path adds at 1/256 of the frequency's last bit
        accumulator = ((freq << 8 | self.freq_fraction) - i_now) & 0xFFFFFF
        self.freq = accumulator >> 8
        self.freq_fraction = accumulator & 0xFF

        # slicer
        new_bits = []
        for k in range(32):
            centre = (phases[k] - 0x8000 + (freq >> 1)) & MASK16
            if centre < freq:
                new_bits.append((1 if samples[k] >= thr else 0, k))
        out["bits"] = new_bits

        # alignment and decode
        symbols = self.align_decode(new_bits)
        out["symbols"] = symbols

        # frames and patterns
        matches = []
        for symbol in symbols:
            event = self.frame_symbol(symbol)
            if event is not None:
                matches.append(event)
        for slot, patterns in matches:
            self.trigger(index, slot, patterns)
        out["matches"] = matches

        # mask test and records
        hit = self.mask_hit(samples, phases)
        out["hit"] = hit
        if hit is not None and self.field(REG_CTRL, 1, 1):
            self.event_hit(hit)

        # histogram
        if self.running:
            out["hist"] = self.histogram(samples, phases)
        return out

    def align_decode(self, new_bits):
        symbols = []
        for bit, slot in new_bits:
            self.window = (self.window + [bit])[-10:]
            if self.aligned:
                self.bit_phase = (self.bit_phase + 1) % 10
            code = "".join(str(b) for b in self.window)
            if len(self.window) == 10 and code in (COMMA_MINUS, COMMA_PLUS):
                if not self.aligned or self.bit_phase != 0:
                    self.aligned = True
                    self.bit_phase = 0
                    self.rd = -1 if code == COMMA_MINUS else 1
            if self.aligned and self.bit_phase == 0:
                byte, k, error, self.rd = decode_symbol(code, self.rd)
                if error:
                    self.counters["decode_errors"] = sat32(self.counters["decode_errors"] + 1)
                else:
                    self.counters["symbols"] += 1
                symbols.append((byte, k, error, slot))
        return symbols

    def patterns_last(self):
        lasts = []
        for p in range(4):
            masks = self.pattern_bytes(p, 8)
            last = max((b for b in range(8) if masks[b]), default=None)
            lasts.append(last)
        return lasts

    def pattern_bytes(self, p, offset):
        base = REG_PATTERN + 16 * p + offset
        lo, hi = self.regs[base], self.regs[base + 4]
        return [(lo >> (8 * b)) & 0xFF for b in range(4)] + [(hi >> (8 * b)) & 0xFF for b in range(4)]

    def frame_symbol(self, symbol):
        byte, k, error, slot = symbol
        if error:
            return None
        if k and byte == K27_7:
            self.end_frame()
            self.frame_count = (self.frame_count + 1) & MASK32
            self.frame = Frame(self.frame_count)
            return None
        frame = self.frame
        if frame is None:
            return None
        if k:
            frame.header_open = False
            if byte == K29_7:
                self.end_frame()
            return None
        if not frame.header_open:
            return None
        b = len(frame.bytes)
        frame.bytes.append(byte)
        if b == 7:
            frame.header_open = False
        enabled = self.field(REG_TRIG_CTRL, 0, 4)
        fired = 0
        lasts = self.patterns_last()
        for p in range(4):
            if lasts[p] != b or not enabled >> p & 1:
                continue
            values = self.pattern_bytes(p, 0)
            masks = self.pattern_bytes(p, 8)
            if all(((frame.bytes[i] ^ values[i]) & masks[i]) == 0 for i in range(b + 1)):
                fired |= 1 << p
        frame.flags |= fired
        if b == 7:
            self.flush_record(frame)
        return (slot, fired) if fired else None

    def end_frame(self):
        frame = self.frame
        if frame is not None and not frame.ended:
            frame.ended = True
            frame.header_open = False
            self.flush_record(frame)

    def trigger(self, index, slot, patterns):
        if not self.trig_armed:
            return
        if index <= self.holdoff_until:
            self.counters["holdoff_drops"] = sat32(self.counters["holdoff_drops"] + 1)
            return
        self.counters["triggers"] = sat32(self.counters["triggers"] + 1)
        self.triggers.append({"word": index, "index": slot, "tag": self.frame_count & MASK16})
        holdoff = self.field(REG_TRIG_HOLDOFF, 0, 16)
        self.holdoff_until = index + holdoff
        if self.field(REG_CTRL, 3, 1):
            self.trig_armed = False

    # mask test and event records

    def mask_hit(self, samples, phases):
        if not self.field(REG_CTRL, 0, 1):
            return None
        centre = self.field(REG_MASK_BOX, 0, 8)
        half_height = self.field(REG_MASK_BOX, 8, 8)
        half_width = self.field(REG_MASK_BOX, 16, 6)
        corner = self.field(REG_MASK_BOX, 24, 6)
        lower = self.field(REG_MASK_LIMIT, 0, 8)
        upper = self.field(REG_MASK_LIMIT, 8, 8)
        slope = self.field(REG_MASK_LIMIT, 16, 3)
        for k in range(32):
            s = samples[k]
            dx = abs((phases[k] >> 10) - 32)
            dy = abs(s - centre)
            if dy <= half_height and dx <= half_width and dx + (dy >> slope) <= corner:
                region = 1
            elif s > upper:
                region = 2
            elif s < lower:
                region = 3
            else:
                continue
            return (region, k, s)
        return None

    def event_hit(self, hit):
        frame = self.frame
        if frame is None:
            self.write_record(0, 0, 0, 0, False, hit)
            return
        if frame.first_hit is not None:
            self.counters["extra"] = sat32(self.counters["extra"] + 1)
            return
        frame.first_hit = hit
        if frame.ended or len(frame.bytes) == 8:
            self.flush_record(frame)

    def flush_record(self, frame):
        if frame.first_hit is None or frame.recorded:
            return
        frame.recorded = True
        byte0 = frame.bytes[0] if len(frame.bytes) > 0 else 0
        byte1 = frame.bytes[1] if len(frame.bytes) > 1 else 0
        self.write_record(frame.count, byte0, byte1, frame.flags, len(frame.bytes) == 8, frame.first_hit)

    def write_record(self, count, byte0, byte1, flags, complete, hit):
        region, slot, amplitude = hit
        record = ((count & 0xFFFFFF) << 40 | byte0 << 32 | byte1 << 24 | flags << 20
                  | int(complete) << 19 | region << 16 | amplitude << 8 | slot)
        self.records.append(record)

    # histogram

    def lanes(self):
        lo, hi = self.regs[REG_LANE_SLOT_LO], self.regs[REG_LANE_SLOT_HI]
        return [(lo >> (8 * i)) & 31 for i in range(4)] + [(hi >> (8 * i)) & 31 for i in range(4)]

    def histogram(self, samples, phases):
        taken = set()
        updates = []
        for lane, slot in enumerate(self.lanes()):
            amplitude = samples[slot]
            phase = phases[slot] >> 10
            r = ((amplitude >> 4) - self.thr_latched + 8) & 15
            bank = (phase >> 4) << 1 | r >> 3
            dropped = bank in taken
            taken.add(bank)
            updates.append((dropped, phase, amplitude >> 2))
            if dropped:
                self.drop_count = (self.drop_count + 1) & MASK48
            else:
                cell = self.hist[phase]
                cell[amplitude >> 2] = min(cell[amplitude >> 2] + 1, MASK16)
        self.sample_total = (self.sample_total + 8) & MASK48
        return updates


# stimulus

def frame_symbols(header, payload=(), idle=4):
    """SOF, header bytes, payload bytes, EOF, then idle commas."""
    symbols = [(K27_7, True)] + [(b, False) for b in header] + [(b, False) for b in payload]
    symbols.append((K29_7, True))
    symbols.extend([(K28_5, True)] * idle)
    return symbols


def waveform(bits, samples_per_ui, offset=0.0, jitter=0.0, low=0x40, high=0xC0,
             noise=0, rise=1.0, seed=1, drift=0.0, count=None):
    """ADC samples for a bit stream: bit m spans [edge m, edge m+1) in samples.

    offset is the time of edge 0 in samples, jitter the peak edge jitter in UI,
    drift a relative rate error, rise the transition width in samples.
    """
    rng = random.Random(seed)
    ui = samples_per_ui * (1.0 + drift)
    edges = [offset + m * ui + (rng.uniform(-jitter, jitter) * ui if jitter else 0.0)
             for m in range(len(bits) + 1)]
    total = count if count is not None else int(edges[-1]) + 1
    levels = (low, high)
    out = []
    m = 0
    for n in range(total):
        while m + 1 < len(edges) - 1 and edges[m + 1] <= n:
            m += 1
        bit = bits[min(m, len(bits) - 1)] if n >= edges[0] else bits[0]
        value = float(levels[bit])
        for e_index in (m, m + 1):
            if 0 < e_index < len(bits):
                t = n - edges[e_index]
                if abs(t) < rise / 2:
                    a, b = levels[bits[e_index - 1]], levels[bits[e_index]]
                    value = a + (b - a) * (t / rise + 0.5)
        if noise:
            value += rng.randint(-noise, noise)
        out.append(max(0, min(255, int(round(value)))))
    return out


def words_of(samples, pad=None):
    """Split samples into 32-sample words, padding the last with its final sample."""
    samples = list(samples)
    if len(samples) % 32:
        fill = samples[-1] if pad is None else pad
        samples += [fill] * (32 - len(samples) % 32)
    return [samples[i:i + 32] for i in range(0, len(samples), 32)]


def pack_word(samples):
    value = 0
    for k, s in enumerate(samples):
        value |= (s & 0xFF) << (8 * k)
    return value
