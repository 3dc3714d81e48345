# Coconut-BTR reference model

import math

import numpy as np

# fixed numbers
TAPS = 13
ROLL_OFF = 0.20
SAMPLES_PER_SYMBOL = 4
SLOT_SAMPLES = 2048
FRAME_SLOTS = 64
CARRIERS = 4
BUFFER_WORDS = 512
PREAMBLE_LENGTH = 32
PREAMBLE_I_BITS = 0xFA6350EB
PREAMBLE_Q_BITS = 0x64BEE605
SEARCH_OFFSETS = 5
SEARCH_PHASES = 4
SEARCH_LAST_SAMPLE = 143
MIN_LENGTH = 64
MAX_LENGTH = 512
UNIT = 192
PSK8_AXIS = 272
PSK8_TAN_NUMERATOR = 106
QAM16_INNER = 86
QAM16_OUTER = 258
QAM16_THRESHOLD = 172
LOOP_LIMIT = 1 << 14
POSITION_BITS = 28
DEFAULT_KP = 3
DEFAULT_KI = 8
IDENTIFICATION = 0xB7B000

MOD_NONE = 0
MOD_QPSK = 1
MOD_8PSK = 2
MOD_16QAM = 3

STATUS_NONE = 0
STATUS_DONE = 1
STATUS_DROPPED = 2


# integer helpers
def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def trunc0(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


# preamble
def preamble():
    symbols = []
    for k in range(PREAMBLE_LENGTH):
        a_bit = (PREAMBLE_I_BITS >> k) & 1
        b_bit = (PREAMBLE_Q_BITS >> k) & 1
        symbols.append((1 - 2 * a_bit, 1 - 2 * b_bit))
    return symbols


PREAMBLE = preamble()


# root-raised-cosine response, t in symbols
def rrc(t, beta=ROLL_OFF):
    if t == 0:
        return 1.0 - beta + 4.0 * beta / math.pi
    if abs(abs(4.0 * beta * t) - 1.0) < 1e-12:
        angle = math.pi / (4.0 * beta)
        return beta / math.sqrt(2.0) * ((1 + 2 / math.pi) * math.sin(angle) + (1 - 2 / math.pi) * math.cos(angle))
    numerator = math.sin(math.pi * t * (1 - beta)) + 4 * beta * t * math.cos(math.pi * t * (1 + beta))
    return numerator / (math.pi * t * (1 - (4 * beta * t) ** 2))


def default_coefficients(taps=TAPS):
    half = (taps - 1) // 2
    return [round_half_away(256 * rrc((m - half) / SAMPLES_PER_SYMBOL) / rrc(0)) for m in range(half + 1)]


def full_response(coefficients):
    half = len(coefficients) - 1
    return [coefficients[min(k, 2 * half - k)] for k in range(2 * half + 1)]


# matched filter
def filter_round(acc):
    return sat((acc + 128) >> 8, 10)


def filter_point(history, coefficients):
    half = len(coefficients) - 1
    acc_i = coefficients[half] * history[half][0]
    acc_q = coefficients[half] * history[half][1]
    for m in range(half):
        acc_i += coefficients[m] * (history[m][0] + history[2 * half - m][0])
        acc_q += coefficients[m] * (history[m][1] + history[2 * half - m][1])
    return filter_round(acc_i), filter_round(acc_q)


def matched_filter(samples, coefficients, taps=None):
    half = len(coefficients) - 1
    if taps is not None and taps != 2 * half + 1:
        raise ValueError("coefficient count does not match taps")
    response = np.array(full_response(coefficients), dtype=np.int64)
    rails = np.array(samples, dtype=np.int64).reshape(-1, 2)
    count = len(rails) - half
    if count <= 0:
        return []
    outputs = []
    for rail in range(2):
        acc = np.convolve(rails[:, rail], response)[half:half + count]
        outputs.append(np.clip((acc + 128) >> 8, -512, 511))
    return list(zip(outputs[0].tolist(), outputs[1].tolist()))


# writer
def stored_sample(y):
    return sat((y[0] + 2) >> 2, 8), sat((y[1] + 2) >> 2, 8)


def pack_word(first, second):
    return ((first[0] & 0xFF) | (first[1] & 0xFF) << 8
            | (second[0] & 0xFF) << 16 | (second[1] & 0xFF) << 24)


def unpack_word(word):
    first = (to_signed(word, 8), to_signed(word >> 8, 8))
    second = (to_signed(word >> 16, 8), to_signed(word >> 24, 8))
    return first, second


def window_word(window, m):
    return pack_word(stored_sample(window[4 * m]), stored_sample(window[4 * m + 2]))


class BufferImage:
    def __init__(self):
        self.memory = [None] * BUFFER_WORDS
        self.pre = (0, 0)
        self.post = [0, 0]


def write_burst(window, before, u, length):
    image = BufferImage()
    image.pre = stored_sample(before) if u == 0 else stored_sample(window[4 * u - 2])
    for m in range(u + length + 2):
        virtual = m - u
        if virtual >= BUFFER_WORDS:
            image.post[virtual - BUFFER_WORDS] = window_word(window, m)
        else:
            image.memory[m % BUFFER_WORDS] = window_word(window, m)
    return image


def read_stored(image, u, length, index):
    index = clamp(index, -1, 2 * length + 3)
    if index < 0:
        return image.pre
    virtual = index >> 1
    if virtual >= BUFFER_WORDS:
        word = image.post[virtual - BUFFER_WORDS]
    else:
        word = image.memory[(u + virtual) % BUFFER_WORDS]
    return unpack_word(word)[index & 1]


def direct_stored(window, before, u, length):
    samples = []
    for index in range(-1, 2 * length + 4):
        j = 4 * u + 2 * index
        samples.append(stored_sample(before if j < 0 else window[j]))
    return samples


# preamble search
def search(window):
    candidates = []
    best = None
    for u in range(SEARCH_OFFSETS):
        for ph in range(SEARCH_PHASES):
            acc_i = 0
            acc_q = 0
            for k, (p_i, p_q) in enumerate(PREAMBLE):
                y_i, y_q = window[4 * (u + k) + ph]
                acc_i += p_i * y_i + p_q * y_q
                acc_q += p_i * y_q - p_q * y_i
            a_i = acc_i >> 4
            a_q = acc_q >> 4
            metric = a_i * a_i + a_q * a_q
            candidate = {"u": u, "ph": ph, "A_i": acc_i, "A_q": acc_q, "a_i": a_i, "a_q": a_q, "M": metric}
            candidates.append(candidate)
            if best is None or metric > best["M"]:
                best = candidate
    if best["M"] == 0:
        w_i = 0
        w_q = 0
    else:
        w_i = sat(trunc0((1 << 19) * best["a_i"], best["M"]), 15)
        w_q = sat(trunc0(-(1 << 19) * best["a_q"], best["M"]), 15)
    return {"candidates": candidates, "u": best["u"], "ph": best["ph"], "a_i": best["a_i"],
            "a_q": best["a_q"], "M": best["M"], "w_i": w_i, "w_q": w_q}


# interpolation and loop
def farrow(s_m1, s_0, s_1, s_2, mu):
    c0 = 6 * s_0
    c1 = 6 * s_1 - 2 * s_m1 - 3 * s_0 - s_2
    c2 = 3 * (s_m1 + s_1) - 6 * s_0
    c3 = (s_2 - s_m1) + 3 * (s_0 - s_1)
    t1 = ((c3 * mu) >> 10) + c2
    t2 = ((t1 * mu) >> 10) + c1
    z = ((t2 * mu) >> 10) + c0
    return {"C0": c0, "C1": c1, "C2": c2, "C3": c3, "t1": t1, "t2": t2, "z": z}


def derotate(z, w):
    d_i = sat((z[0] * w[0] - z[1] * w[1] + 512) >> 10, 10)
    d_q = sat((z[0] * w[1] + z[1] * w[0] + 512) >> 10, 10)
    return d_i, d_q


def sign_level(value, level):
    return level if value >= 0 else -level


def slicer(d, mod, k):
    if k < PREAMBLE_LENGTH:
        return UNIT * PREAMBLE[k][0], UNIT * PREAMBLE[k][1]
    if mod == MOD_8PSK:
        mag_i = abs(d[0])
        mag_q = abs(d[1])
        if 256 * mag_q < PSK8_TAN_NUMERATOR * mag_i:
            return sign_level(d[0], PSK8_AXIS), 0
        if 256 * mag_i < PSK8_TAN_NUMERATOR * mag_q:
            return 0, sign_level(d[1], PSK8_AXIS)
        return sign_level(d[0], UNIT), sign_level(d[1], UNIT)
    if mod == MOD_16QAM:
        return tuple(sign_level(v, QAM16_INNER if abs(v) < QAM16_THRESHOLD else QAM16_OUTER) for v in d)
    return sign_level(d[0], UNIT), sign_level(d[1], UNIT)


def timing_error(decision_previous, d, decision, d_previous):
    return (decision_previous[0] * d[0] + decision_previous[1] * d[1]
            - decision[0] * d_previous[0] - decision[1] * d_previous[1])


def loop_filter(signed_error, error, integral, kp, ki):
    proportional = clamp(signed_error >> kp, -LOOP_LIMIT, LOOP_LIMIT)
    integral = clamp(integral + (error >> ki), -LOOP_LIMIT, LOOP_LIMIT)
    return proportional, integral


def nco_step(x, step, integral, proportional):
    return to_signed(x + step * ((1 << 17) + integral) + proportional, POSITION_BITS)


def result_field(status, u=0, ph=0, freq=0):
    return (freq & 0x1F) << 7 | (ph & 3) << 5 | (u & 7) << 2 | (status & 3)


def frequency_field(integral):
    return sat(integral >> 9, 5)


def run_burst(stored, length, u, ph, w, kp, ki, mod):
    if callable(stored):
        reader = stored
    else:
        reader = lambda index: stored[index + 1]
    p_history = []
    i_history = []
    trace = []
    symbols = []
    x = ph << 15
    integral = 0
    previous = None
    for j in range(2 * length):

        # position from the correction three instants back
        if j > 0:
            step = 1 if j < length else (0 if j == length else -1)
            old_integral = i_history[j - 3] if j >= 3 else 0
            old_proportional = p_history[j - 3] if j >= 3 else 0
            x = nco_step(x, step, old_integral, old_proportional)
            nominal = (ph << 15) + ((j if j < length else 2 * length - 1 - j) << 17)
            x = clamp(x, nominal - (1 << 18), nominal + (1 << 18))
        n = x >> 16
        mu = (x >> 6) & 1023

        # four clamped samples and the interpolant
        indices = [clamp(n + offset, -1, 2 * length + 3) for offset in (-1, 0, 1, 2)]
        samples = [reader(index) for index in indices]
        z = tuple(farrow(*[s[rail] for s in samples], mu)["z"] for rail in range(2))
        d = derotate(z, w)

        # decision, error and loop filter
        k = j if j < length else 2 * length - 1 - j
        direction = 1 if j < length else -1
        decision = slicer(d, mod, k)
        if j == 0 or j == length:
            error = 0
        else:
            error = timing_error(previous[1], d, decision, previous[0])
        signed_error = direction * error
        proportional, integral = loop_filter(signed_error, error, integral, kp, ki)
        p_history.append(proportional)
        i_history.append(integral)
        previous = (d, decision)

        trace.append({"j": j, "x": x, "n": n, "mu": mu, "indices": indices, "z": z, "d": d,
                      "D": decision, "e": error, "E": signed_error, "P": proportional, "I": integral})
        if j >= length:
            symbols.append({"index": k, "last": int(k == 0), "i": d[0], "q": d[1]})

    freq = frequency_field(integral)
    return {"trace": trace, "symbols": symbols, "I_final": integral, "freq": freq,
            "result": result_field(STATUS_DONE, u, ph, freq)}


# register map
ADDRESS_SLOT_TABLE_END = 0x0100
ADDRESS_COEFFICIENT = 0x0100
ADDRESS_GAINS = 0x0140
ADDRESS_ENABLE = 0x0144
ADDRESS_DROP_COUNT = 0x0148
ADDRESS_PASS_CYCLES = 0x014C
ADDRESS_IDENTIFICATION = 0x0150

OP_WRITE = 0
OP_READ = 1
OP_READ_ANY = 2
OP_WRITE_ERROR = 3
OP_READ_ERROR = 4
OP_WRITE_EITHER = 5
OP_READ_EITHER = 6
OP_WAIT = 7
OP_CUT = 8
WRITE_OPS = (OP_WRITE, OP_WRITE_ERROR, OP_WRITE_EITHER)
READ_OPS = (OP_READ, OP_READ_ANY, OP_READ_ERROR, OP_READ_EITHER)


def entry_fields(entry):
    length = max(entry & 0x1FF, MIN_LENGTH - 1) + 1
    return {"length": length, "mod": (entry >> 9) & 3, "window": (entry >> 11) & 0x1FF}


def make_entry(length, mod, window):
    return (length - 1) & 0x1FF | (mod & 3) << 9 | (window & 0x1FF) << 11


class Access:
    def __init__(self, start, op, address=0, data=0):
        self.start = start
        self.op = op
        self.address = address
        self.data = data
        self.write = op in WRITE_OPS or op == OP_CUT
        self.send = None
        self.land = None
        self.read_value = None
        self.error = None


class Scenario:
    def __init__(self, cycles, taps=TAPS):
        self.cycles = cycles
        self.taps = taps
        self.samples = []
        self.ring = []
        self.ready_mode = 0
        self.seed = 1
        self.stall_start = 0
        self.stall_length = 0
        self.reset_start = 0
        self.reset_length = 0
        self.ring_reset_start = 0
        self.ring_reset_length = 0
        self.check_from = 0
        self.print_figures = 0


# The specification bounds these latencies without fixing them. The generator
# runs every scenario with the early and the late set and accepts it only when
# both give the same symbols, drops and read data.
class Timing:
    def __init__(self, early=True):
        self.ring_land = 40 if early else 110
        self.ring_access = 100 if early else 200
        self.ring_cycle = 5.76
        self.reset_sync = 2 if early else 3
        self.filter_latency = 3 if early else 14
        self.ready_latency = 4 if early else 16
        self.start_latency = 2 if early else 32
        self.symbol_latency = 8 if early else 16
        self.release_latency = 1 if early else 10
        self.ready_probability = 0.6 if early else 0.3
        self.cut_performed = early


class BurstRecord:
    def __init__(self, carrier, slot, entry, gains, start_position):
        self.carrier = carrier
        self.slot = slot
        self.entry = entry
        fields = entry_fields(entry)
        self.length = fields["length"]
        self.mod = fields["mod"]
        self.window_symbol = fields["window"]
        self.kp, self.ki = gains
        self.start_position = start_position
        self.window = []
        self.before = (0, 0)
        self.buffer = None
        self.dropped = False
        self.search = None
        self.result = None
        self.window_start_cycle = None
        self.last_input_cycle = None
        self.ready_cycle = None
        self.first_cycle = None
        self.last_cycle = None
        self.symbols = []


class CarrierState:
    def __init__(self, coefficients):
        self.history = []
        self.outputs = []
        self.synced = False
        self.slot = 0
        self.index = 0
        self.armed = []
        self.windows = []
        self.coefficients = list(coefficients)
        self.written = list(coefficients)
        self.pending = {}
        self.buffers = [None, None]
        self.queue = []
        self.context = None
        self.next_instant = 0


class Block:
    def __init__(self, scenario, timing):
        self.scenario = scenario
        self.timing = timing
        self.taps = scenario.taps
        self.half = (self.taps - 1) // 2
        self.defaults = default_coefficients(self.taps)
        self.slot_table = [None] * (CARRIERS * FRAME_SLOTS)
        self.bursts = []
        self.transfers = [[] for _ in range(CARRIERS)]
        self.applies = []
        self.rng = np.random.default_rng(scenario.seed)
        self.reset_state()

    def reset_state(self):
        self.carriers = [CarrierState(self.defaults) for _ in range(CARRIERS)]
        self.gains = [(DEFAULT_KP, DEFAULT_KI)] * CARRIERS
        self.enable = 0
        self.drop_count = [0] * CARRIERS
        self.pass_cycles = [0] * CARRIERS
        self.pipeline = [None] * self.timing.symbol_latency
        self.output = []
        self.frozen = False
        self.events = []
        self.previous_valid = False

    # ring accesses
    def schedule_ring(self):
        timing = self.timing
        free = 0
        for access in self.scenario.ring:
            if access.op == OP_WAIT:
                free = max(free, access.start)
                continue
            send = max(access.start, free)
            access.send = send
            access.land = send + timing.ring_land
            free = send + timing.ring_access
            cut = self.ring_reset_window()
            if access.op == OP_CUT:
                if not (cut[0] <= access.land + 60 and send <= cut[1]):
                    raise ValueError(f"access at {access.start} is not cut by the ring reset")
                free = max(send, cut[1])
                if not timing.cut_performed:
                    access.land = None
            elif cut[0] <= free and send <= cut[1]:
                raise ValueError(f"ring reset hits access at {access.start} that expects a response")

    def ring_reset_window(self):
        scenario = self.scenario
        if not scenario.ring_reset_start:
            return (-1, -1)
        end = scenario.ring_reset_start + int(math.ceil(scenario.ring_reset_length * self.timing.ring_cycle))
        return (scenario.ring_reset_start, end + int(3 * self.timing.ring_cycle))

    def in_reset(self, cycle):
        scenario = self.scenario
        if not scenario.reset_start:
            return False
        return scenario.reset_start <= cycle < scenario.reset_start + scenario.reset_length + self.timing.reset_sync

    def register_read(self, address):
        if address < ADDRESS_SLOT_TABLE_END:
            value = self.slot_table[address]
            return value
        if ADDRESS_COEFFICIENT <= address < ADDRESS_GAINS:
            carrier, m = divmod(address - ADDRESS_COEFFICIENT, 16)
            if m <= self.half:
                return self.carriers[carrier].written[m] & 0x3FF
            return None
        if ADDRESS_GAINS <= address < ADDRESS_GAINS + CARRIERS:
            kp, ki = self.gains[address - ADDRESS_GAINS]
            return kp | ki << 4
        if address == ADDRESS_ENABLE:
            return self.enable
        if ADDRESS_DROP_COUNT <= address < ADDRESS_DROP_COUNT + CARRIERS:
            return self.drop_count[address - ADDRESS_DROP_COUNT]
        if ADDRESS_PASS_CYCLES <= address < ADDRESS_PASS_CYCLES + CARRIERS:
            return self.pass_cycles[address - ADDRESS_PASS_CYCLES] & 0x1FFF
        if address == ADDRESS_IDENTIFICATION:
            return IDENTIFICATION << 8 | self.taps
        return None

    def register_write(self, cycle, address, data):
        if address < ADDRESS_SLOT_TABLE_END:
            self.slot_table[address] = data & 0xFFFFFFFF
            return True
        if ADDRESS_COEFFICIENT <= address < ADDRESS_GAINS:
            carrier, m = divmod(address - ADDRESS_COEFFICIENT, 16)
            if m > self.half:
                return False
            state = self.carriers[carrier]
            state.written[m] = to_signed(data, 10)
            state.pending[m] = to_signed(data, 10)
            return True
        if ADDRESS_GAINS <= address < ADDRESS_GAINS + CARRIERS:
            self.gains[address - ADDRESS_GAINS] = (data & 15, (data >> 4) & 15)
            return True
        if address == ADDRESS_ENABLE:
            self.enable = data & 15
            return True
        if ADDRESS_DROP_COUNT <= address < ADDRESS_DROP_COUNT + CARRIERS:
            self.drop_count[address - ADDRESS_DROP_COUNT] = 0
            return True
        return False

    def land_access(self, cycle, access):
        if self.in_reset(cycle):
            access.error = True
            return
        if access.write:
            access.error = not self.register_write(cycle, access.address, access.data)
        else:
            value = self.register_read(access.address)
            access.error = value is None
            access.read_value = value

    # coefficients wait for a slot start of a quiet carrier
    def apply_pending(self, cycle, carrier):
        state = self.carriers[carrier]
        earlier_armed = [burst for burst in state.armed if burst.slot != state.slot]
        if state.pending and not state.windows and not earlier_armed:
            for m, value in state.pending.items():
                state.coefficients[m] = value
            state.pending = {}
            self.applies.append((cycle, carrier))

    # input, filter and writer
    def take_sample(self, cycle, sof, carrier, sample):
        state = self.carriers[carrier]
        position = len(state.history)
        state.history.append(sample)

        # A burst is matched by the slot and index of its window start sample,
        # so one whose start sample falls in the new count is never served.
        if sof:
            state.synced = True
            state.slot = 0
            state.index = 0
            state.armed = [burst for burst in state.armed if burst.start_position < position]
        elif state.synced:
            state.index += 1
            if state.index == SLOT_SAMPLES:
                state.index = 0
                state.slot = (state.slot + 1) % FRAME_SLOTS

        # A slot start clears only the armed burst of its own slot parity,
        # enabled or not, and then reads the entry and the gains. An odd burst
        # whose start sample came just before a frame start stays armed, so it
        # is served and holds back pending coefficients at that start.
        if state.synced and state.index == 0:
            state.armed = [burst for burst in state.armed if burst.slot % 2 != state.slot % 2]
            address = carrier * FRAME_SLOTS + state.slot
            entry = self.slot_table[address]
            if (self.enable >> carrier) & 1:
                if entry is None:
                    raise ValueError(f"carrier {carrier} slot {state.slot} entry never written")
                if entry_fields(entry)["mod"] != MOD_NONE:
                    burst = BurstRecord(carrier, state.slot, entry, self.gains[carrier],
                                        position + SAMPLES_PER_SYMBOL * entry_fields(entry)["window"])
                    state.armed.append(burst)

        # filter output centred half a filter back
        centre = position - self.half
        if centre < 0:
            if state.synced and state.index == 0:
                self.apply_pending(cycle, carrier)
            return
        support = [state.history[k] if k >= 0 else (0, 0) for k in range(centre - self.half, centre + self.half + 1)]
        y = filter_point(support, state.coefficients)
        state.outputs.append(y)
        self.window_step(cycle, carrier, centre, y)
        if state.synced and state.index == 0:
            self.apply_pending(cycle, carrier)

    def window_step(self, cycle, carrier, centre, y):
        state = self.carriers[carrier]
        timing = self.timing

        # window start chooses a buffer
        for burst in [b for b in state.armed if b.start_position == centre]:
            state.armed.remove(burst)
            burst.window_start_cycle = cycle + timing.filter_latency
            self.bursts.append(burst)
            free = [k for k in range(2) if state.buffers[k] is None]
            if not free:
                burst.dropped = True
                self.drop_count[carrier] = min(255, self.drop_count[carrier] + 1)
                self.events.append((burst.window_start_cycle + 2, "writeback", burst))
                continue
            burst.buffer = free[0]
            state.buffers[free[0]] = burst
            before_position = centre - 2
            if before_position >= 0:
                burst.before = state.outputs[before_position]
            else:
                support = [state.history[k] if k >= 0 else (0, 0)
                           for k in range(before_position - self.half, before_position + self.half + 1)]
                burst.before = filter_point(support, state.coefficients)
            state.windows.append(burst)

        # collect window samples
        for burst in list(state.windows):
            burst.window.append(y)
            count = len(burst.window)
            if count == SEARCH_LAST_SAMPLE + 1:
                burst.search = search(burst.window)
            if burst.search is not None:
                u = burst.search["u"]
                if count == SAMPLES_PER_SYMBOL * (u + burst.length + 1) + 3:
                    state.windows.remove(burst)
                    burst.last_input_cycle = cycle
                    burst.ready_cycle = cycle + timing.filter_latency + timing.ready_latency
                    self.finish_window(burst)
                    self.events.append((burst.ready_cycle, "ready", burst))

    def finish_window(self, burst):
        found = burst.search
        u = found["u"]
        image = write_burst(burst.window, burst.before, u, burst.length)
        reader = lambda index: read_stored(image, u, burst.length, index)
        burst.result = run_burst(reader, burst.length, u, found["ph"], (found["w_i"], found["w_q"]),
                                 burst.kp, burst.ki, burst.mod)
        burst.symbols = burst.result["symbols"]

    # bank, loop and output stage
    def ready_level(self, cycle):
        scenario = self.scenario
        mode = scenario.ready_mode
        if mode == 1:
            return (0, 1, 1, 0)[cycle % 4] == 1
        if mode == 2:
            return self.rng.random() < self.timing.ready_probability
        if mode == 3:
            return self.previous_valid
        if mode == 4:
            return not (scenario.stall_start <= cycle < scenario.stall_start + scenario.stall_length)
        return True

    def bank_step(self, cycle):
        carrier = cycle % 4
        state = self.carriers[carrier]
        issued = None
        if not self.frozen:
            if state.context is None and state.queue and cycle >= state.queue[0].ready_cycle + self.timing.start_latency:
                state.context = state.queue.pop(0)
                state.next_instant = 0
                state.context.first_cycle = cycle
            burst = state.context
            if burst is not None:
                j = state.next_instant
                if j >= burst.length:
                    issued = (burst, burst.symbols[j - burst.length])
                state.next_instant += 1
                if state.next_instant == 2 * burst.length:
                    burst.last_cycle = cycle
                    state.context = None
                    self.events.append((cycle + self.timing.release_latency, "release", burst))

            # symbol pipeline
            self.pipeline.append(issued)
            arriving = self.pipeline.pop(0)
            if arriving is not None:
                self.output.append(arriving)

        # output register and skid buffer
        valid = bool(self.output)
        ready = self.ready_level(cycle)
        if valid and ready:
            burst, symbol = self.output.pop(0)
            self.transfers[burst.carrier].append((cycle, burst, symbol))
        self.previous_valid = bool(self.output)
        self.frozen = len(self.output) >= 2

    def handle_event(self, cycle, kind, burst):
        state = self.carriers[burst.carrier]
        if kind == "ready":
            state.queue.append(burst)
        elif kind == "release":
            state.buffers[burst.buffer] = None
            self.pass_cycles[burst.carrier] = burst.last_cycle - burst.first_cycle + 1
            self.write_back(burst)
        elif kind == "writeback":
            self.write_back(burst)

    def write_back(self, burst):
        address = burst.carrier * FRAME_SLOTS + burst.slot
        if burst.dropped:
            field = result_field(STATUS_DROPPED)
        else:
            field = burst.result["result"]
        self.slot_table[address] = (self.slot_table[address] or 0) & 0x000FFFFF | field << 20

    def run(self):
        scenario = self.scenario
        self.schedule_ring()
        landings = {}
        for access in scenario.ring:
            if access.land is not None and access.op != OP_WAIT:
                landings.setdefault(access.land, []).append(access)
        was_reset = False
        for cycle in range(scenario.cycles):
            if self.in_reset(cycle):
                if not was_reset:
                    self.reset_state()
                    was_reset = True
                for access in landings.get(cycle, []):
                    self.land_access(cycle, access)
                continue
            was_reset = False
            for access in landings.get(cycle, []):
                self.land_access(cycle, access)
            due = [event for event in self.events if event[0] == cycle]
            if due:
                self.events = [event for event in self.events if event[0] != cycle]
                for _, kind, burst in due:
                    self.handle_event(cycle, kind, burst)
            if cycle < len(scenario.samples):
                valid, sof, carrier, i, q = scenario.samples[cycle]
                if valid:
                    self.take_sample(cycle, sof, carrier, (i, q))
            self.bank_step(cycle)
        return self


def run_block(scenario, timing=None):
    return Block(scenario, timing or Timing()).run()
