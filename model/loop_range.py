#!/usr/bin/env python3
"""Stable LOOP_GAIN settings of the CDR loop and its tracking of a frequency offset, on the reference model."""

import argparse
import functools
import math
import os
import random
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from kapok_trig_model import (  # noqa: E402
    CMD_NCO_LOAD, K28_5, REG_CMD, REG_CTRL, REG_LOOP_GAIN, REG_NCO_FREQ, REG_NCO_PHASE,
    KapokModel, encode_stream, frame_symbols, waveform, words_of)

RATES = (1, 3, 6)
N_INTERP = 6

# stability sweep
SWEEP_OFFSETS_PPM = (-200, 0, 200)
START_ERROR_UI = 0.3
SWEEP_SETTLE = 2000
SWEEP_WINDOW = 4000
SPREAD_LIMIT_UI = 0.1
PEAK_LIMIT_UI = 0.4

# tracking at the reset setting and at one with the integral path on
SETTINGS = ((6, 15), (6, 11))
TRACK_OFFSETS_PPM = (-200, -100, 0, 100, 200)
TRACK_SETTLE = 6000
TRACK_WINDOW = 30000

# static data phases at the nominal rate
PHASE_STEPS = 64
PHASE_SETTLE = 1000
PHASE_WINDOW = 3000


@functools.lru_cache(maxsize=12)
def line(gbps, ppm, start, words):
    """Framed 8b/10b traffic as ADC samples. ppm is the data rate above the NCO rate, and
    start the data phase that the NCO, loaded with phase 0, sees at sample 0."""
    rng = random.Random(1000 + gbps)
    symbols = [(K28_5, True)] * 8
    while 10 * len(symbols) < words * gbps + 400:
        header = [rng.randrange(256) for _ in range(8)]
        payload = [rng.randrange(256) for _ in range(rng.randint(8, 16))]
        symbols += frame_symbols(header, payload, idle=2)
    bits = encode_stream(symbols)
    samples_per_ui = 65536.0 / (0x0800 * gbps)
    drift = 1.0 / (1.0 + ppm * 1e-6) - 1.0
    offset = start * samples_per_ui
    samples = waveform(bits, samples_per_ui, offset=offset, jitter=0.08, noise=3, rise=1.5,
                       seed=2000 + gbps, drift=drift, count=32 * words)
    return bits, offset, samples_per_ui * (1.0 + drift), words_of(samples)


def run(job):
    gbps, ppm, start, kp, ki, settle, window = job
    bits, offset, ui, words = line(gbps, ppm, start, settle + window)
    model = KapokModel(N_INTERP)
    model.write(REG_CTRL, 0)
    model.write(REG_LOOP_GAIN, ki << 8 | kp)
    model.write(REG_NCO_FREQ, 0x0800 * gbps)
    model.write(REG_NCO_PHASE, 0)
    model.write(REG_CMD, CMD_NCO_LOAD)

    errors = []
    slips = 0
    bit_errors = 0
    last = None
    symbol_errors = 0
    for n, samples in enumerate(words):
        if n == settle:
            symbol_errors = -model.counters["decode_errors"]
        phase0, freq = model.phi, model.freq
        out = model.word(True, samples)
        if n < settle:
            continue

        # phase error at each crossing
        for slot, frac in out["crossings"]:
            errors.append(model.loop_error(phase0, freq, slot, frac) / 65536.0)

        # Each sliced bit is matched to the transmitted bit under its sample. A repeated
        # or skipped index is a bit slip.
        for value, slot in out["bits"]:
            index = math.floor((32 * n + slot - offset) / ui)
            if last is not None and index != last + 1:
                slips += abs(index - last - 1) if index > last else 1 + last - index
            if 0 <= index < len(bits) and value != bits[index]:
                bit_errors += 1
            last = index

    mean = sum(errors) / len(errors)
    spread = math.sqrt(max(0.0, sum(e * e for e in errors) / len(errors) - mean * mean))
    return {
        "mean": mean, "spread": spread, "peak": max(abs(e) for e in errors), "slips": slips,
        "bit_errors": bit_errors, "symbol_errors": symbol_errors + model.counters["decode_errors"],
    }


def stable(result):
    return result["spread"] <= SPREAD_LIMIT_UI and result["peak"] < PEAK_LIMIT_UI


def ranges(values):
    runs = []
    for v in sorted(values):
        if runs and v == runs[-1][1] + 1:
            runs[-1][1] = v
        else:
            runs.append([v, v])
    return ", ".join(str(a) if a == b else "%d to %d" % (a, b) for a, b in runs) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--all", action="store_true", help="print every run of the sweep")
    args = parser.parse_args()

    sweep = [(gbps, ppm, START_ERROR_UI, kp, ki, SWEEP_SETTLE, SWEEP_WINDOW)
             for gbps in RATES for ppm in SWEEP_OFFSETS_PPM for kp in range(16) for ki in range(16)]
    track = [(gbps, ppm, START_ERROR_UI, kp, ki, TRACK_SETTLE, TRACK_WINDOW)
             for gbps in RATES for ppm in TRACK_OFFSETS_PPM for kp, ki in SETTINGS]
    phases = [(gbps, 0, step / PHASE_STEPS, kp, ki, PHASE_SETTLE, PHASE_WINDOW)
              for gbps in RATES for kp, ki in SETTINGS for step in range(PHASE_STEPS)]
    jobs = sweep + track + phases
    with Pool(args.jobs, maxtasksperchild=200) as pool:
        results = dict(zip(jobs, pool.map(run, jobs, chunksize=4)))

    # stable settings
    print("stable: phase error spread at most %.2f UI and peak below %.2f UI over %d words, after %d"
          " words from a %.1f UI phase error, at %s ppm"
          % (SPREAD_LIMIT_UI, PEAK_LIMIT_UI, SWEEP_WINDOW, SWEEP_SETTLE, START_ERROR_UI,
             ", ".join("%+d" % p for p in SWEEP_OFFSETS_PPM)))
    print()
    print("%-4s" % "KP" + "".join("  %-22s" % ("KI at %d Gb/s" % g) for g in RATES))
    for kp in range(16):
        row = "%-4d" % kp
        for gbps in RATES:
            good = [ki for ki in range(16)
                    if all(stable(results[gbps, ppm, START_ERROR_UI, kp, ki, SWEEP_SETTLE, SWEEP_WINDOW])
                           for ppm in SWEEP_OFFSETS_PPM)]
            row += "  %-22s" % ranges(good)
        print(row)

    # tracking
    print()
    print("tracking over %d words after %d, slips and symbol errors per 10,000 words" % (TRACK_WINDOW, TRACK_SETTLE))
    print("%-5s %-3s %-3s %5s %8s %8s %8s %7s %9s %8s" % (
        "Gb/s", "KP", "KI", "ppm", "mean UI", "spread", "peak UI", "slips", "bit errs", "symbols"))
    scale = 10000.0 / TRACK_WINDOW
    for job in track:
        gbps, ppm, _, kp, ki, _, _ = job
        r = results[job]
        print("%-5d %-3d %-3d %+5d %8.3f %8.3f %8.3f %7.1f %9d %8.1f" % (
            gbps, kp, ki, ppm, r["mean"], r["spread"], r["peak"], r["slips"] * scale, r["bit_errors"],
            r["symbol_errors"] * scale))

    # static phase
    print()
    print("0 ppm, %d data phases, %d words each: phases with bit slips" % (PHASE_STEPS, PHASE_WINDOW))
    for gbps in RATES:
        for kp, ki in SETTINGS:
            slips = {step: results[gbps, 0, step / PHASE_STEPS, kp, ki, PHASE_SETTLE, PHASE_WINDOW]["slips"]
                     for step in range(PHASE_STEPS)}
            hit = [step for step in range(PHASE_STEPS) if slips[step]]
            print("%d Gb/s, KP %d, KI %2d: %2d of %d (%s)" % (
                gbps, kp, ki, len(hit), PHASE_STEPS,
                ", ".join("%d/%d: %d slips" % (step, PHASE_STEPS, slips[step]) for step in hit)))

    if args.all:
        print()
        for job in sweep:
            gbps, ppm, _, kp, ki, _, _ = job
            r = results[job]
            print("%d Gb/s KP %2d KI %2d %+4d ppm: mean %6.3f spread %5.3f peak %5.3f slips %5d symbols %5d" % (
                gbps, kp, ki, ppm, r["mean"], r["spread"], r["peak"], r["slips"], r["symbol_errors"]))


if __name__ == "__main__":
    main()
