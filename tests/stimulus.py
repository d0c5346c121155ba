import math
import random

RING_RATIO = 10

CONTROL = 0x000
APPLY = 0x001
STATUS = 0x002
RATIO = 0x004
OFFSET = 0x008
LOOP_GAIN = 0x00C
PRESET_FREQ = 0x00D
TIMING_SCALE = 0x00E
LOP_LIMIT = 0x00F

# bits that read back as 0, filled with noise on every configuration write
UNUSED_BITS = {
    CONTROL: 0xFFFFFFFC,
    RATIO: 0xFFFF0000, RATIO + 1: 0xFFFF0000, RATIO + 2: 0xFFFF0000, RATIO + 3: 0xFFFF0000,
    OFFSET: 0xFFFFFF80, OFFSET + 1: 0xFFFFFF80, OFFSET + 2: 0xFFFFFF80, OFFSET + 3: 0xFFFFFF80,
    LOOP_GAIN: 0xFFFFF0F0,
    PRESET_FREQ: 0xFF000000,
    TIMING_SCALE: 0xFFFF0000,
    LOP_LIMIT: 0xFFFF0000,
}

CORE_PORTS = ("rst_core_n", "div_sync", "sample_valid", "sample_data", "pilot_valid", "pilot_data")
RING_PORTS = ("rst_ring_n", "ring_in_valid", "ring_in_write", "ring_in_addr", "ring_in_data")


def preset_for(turns_per_period):
    return round(turns_per_period * (1 << 24)) % (1 << 24)


def q312(value):
    return round(value * 4096) & 0xFFFF


def complex_byte(i_value, q_value):
    return ((q_value & 0xFF) << 8) | (i_value & 0xFF)


class Stimulus:

    def __init__(self, core_cycles, seed, capture=False):
        self.core_cycles = core_cycles
        # in scan capture the ring node runs on clk_core, so ring edge m is core edge m
        self.capture = capture
        if capture:
            self.ring_cycles = core_cycles
        else:
            # every ring edge whose outputs are read before the last core cycle ends
            self.ring_cycles = (4 * core_cycles - 33) // (4 * RING_RATIO) + 1
        self.rng = random.Random(seed)
        self.core = {port: [0] * core_cycles for port in CORE_PORTS}
        self.core["rst_core_n"] = [1] * core_cycles
        self.ring = {port: [0] * self.ring_cycles for port in RING_PORTS}
        self.ring["rst_ring_n"] = [1] * self.ring_cycles
        self.compare_start = 0
        self.ring_compare_start = 1
        self.window = None

        # data pins carry noise whether valid or not
        for cycle in range(core_cycles):
            self.core["sample_data"][cycle] = self.rng.getrandbits(256)
            self.core["pilot_data"][cycle] = self.rng.getrandbits(16)
        for edge in range(self.ring_cycles):
            self.ring["ring_in_addr"][edge] = self.rng.getrandbits(12)
            self.ring["ring_in_data"][edge] = self.rng.getrandbits(32)

    # resets and sync

    def core_reset(self, first, release):
        for cycle in range(first, release):
            self.core["rst_core_n"][cycle] = 0

    def ring_reset(self, first, release):
        for edge in range(first, release):
            self.ring["rst_ring_n"][edge] = 0

    def sync(self, cycle):
        self.core["div_sync"][cycle] = 1

    def power_on(self, sync_at=4, core_release=40, ring_release=2):
        self.core_reset(0, core_release)
        self.ring_reset(0, ring_release)
        self.sync(sync_at)
        self.compare_start = sync_at + 8
        self.ring_compare_start = 1
        return ring_release + 4

    # sample traffic

    def samples(self, first, last, valid=None):
        for cycle in range(first, min(last, self.core_cycles)):
            self.core["sample_valid"][cycle] = 1 if valid is None else int(valid(cycle))

    def sample_words(self, first, last, word):
        for cycle in range(first, min(last, self.core_cycles)):
            self.core["sample_data"][cycle] = word(cycle)

    # pilot tone

    def pilot(self, first, last, turns_per_period, jitter=None, amplitude=100.0, valid=None, noise=0.0):
        # amplitude is a number or a function of the cycle; noise is the deviation added to I and Q
        step = turns_per_period / 4.0
        for cycle in range(first, min(last, self.core_cycles)):
            phase = step * cycle
            if jitter is not None:
                phase += jitter(cycle)
            angle = 2.0 * math.pi * phase
            level = amplitude(cycle) if callable(amplitude) else amplitude
            i_value = level * math.cos(angle)
            q_value = level * math.sin(angle)
            if noise:
                i_value += self.rng.gauss(0.0, noise)
                q_value += self.rng.gauss(0.0, noise)
            i_value = max(-128, min(127, round(i_value)))
            q_value = max(-128, min(127, round(q_value)))
            self.core["pilot_data"][cycle] = complex_byte(i_value, q_value)
            self.core["pilot_valid"][cycle] = 1 if valid is None else int(valid(cycle))

    def pilot_vector(self, first, last, i_value, q_value):
        for cycle in range(first, min(last, self.core_cycles)):
            self.core["pilot_data"][cycle] = complex_byte(i_value, q_value)
            self.core["pilot_valid"][cycle] = 1

    # ring transactions

    def ring_access(self, edge, write, addr, data):
        if edge >= self.ring_cycles:
            raise ValueError(f"ring edge {edge} is past the end of the run")
        if self.ring["ring_in_valid"][edge]:
            raise ValueError(f"two transactions at ring edge {edge}")
        self.ring["ring_in_valid"][edge] = 1
        self.ring["ring_in_write"][edge] = int(write)
        self.ring["ring_in_addr"][edge] = addr & 0xFFF
        self.ring["ring_in_data"][edge] = data & 0xFFFFFFFF
        return edge + 1

    def ring_write(self, edge, addr, data):
        return self.ring_access(edge, 1, addr, data)

    def ring_read(self, edge, addr):
        return self.ring_access(edge, 0, addr, self.rng.getrandbits(32))

    def configure(self, edge, settings, apply=True):
        for addr, data in settings:
            noise = self.rng.getrandbits(32) & UNUSED_BITS.get(addr, 0)
            edge = self.ring_write(edge, addr, data | noise)
        if apply:
            edge = self.ring_write(edge, APPLY, self.rng.getrandbits(32))
        return edge

    def read_all(self, edge):
        for addr in (CONTROL, STATUS, RATIO, RATIO + 1, RATIO + 2, RATIO + 3, OFFSET, OFFSET + 1,
                     OFFSET + 2, OFFSET + 3, LOOP_GAIN, PRESET_FREQ, TIMING_SCALE, LOP_LIMIT):
            edge = self.ring_read(edge, addr)
        return edge

    def window_figure(self, first, last):
        self.window = (first, last)


def joined(parts):
    # each part keeps its own noise, so the first part's vectors are those it has alone
    stim = Stimulus(core_cycles=sum(part.core_cycles for part in parts), seed=0)
    start = 0
    for part in parts:
        edge = start // RING_RATIO
        for port, column in part.core.items():
            stim.core[port][start:start + part.core_cycles] = column
        for port, column in part.ring.items():
            stim.ring[port][edge:edge + part.ring_cycles] = column
        start += part.core_cycles
    stim.compare_start = parts[0].compare_start
    stim.ring_compare_start = parts[0].ring_compare_start
    return stim


def base_settings(ratios=(1.0371, -0.7519, 0.5113, 1.4987), offsets=(34, 40, 50, 60), kp=2, ki=6,
                  preset=0, timing_scale=0.2617, lop_limit=8, pilot_min=0, enable=1, restart=1):
    settings = []
    for index, ratio in enumerate(ratios):
        settings.append((RATIO + index, q312(ratio)))
    for index, offset in enumerate(offsets):
        settings.append((OFFSET + index, offset))
    settings.append((LOOP_GAIN, (ki << 8) | kp))
    settings.append((PRESET_FREQ, preset))
    settings.append((TIMING_SCALE, q312(timing_scale)))
    settings.append((LOP_LIMIT, (pilot_min << 8) | lop_limit))
    settings.append((CONTROL, (restart << 1) | enable))
    return settings


def sine_jitter(amplitude, period, noise=0.0, rng=None):
    def jitter(cycle):
        value = amplitude * math.sin(2.0 * math.pi * cycle / period)
        if noise:
            value += rng.gauss(0.0, noise)
        return value
    return jitter
