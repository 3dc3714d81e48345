#!/usr/bin/env python3
# Probe scenarios for the buffer hold times: testbench vectors written by the reference model's
# generator into a folder of the probe's own (not a testbench run of the project).
# Usage: gen.py TAPS OUT
import os, sys
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import gen_cases as gc
import btr_model as bm

taps = int(sys.argv[1])
out = sys.argv[2]
gc.CASES = os.path.join(out, "tests", "cases")

def new(name, seed):
    run = gc.Run(name, seed)
    run.scenario.taps = taps
    return run

def nowait(variant):
    run = new(f"nowait{variant}", 41 + variant)
    lengths = [64, 65, 128, 255, 256, 384, 511, 512]
    i = 0
    for c in range(4):
        for k, slot in enumerate(range(0, 10, 2)):
            L = lengths[(c * 5 + k + 3 * variant) % len(lengths)]
            u = (c + 2 * k + variant) % 5
            W = [0, 3, 100, 250, 17, 5, 60][(k + c) % 7]
            run.add(c, slot, L, gc.QPSK if (c + k) % 2 else gc.PSK8, W, u=u, ph=(k + c) % 4, phase=20.0 * c - 10 * k)
    sof = gc.configure(run, range(4), range(0, 12), 0xF)
    run.end_samples_after_bursts()
    return run

def waits():
    run = new("waits", 42)
    # pairs: A in slot s at W 400 with L_A, B in slot s+1 exactly L_A + 4 after A's window start
    pairs = [((512, 0), (64, 4)), ((512, 4), (128, 0)), ((500, 2), (256, 3)), ((300, 1), (64, 2)),
             ((512, 3), (511, 1)), ((450, 4), (100, 0)), ((512, 1), (64, 3))]
    for c in range(4):
        for k, slot in enumerate([0, 4]):
            (la, ua), (lb, ub) = pairs[(c * 2 + k) % len(pairs)]
            wa = 400 if la + 4 + 400 > 512 else 100
            wb = wa + la + 4 - 512
            if wb < 0:
                wb += 0
            run.add(c, slot, la, gc.QPSK, wa, u=ua, ph=k % 4, phase=15.0 * c)
            run.add(c, slot + 1, lb, gc.PSK8, max(wb, 0), u=ub, ph=(k + 1) % 4, phase=-25.0 * c)
    # the published case on carrier 0, slots 10..12: A W 400 L 512, B W 404 L 64, C W 0 L 64
    run.add(0, 8, 512, gc.QPSK, 400, u=2, ph=0, phase=5.0)
    run.add(0, 9, 64, gc.QPSK, 404, u=2, ph=0, phase=5.0)
    run.add(0, 10, 64, gc.QPSK, 0, u=2, ph=0, phase=5.0)
    gc.configure(run, range(4), range(0, 12), 0xF)
    run.end_samples_after_bursts()
    return run

for build in (lambda: nowait(0), lambda: nowait(1), lambda: nowait(2), waits):
    run = build()
    early, late, cycles = gc.finish(run)
    gc.write_run(run, early, cycles)
    gc.report(run, early, cycles)
    with open(os.path.join(gc.CASES, run.name, "plan.txt"), "w") as f:
        for b in run.planned:
            f.write(f"{b.carrier} {b.slot} {b.length} {b.u} {b.window} {run.slot_position(b.carrier, b.slot)}\n")
        for b in early.bursts:
            f.write(f"model {b.carrier} {b.slot} dropped {int(b.dropped)}\n")
