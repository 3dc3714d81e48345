#!/usr/bin/env python3
# Tolerance figures of the reference model: symbol errors of single 512-symbol bursts at each limit
# of the specification's tolerance table (section Tolerances), with the specified position clamp.
#
# Each burst has random data, carrier phase and noise at an Es/N0 of 25 dB, its first symbol at a
# random place in the search range (window samples 0 to 19), one offset (symbol clock or residual
# carrier frequency) with the other at zero, and the default loop gains. The burst is filtered,
# searched, stored and interpolated by the model's functions, as the block does, and each backward-
# pass symbol after the preamble is sliced and compared with the one sent.
#
# Usage: model/tolerance.py [--bursts N] [--cores N] [--seed N] [--point MOD,PPM,HZ ...]
# Without --point it runs the points of the table. The table's figures come from the default
# arguments (500 bursts a point, seed 6).
import argparse
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import btr_model as bm
import channel as ch

AMPLITUDE = 36
ES_N0_DB = 25.0
LENGTH = 512
START = 64          # window start in the carrier's stream, in samples
SEARCH_RANGE = 19.0  # last first-symbol position the search takes, in window samples

# (modulation, clock offset in ppm, frequency offset in Hz) at each limit of the table
TABLE = [(bm.MOD_QPSK, -4000, 0), (bm.MOD_QPSK, 4000, 0), (bm.MOD_QPSK, 0, -400), (bm.MOD_QPSK, 0, 400),
         (bm.MOD_8PSK, -3500, 0), (bm.MOD_8PSK, 3500, 0), (bm.MOD_8PSK, 0, -100), (bm.MOD_8PSK, 0, 100),
         (bm.MOD_16QAM, -3750, 0), (bm.MOD_16QAM, 3750, 0), (bm.MOD_16QAM, 0, -100), (bm.MOD_16QAM, 0, 100),
         (bm.MOD_16QAM, 0, 0)]
NAMES = {bm.MOD_QPSK: "QPSK", bm.MOD_8PSK: "8PSK", bm.MOD_16QAM: "16QAM"}


def one_burst(job):
    mod, ppm, hz, seed = job
    rng = np.random.default_rng(seed)
    position = rng.uniform(0.0, SEARCH_RANGE)
    phase = rng.uniform(-180.0, 180.0)
    symbols = ch.burst_symbols(rng, mod, LENGTH)
    burst = ch.Burst(symbols, START + position, mod, AMPLITUDE, phase, hz, ppm)
    stream = ch.carrier_stream(rng, START + 4 * (LENGTH + 12) + 64, [burst], AMPLITUDE, ES_N0_DB)
    y = bm.matched_filter([v for pair in stream for v in pair], bm.default_coefficients())
    window = y[START:]
    found = bm.search(window)
    u, ph = found["u"], found["ph"]
    image = bm.write_burst(window, y[START - 2], u, LENGTH)
    out = bm.run_burst(lambda index: bm.read_stored(image, u, LENGTH, index), LENGTH, u, ph,
                       (found["w_i"], found["w_q"]), bm.DEFAULT_KP, bm.DEFAULT_KI, mod)
    sent = ch.expected_decisions(symbols, mod)
    errors = sum(1 for s in out["symbols"]
                 if s["index"] >= bm.PREAMBLE_LENGTH and bm.slicer((s["i"], s["q"]), mod, s["index"]) != sent[s["index"]])
    clamped = 0
    for t in out["trace"]:
        k = t["j"] if t["j"] < LENGTH else 2 * LENGTH - 1 - t["j"]
        if abs(t["x"] - ((ph << 15) + (k << 17))) == 1 << 18:
            clamped = 1
            break
    return errors, clamped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bursts", type=int, default=500)
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--seed", type=int, default=6)
    parser.add_argument("--point", action="append", default=[])
    args = parser.parse_args()
    points = [tuple(int(v) for v in p.split(",")) for p in args.point] or TABLE
    data = LENGTH - bm.PREAMBLE_LENGTH
    print(f"{'modulation':10} {'clock ppm':>9} {'freq Hz':>7} {'bursts':>6} {'symbols':>7} {'wrong':>5} "
          f"{'rate':>8} {'clamped':>7}")
    with Pool(args.cores) as pool:
        for mod, ppm, hz in points:
            jobs = [(mod, ppm, hz, [args.seed, mod, ppm + 100000, hz + 100000, b]) for b in range(args.bursts)]
            results = pool.map(one_burst, jobs, chunksize=4)
            wrong = sum(r[0] for r in results)
            clamped = sum(r[1] for r in results)
            print(f"{NAMES[mod]:10} {ppm:+9d} {hz:+7d} {args.bursts:6d} {args.bursts * data:7d} {wrong:5d} "
                  f"{wrong / (args.bursts * data):8.1e} {clamped:7d}", flush=True)


if __name__ == "__main__":
    main()
