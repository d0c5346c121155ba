import math

from model.ring import status_word
from stimulus import (APPLY, RATIO, RING_RATIO, STATUS, Stimulus, base_settings, complex_byte,
                      joined, preset_for, q312, sine_jitter)

PILOT_TURNS = 0.05
PROBES = True

# every part after the first starts a multiple of 20 core edges in, with its own div_sync pulse 4 edges
# later, so that its clk_d2, clk_d4 and ring edges fall as after a power-on
SYNC = 4
FIRST_CYCLES = 3500
STATUS_START = FIRST_CYCLES
STATUS_CYCLES = 3840
RESTART_START = STATUS_START + STATUS_CYCLES
RESTART_CYCLES = 4400
PRESET_START = RESTART_START + RESTART_CYCLES
PRESET_CYCLES = 2800

# core edges from the status request S to the fall of rst_core_n
STATUS_OFFSETS = (19, 17, 15, 13, 11, 9, 7, 5, 3, 1)
STATUS_RESET_CYCLES = 40
STATUS_FIRST_PULSE = 400
STATUS_SPACING = 303
SHORT_OFFSET = 12
STATUS_READ_EDGES = 25

# restarts after core resets
RESTART_PILOT_TURNS = 0.2
RESTART_PRESET = preset_for(RESTART_PILOT_TURNS)
SAMPLE_WORD = sum(complex_byte(100, 0) << (16 * field) for field in range(16))
SAMPLES_FROM = 400
HOLD_APPLY = 50
RESTART_LOCKED = 600
PRESET_LOCKED = 800
RELEASE_RESET_CYCLES = 200
REACQUIRED = 300
RELEASE_SPACING = 800
FIRST_RELEASE_RESET = 1200
RESTART_PHASES = (0, 1, 2, 3)
PRESET_PHASES = (2, 1)


def build():
    return joined([mid_traffic_part(), status_part(), restart_part(), preset_part()])


def check(stim, result):
    problems = mid_traffic_problems(result)
    problems += status_problems(result)
    problems += restart_problems(result)
    problems += preset_problems(result)
    return problems


def mid_traffic_part():
    stim = Stimulus(core_cycles=FIRST_CYCLES, seed=105)
    edge = stim.power_on(sync_at=4, core_release=40, ring_release=2)
    edge = stim.configure(edge, base_settings(preset=preset_for(PILOT_TURNS)))

    # samples run through the reset, so one arrives in the first cycle after its release
    stim.samples(40, stim.core_cycles)
    stim.pilot(0, stim.core_cycles, PILOT_TURNS, sine_jitter(0.02, 180.0))

    # core reset alone in mid-traffic, across a ring write that is not applied
    stim.core_reset(1500, 1557)
    stim.ring_write(152, RATIO + 2, q312(-1.4993))
    stim.ring_read(153, RATIO + 2)
    stim.ring_read(156, STATUS)
    stim.ring_read(160, STATUS)
    stim.ring_read(170, STATUS)

    # the written ratio goes active only with this apply
    stim.ring_write(230, APPLY, 0)

    # core resets shorter than a ring cycle, down to one core cycle at either clk_d2 phase
    stim.core_reset(2200, 2201)
    stim.core_reset(2301, 2302)
    stim.core_reset(2400, 2403)

    # an apply whose request is raised while the core is in reset
    stim.ring_write(269, APPLY, 0)
    stim.core_reset(2695, 2712)
    stim.ring_read(272, STATUS)
    stim.ring_read(300, STATUS)
    return stim


def mid_traffic_problems(result):
    problems = []
    if result.valid_lane_cycles(1557, 1600) != 0:
        problems.append("lanes valid right after the core reset")
    if result.valid_lane_cycles(1890, 2190) != 4 * 300:
        problems.append("lanes did not resume after the core reset")
    if result.valid_lane_cycles(2600, 2690) != 4 * 90:
        problems.append("lanes did not resume after the short core reset")
    if result.valid_lane_cycles(3200, 3500) != 4 * 300:
        problems.append("lanes did not resume after the core reset during an apply")
    return problems


# core resets during a status transfer

def status_pulses():
    # each pulse of the first group moves ph4 by two edges and leaves clk_d2 as it is
    cycles = []
    last = SYNC
    for index in range(len(STATUS_OFFSETS)):
        cycle = STATUS_FIRST_PULSE + index * STATUS_SPACING
        while (cycle - last) % 4 != 2:
            cycle += 1
        cycles.append(cycle)
        last = cycle

    # the last pulse also moves clk_d2, so that S lies 3.75 ns before a ring edge (S = 10m + 9)
    cycle = STATUS_FIRST_PULSE + len(STATUS_OFFSETS) * STATUS_SPACING
    while (cycle - last) % 2 == 0 or (cycle + 6) % 10 != 9:
        cycle += 1
    cycles.append(cycle)
    return cycles


def status_requests():
    # the move edge is two edges after the pulse, and the new restart count is sent at the next
    # edge where ph4 becomes 1
    return [pulse + 2 + 4 for pulse in status_pulses()]


def status_part():
    stim = Stimulus(core_cycles=STATUS_CYCLES, seed=115)
    stim.sync(SYNC)
    stim.configure(4, base_settings())
    stim.samples(0, stim.core_cycles)

    # no pilot, so that the status word changes only with the moves and the resets
    for pulse in status_pulses():
        stim.sync(pulse)
    lengths = (STATUS_RESET_CYCLES,) * len(STATUS_OFFSETS) + (1,)
    for request, offset, length in zip(status_requests(), STATUS_OFFSETS + (SHORT_OFFSET,), lengths):
        stim.core_reset(request + offset, request + offset + length)
        for edge in range(request // 10 - 1, request // 10 + STATUS_READ_EDGES):
            stim.ring_read(edge, STATUS)
    stim.ring_read(stim.ring_cycles - 1, STATUS)
    return stim


def core_word(probe):
    return status_word(probe["pilot_low"], probe["restart_count"], probe["loss_of_pilot"], probe["acquiring"],
                       probe["config_valid"])


def read_word(data):
    return status_word((data >> 4) & 1, (data >> 8) & 0xFF, (data >> 2) & 1, (data >> 1) & 1, data & 1)


def status_problems(result):
    problems = []
    start = STATUS_START
    end = start + STATUS_CYCLES
    probes = result.probes
    held = {core_word(probe) for probe in probes[start:end]}

    for pulse, request in zip(status_pulses(), status_requests()):
        move = start + pulse + 2
        request += start
        if probes[move]["restart_count"] == probes[move - 1]["restart_count"]:
            problems.append(f"the div_sync pulse at core edge {start + pulse} did not move the divider")
        if probes[request]["ph4"] != 1 or probes[request - 1]["core_reset"]:
            problems.append(f"core edge {request} is not an edge where ph4 becomes 1 out of reset")

    reads = [(edge, data) for edge, data in result.ring_reads(STATUS)
             if start // RING_RATIO <= edge < end // RING_RATIO]
    for edge, data in reads:
        if read_word(data) not in held:
            problems.append(f"STATUS at ring edge {edge} reads {data:#06x}, a word the core never held")
    if not reads or read_word(reads[-1][1]) != core_word(probes[end - 1]):
        problems.append(f"the last STATUS read is {reads[-1][1] if reads else None}, "
                        f"the core holds {core_word(probes[end - 1]):#05x}")
    return problems


# restart from the preset after a core reset

def restart_settings(restart):
    return base_settings(ratios=(1.0,) * 4, offsets=(34,) * 4, preset=RESTART_PRESET, timing_scale=0.0,
                         restart=restart)


def releases(phases):
    # the part's own pulse forces ph4 to 1 two edges after it is registered
    cycles = []
    for index, phase in enumerate(phases):
        edge = FIRST_RELEASE_RESET + index * RELEASE_SPACING + RELEASE_RESET_CYCLES
        while (edge - SYNC - 1) % 4 != phase:
            edge += 1
        cycles.append(edge + 1)
    return cycles


def restart_base_part(core_cycles, seed):
    stim = Stimulus(core_cycles=core_cycles, seed=seed)
    stim.sync(SYNC)
    stim.configure(4, restart_settings(restart=1))

    # samples start once the apply has restarted the loop, so that only the resets can rotate the lanes
    stim.samples(SAMPLES_FROM, stim.core_cycles)
    stim.sample_words(0, stim.core_cycles, lambda cycle: SAMPLE_WORD)
    stim.pilot(0, stim.core_cycles, RESTART_PILOT_TURNS)
    return stim


def restart_part():
    stim = restart_base_part(RESTART_CYCLES, seed=113)
    stim.ring_read(RESTART_LOCKED // 10, STATUS)
    for release in releases(RESTART_PHASES):
        stim.core_reset(release - RELEASE_RESET_CYCLES, release)
        stim.ring_read((release + REACQUIRED) // 10, STATUS)
    return stim


def preset_part():
    stim = restart_base_part(PRESET_CYCLES, seed=114)

    # the same set again with restart 0, which is held through the resets
    edge = stim.configure(HOLD_APPLY, restart_settings(restart=0))
    stim.ring_read(edge + 2, STATUS)
    stim.ring_read(PRESET_LOCKED // 10, STATUS)
    for release in releases(PRESET_PHASES):
        stim.core_reset(release - RELEASE_RESET_CYCLES, release)
        stim.ring_read((release + REACQUIRED) // 10, STATUS)
    return stim


def lane_samples(word):
    for shift in range(0, 128, 16):
        i_value = (word >> shift) & 0xFF
        q_value = (word >> (shift + 8)) & 0xFF
        yield i_value - 256 * (i_value >> 7), q_value - 256 * (q_value >> 7)


def lane_problems(result, first, last):
    problems = []
    count = 0
    for cycle in range(first, last):
        for lane in range(4):
            if not (result.lane_valid[cycle] >> lane) & 1:
                continue
            word = (result.lane_data[cycle] >> (128 * lane)) & ((1 << 128) - 1)
            for i_value, q_value in lane_samples(word):
                count += 1
                angle = math.degrees(math.atan2(q_value, i_value))
                if (abs(angle) > 1.0 or abs(math.hypot(i_value, q_value) - 100) > 2.0) and not problems:
                    problems.append(f"lane{lane} sample ({i_value}, {q_value}) at core edge {cycle}")
    if count != 32 * (last - first):
        problems.append(f"{count} lane samples between core edges {first} and {last}, "
                        f"{32 * (last - first)} expected")
    return problems


def release_problems(result, start, core_cycles, phases):
    problems = []
    probes = result.probes
    status = dict(result.ring_reads(STATUS))
    cycles = [start + release for release in releases(phases)]

    for index, release in enumerate(cycles):
        phase = probes[release - 1]["ph4"]
        if phase != phases[index]:
            problems.append(f"the release at core edge {release} follows ph4 {phase}, not {phases[index]}")

        restart = next((cycle for cycle in range(release, release + REACQUIRED)
                        if probes[cycle]["config_valid"] and probes[cycle]["mode"] == "seed"
                        and probes[cycle]["freq"] == RESTART_PRESET), None)
        if restart is None:
            problems.append(f"the loop did not restart from the preset after the release at core edge {release}")

        end = cycles[index + 1] - RELEASE_RESET_CYCLES if index + 1 < len(cycles) else start + core_cycles
        problems += lane_problems(result, release + REACQUIRED, end)

        word = status.get((release + REACQUIRED) // 10)
        if word is None or word & 0x3 != 0x1:
            problems.append(f"STATUS after the release at core edge {release} reads {word}")
    return problems


def restart_problems(result):
    start = RESTART_START
    status = dict(result.ring_reads(STATUS))
    problems = lane_problems(result, start + RESTART_LOCKED, start + FIRST_RELEASE_RESET)
    if status.get((start + RESTART_LOCKED) // 10, 0) & 0x3 != 0x1:
        problems.append(f"STATUS before the first reset reads {status.get((start + RESTART_LOCKED) // 10)}")
    problems += release_problems(result, start, RESTART_CYCLES, RESTART_PHASES)
    return problems


def preset_problems(result):
    problems = []
    start = PRESET_START
    probes = result.probes
    status = dict(result.ring_reads(STATUS))

    # the second apply lands without a restart
    hold = probes[start + 10 * HOLD_APPLY:start + PRESET_LOCKED]
    if not any(probe["apply_busy"] for probe in hold) or hold[-1]["apply_busy"]:
        problems.append("the apply with restart 0 did not complete before the resets")
    running = all(probe["mode"] == "run" for probe in probes[start + SAMPLES_FROM:start + FIRST_RELEASE_RESET])
    restarts = (probes[start + PRESET_LOCKED]["restart_count"] - probes[start]["restart_count"]) & 0xFF
    if restarts != 1 or not running:
        problems.append("the apply with restart 0 restarted the loop")
    problems += lane_problems(result, start + PRESET_LOCKED, start + FIRST_RELEASE_RESET)
    if status.get((start + PRESET_LOCKED) // 10, 0) & 0x3 != 0x1:
        problems.append(f"STATUS before the first reset reads {status.get((start + PRESET_LOCKED) // 10)}")
    problems += release_problems(result, start, PRESET_CYCLES, PRESET_PHASES)
    return problems
