import json
import math
import random

import pytest

from model import JcSubcarrier, JcTop, run
from model.cli import main as cli_main
from model.estimator import RUN, Cordic, Scaler, cordic_first_stage, cordic_iterations, cordic_phase, \
    cordic_stage_2_x, pilot_level, wrap16
from model.ring import (
    APPLY, CONTROL, LOOP_GAIN, LOP_LIMIT, OFFSET, PRESET_FREQ, RATIO, RESET_REGISTERS, STATUS, TIMING_SCALE,
    ActiveConfig, CoreConfig,
)
from model.subcarrier import FARROW_POINTS, Gearbox, pack_half, rotate_half, unpack_half
from model.tables import CORDIC_ANGLES, COSINE, SINE

TURN = 1 << 16
LOOP_TURN = 1 << 24
IDLE_RING = {"ring_in_valid": 0, "ring_in_write": 0, "ring_in_addr": 0, "ring_in_data": 0}


def phase_distance(a, b):
    return abs(((a - b + TURN / 2) % TURN) - TURN / 2)


def pilot_word(phase_turns, amplitude=100):
    i = round(amplitude * math.cos(2 * math.pi * phase_turns))
    q = round(amplitude * math.sin(2 * math.pi * phase_turns))
    return (i & 0xFF) | ((q & 0xFF) << 8)


class Driver:
    def __init__(self, farrow_order=2):
        self.top = JcTop(farrow_order)
        self.core_cycle = 0
        self.ring_cycle = 0
        self.core = {
            "rst_core_n": 0, "div_sync": 0, "sample_valid": 0, "sample_data": 0,
            "pilot_valid": 0, "pilot_data": 0,
        }
        self.ring = dict(IDLE_RING, rst_ring_n=0)
        self.ring_queue = []
        self.ring_log = []

    def step(self, **changes):
        self.core.update(changes)
        edge_time = self.core_cycle + 0.5
        while self.ring_cycle * 10 + 3.25 < edge_time:
            transaction = self.ring_queue.pop(0) if self.ring_queue else IDLE_RING
            self.ring_log.append(self.top.ring_edge(dict(self.ring, **transaction)))
            self.ring_cycle += 1
        self.core_cycle += 1
        return self.top.core_edge(self.core)

    def run(self, cycles, **changes):
        return [self.step(**changes) for _ in range(cycles)]

    def write(self, addr, data):
        self.ring_queue.append({"ring_in_valid": 1, "ring_in_write": 1, "ring_in_addr": addr, "ring_in_data": data})

    def read(self, addr):
        self.ring_queue.append({"ring_in_valid": 1, "ring_in_write": 0, "ring_in_addr": addr, "ring_in_data": 0})

    def reads(self, addr):
        return [
            out["ring_out_data"] for out in self.ring_log
            if out["ring_out_valid"] and not out["ring_out_write"] and out["ring_out_addr"] == addr
        ]

    def start(self, writes=()):
        self.run(3, div_sync=0)
        self.step(div_sync=1)
        self.run(12, div_sync=0)
        self.ring["rst_ring_n"] = 1
        # the first ring write lands at ring edge q+4
        self.run(40)
        self.core["rst_core_n"] = 1
        for addr, data in writes:
            self.write(addr, data)
        self.write(APPLY, 0)


# tables and CORDIC

def test_cordic_angles_are_rounded_arctangents():
    assert CORDIC_ANGLES == tuple(round(math.atan(2.0 ** -i) / (2 * math.pi) * TURN) for i in range(14))


def test_cordic_phase_against_atan2():
    # within 40 LSB (0.22 degree) from a magnitude of 64, 12 LSB from 256
    rng = random.Random(1)
    for _ in range(3000):
        angle = rng.uniform(0, 2 * math.pi)
        radius = rng.uniform(64, 508)
        i, q = round(radius * math.cos(angle)), round(radius * math.sin(angle))
        ideal = math.atan2(q, i) / (2 * math.pi) * TURN
        assert phase_distance(cordic_phase(i, q), ideal) <= (12 if radius >= 256 else 40)
    for i, q, ideal in ((300, 0, 0), (-300, 0, 0x8000), (0, 300, 0x4000), (0, -300, 0xC000)):
        assert phase_distance(cordic_phase(i, q), ideal) <= 12


def test_sine_table_against_sin():
    for index in range(1024):
        assert abs(SINE[index] - 256 * math.sin(2 * math.pi * index / 1024)) <= 0.5
        assert abs(COSINE[index] - 256 * math.cos(2 * math.pi * index / 1024)) <= 0.5
    assert min(SINE) == -256 and max(SINE) == 256


def test_rotator_against_ideal_derotation():
    # within 1 LSB of a de-rotation by the table's own 10-bit phase
    rng = random.Random(2)
    for _ in range(2000):
        samples = [rng.randint(-128, 127) for _ in range(8)]
        phases = (rng.randrange(TURN), rng.randrange(TURN))
        rotated = rotate_half(samples, *phases)
        for sample in range(2):
            angle = (phases[sample] >> 6) / 1024 * 2 * math.pi
            for polarization in range(2):
                base = 4 * sample + 2 * polarization
                i, q = samples[base], samples[base + 1]
                ideal_i = i * math.cos(angle) + q * math.sin(angle)
                ideal_q = q * math.cos(angle) - i * math.sin(angle)
                assert abs(rotated[base] - max(-128, min(127, ideal_i))) <= 1.0
                assert abs(rotated[base + 1] - max(-128, min(127, ideal_q))) <= 1.0


# Farrow interpolator

@pytest.mark.parametrize("order", [1, 2, 3])
def test_farrow_against_ideal_fractional_delay(order):
    # slow sinusoid (0.02 cycle per sample, amplitude 100): within 1.25 LSB
    point = FARROW_POINTS[order]
    for theta in (0.0, 0.7, 1.9):
        x = [round(100 * math.sin(2 * math.pi * 0.02 * n + theta)) for n in range(40)]
        for mu in range(-1024, 1024, 61):
            for n in range(1, 37):
                ideal = 100 * math.sin(2 * math.pi * 0.02 * (n + mu / 2048) + theta)
                assert abs(point(x[n - 1], x[n], x[n + 1], x[n + 2], mu) - ideal) <= 1.25


@pytest.mark.parametrize("order", [1, 2, 3])
def test_farrow_passes_samples_at_zero_offset(order):
    point = FARROW_POINTS[order]
    rng = random.Random(order)
    for _ in range(500):
        window = [rng.randint(-128, 127) for _ in range(4)]
        assert point(*window, 0) == window[1]


def subcarrier_run(partition, halves, valids, timing=0, phase=0):
    words = []
    for cycle in range(len(halves) + 40):
        active = cycle < len(halves)
        load = partition.ph2 == 0
        partition.step(
            1, int(cycle == 0), valids[cycle] if active else 0, halves[cycle] if active else 0,
            int(cycle % 4 == 1), phase, timing,
        )
        if load and partition.lane_valid:
            words.append(partition.lane_data)
    return words


def lane_halves(words):
    halves = []
    for word in words:
        halves += [word & ((1 << 64) - 1), word >> 64]
    return halves


@pytest.mark.parametrize("order", [1, 2, 3])
def test_subcarrier_fractional_delay_end_to_end(order):
    mu = 700
    frequency = 0.015
    partition = JcSubcarrier(order)
    stream_samples = [
        [round(90 * math.sin(2 * math.pi * frequency * n + stream)) for n in range(400)] for stream in range(4)
    ]
    halves = [pack_half([stream_samples[k % 4][2 * m + k // 4] for k in range(8)]) for m in range(200)]
    valids = [0] * 20 + [1] * 180
    output = lane_halves(subcarrier_run(partition, halves, valids, timing=mu))
    # the first output is half 21, whose window opens with half 20
    assert len(output) >= 150
    for offset, half in enumerate(output):
        samples = unpack_half(half)
        for k in range(8):
            n = 2 * (21 + offset) + k // 4
            ideal = 90 * math.sin(2 * math.pi * frequency * (n + mu / 2048) + k % 4)
            assert abs(samples[k] - ideal) <= 1.25


# gearbox

def test_gearbox_packs_halves_with_gaps_in_order():
    rng = random.Random(5)
    gearbox = Gearbox()
    sent = []
    received = []
    for cycle in range(4000):
        valid = rng.random() < 0.7
        half = rng.getrandbits(64)
        if valid:
            sent.append(half)
        load = cycle % 2 == 0
        gearbox.clock(half, valid, load, False, False)
        if load and gearbox.lane_valid:
            received.append(gearbox.lane_data)
    halves = lane_halves(received)
    assert halves == sent[:len(halves)]
    assert len(sent) - len(halves) <= 5


def test_gearbox_flush_on_phase_move():
    gearbox = Gearbox()
    gearbox.clock(0xA, True, True, False, False)
    gearbox.clock(0xB, True, False, False, False)
    assert gearbox.buffer_valid
    gearbox.clock(0xC, True, True, False, False)
    assert gearbox.lane_valid and gearbox.lane_data == (0xB << 64) | 0xA
    gearbox.clock(0xD, True, False, True, False)
    assert not gearbox.pending_valid and not gearbox.buffer_valid
    assert gearbox.lane_valid and gearbox.lane_data == (0xB << 64) | 0xA
    gearbox.clock(0xE, True, False, False, False)
    gearbox.clock(0xF, True, True, False, False)
    assert gearbox.lane_data == (0xF << 64) | 0xE


def test_subcarrier_gaps_deliver_every_valid_window():
    rng = random.Random(6)
    partition = JcSubcarrier(2)
    halves = [rng.getrandbits(64) for _ in range(600)]
    valids = [0] * 10 + [int(rng.random() < 0.85) for _ in range(590)]
    output = lane_halves(subcarrier_run(partition, halves, valids))
    expected = [halves[m] for m in range(1, 599) if valids[m - 1] and valids[m] and valids[m + 1]]
    # zero phase and zero offset pass samples unchanged
    assert output == expected[:len(output)]
    assert len(expected) - len(output) <= 1


def test_partition_ports():
    partition = JcSubcarrier(3)
    ports = {"rst_n": 1, "div_sync": 0, "sample_valid": 0, "sample_data": 0, "est_strobe": 0,
             "est_phase": 0x1234, "est_timing": 0xC00}
    clocks = []
    for cycle in range(12):
        outputs = partition.core_edge(dict(ports, est_strobe=int(cycle in (2, 6))))
        clocks.append(outputs["clk_d2_out"])
    assert set(outputs) == {"lane_valid", "lane_data", "clk_d2_out", "scan_out"}
    assert partition.interpolator.mu_prev == -1024 and partition.interpolator.next == 0x1234
    assert clocks[4:] == [clocks[4], 1 - clocks[4]] * 4
    with pytest.raises(ValueError):
        partition.core_edge({"test_mode": 1})
    with pytest.raises(ValueError):
        JcSubcarrier(4)


# dividers and sample path

def test_divided_clocks_after_div_sync():
    top = JcTop()
    rises_d2 = []
    rises_d4 = []
    base = {"rst_core_n": 0, "div_sync": 0}
    for edge in range(30):
        top.core_edge(dict(base, div_sync=int(edge == 7)))
        if top.partitions[0].d2_q:
            rises_d2.append(edge)
        if top.d4_q:
            rises_d4.append(edge)
    # div_sync high before edge 7
    assert [edge for edge in rises_d2 if edge > 7][:3] == [10, 12, 14]
    assert [edge for edge in rises_d4 if edge > 7][:2] == [12, 16]


def test_sample_reaches_partition_after_offset_plus_three():
    driver = Driver()
    driver.start([(OFFSET + 2, 50), (CONTROL, 1)])
    driver.run(200)
    assert driver.top.config.active.offsets[2] == 50
    pinned = driver.core_cycle
    driver.step(sample_valid=1, sample_data=0x1234 << 128)
    arrivals = []
    for _ in range(80):
        driver.step(sample_valid=0, sample_data=0)
        partition = driver.top.partitions[2]
        if partition.in_valid:
            arrivals.append((driver.core_cycle - 1, partition.in_data))
    assert arrivals == [(pinned + 50 + 3, 0x1234)]


def test_offsets_clamp_to_two():
    driver = Driver()
    driver.start([(OFFSET, 0), (OFFSET + 1, 1), (OFFSET + 3, 127)])
    driver.run(200)
    assert driver.top.config.active.offsets == [2, 2, 34, 127]


# estimator

def tone_driver(gaps=(), cycles=2400, preset=0.3):
    # 0.075 turn per core cycle is 0.3 turn per clk_d4 period
    driver = Driver()
    driver.start([(PRESET_FREQ, round(preset * LOOP_TURN) & 0xFFFFFF), (CONTROL, 3)])
    history = []
    for n in range(cycles):
        driver.step(pilot_valid=int(n not in gaps), pilot_data=pilot_word(0.075 * n + 0.1))
        if driver.top.d4_q:
            loop = driver.top.estimator.loop
            history.append((loop.mode, loop.acq_count, loop.pred, loop.freq, loop.est, loop.lop))
    return driver, history


def test_phase_move_restarts_estimator():
    driver, _ = tone_driver(cycles=600)
    top = driver.top

    # a pulse that finds the dividers aligned moves nothing
    while top.ph4 != 2:
        driver.step()
    driver.step(div_sync=1)
    driver.run(8, div_sync=0)
    assert top.config.restart_count == 1 and top.estimator.loop.acquiring == 0

    while top.ph4 != 0:
        driver.step()
    driver.step(div_sync=1)
    # the restart reaches the loop filter through its clk_d4 copy, one period later
    driver.run(12, div_sync=0)
    assert top.config.restart_count == 2 and top.estimator.loop.acquiring == 1
    driver.run(400)
    assert top.estimator.loop.mode == RUN and top.estimator.loop.acquiring == 0


def unwrapped_prediction_error(history, start):
    # follow pred across every period and compare with the tone's own phase
    total = 0
    errors = []
    for index in range(start + 1, len(history)):
        step = history[index][2] - history[index - 1][2]
        total += ((step + LOOP_TURN // 2) % LOOP_TURN) - LOOP_TURN // 2
        errors.append(total / LOOP_TURN - 0.3 * (index - start))
    return errors


def test_loop_tracks_tone_through_single_invalid_periods():
    # one invalid sample spoils exactly one decimated period
    gaps = set(range(600, 2400, 149))
    driver, history = tone_driver(gaps)
    locked = next(index for index, entry in enumerate(history) if entry[0] == RUN and entry[1] == 16)
    assert locked < 60
    tail = history[locked:]
    assert all(entry[0] == RUN and entry[5] == 0 for entry in tail)
    assert all(abs(entry[4]) < 200 for entry in tail)
    assert all(abs(wrap16((entry[3] >> 8) - round(0.3 * TURN))) < 64 for entry in tail)
    errors = unwrapped_prediction_error(history, locked)
    assert max(errors) - min(errors) < 0.05
    assert driver.top.config.restart_count == 1


def test_loss_of_pilot_and_reacquisition():
    driver, history = tone_driver(set(range(800, 850)), cycles=1400)
    modes = [entry[0] for entry in history]
    lost = [entry[5] for entry in history]
    assert any(lost) and not lost[-1]
    assert modes[-1] == RUN
    assert driver.top.estimator.loop.acquiring == 0
    assert abs(driver.top.estimator.loop.est) < 200


def test_scaler_rounding_and_clamp():
    registers = list(RESET_REGISTERS)
    registers[RATIO:RATIO + 4] = [0x1000, 0x2000, 0xF000, 0x0555]
    registers[TIMING_SCALE] = 0x7FFF
    config = ActiveConfig(registers)
    scaler = Scaler()
    scaler.clock(-3, config)
    assert scaler.phases == [0xFFFD, 0xFFFA, 3, 0xFFFF] and scaler.timing == -24
    scaler.clock(30000, config)
    assert scaler.phases == [30000, 60000, (-30000) & 0xFFFF, (30000 * 0x555) >> 12] and scaler.timing == 1023
    scaler.clock(-30000, config)
    assert scaler.timing == -1024


def test_estimate_reaches_handoff():
    driver, _ = tone_driver(cycles=400)
    driver.write(CONTROL, 1)
    driver.write(RATIO + 1, 0x2000)
    driver.write(TIMING_SCALE, (-0x800) & 0xFFFF)
    driver.write(APPLY, 0)
    driver.run(200, pilot_valid=0)
    top = driver.top
    assert top.config.active.ratios[1] == 0x2000
    top.estimator.loop.est = -77
    while not top.d4_q:
        driver.step()
    assert top.estimator.scaler.phases[:2] == [(-77) & 0xFFFF, (-154) & 0xFFFF]
    assert top.estimator.scaler.timing == 38
    driver.step()
    assert top.handoff.strobe == 1
    assert top.handoff.phases == top.estimator.scaler.phases
    assert top.handoff.timing == 38


# ring and configuration

def test_ring_apply_and_readback():
    driver = Driver()
    driver.start([(RATIO, 0x0800), (LOOP_GAIN, 0x0503), (CONTROL, 1)])
    driver.run(200)
    active = driver.top.config.active
    assert active.ratios[0] == 0x800 and active.kp == 3 and active.ki == 5 and active.enable == 1
    driver.read(RATIO)
    driver.read(STATUS)
    driver.read(APPLY)
    driver.ring_queue.append({"ring_in_valid": 1, "ring_in_write": 0, "ring_in_addr": 0x123, "ring_in_data": 77})
    driver.run(60)
    assert driver.reads(RATIO) == [0x800]
    # configured, acquiring (no pilot), apply no longer busy
    assert driver.reads(STATUS)[0] & 0x0F == 0x3
    assert driver.reads(APPLY) == [0]
    assert driver.reads(0x123) == [77]


def test_apply_busy_while_handshake_runs():
    driver = Driver()
    driver.start()
    driver.read(STATUS)
    driver.run(40)
    assert driver.reads(STATUS)[0] & 0x8


def test_core_reset_reloads_held_set():
    driver = Driver()
    driver.start([(RATIO, 0x0800), (CONTROL, 1)])
    driver.run(200)
    driver.write(RATIO, 0x0400)
    driver.run(30, rst_core_n=0)
    assert driver.top.config.config_valid == 0
    assert driver.top.config.active.ratios[0] == 0x1000
    driver.run(120, rst_core_n=1)
    assert driver.top.config.config_valid == 1
    assert driver.top.config.active.ratios[0] == 0x800
    assert driver.top.ring.shadow[RATIO] == 0x400


def test_ring_reset_keeps_active_set_and_lanes():
    driver = Driver()
    driver.start([(CONTROL, 1), (OFFSET, 60)])
    driver.run(300, sample_valid=1, sample_data=(1 << 256) - 1)
    driver.ring["rst_ring_n"] = 0
    outputs = driver.run(40, sample_valid=1)
    driver.ring["rst_ring_n"] = 1
    outputs += driver.run(100, sample_valid=1)
    assert driver.top.config.active.offsets[0] == 60
    assert all(out["lane0_valid"] for out in outputs)
    assert driver.top.ring.shadow[OFFSET] == 34


def test_first_ring_cycles_after_ring_reset():
    top = JcTop()
    top.ring_edge(dict(IDLE_RING, rst_ring_n=0))
    write = {"rst_ring_n": 1, "ring_in_valid": 1, "ring_in_write": 1}
    outputs = [top.ring_edge(dict(write, ring_in_addr=RATIO + k, ring_in_data=5 + k)) for k in range(5)]
    assert [out["ring_out_valid"] for out in outputs] == [0, 0, 0, 0, 1]
    assert top.ring.shadow[RATIO:RATIO + 4] == [0x1000] * 4 and top.ring.shadow[OFFSET] == 9


def test_lanes_wait_for_first_apply_after_core_reset():
    driver = Driver()
    driver.start([(CONTROL, 1)])
    outputs = driver.run(400, sample_valid=1, sample_data=12345)
    first = next(index for index, out in enumerate(outputs) if out["lane0_valid"])
    loaded = driver.top.config.config_valid
    assert loaded and first > 40
    driver.run(10, rst_core_n=0)
    assert not driver.top.config.config_valid
    outputs = []
    while not driver.top.config.config_valid:
        outputs.append(driver.step(rst_core_n=1, sample_valid=1))
    assert len(outputs) > 20
    assert not any(out[f"lane{k}_valid"] for out in outputs[6:] for k in range(4))


# pilot level qualifier

CORDIC_GAIN_8 = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(9))


def test_level_against_magnitude_over_every_sum():
    # the figures of the specification's pilot level qualifier
    x_errors = []
    level_errors = []
    for sum_i in range(-512, 512):
        for sum_q in range(-512, 512):
            ideal = 16 * CORDIC_GAIN_8 * math.hypot(sum_i, sum_q)
            x = cordic_stage_2_x(sum_i, sum_q)
            x_errors.append(x - ideal)
            level_errors.append(pilot_level(x) - ideal / 128)
    assert -4.17 < min(x_errors) < -4.16 and 5.16 < max(x_errors) < 5.17
    assert -1.03 < min(level_errors) < -1.02 and 0.03 < max(level_errors) < 0.031


class ReleaseCordic(Cordic):
    # release 1.2's third stage passes the stage-2 valid on unqualified
    def clock(self, sum_i, sum_q, valid, reset, pilot_min=0):
        first, second, _ = self.stages
        first_valid = 0 if reset else first[3]
        second_valid = 0 if reset else second[3]
        self.stages = [
            cordic_first_stage(sum_i, sum_q) + (0 if reset else valid,),
            cordic_iterations(*first[:3], 5, 8) + (first_valid,),
            cordic_iterations(*second[:3], 9, 13) + (second_valid,),
        ]


def test_pilot_min_zero_is_release_behaviour():
    # a weak pilot with gaps and stretches of 0, where the level is 0 too
    rng = random.Random(11)
    ours = Driver()
    release = Driver()
    release.top.estimator.cordic = ReleaseCordic()
    for driver in (ours, release):
        driver.start([(PRESET_FREQ, round(0.3 * LOOP_TURN)), (LOP_LIMIT, 0x0004), (CONTROL, 3)])
    low_groups = 0
    for n in range(3000):
        amplitude = 0 if 1200 <= n < 1400 else 3 + n % 40
        inputs = {"pilot_valid": int(rng.random() > 0.01), "pilot_data": pilot_word(0.075 * n, amplitude)}
        if n % 500 == 0:
            for driver in (ours, release):
                driver.read(STATUS)
        assert ours.step(**inputs) == release.step(**inputs)
        low_groups += ours.top.estimator.cordic.low_group
    assert low_groups == 0 and ours.top.config.pilot_low == 0
    assert ours.reads(STATUS) == release.reads(STATUS)


def constant_pilot(driver, cycles, sample=(50, 0)):
    trace = []
    for _ in range(cycles):
        driver.step(pilot_valid=1, pilot_data=(sample[0] & 0xFF) | ((sample[1] & 0xFF) << 8))
        top = driver.top
        trace.append((top.d4_q, top.estimator.cordic.valid, top.estimator.cordic.low_group, top.config.pilot_low,
                      top.estimator.loop.lop, top.config.active.pilot_min))
    return trace


def test_level_boundary_and_low_group():
    # four samples of (50, 0) sum to (200, 0), level 41
    level = pilot_level(cordic_stage_2_x(200, 0))
    assert level == 41

    driver = Driver()
    driver.start([(LOP_LIMIT, (level << 8) | 8), (CONTROL, 3)])
    trace = constant_pilot(driver, 400)
    assert driver.top.config.active.pilot_min == level
    edges = [entry for entry in trace[100:] if entry[0]]
    assert all(entry[1] == 1 and entry[2] == 0 for entry in edges)
    assert driver.top.config.pilot_low == 0 and driver.top.estimator.loop.acquiring == 0

    driver.write(LOP_LIMIT, ((level + 1) << 8) | 5)
    driver.write(CONTROL, 1)
    driver.write(APPLY, 0)
    trace = constant_pilot(driver, 400)
    load = next(n for n, entry in enumerate(trace) if entry[5] == level + 1)
    first_low = next(n for n, entry in enumerate(trace) if entry[2])
    # pilot_min is read from the active set at the first clk_d4 edge after the load
    assert first_low == load + 3 and trace[first_low][0] == 1
    assert trace[first_low][1] == 0
    # the flag follows at the next edge where ph4 becomes 1
    assert trace[first_low + 1][3] == 1 and trace[first_low][3] == 0
    # every group is low from then on, the loop coasts and declares loss of pilot
    edges = [entry for entry in trace[first_low:] if entry[0]]
    assert all(entry[1] == 0 and entry[2] == 1 for entry in edges)
    lost = next(n for n, entry in enumerate(trace) if entry[4])
    # the loop filter sees the first low group two clk_d4 edges later and counts five
    assert lost == first_low + 4 * (2 + 5 - 1)
    assert driver.top.config.pilot_low == 1


def test_pilot_low_cleared_by_load_and_set_wins():
    driver = Driver()
    driver.start([(LOP_LIMIT, (60 << 8) | 8), (CONTROL, 1)])
    constant_pilot(driver, 300)
    assert driver.top.config.pilot_low == 1

    # the load of pilot_min 0 meets the last low group, so the flag stays set
    driver.write(LOP_LIMIT, 8)
    driver.write(APPLY, 0)
    trace = constant_pilot(driver, 300)
    load = next(n for n, entry in enumerate(trace) if entry[5] == 0)
    assert trace[load][2] == 1 and trace[load][3] == 1
    assert all(entry[2] == 0 for entry in trace[load + 3:])
    assert driver.top.config.pilot_low == 1

    # the next apply clears it at its load
    driver.write(APPLY, 0)
    trace = constant_pilot(driver, 300)
    cleared = next(n for n, entry in enumerate(trace) if entry[3] == 0)
    assert trace[cleared - 1][2] == 0 and driver.top.config.pilot_low == 0

    # a core reset clears it too
    driver.write(LOP_LIMIT, (60 << 8) | 8)
    driver.write(APPLY, 0)
    constant_pilot(driver, 300)
    assert driver.top.config.pilot_low == 1
    driver.run(10, rst_core_n=0)
    assert driver.top.config.pilot_low == 0 and driver.top.config.active.pilot_min == 0


class HeldSet:
    def __init__(self, pilot_min):
        registers = list(RESET_REGISTERS)
        registers[LOP_LIMIT] = (pilot_min << 8) | 8
        self.held = tuple(registers)
        self.req = self.sack = self.status_wanted = self.node_rst = 0


def test_pilot_low_set_and_clear_in_one_cycle():
    config = CoreConfig()
    config.load_pending = 1
    config.clock(0, 1, 0, HeldSet(9), 0, 0, low_group=1)
    assert config.active.pilot_min == 9 and config.pilot_low == 1
    config.load_pending = 1
    config.clock(0, 0, 0, HeldSet(7), 0, 0, low_group=1)
    assert config.active.pilot_min == 9 and config.pilot_low == 1
    config.clock(0, 1, 0, HeldSet(7), 0, 0, low_group=0)
    assert config.active.pilot_min == 7 and config.pilot_low == 0


def test_status_word_and_read_back():
    driver = Driver()
    driver.start([(LOP_LIMIT, 0xFFFF5A08), (CONTROL, 3)])
    driver.read(LOP_LIMIT)
    constant_pilot(driver, 400)
    top = driver.top
    assert top.config.active.pilot_min == 0x5A and top.config.active.lop_limit == 8
    assert top.config.pilot_low == 1 and top.config.sdata >> 11 == 1
    driver.read(STATUS)
    driver.run(60)
    assert driver.reads(LOP_LIMIT) == [0x5A08]
    status = driver.reads(STATUS)[0]
    # pilot_low, acquiring and configured, restart_count 1
    # No group is valid after the restart, so the loop stays in SEED and never declares loss of pilot.
    assert status & 0xFF == 0x13 and status >> 8 == 1

    # a ring reset returns pilot_min to 0 in the shadow but keeps the active copy
    driver.ring["rst_ring_n"] = 0
    driver.run(40)
    driver.ring["rst_ring_n"] = 1
    # the node leaves its reset at ring edge q+4, and the core's word follows
    driver.run(100)
    driver.read(LOP_LIMIT)
    driver.read(STATUS)
    driver.run(60)
    assert driver.reads(LOP_LIMIT)[-1] == 8 and top.config.active.pilot_min == 0x5A
    assert driver.reads(STATUS)[-1] & 0x10


# run() and the command line

def test_run_interleaves_edges_in_time_order():
    core = [{"rst_core_n": 0}] * 25
    ring = [{"rst_ring_n": 1}] * 3
    result = run(core, ring)
    assert len(result["core"]) == 25 and len(result["ring"]) == 3
    with pytest.raises(KeyError):
        run([{"rst_ring_n": 1}], [])
    with pytest.raises(ValueError):
        run([{}] * 4, [{}], core_period_ns=6.5)


def test_command_line_round_trip(tmp_path):
    stimulus = tmp_path / "stimulus.json"
    outputs = tmp_path / "outputs.json"
    stimulus.write_text(json.dumps({"core": [{"rst_core_n": 1}] * 8, "ring": [{"rst_ring_n": 1}]}))
    assert cli_main([str(stimulus), str(outputs), "--probes"]) == 0
    result = json.loads(outputs.read_text())
    assert len(result["core"]) == 8 and "probes" in result["core"][0]
