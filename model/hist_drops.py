#!/usr/bin/env python3
"""Share of histogram updates dropped at bank conflicts, and whether the drops bias the bins."""

import argparse
import os
import random
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from kapok_trig_model import (  # noqa: E402
    CMD_ARM, CMD_CLEAR, CMD_NCO_LOAD, CMD_STOP, DEFAULT_LANES, K28_5, REG_CMD, REG_CTRL,
    REG_LANE_SLOT_HI, REG_LANE_SLOT_LO, REG_LOOP_GAIN, REG_NCO_FREQ, REG_NCO_PHASE, REG_THRESHOLD,
    KapokModel, encode_stream, waveform, words_of)

D21_5 = 0xB5
K28_7 = 0xFC
RATES = (1, 2, 3, 4, 5, 6, 8)
PHASES = 64
WORDS = 250
LOW, HIGH, THRESHOLD = 0x40, 0xC0, 0x80


def symbols_of(pattern, count, rng):
    if pattern == "random":
        return [(K28_5, True)] + [(rng.randrange(256), False) for _ in range(count)]
    if pattern == "clock":
        return [(K28_5, True) if i % 16 == 0 else (D21_5, False) for i in range(count)]
    if pattern == "runs":
        return [(K28_7, True)] * count
    raise ValueError(pattern)


def lane_word(slots):
    return sum(s << (8 * i) for i, s in enumerate(slots))


def run(job):
    """Offered and accepted counts per lane and per bin, over one static data phase."""
    gbps, pattern, step, slots = job
    rng = random.Random(100 * gbps + step)
    phase = step * 65536 // PHASES
    samples_per_ui = 65536.0 / (0x0800 * gbps)
    bits = encode_stream(symbols_of(pattern, WORDS * gbps // 10 + 20, rng))
    samples = waveform(bits, samples_per_ui, offset=-(phase / 65536.0) * samples_per_ui, jitter=0.08,
                       noise=3, rise=1.5, seed=step + 7, count=32 * WORDS)

    model = KapokModel(6)
    model.write(REG_CTRL, 0)
    model.write(REG_THRESHOLD, 0x0800 | THRESHOLD)
    model.write(REG_LOOP_GAIN, 0x0F0F)
    model.write(REG_NCO_FREQ, 0x0800 * gbps)
    model.write(REG_NCO_PHASE, phase)
    model.write(REG_LANE_SLOT_LO, lane_word(slots[:4]))
    model.write(REG_LANE_SLOT_HI, lane_word(slots[4:]))
    model.write(REG_CMD, CMD_NCO_LOAD)
    model.write(REG_CMD, CMD_CLEAR)
    model.write(REG_CMD, CMD_ARM)

    offered = {}
    accepted = {}
    for samples_of_word in words_of(samples):
        out = model.word(True, samples_of_word)
        for lane, (dropped, bin_phase, amp6) in enumerate(out["hist"]):
            key = (lane, bin_phase, amp6)
            offered[key] = offered.get(key, 0) + 1
            if not dropped:
                accepted[key] = accepted.get(key, 0) + 1
    model.write(REG_CMD, CMD_STOP)
    assert sum(accepted.values()) + model.drop_count == model.sample_total
    return offered, accepted


def share(counts, keep):
    return sum(v for k, v in counts.items() if keep(k))


def summary(results):
    offered, accepted = {}, {}
    shares = []
    for o, a in results:
        shares.append(1.0 - sum(a.values()) / sum(o.values()))
        for k, v in o.items():
            offered[k] = offered.get(k, 0) + v
        for k, v in a.items():
            accepted[k] = accepted.get(k, 0) + v

    def ratio(keep):
        total = share(offered, keep)
        return share(accepted, keep) / total if total else float("nan")

    # amplitudes on the two levels, and between them on the edges
    level = ratio(lambda k: abs(4 * k[2] - LOW) <= 0x10 or abs(4 * k[2] - HIGH) <= 0x10)
    edge = ratio(lambda k: LOW + 0x20 <= 4 * k[2] < HIGH - 0x20)
    lanes = [ratio(lambda k, lane=lane: k[0] == lane) for lane in range(8)]
    columns = []
    for bin_phase in range(64):
        if share(offered, lambda k: k[1] == bin_phase) >= 200:
            columns.append(ratio(lambda k: k[1] == bin_phase))
    return {
        "mean": sum(shares) / len(shares), "low": min(shares), "high": max(shares),
        "level": level, "edge": edge, "lanes": lanes,
        "columns": (min(columns), max(columns)) if columns else (float("nan"), float("nan")),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--slots", default=None, help="eight lane slots, for example 0,6,12,2,8,14,4,10")
    args = parser.parse_args()
    slots = tuple(int(s) for s in args.slots.split(",")) if args.slots else tuple(DEFAULT_LANES)

    cases = [(gbps, pattern) for gbps in RATES for pattern in ("random", "clock", "runs")]
    jobs = [(gbps, pattern, step, slots) for gbps, pattern in cases for step in range(PHASES)]
    with Pool(args.jobs) as pool:
        results = pool.map(run, jobs, chunksize=2)

    print("lane slots %s, levels 0x%02X and 0x%02X, threshold 0x%02X, %d data phases of %d words"
          % (", ".join(str(s) for s in slots), LOW, HIGH, THRESHOLD, PHASES, WORDS))
    print("%-5s %-7s %7s %15s %8s %8s %15s  %s" % (
        "Gb/s", "pattern", "dropped", "phase range", "levels", "edges", "columns", "accepted by lane"))
    for index, (gbps, pattern) in enumerate(cases):
        s = summary(results[index * PHASES:(index + 1) * PHASES])
        print("%-5d %-7s %6.1f%% %6.1f%% to %4.1f%% %8.3f %8.3f %6.3f to %5.3f  %s" % (
            gbps, pattern, 100 * s["mean"], 100 * s["low"], 100 * s["high"], s["level"], s["edge"],
            s["columns"][0], s["columns"][1], " ".join("%.2f" % a for a in s["lanes"])))


if __name__ == "__main__":
    main()
