# Burst channel for the testbench vectors

import math

import numpy as np

import btr_model as bm

SYMBOL_RATE = 7.2e6
SAMPLE_RATE = SYMBOL_RATE * bm.SAMPLES_PER_SYMBOL
PULSE_SPAN = 16


# constellations in units of the preamble's rail amplitude
def constellation(mod):
    if mod == bm.MOD_8PSK:
        return np.array([math.sqrt(2) * complex(math.cos(a), math.sin(a)) for a in np.arange(8) * math.pi / 4])
    if mod == bm.MOD_16QAM:
        level = math.sqrt(0.2)
        rails = np.array([-3, -1, 1, 3]) * level
        return np.array([complex(i, q) for i in rails for q in rails])
    return np.array([complex(i, q) for i in (-1, 1) for q in (-1, 1)])


def burst_symbols(rng, mod, length):
    head = np.array([complex(p_i, p_q) for p_i, p_q in bm.PREAMBLE])
    points = constellation(mod)
    data = points[rng.integers(0, len(points), length - bm.PREAMBLE_LENGTH)]
    return np.concatenate([head, data])


def rrc_vector(t, beta=bm.ROLL_OFF):
    t = np.asarray(t, dtype=float)
    singular = np.abs(np.abs(4 * beta * t) - 1) < 1e-9
    zero = np.abs(t) < 1e-12
    safe = np.where(singular | zero, 0.5, t)
    numerator = np.sin(np.pi * safe * (1 - beta)) + 4 * beta * safe * np.cos(np.pi * safe * (1 + beta))
    out = numerator / (np.pi * safe * (1 - (4 * beta * safe) ** 2))
    out = np.where(zero, bm.rrc(0.0, beta), out)
    out = np.where(singular, bm.rrc(1 / (4 * beta), beta), out)
    return out


# pulse energy at four samples per symbol
PULSE_ENERGY = float(np.sum(rrc_vector(np.arange(-4 * PULSE_SPAN, 4 * PULSE_SPAN + 1) / 4.0) ** 2))


class Burst:
    def __init__(self, symbols, first_position, mod, amplitude, phase_degrees=0.0, frequency_hz=0.0,
                 clock_ppm=0.0):
        self.symbols = symbols
        self.first_position = first_position
        self.mod = mod
        self.amplitude = amplitude
        self.phase_degrees = phase_degrees
        self.frequency_hz = frequency_hz
        self.clock_ppm = clock_ppm

    def spacing(self):
        return bm.SAMPLES_PER_SYMBOL * (1.0 + self.clock_ppm * 1e-6)

    def add_to(self, signal):
        spacing = self.spacing()
        span = PULSE_SPAN * spacing
        for k, symbol in enumerate(self.symbols):
            centre = self.first_position + k * spacing
            low = max(0, int(math.ceil(centre - span)))
            high = min(len(signal), int(math.floor(centre + span)) + 1)
            if high <= low:
                continue
            n = np.arange(low, high)
            signal[low:high] += symbol * rrc_vector((n - centre) / spacing)
        start = max(0, int(self.first_position - span))
        stop = min(len(signal), int(self.first_position + len(self.symbols) * spacing + span) + 1)
        return start, stop

    def render(self, length):
        signal = np.zeros(length, dtype=complex)
        start, stop = self.add_to(signal)
        n = np.arange(start, stop)
        angle = np.radians(self.phase_degrees) + 2 * np.pi * self.frequency_hz / SAMPLE_RATE * (n - self.first_position)
        signal[start:stop] *= self.amplitude * np.exp(1j * angle)
        return signal


def noise_sigma(amplitude, es_n0_db):
    symbol_energy = amplitude ** 2 * 2.0 * PULSE_ENERGY
    return math.sqrt(symbol_energy / (2.0 * 10 ** (es_n0_db / 10.0)))


def quantize(signal):
    i = np.clip(np.round(signal.real), -128, 127).astype(int)
    q = np.clip(np.round(signal.imag), -128, 127).astype(int)
    return list(zip(i.tolist(), q.tolist()))


def carrier_stream(rng, length, bursts, amplitude, es_n0_db, levels=()):
    signal = np.zeros(length, dtype=complex)
    for burst in bursts:
        signal += burst.render(length)
    if es_n0_db is not None:
        sigma = np.full(length, noise_sigma(amplitude, es_n0_db))

        # spans with their own Es/N0, given as (start, stop, dB)
        for start, stop, level in levels:
            sigma[max(0, start):max(0, stop)] = noise_sigma(amplitude, level)
        signal += sigma * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    return quantize(signal)


# transmitted decisions at the derotator's scale
def expected_decisions(symbols, mod):
    decisions = []
    for k, symbol in enumerate(symbols):
        if k < bm.PREAMBLE_LENGTH:
            decisions.append(bm.slicer((0, 0), mod, k))
        else:
            point = symbol * bm.UNIT
            decisions.append(bm.slicer((int(round(point.real)), int(round(point.imag))), mod, k))
    return decisions
