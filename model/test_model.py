#!/usr/bin/env python3
# Reference model self-checks

import os
import sys
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import btr_model as bm
import channel as ch

AMPLITUDE = 36
WINDOW_START = 200
HALF = (bm.TAPS - 1) // 2


def cubic(coefficients, t):
    return sum(c * t ** power for power, c in enumerate(coefficients))


def random_cubic(rng):
    while True:
        coefficients = [int(v) for v in rng.integers(-40, 41, 4)]
        samples = [cubic(coefficients, t) for t in (-1, 0, 1, 2)]
        if all(-128 <= s <= 127 for s in samples):
            return coefficients, samples


def clean_burst(rng, mod, length, u, ph, phase=0.0, es_n0_db=None):
    symbols = ch.burst_symbols(rng, mod, length)
    first = WINDOW_START + bm.SAMPLES_PER_SYMBOL * u + ph
    burst = ch.Burst(symbols, first, mod, AMPLITUDE, phase)
    count = int(first + bm.SAMPLES_PER_SYMBOL * (length + 8) + 80)
    stream = ch.carrier_stream(rng, count, [burst], AMPLITUDE, es_n0_db)
    outputs = bm.matched_filter(stream, bm.default_coefficients())
    return symbols, outputs[WINDOW_START:], outputs[WINDOW_START - 2]


def decode(window, before, mod, length):
    found = bm.search(window)
    image = bm.write_burst(window, before, found["u"], length)
    reader = lambda index: bm.read_stored(image, found["u"], length, index)
    return found, bm.run_burst(reader, length, found["u"], found["ph"], (found["w_i"], found["w_q"]),
                               bm.DEFAULT_KP, bm.DEFAULT_KI, mod)


def count_errors(symbols, result, mod):
    decisions = ch.expected_decisions(symbols, mod)
    errors = 0
    for symbol in result["symbols"]:
        k = symbol["index"]
        if k >= bm.PREAMBLE_LENGTH and bm.slicer((symbol["i"], symbol["q"]), mod, k) != decisions[k]:
            errors += 1
    return errors


# checks
def test_default_coefficients():
    assert bm.default_coefficients(17) == [11, -17, -45, -49, -13, 61, 152, 227, 256]


def test_preamble_autocorrelation():
    points = bm.PREAMBLE
    assert sum(i * i + q * q for i, q in points) == 64
    for shift in range(1, 6):
        real = sum(points[k + shift][0] * points[k][0] + points[k + shift][1] * points[k][1] for k in range(32 - shift))
        imaginary = sum(points[k + shift][1] * points[k][0] - points[k + shift][0] * points[k][1]
                        for k in range(32 - shift))
        sidelobe = (real * real + imaginary * imaginary) ** 0.5
        assert sidelobe <= 2.83, f"shift {shift} sidelobe {sidelobe:.2f}"


def test_farrow_exact_on_cubics():
    rng = np.random.default_rng(5)
    for _ in range(200):
        coefficients, samples = random_cubic(rng)
        for mu in list(range(0, 1024, 31)) + [1023]:
            stages = bm.farrow(*samples, mu)
            t = Fraction(mu, 1024)
            branch = [stages["C0"], stages["C1"], stages["C2"], stages["C3"]]
            exact = 6 * cubic(coefficients, t)
            assert cubic(branch, t) == exact, f"branch filters miss 6 p({t}) for {coefficients}"
            assert exact - 3 < stages["z"] <= exact, f"z = {stages['z']} against 6 p({t}) = {float(exact)}"
        assert bm.farrow(*samples, 0)["z"] == 6 * samples[1]


def test_filter_forms_agree():
    rng = np.random.default_rng(6)
    samples = [tuple(int(v) for v in pair) for pair in rng.integers(-128, 128, (300, 2))]
    coefficients = bm.default_coefficients()
    vector = bm.matched_filter(samples, coefficients)
    half = (bm.TAPS - 1) // 2
    padded = [(0, 0)] * half + samples
    for n in range(0, len(vector), 7):
        assert vector[n] == bm.filter_point(padded[n:n + bm.TAPS], coefficients)


def test_buffer_image_matches_window():
    rng = np.random.default_rng(7)
    for length in (64, 510, 511, 512):
        for u in (0, 2, 4):
            window = [tuple(int(v) for v in pair) for pair in rng.integers(-512, 512, (4 * (length + 7), 2))]
            before = (int(rng.integers(-512, 512)), int(rng.integers(-512, 512)))
            image = bm.write_burst(window, before, u, length)
            direct = bm.direct_stored(window, before, u, length)
            for index in range(-3, 2 * length + 6):
                clamped = bm.clamp(index, -1, 2 * length + 3)
                assert bm.read_stored(image, u, length, index) == direct[clamped + 1], (length, u, index)


def test_search_finds_planted_position():
    rng = np.random.default_rng(8)
    for u in range(bm.SEARCH_OFFSETS):
        for ph in range(bm.SEARCH_PHASES):
            _, window, _ = clean_burst(rng, bm.MOD_QPSK, 64, u, ph, phase=float(rng.uniform(-180, 180)))
            found = bm.search(window)
            assert (found["u"], found["ph"]) == (u, ph), f"planted {(u, ph)}, found {(found['u'], found['ph'])}"


def clean_bursts(length):
    rng = np.random.default_rng(9)
    failures = []
    for mod in (bm.MOD_QPSK, bm.MOD_8PSK, bm.MOD_16QAM):
        for u, ph, phase in ((0, 0, 30.0), (2, 1, -100.0), (4, 3, 170.0)):
            symbols, window, before = clean_burst(rng, mod, length, u, ph, phase)
            _, result = decode(window, before, mod, length)
            errors = count_errors(symbols, result, mod)
            if errors:
                failures.append(f"mod {mod} u {u} ph {ph}: {errors} errors")
    assert not failures, "; ".join(failures)


def test_clean_short_bursts():
    clean_bursts(64)


def test_clean_full_bursts():
    clean_bursts(512)


# An even window whose start sample came one to six samples before a frame
# start is discarded and an odd one is served. Seven samples before, the
# window has already started and is served in either slot. The frame start
# applies a pending coefficient only to a quiet carrier, so not while it keeps
# an odd burst.
def restart_case(slot, after):
    window = 100
    start = bm.SLOT_SAMPLES * slot + bm.SAMPLES_PER_SYMBOL * window
    restart = start + after
    scenario = bm.Scenario(restart + 20)
    scenario.samples = [(1, int(cycle in (0, restart)), 0, 0, 0) for cycle in range(scenario.cycles)]
    scenario.ring = [bm.Access(start - 200, bm.OP_WRITE, bm.ADDRESS_COEFFICIENT + HALF, 240)]
    block = bm.Block(scenario, bm.Timing())
    block.slot_table[0] = bm.make_entry(64, bm.MOD_QPSK, window) if slot == 0 else 0
    block.slot_table[1] = bm.make_entry(64, bm.MOD_QPSK, window) if slot == 1 else 0
    block.enable = 1
    block.run()
    served = any(burst.start_position == start for burst in block.bursts)
    applied = (restart, 0) in block.applies
    return served, applied


def test_frame_restart_parity():
    for after in range(1, HALF + 2):
        started = after > HALF
        for slot in (0, 1):
            served, applied = restart_case(slot, after)
            case = f"slot {slot}, frame start {after} samples on"
            assert served == (started or slot == 1), f"{case}: served {served}"
            assert applied == (slot == 0 and not started), f"{case}: applied {applied}"


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
