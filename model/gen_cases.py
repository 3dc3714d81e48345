#!/usr/bin/env python3
# Testbench vector generator

import bisect
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import btr_model as bm
import channel as ch

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
AMPLITUDE = 36
ES_N0_DB = 25.0
SLOT_CYCLES = bm.SLOT_SAMPLES * bm.CARRIERS
CONFIG_MARGIN = 300
READ_MARGIN = 300
END_MARGIN = 400
TAIL_SAMPLES = 64
SATURATION_LIMIT = 500
LAYOUT_CYCLES = 120000
CENTRE_TAP = (bm.TAPS - 1) // 2
QUIET_MARGIN = 16
CLAMP = 1 << 18
RING_CYCLE = 5.76

QPSK = bm.MOD_QPSK
PSK8 = bm.MOD_8PSK
QAM16 = bm.MOD_16QAM

# residual carrier frequency offsets used per modulation, in Hz
FREQUENCY = {QPSK: 500.0, PSK8: 200.0, QAM16: 100.0}


class PlannedBurst:
    def __init__(self, carrier, slot, length, mod, window, u=2, ph=0, epoch=0, phase=0.0, frequency=0.0,
                 clock_ppm=0.0, fraction=None, runaway=False, pulses=None, correlation=None, es_n0=None,
                 seed=None):
        self.carrier = carrier
        self.slot = slot
        self.length = length
        self.mod = mod
        self.window = window
        self.u = u
        self.ph = ph
        self.epoch = epoch
        self.phase = phase
        self.frequency = frequency
        self.clock_ppm = clock_ppm
        self.fraction = fraction
        self.runaway = runaway
        self.pulses = pulses
        self.correlation = correlation
        self.es_n0 = es_n0
        self.seed = seed
        self.symbols = None


class Restart:
    def __init__(self, carrier, epoch, slot, old, after, burst, kept):
        self.carrier = carrier
        self.epoch = epoch
        self.slot = slot
        self.old = old
        self.after = after
        self.burst = burst
        self.kept = kept


class Run:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.scenario = bm.Scenario(0)
        self.scenario.seed = seed
        self.first_cycle = 16
        self.gaps = []
        self.sof = {}
        self.restarts = []
        self.planned = []
        self.ring = []
        self.samples_end = 0
        self.valid_cycles = []
        self.layout()

    # sample layout, carrier c takes every fourth valid cycle
    def layout(self):
        skipped = set()
        for start, length in self.gaps:
            skipped.update(range(start, start + length))
        self.valid_cycles = [t for t in range(self.first_cycle, LAYOUT_CYCLES) if t not in skipped]

    def add_gap(self, start, length):
        self.gaps.append((start, length))
        self.layout()

    def sample_cycle(self, carrier, position):
        return self.valid_cycles[bm.CARRIERS * position + carrier]

    def position_at(self, carrier, cycle):
        index = bisect.bisect_left(self.valid_cycles, cycle)
        while index % bm.CARRIERS != carrier:
            index += 1
        return index // bm.CARRIERS

    def slot_position(self, carrier, slot, epoch=0):
        return self.sof[(carrier, epoch)] + bm.SLOT_SAMPLES * slot

    def slot_cycle(self, carrier, slot, epoch=0):
        return self.sample_cycle(carrier, self.slot_position(carrier, slot, epoch))

    def window_cycle(self, carrier, slot, window, epoch=0, offset=0):
        position = self.slot_position(carrier, slot, epoch) + bm.SAMPLES_PER_SYMBOL * window + offset
        return self.sample_cycle(carrier, position)

    # ring helpers
    def access(self, start, op, address, data=0):
        access = bm.Access(start, op, address, data)
        self.ring.append(access)
        return access

    def write(self, start, address, data):
        return self.access(start, bm.OP_WRITE, address, data)

    def check(self, start, address):
        return self.access(start, bm.OP_READ, address, None)

    def ring_free(self, timing=None):
        timing = timing or bm.Timing(early=False)
        free = 0
        for access in self.ring:
            if access.op == bm.OP_WAIT:
                free = max(free, access.start)
                continue
            free = max(access.start, free) + timing.ring_access
        return free

    def write_entries(self, start, carriers, slots, epoch=0):
        for carrier in carriers:
            for slot in slots:
                burst = self.find(carrier, slot, epoch)
                entry = bm.make_entry(burst.length, burst.mod, burst.window) if burst else 0
                self.write(start, carrier * bm.FRAME_SLOTS + slot, entry)

    def find(self, carrier, slot, epoch=0):
        for burst in self.planned:
            if (burst.carrier, burst.slot, burst.epoch) == (carrier, slot, epoch):
                return burst
        return None

    def add_sof(self, carriers, cycle, epoch=0):
        for carrier in carriers:
            self.sof[(carrier, epoch)] = self.position_at(carrier, cycle)

    # A later frame start, a few samples after the window start sample of the
    # slot's burst in the carrier's previous frame. The new frame's slot-0
    # burst must be served, and so must the kept burst of an odd slot.
    def add_restart(self, carrier, epoch, slot, window, after, burst, kept=None):
        old = self.slot_position(carrier, slot, epoch - 1) + bm.SAMPLES_PER_SYMBOL * window
        self.sof[(carrier, epoch)] = old + after
        self.restarts.append(Restart(carrier, epoch, slot, old, after, burst, kept))

    def add(self, *args, **kwargs):
        burst = PlannedBurst(*args, **kwargs)
        self.planned.append(burst)
        return burst

    def burst_end_cycle(self, burst):
        last = bm.SAMPLES_PER_SYMBOL * (burst.window + burst.u + burst.length + 1) + 2
        return self.window_cycle(burst.carrier, burst.slot, 0, burst.epoch, last + TAIL_SAMPLES)

    def placed(self):
        return [burst for burst in self.planned if (burst.carrier, burst.epoch) in self.sof]

    def end_samples_after_bursts(self):
        self.samples_end = max(self.burst_end_cycle(burst) for burst in self.placed())

    # channel per carrier
    def render(self):
        streams = {}
        for carrier in range(bm.CARRIERS):
            length = len(self.valid_cycles) // bm.CARRIERS + 1
            bursts = []
            levels = []
            for burst in [b for b in self.placed() if b.carrier == carrier and b.pulses is None]:

                # A burst with a seed of its own leaves the run's generator, and
                # so every other stream of the run, as it was.
                source = self.rng if burst.seed is None else np.random.default_rng(burst.seed)
                burst.symbols = ch.burst_symbols(source, burst.mod, burst.length)
                fraction = burst.fraction if burst.fraction is not None else source.uniform(-0.12, 0.12)
                window = self.slot_position(carrier, burst.slot, burst.epoch) + bm.SAMPLES_PER_SYMBOL * burst.window
                start = window + bm.SAMPLES_PER_SYMBOL * burst.u + burst.ph + fraction
                bursts.append(ch.Burst(burst.symbols, start, burst.mod, AMPLITUDE, burst.phase, burst.frequency,
                                       burst.clock_ppm))
                if burst.es_n0 is not None:
                    stop = window + bm.SAMPLES_PER_SYMBOL * (burst.length + 8)
                    levels.append((window - QUIET_MARGIN, stop + QUIET_MARGIN, burst.es_n0))
            used = (self.samples_end - self.first_cycle) // bm.CARRIERS + 2
            streams[carrier] = ch.carrier_stream(self.rng, min(length, used), bursts, AMPLITUDE, ES_N0_DB, levels)

            # quiet windows that hold only the listed input samples
            for burst in [b for b in self.placed() if b.carrier == carrier and b.pulses is not None]:
                start = self.slot_position(carrier, burst.slot, burst.epoch) + bm.SAMPLES_PER_SYMBOL * burst.window
                stop = start + bm.SAMPLES_PER_SYMBOL * (burst.length + 8)
                for position in range(start - QUIET_MARGIN, stop + QUIET_MARGIN):
                    streams[carrier][position] = (0, 0)
                for offset, sample in burst.pulses:
                    streams[carrier][start + offset] = sample
        sof_positions = {(carrier, position) for (carrier, _), position in self.sof.items()}
        samples = [(0, 0, 0, 0, 0)] * self.samples_end
        for index, cycle in enumerate(self.valid_cycles):
            if cycle >= self.samples_end:
                break
            carrier = index % bm.CARRIERS
            position = index // bm.CARRIERS
            i, q = streams[carrier][position]
            sof = int((carrier, position) in sof_positions)

            # keep every sample line distinct from the end-of-list marker
            if sof and carrier == 3 and i == -1 and q == -1:
                q = -2
            samples[cycle] = (1, sof, carrier, i, q)
        self.scenario.samples = samples


def copy_scenario(scenario, cycles):
    copy = bm.Scenario(cycles, scenario.taps)
    for name, value in vars(scenario).items():
        setattr(copy, name, value)
    copy.cycles = cycles
    copy.ring = []
    for access in scenario.ring:
        copy.ring.append(bm.Access(access.start, access.op, access.address, access.data))
    return copy


def simulate(run, early, cycles):
    scenario = run.scenario
    scenario.ring = run.ring
    return bm.Block(copy_scenario(scenario, cycles), bm.Timing(early=early)).run()


def epoch_of(run, record):
    start = run.scenario.reset_start
    if start:
        return 1 if record.window_start_cycle > start else 0

    # without a reset, the carrier's last frame start before the window
    epochs = [epoch for (carrier, epoch), position in run.sof.items()
              if carrier == record.carrier and position <= record.start_position]
    return max(epochs, default=0)


def expected_symbols(run, block):
    lists = []
    for carrier in range(bm.CARRIERS):
        entries = []
        for cycle, burst, symbol in block.transfers[carrier]:
            if cycle >= run.scenario.check_from:
                entries.append((burst.carrier, burst.slot, symbol["index"], burst.mod, symbol["last"],
                                symbol["i"], symbol["q"], epoch_of(run, burst)))
        lists.append(entries)
    return lists


def checked_bursts(run, block):
    records = []
    for burst in block.bursts:
        if burst.dropped or burst.result is None:
            continue
        cycles = [cycle for cycle, record, _ in block.transfers[burst.carrier] if record is burst]
        if len(cycles) != burst.length or min(cycles) < run.scenario.check_from:
            continue
        records.append(burst)
    return records


def last_release(block):
    return max([burst.last_cycle or 0 for burst in block.bursts] + [0])


def last_transfer(block):
    return max([cycles[-1][0] for cycles in block.transfers if cycles] + [0])


def compare(run, early, late):
    problems = []
    if expected_symbols(run, early) != expected_symbols(run, late):
        problems.append("symbols depend on timing")
    if early.drop_count != late.drop_count:
        problems.append("drop counts depend on timing")
    for first, second in zip(early.scenario.ring, late.scenario.ring):
        if first.op == bm.OP_READ and first.read_value != second.read_value:
            problems.append(f"read of {first.address:#06x} at {first.start} depends on timing")
        if first.op in (bm.OP_WRITE, bm.OP_READ, bm.OP_WRITE_ERROR, bm.OP_READ_ERROR) and first.error != second.error:
            problems.append(f"response to {first.address:#06x} at {first.start} depends on timing")
    if problems:
        raise ValueError(f"{run.name}: " + "; ".join(problems))


def clamp_hits(record):
    hits = 0
    ph = record.search["ph"]
    for entry in record.result["trace"][1:]:
        j = entry["j"]
        k = j if j < record.length else 2 * record.length - 1 - j
        nominal = ph * (1 << 15) + k * (1 << 17)
        if abs(entry["x"] - nominal) == CLAMP:
            hits += 1
    return hits


# a runaway burst must reach the position clamp, and a quiet window its planned peak
def check_corners(run, block):
    for record in block.bursts:
        if record.dropped or record.result is None:
            continue
        planned = run.find(record.carrier, record.slot, epoch_of(run, record))
        if planned.runaway and clamp_hits(record) == 0:
            raise ValueError(f"{run.name}: carrier {record.carrier} slot {record.slot} never reaches the clamp")
        found = (record.search["a_i"], record.search["a_q"])
        if planned.correlation is not None and found != planned.correlation:
            raise ValueError(f"{run.name}: carrier {record.carrier} slot {record.slot} peaks at {found}")


def check_responses(run, block):
    for access in block.scenario.ring:
        expect_error = {bm.OP_WRITE: False, bm.OP_READ: False, bm.OP_READ_ANY: False,
                        bm.OP_WRITE_ERROR: True, bm.OP_READ_ERROR: True}.get(access.op)
        if expect_error is not None and access.error != expect_error:
            raise ValueError(f"{run.name}: access {access.op} to {access.address:#06x} at {access.start} "
                             f"gives error={access.error}")


def decision_errors(planned, record):
    errors = 0
    decisions = ch.expected_decisions(planned.symbols, planned.mod)
    for symbol in record.symbols:
        k = symbol["index"]
        if k >= bm.PREAMBLE_LENGTH and bm.slicer((symbol["i"], symbol["q"]), planned.mod, k) != decisions[k]:
            errors += 1
    return errors


def symbol_errors(run, block):
    errors = 0
    for record in block.bursts:
        if record.dropped or record.result is None:
            continue
        planned = run.find(record.carrier, record.slot, epoch_of(run, record))
        if planned.runaway or planned.pulses is not None:
            continue
        errors += decision_errors(planned, record)
    return errors


def check_served(run, planned, records, name):
    slot = run.slot_position(planned.carrier, planned.slot, planned.epoch)
    position = slot + bm.SAMPLES_PER_SYMBOL * planned.window
    served = [b for b in records if b.start_position == position and not b.dropped and b.result is not None]
    if len(served) != 1 or len(served[0].symbols) != planned.length:
        raise ValueError(f"{run.name}: carrier {planned.carrier} does not serve {name}")
    errors = decision_errors(planned, served[0])
    if errors:
        raise ValueError(f"{run.name}: carrier {planned.carrier} decides {errors} symbols of {name} wrong")


# An armed window whose start sample came just before a frame start is
# discarded without a drop in an even slot and served whole in an odd one.
# The new frame's burst is served whole in both. The kept odd burst counts as
# armed from an earlier slot, so the frame start applies no coefficients.
def check_restarts(run, block):
    for restart in run.restarts:
        carrier = restart.carrier
        records = [b for b in block.bursts if b.carrier == carrier]
        if restart.kept is None:
            if any(b.start_position == restart.old for b in records):
                raise ValueError(f"{run.name}: carrier {carrier} starts the slot {restart.slot} window at sample "
                                 f"{restart.old} of the old count")
        else:
            check_served(run, restart.kept, records, f"the slot {restart.slot} burst kept over the frame start")
            cycle = run.sample_cycle(carrier, run.sof[(carrier, restart.epoch)])
            if (cycle, carrier) in block.applies:
                raise ValueError(f"{run.name}: carrier {carrier} applies coefficients at cycle {cycle} "
                                 f"while its slot {restart.slot} burst is armed")
        check_served(run, restart.burst, records, "the burst of the new frame")


# every filter tap newer than the centre holds an even restart's frame start
def check_restart_offsets(run):
    even = {restart.after for restart in run.restarts if restart.kept is None}
    missing = sorted(set(range(1, CENTRE_TAP + 1)) - even)
    if missing:
        raise ValueError(f"{run.name}: no even restart {missing} samples after the window start sample")


def peak_filter_output(block):
    peak = 0
    for record in block.bursts:
        for y in record.window:
            peak = max(peak, abs(y[0]), abs(y[1]))
    return peak


# hex files
def write_lines(path, lines, width):
    with open(path, "w") as handle:
        for line in lines:
            text = f"{line:0{width}X}"
            if text == "F" * width or len(text) != width:
                raise ValueError(f"{path}: line {text} collides with the end marker")
            handle.write(text + "\n")
        handle.write("F" * width + "\n")


def write_run(run, block, cycles):
    folder = os.path.join(CASES, run.name)
    os.makedirs(folder, exist_ok=True)
    scenario = run.scenario

    params = [cycles, scenario.ready_mode, scenario.seed, scenario.stall_start, scenario.stall_length,
              scenario.reset_start, scenario.reset_length, scenario.ring_reset_start, scenario.ring_reset_length,
              scenario.check_from] + block.drop_count + [scenario.print_figures]
    write_lines(os.path.join(folder, "params.hex"), params, 8)

    samples = [valid << 19 | sof << 18 | carrier << 16 | (i & 0xFF) << 8 | (q & 0xFF)
               for valid, sof, carrier, i, q in scenario.samples]
    write_lines(os.path.join(folder, "samples.hex"), samples, 5)

    ring = []
    for access, modelled in zip(run.ring, block.scenario.ring):
        data = modelled.read_value if access.op == bm.OP_READ else (access.data or 0)
        ring.append(access.start << 52 | access.op << 48 | access.address << 32 | (data & 0xFFFFFFFF))
    write_lines(os.path.join(folder, "ring.hex"), ring, 20)

    for carrier, entries in enumerate(expected_symbols(run, block)):
        lines = [c << 38 | slot << 32 | index << 23 | mod << 21 | last << 20 | (i & 0x3FF) << 10 | (q & 0x3FF)
                 for c, slot, index, mod, last, i, q, _ in entries]
        write_lines(os.path.join(folder, f"expected_{carrier}.hex"), lines, 10)

    bursts = []
    for burst in checked_bursts(run, block):
        pass_cycles = (2 * burst.length - 1) * 4 + 1 if scenario.ready_mode == 0 else 0
        bursts.append(burst.carrier << 68 | burst.slot << 60 | burst.length << 48
                      | burst.last_input_cycle << 16 | pass_cycles)
    write_lines(os.path.join(folder, "bursts.hex"), bursts, 18)


def finish(run):
    run.render()
    horizon = max(run.samples_end, run.ring_free()) + 3 * SLOT_CYCLES
    early = simulate(run, True, horizon)
    late = simulate(run, False, horizon)
    compare(run, early, late)
    check_responses(run, early)
    check_corners(run, early)
    check_restarts(run, early)
    check_restarts(run, late)
    cycles = max(last_transfer(late), last_transfer(early), run.ring_free(), run.samples_end) + END_MARGIN
    return early, late, cycles


def report(run, early, cycles):
    symbols = sum(len(entries) for entries in expected_symbols(run, early))
    bursts = checked_bursts(run, early)
    found = [(b.carrier, b.slot, b.search["u"], b.search["ph"]) for b in early.bursts if b.search]
    misplaced = []
    for record in early.bursts:
        planned = run.find(record.carrier, record.slot, epoch_of(run, record))
        if planned.runaway or planned.pulses is not None:
            continue
        if record.search and (record.search["u"], record.search["ph"]) != (planned.u, planned.ph):
            misplaced.append((record.carrier, record.slot))
    peak = peak_filter_output(early)
    if peak > SATURATION_LIMIT:
        raise ValueError(f"{run.name}: filter output reaches {peak}")
    errors = symbol_errors(run, early)
    drops = early.drop_count
    print(f"{run.name}: {cycles} cycles, {len(run.ring)} ring accesses, {len(bursts)} checked bursts, "
          f"{symbols} symbols, drops {drops}, peak filter output {peak}, symbol errors {errors}, "
          f"search misses {misplaced or 'none'}")
    return {"name": run.name, "cycles": cycles, "symbols": symbols, "bursts": len(bursts), "errors": errors,
            "drops": drops, "found": found}


# shared steps
def configure(run, carriers, slots, enable, extra=()):
    for address, data in extra:
        run.write(0, address, data)
    run.write_entries(0, carriers, slots)
    run.write(0, bm.ADDRESS_ENABLE, enable)
    sof_cycle = run.ring_free() + CONFIG_MARGIN
    run.add_sof(carriers, sof_cycle)
    return sof_cycle


def read_after(run, start, addresses):
    for address in addresses:
        run.check(start, address)


def settle(run):
    run.render()
    horizon = max(run.samples_end, run.ring_free()) + 3 * SLOT_CYCLES
    late = simulate(run, False, horizon)
    early = simulate(run, True, horizon)
    return early, late


def slot_address(carrier, slot):
    return carrier * bm.FRAME_SLOTS + slot


def gains(kp, ki):
    return kp | ki << 4


# runs
def run_workload():
    run = Run("workload", 11)
    mods = [QPSK, PSK8, QAM16, QPSK]
    phases = [30.0, -100.0, 170.0, 60.0]
    for carrier in range(4):
        mod = mods[carrier]
        run.add(carrier, 0, 512, mod, 0, u=4, ph=3, phase=phases[carrier],
                frequency=FREQUENCY[mod] * (-1) ** carrier, clock_ppm=150.0 * (carrier - 1))
        run.add(carrier, 1, 64, mods[3 - carrier], 4, u=2, ph=0, phase=-phases[carrier])
    configure(run, range(4), [0, 1], 0xF)
    run.end_samples_after_bursts()
    run.scenario.print_figures = 1
    early, late = settle(run)
    start = max(last_release(early), last_release(late)) + READ_MARGIN
    read_after(run, start, [bm.ADDRESS_PASS_CYCLES + c for c in range(4)]
               + [slot_address(0, 0), slot_address(0, 1), slot_address(2, 0)])
    return run


def run_modulations():
    run = Run("modulations", 12)
    run.add_gap(9000, 3)
    run.add_gap(15001, 1)
    run.add_gap(21002, 6)
    plan = {
        0: [(64, QPSK, 2, 30.0, 1500.0), (511, PSK8, 10, -100.0, -2000.0), (100, QAM16, 16, 170.0, 0.0)],
        1: [(300, PSK8, 5, 170.0, 500.0), (200, QAM16, 3, 30.0, -1000.0), (128, QPSK, 20, -100.0, 0.0)],
        2: [(512, QAM16, 0, -100.0, 800.0), (256, QPSK, 4, 170.0, 0.0), (64, PSK8, 1, 30.0, 2000.0)],
        3: [(400, QPSK, 7, -100.0, -500.0), (150, PSK8, 0, 30.0, 0.0), (64, QAM16, 30, 170.0, 1000.0)],
    }

    # Short bursts fill the later slots. A burst late in one slot and an early
    # one in the next makes the second take buffer 1.
    mods = [QPSK, PSK8, QAM16]
    for carrier, bursts in plan.items():
        for index in range(7):
            mod = mods[(index + carrier) % 3]
            phase = float(run.rng.uniform(-180, 180))
            ppm = float(run.rng.uniform(-2000, 2000))
            if index % 2 == 1:
                bursts.append((64, mod, 440, phase, ppm))
            else:
                bursts.append((64 + 48 * ((index + carrier) % 8), mod, 2 * carrier, phase, ppm))

    # Each carrier starts its bursts at every offset with the first position
    # on or halfway past a stored sample, so that symbol 0 uses the pre sample.
    starts = [(u, ph) for u in range(5) for ph in (0, 1)]
    sign = 1
    for carrier, bursts in plan.items():
        for slot, (length, mod, window, phase, ppm) in enumerate(bursts):
            u, ph = starts[(slot + 7 * carrier) % len(starts)]
            run.add(carrier, slot, length, mod, window, u=u, ph=ph, phase=phase,
                    frequency=sign * FREQUENCY[mod], clock_ppm=ppm)
            sign = -sign

    run.write(0, bm.ADDRESS_GAINS + 1, gains(3, 8))
    run.write_entries(0, range(4), [0, 1])
    run.write(0, bm.ADDRESS_ENABLE, 0xF)
    sof_cycle = run.ring_free() + CONFIG_MARGIN
    for carrier in range(4):
        run.add_sof([carrier], sof_cycle + 148 * carrier)
    run.write_entries(sof_cycle + 100, range(4), range(2, len(starts)))
    run.end_samples_after_bursts()
    return run


def run_edges():
    run = Run("edges", 13)
    setting = [(0, 0, 0, QPSK, -1000.0, -0.1), (1, 0, 1, QAM16, -500.0, -0.05),
               (0, 4, 2, PSK8, 1000.0, 0.05), (3, 4, 3, QPSK, 1000.0, 0.1)]
    for carrier, (window, u, ph, mod, ppm, fraction) in enumerate(setting):
        run.add(carrier, 0, 512, mod, window, u=u, ph=ph, phase=45.0 * carrier - 60.0,
                frequency=FREQUENCY[mod] / 2, clock_ppm=ppm, fraction=fraction)

    # A symbol clock 3% off drives the loop into the position clamp. The
    # fraction puts the middle of the preamble on the planned phase.
    drift = 15.5 * bm.SAMPLES_PER_SYMBOL * 0.03
    for carrier in range(4):
        run.add(carrier, 1, 256, QPSK, 8, u=0, ph=1 + carrier % 2, phase=30.0 * carrier, clock_ppm=30000.0,
                fraction=-drift, runaway=True)
        run.add(carrier, 2, 200, PSK8, 8, u=2, ph=2 - carrier % 2, phase=-40.0 * carrier, clock_ppm=-30000.0,
                fraction=drift, runaway=True)

    # Quiet windows with one or two small pulses. The best candidate has
    # a_q = 1 and M of 1 or 2, so the derotation saturates, and it lies at
    # u = 0, ph = 1 with a pre sample of 0 or -1 on both rails. The first
    # window ends late in its slot, so the second one takes buffer 1.
    single = [(5, (-14, 0))]
    double = [(-2, (-4, -4)), (5, (-15, 0))]
    for carrier in range(4):
        run.add(carrier, 3, 64, QPSK, 440, pulses=single, correlation=(0, 1))
        run.add(carrier, 4, 64, QPSK, 8, pulses=double, correlation=(1, 1))
        if carrier > 0:
            run.add(carrier, 5, 64, QPSK, 8, pulses=double, correlation=(1, 1))

    # an empty window, where M = 0
    run.add(0, 5, 64, QPSK, 8, pulses=[], correlation=(0, 0))
    configure(run, range(4), range(6), 0xF)
    run.end_samples_after_bursts()
    return run


def backpressure_traffic(run, lengths):
    mods = [QPSK, PSK8, QAM16]
    for carrier in range(4):
        for slot in range(2):
            length = lengths[slot][carrier]
            mod = mods[(carrier + slot) % 3]
            window = 0 if slot == 0 else 4
            run.add(carrier, slot, length, mod, window, u=int(run.rng.integers(0, 5)), ph=int(run.rng.integers(0, 4)),
                    phase=float(run.rng.uniform(-180, 180)), frequency=FREQUENCY[mod] / 2,
                    clock_ppm=float(run.rng.uniform(-1000, 1000)))
    configure(run, range(4), [0, 1], 0xF)
    run.end_samples_after_bursts()


def run_backpressure():
    run = Run("backpressure", 14)
    run.scenario.ready_mode = 1
    backpressure_traffic(run, [[512, 400, 300, 256], [64, 128, 200, 100]])
    return run


def run_random_stalls():
    run = Run("random_stalls", 15)
    run.scenario.ready_mode = 2
    backpressure_traffic(run, [[256, 512, 128, 384], [200, 64, 300, 100]])
    return run


def run_ready_after_valid():
    run = Run("ready_after_valid", 16)
    run.scenario.ready_mode = 3
    backpressure_traffic(run, [[384, 256, 512, 128], [100, 300, 64, 200]])
    return run


def stall_plan(run, first):
    early, late = settle(run)
    record = [b for b in early.bursts if (b.carrier, b.slot) == (first.carrier, first.slot)][0]
    return record.first_cycle + 4 * first.length + 400


def run_long_stall():
    run = Run("long_stall", 17)
    first = run.add(0, 0, 512, QPSK, 0, u=2, ph=1, phase=30.0)
    run.add(0, 1, 512, PSK8, 4, u=2, ph=2, phase=-100.0, clock_ppm=500.0)
    run.add(0, 2, 64, QAM16, 8, u=1, ph=0, phase=170.0)
    run.add(0, 3, 64, QPSK, 0, u=3, ph=3, phase=10.0)
    run.add(1, 0, 400, QAM16, 100, u=0, ph=2, phase=-40.0)
    run.add(1, 1, 128, PSK8, 6, u=4, ph=1, phase=80.0)
    run.add(1, 2, 64, QPSK, 2, u=2, ph=0, phase=-150.0)
    run.add(2, 0, 512, PSK8, 0, u=4, ph=0, phase=140.0)
    run.add(2, 1, 200, QAM16, 10, u=1, ph=3, phase=-70.0)
    run.add(2, 2, 64, QPSK, 20, u=3, ph=2, phase=20.0)
    run.add(3, 0, 450, QPSK, 40, u=3, ph=3, phase=-110.0)
    run.add(3, 1, 100, PSK8, 30, u=0, ph=1, phase=50.0)
    run.add(3, 2, 64, QAM16, 12, u=2, ph=1, phase=160.0)
    run.add(3, 3, 64, PSK8, 16, u=1, ph=2, phase=-10.0)
    sof_cycle = configure(run, range(4), [0, 1], 0xF)
    run.write_entries(sof_cycle + 100, range(4), [2, 3])
    run.end_samples_after_bursts()
    run.scenario.ready_mode = 4
    run.scenario.stall_start = stall_plan(run, first)
    run.scenario.stall_length = 8000

    early, late = settle(run)
    dropped = max(b.window_start_cycle for b in early.bursts + late.bursts if b.dropped) + READ_MARGIN
    released = max(last_release(early), last_release(late)) + READ_MARGIN

    # writes to other registers leave the drop counters alone, and a clear hits its own carrier only
    for carrier in range(4):
        run.write(dropped, bm.ADDRESS_GAINS + carrier, gains(bm.DEFAULT_KP, bm.DEFAULT_KI))
    run.write(dropped, bm.ADDRESS_ENABLE, 0xF)
    run.write(dropped, bm.ADDRESS_COEFFICIENT + 16 * 3 + 3, bm.default_coefficients()[3])
    read_after(run, dropped, [bm.ADDRESS_DROP_COUNT + c for c in range(4)])
    run.write(dropped, bm.ADDRESS_DROP_COUNT + 2, 0)
    read_after(run, dropped, [bm.ADDRESS_DROP_COUNT + c for c in range(4)])
    read_after(run, released, [bm.ADDRESS_DROP_COUNT + c for c in range(4)]
               + [slot_address(c, 2) for c in range(4)] + [slot_address(0, 3), slot_address(3, 3)])
    return run


def run_clk_reset():
    run = Run("clk_reset", 18)
    run.add(0, 0, 64, QPSK, 0, u=2, ph=0, phase=30.0)
    victim = run.add(1, 0, 256, PSK8, 10, u=3, ph=1, phase=-100.0)
    run.add(0, 0, 128, QAM16, 0, u=0, ph=2, epoch=1, phase=170.0)
    run.add(1, 0, 200, PSK8, 0, u=0, ph=1, epoch=1, phase=30.0, frequency=FREQUENCY[PSK8])
    run.add(2, 0, 64, QPSK, 0, u=0, ph=0, epoch=1, phase=-60.0)
    run.add(3, 0, 100, QAM16, 0, u=0, ph=3, epoch=1, phase=90.0)
    configure(run, [0, 1], [0, 1], 0x3, extra=[(bm.ADDRESS_GAINS + 1, gains(2, 9))])
    run.end_samples_after_bursts()

    # reset while carrier 1 is in its backward pass and an access is in flight
    early, late = settle(run)
    record = [b for b in early.bursts if (b.carrier, b.slot) == (1, 0)][0]
    reset = record.first_cycle + 4 * victim.length + 600

    # Keep the reset shorter than the filter's delay line, which shifts in
    # zeros while the clock gates are open in reset. The write in flight
    # holds the reset value, because it may land before or after the reset.
    length = 12
    run.scenario.reset_start = reset
    run.scenario.reset_length = length
    run.access(reset - 50, bm.OP_WRITE_EITHER, bm.ADDRESS_GAINS + 2, gains(bm.DEFAULT_KP, bm.DEFAULT_KI))
    release = reset + length
    run.check(release + 1, bm.ADDRESS_IDENTIFICATION)
    read_after(run, release + 1, [bm.ADDRESS_GAINS + 1, bm.ADDRESS_ENABLE, bm.ADDRESS_COEFFICIENT,
                                  bm.ADDRESS_DROP_COUNT + 1, slot_address(0, 0), slot_address(1, 0)])

    # Configure again and restart the slot count. No sample arrives between the
    # release and the new slot start, so the windows at symbol 0 see the
    # cleared filter history.
    run.write(release + 1, bm.ADDRESS_GAINS + 1, gains(2, 9))
    run.write_entries(release + 1, range(4), [0, 1], epoch=1)
    run.write(release + 1, bm.ADDRESS_ENABLE, 0xF)
    sof_cycle = run.ring_free() + CONFIG_MARGIN
    run.add_gap(release, sof_cycle - release)
    run.add_sof(range(4), sof_cycle, epoch=1)
    run.scenario.check_from = release + 100
    run.end_samples_after_bursts()
    return run


def run_ring_reset():
    run = Run("ring_reset", 19)
    run.add(0, 0, 512, QAM16, 0, u=2, ph=0, phase=30.0, frequency=FREQUENCY[QAM16])
    run.add(1, 0, 300, PSK8, 6, u=0, ph=3, phase=170.0)
    run.add(2, 0, 200, QPSK, 2, u=4, ph=1, phase=-100.0)
    run.add(3, 0, 128, QPSK, 12, u=1, ph=2, phase=0.0)
    run.add(3, 1, 256, QAM16, 4, u=2, ph=1, phase=-30.0)
    coefficient = bm.ADDRESS_COEFFICIENT + 16 * 1 + CENTRE_TAP
    sof_cycle = configure(run, range(4), [0, 1], 0xF,
                          extra=[(bm.ADDRESS_GAINS + 2, gains(2, 8)), (coefficient, 250)])
    run.end_samples_after_bursts()

    # cut an access in its handshake while bursts are in flight
    cut_start = sof_cycle + 5000
    run.access(cut_start, bm.OP_CUT, bm.ADDRESS_GAINS + 3, gains(3, 8))
    pulse = 10
    run.scenario.ring_reset_start = cut_start + 55
    run.scenario.ring_reset_length = pulse

    # The bench first sends a frame that the node must ignore, which takes ten ring cycles.
    after = cut_start + 55 + int(np.ceil((pulse + 10) * RING_CYCLE)) + 18
    run.check(after, slot_address(0, 0))
    read_after(run, after, [bm.ADDRESS_GAINS + 2, bm.ADDRESS_GAINS + 3, bm.ADDRESS_ENABLE, coefficient,
                            slot_address(0, 1), slot_address(3, 1)])
    run.write(after, bm.ADDRESS_GAINS + 0, gains(3, 8))
    return run


def run_config_during_burst():
    run = Run("config_during_burst", 20)

    # every slot-0 window spans the slot-1 start, so new coefficients wait for slot 2
    run.add(0, 0, 512, QPSK, 0, u=2, ph=1, phase=30.0)
    run.add(0, 1, 256, QAM16, 64, u=3, ph=2, phase=-100.0)
    run.add(0, 2, 128, PSK8, 10, u=1, ph=3, phase=120.0)
    run.add(1, 0, 300, PSK8, 250, u=1, ph=0, phase=170.0)
    run.add(1, 1, 128, QPSK, 60, u=2, ph=3, phase=60.0)
    run.add(1, 2, 100, QAM16, 20, u=4, ph=1, phase=-20.0)
    run.add(2, 0, 400, QAM16, 140, u=3, ph=1, phase=-60.0)
    run.add(2, 1, 150, PSK8, 40, u=0, ph=2, phase=80.0)
    run.add(2, 2, 64, QPSK, 5, u=2, ph=0, phase=-150.0)
    run.add(3, 0, 200, QPSK, 400, u=0, ph=2, phase=100.0)
    run.add(3, 1, 64, QAM16, 100, u=4, ph=0, phase=-30.0)
    run.add(3, 2, 256, PSK8, 30, u=1, ph=1, phase=10.0)
    sof_cycle = configure(run, range(4), [0, 1, 2], 0xF)
    run.end_samples_after_bursts()

    # changes that land while the slot-0 bursts are armed or in flight
    during = sof_cycle + 3000
    new_entry = bm.make_entry(100, QAM16, 50)
    run.write(during, bm.ADDRESS_GAINS + 0, gains(4, 9))
    run.write(during, bm.ADDRESS_COEFFICIENT + CENTRE_TAP, 240)
    run.write(during, bm.ADDRESS_COEFFICIENT + CENTRE_TAP - 1, 230)
    run.write(during, bm.ADDRESS_COEFFICIENT + 16 + CENTRE_TAP, 250)
    run.write(during, bm.ADDRESS_COEFFICIENT + 32 + CENTRE_TAP - 1, 212)
    run.write(during, bm.ADDRESS_COEFFICIENT + 48 + CENTRE_TAP, 236)
    run.write(during, slot_address(0, 0), new_entry)
    read_after(run, during, [bm.ADDRESS_COEFFICIENT + CENTRE_TAP, bm.ADDRESS_GAINS + 0])

    early, late = settle(run)
    start = max(last_release(early), last_release(late)) + READ_MARGIN
    read_after(run, start, [slot_address(0, 0), slot_address(0, 1), slot_address(1, 0), slot_address(3, 2),
                            bm.ADDRESS_COEFFICIENT + CENTRE_TAP - 1, bm.ADDRESS_COEFFICIENT + 16 + CENTRE_TAP,
                            bm.ADDRESS_COEFFICIENT + 32 + CENTRE_TAP - 1, bm.ADDRESS_COEFFICIENT + 48 + CENTRE_TAP])
    return run


def run_schedule():
    run = Run("schedule", 21)
    run.add_gap(6000, 2)
    run.add_gap(11003, 5)
    run.add_gap(17502, 1)

    # carrier 0, overlapping write streams and a waiting second burst
    run.add(0, 0, 300, PSK8, 300, u=4, ph=1, phase=-100.0)
    second = run.add(0, 1, 64, QPSK, 92, u=2, ph=2, phase=30.0)

    # carrier 1, a full burst over its slot end
    run.add(1, 0, 512, QAM16, 400, u=3, ph=0, phase=170.0)
    run.add(1, 1, 64, PSK8, 420, u=0, ph=1, phase=0.0)

    # carrier 2, ordinary bursts with a late slot count
    run.add(2, 0, 200, QPSK, 50, u=1, ph=3, phase=120.0)
    run.add(2, 1, 128, QAM16, 0, u=2, ph=0, phase=-60.0)
    run.write_entries(0, [0, 1, 2], [0, 1])
    run.write(0, bm.ADDRESS_ENABLE, 0x7)
    sof_cycle = run.ring_free() + CONFIG_MARGIN
    run.add_sof([0, 1], sof_cycle)
    run.add_sof([2], sof_cycle + 1020)
    run.write_entries(sof_cycle + 100, [0, 1, 2], [2])

    # Frame starts a few samples after an armed window start sample, whose
    # window has not started yet because the filter output lags the input.
    # The even cases put the frame start on every filter tap newer than the
    # centre, one to six samples on. Their slot-0 window holds noise and is
    # discarded without a drop. The odd cases keep their slot-1 burst, which
    # is served. The new frame's slot-0 burst is served in every case.
    def restart_burst(carrier, mod, window, epoch, phase, slot=0, u=2, ph=0):
        return run.add(carrier, slot, 64, mod, window, u=u, ph=ph, epoch=epoch, phase=phase, fraction=0.0,
                       es_n0=30.0, seed=(run.seed, carrier, epoch, slot))

    # first even cases, carrier 3 in mid-run and carrier 0 after its own bursts
    window = 100
    restarted = [restart_burst(3, QAM16, window, 1, 40.0), restart_burst(0, PSK8, window, 2, -70.0)]

    # carrier 3's odd case, late in its first restarted frame
    kept = restart_burst(3, PSK8, 20, 1, 110.0, slot=1, u=3, ph=1)

    # entries and enable, carrier 0's slot 0 rewritten after its first read
    run.write_entries(sof_cycle + 100, [3], [0, 1], epoch=1)
    run.write_entries(sof_cycle + 100, [0], [0], epoch=2)
    run.write(sof_cycle + 100, bm.ADDRESS_ENABLE, 0xF)

    # frame starts, one and two samples on
    run.add_sof([3], run.ring_free() + CONFIG_MARGIN)
    run.add_sof([0], run.burst_end_cycle(second), epoch=1)
    for burst, after in zip(restarted, (1, 2)):
        run.add_restart(burst.carrier, burst.epoch, 0, window, after, burst)

    # Carriers 1 and 2 get new slot-0 entries after their first reads. The
    # coefficient of carrier 1 is still pending at its frame start, where only
    # the kept odd burst holds it back.
    carrier_1 = restart_burst(1, QAM16, 290, 1, -20.0)
    carrier_2 = [restart_burst(2, PSK8, 60, 2, 150.0), restart_burst(2, PSK8, 60, 4, -130.0)]
    run.write_entries(sof_cycle + 1100, [1], [0], epoch=1)
    run.write_entries(sof_cycle + 1100, [2], [0], epoch=2)
    run.write(run.slot_cycle(1, 1) + CONFIG_MARGIN, bm.ADDRESS_COEFFICIENT + 16 + CENTRE_TAP, 236)

    # odd cases, one and two samples on
    run.add_restart(3, 2, 1, kept.window, 1, restart_burst(3, QAM16, window, 2, -150.0), kept=kept)
    late = run.find(1, 1)
    run.add_restart(1, 1, 1, late.window, 2, carrier_1, kept=late)

    # even cases on fresh frames, three to six samples on
    run.add_sof([3], run.burst_end_cycle(run.find(3, 0, 2)), epoch=3)
    run.add_restart(3, 4, 0, window, 3, restart_burst(3, QAM16, window, 4, 75.0))
    run.add_sof([2], run.burst_end_cycle(run.find(2, 1)), epoch=1)
    run.add_restart(2, 2, 0, 60, 4, carrier_2[0])
    run.add_sof([2], run.burst_end_cycle(carrier_2[0]), epoch=3)
    run.add_restart(2, 4, 0, 60, 5, carrier_2[1])
    run.add_sof([0], run.burst_end_cycle(restarted[1]), epoch=3)
    run.add_restart(0, 4, 0, window, 6, restart_burst(0, PSK8, window, 4, 20.0))
    check_restart_offsets(run)
    run.end_samples_after_bursts()
    return run


def run_registers():
    run = Run("registers", 22)
    first = run.add(0, 0, 512, QPSK, 0, u=2, ph=0, phase=30.0)
    run.add(0, 1, 64, PSK8, 4, u=2, ph=1, phase=-100.0)
    run.add(0, 2, 64, QAM16, 8, u=2, ph=2, phase=170.0)
    run.add(1, 0, 64, QPSK, 0, u=1, ph=3, phase=-30.0)
    run.add(1, 1, 64, QPSK, 0, u=1, ph=0, phase=50.0)

    # identification and error responses
    run.check(0, bm.ADDRESS_IDENTIFICATION)
    run.access(0, bm.OP_READ_ERROR, 0x0154, 0)
    run.access(0, bm.OP_WRITE_ERROR, 0x0200, 0x12345678)
    run.access(0, bm.OP_READ_ERROR, bm.ADDRESS_COEFFICIENT + CENTRE_TAP + 1, 0)
    run.access(0, bm.OP_READ_ERROR, 0x0145, 0)
    run.access(0, bm.OP_WRITE_ERROR, bm.ADDRESS_PASS_CYCLES, 1)
    run.access(0, bm.OP_WRITE_ERROR, bm.ADDRESS_IDENTIFICATION, 0)
    run.access(0, bm.OP_READ_ERROR, 0xFFFF, 0)

    # read back with unused bits set
    run.write(0, bm.ADDRESS_COEFFICIENT + 48, 0xFFFFFFFF)
    run.check(0, bm.ADDRESS_COEFFICIENT + 48)
    run.write(0, bm.ADDRESS_GAINS + 3, 0xFFFFFFFF)
    run.check(0, bm.ADDRESS_GAINS + 3)
    run.write(0, bm.ADDRESS_GAINS + 3, gains(3, 8))
    run.check(0, bm.ADDRESS_PASS_CYCLES + 2)
    sof_cycle = configure(run, [0, 1], [0, 1], 0x3)
    run.check(sof_cycle - CONFIG_MARGIN, slot_address(0, 1))
    run.check(sof_cycle - CONFIG_MARGIN, bm.ADDRESS_COEFFICIENT + CENTRE_TAP)

    # carrier 1 is switched off before its slot 1
    off = sof_cycle + 3000
    run.write(off, bm.ADDRESS_ENABLE, 0xFFFFFFF1)
    run.check(off, bm.ADDRESS_ENABLE)
    run.write_entries(off, [0, 1], [2, 3])
    run.end_samples_after_bursts()

    # a long stall makes carrier 0 drop its slot 2 burst
    run.scenario.ready_mode = 4
    run.scenario.stall_start = stall_plan(run, first)
    run.scenario.stall_length = 7000
    early, late = settle(run)
    dropped = [b for b in early.bursts if b.dropped][0]
    start = dropped.window_start_cycle + 1500
    run.check(start, bm.ADDRESS_DROP_COUNT)
    run.check(start, slot_address(0, 2))
    run.write(start, bm.ADDRESS_DROP_COUNT, 0xFFFFFFFF)
    run.check(start, bm.ADDRESS_DROP_COUNT)
    early, late = settle(run)
    start = max(last_release(early), last_release(late)) + READ_MARGIN
    read_after(run, start, [slot_address(0, 0), slot_address(0, 1), slot_address(1, 0), slot_address(1, 1),
                            bm.ADDRESS_PASS_CYCLES + 1, bm.ADDRESS_DROP_COUNT + 1])

    # every coefficient reads back after the writes to other registers
    read_after(run, start, [bm.ADDRESS_COEFFICIENT + 16 * c + m for c in range(4) for m in range(CENTRE_TAP + 1)])
    return run


RUNS = [run_workload, run_modulations, run_edges, run_backpressure, run_random_stalls, run_ready_after_valid,
        run_long_stall, run_clk_reset, run_ring_reset, run_config_during_burst, run_schedule, run_registers]


def main():
    names = sys.argv[1:]
    began = time.time()
    summary = []
    for build in RUNS:
        name = build.__name__[len("run_"):]
        if names and name not in names:
            continue
        run = build()
        early, late, cycles = finish(run)
        write_run(run, early, cycles)
        summary.append(report(run, early, cycles))
    total = sum(entry["cycles"] for entry in summary)
    errors = sum(entry["errors"] for entry in summary)
    print(f"{len(summary)} runs, {total} cycles in all, {errors} symbol errors, {time.time() - began:.1f} s")


if __name__ == "__main__":
    main()
