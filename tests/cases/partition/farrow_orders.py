"""Stimulus at the ports of jc_subcarrier for the Farrow order bench.

The same stimulus runs at FARROW_ORDER 1, 2 and 3. The timing offset takes its whole range of
[-1024, 1023] (specification, Farrow interpolator), with both ends and 0 among the draws, and is
drawn anew at every strobe. The samples are random full-scale bytes, slow sines, a full-scale
alternation and small random values; the full-scale stretches take the order-2 and order-3
forms beyond the sample range into saturation. Valid has random gaps in one stretch, and a
second div_sync moves the divider phase late in the run.
"""

import math
import random

CYCLES = 3200
RESET_END = 10
SYNC_AT = 3
SECOND_SYNC_AT = 2602
STROBE_FIRST = 13
SAMPLES_FIRST = 20
COMPARE_START = 12
MU_LOW = -1024
MU_HIGH = 1023


def draw_mu(rng):
    roll = rng.random()
    if roll < 0.1:
        return MU_LOW
    if roll < 0.2:
        return MU_HIGH
    if roll < 0.3:
        return 0
    if roll < 0.4:
        return rng.randint(-16, 16)
    return rng.randint(MU_LOW, MU_HIGH)


def pack(samples):
    word = 0
    for index, value in enumerate(samples):
        word |= (value & 0xFF) << (8 * index)
    return word


def half_at(rng, cycle):
    if cycle < 700:
        return [rng.randint(-128, 127) for _ in range(8)]
    if cycle < 1500:
        # two samples per cycle on each of the eight byte streams, each its own slow sine
        return [round(100 * math.sin(2 * math.pi * (2 * cycle + (index >> 2)) * (0.013 + 0.007 * index)))
                for index in range(8)]
    if cycle < 1800:
        high = (cycle // 2) % 2 == 0
        return [(127 if high else -128) if index % 2 == 0 else (-128 if high else 127) for index in range(8)]
    return [rng.randint(-20, 20) for _ in range(8)]


def build():
    rng = random.Random(2037)
    rows = []
    phase = 0
    mu = 0
    for cycle in range(CYCLES):
        strobe = int(cycle >= STROBE_FIRST and (cycle - STROBE_FIRST) % 4 == 0)
        if strobe:
            phase = rng.randrange(1 << 16) if cycle >= 900 else 0
            mu = draw_mu(rng)
        if cycle < SAMPLES_FIRST:
            valid = 0
        elif 1000 <= cycle < 1400:
            valid = int(rng.random() > 0.15)
        else:
            valid = 1
        rows.append({
            "rst_n": int(cycle >= RESET_END),
            "div_sync": int(cycle in (SYNC_AT, SECOND_SYNC_AT)),
            "sample_valid": valid,
            "sample_data": pack(half_at(rng, cycle)) if valid else rng.getrandbits(64),
            "est_strobe": strobe,
            "est_phase": phase,
            "est_timing": mu & 0xFFF,
        })
    return rows


def check(rows, outputs):
    """Scenario checks on the model's outputs: enough words, and both ends of saturation reached."""
    problems = []
    words = [out["lane_data"] for out in outputs[COMPARE_START:] if out["lane_valid"]]
    if len(words) < 1000:
        problems.append(f"only {len(words)} valid lane cycles")
    samples = set()
    for word in words:
        samples.update((word >> (8 * index)) & 0xFF for index in range(16))
    for end in (0x7F, 0x80):
        if end not in samples:
            problems.append(f"no output sample at 0x{end:02x}")
    timings = {row["est_timing"] for row in rows if row["est_strobe"]}
    for end in (MU_LOW & 0xFFF, MU_HIGH):
        if end not in timings:
            problems.append(f"timing offset 0x{end:03x} never drawn")
    return problems
