from stimulus import (APPLY, CONTROL, OFFSET, RATIO, RING_RATIO, STATUS, Stimulus, base_settings,
                      joined, preset_for, sine_jitter)

PILOT_TURNS = 0.05
SETTINGS = base_settings(preset=preset_for(PILOT_TURNS))
PROBES = True

# one ring edge of ring reset each, with a divider move a few core cycles ahead of it, so that some
# status requests rise while the ring node is still in reset
SHORT_RESETS = tuple(360 + 30 * index for index in range(8))
FIRST_CYCLES = 6000

# the apply part starts a multiple of 20 core edges in, with its own div_sync pulse 4 edges later, so
# that its clk_d2, clk_d4 and ring edges fall as after a power-on
SYNC = 4
APPLY_START = FIRST_CYCLES
APPLY_CYCLES = 4200
OFFSETS = (34, 40, 50, 60)
RESET_OFFSETS = [34] * 4

# one-edge ring resets, each released before ring edge q = reset + 1, and the ring edges after q at which
# APPLY loads the reset shadows: q+4 is the first edge at which the node takes a transaction
DISABLING_APPLIES = ((80, 4), (200, 5))
# an APPLY at q+3, the last edge of the node's reset, is dropped
DROPPED_RESET = 270
DROPPED_APPLY = 3
ENABLING_RESET = 320
ENABLE_WRITE = 4
ENABLING_APPLY = 5
READ_EDGES = 12


def build():
    return joined([mid_traffic_part(), apply_part()])


def check(stim, result):
    return mid_traffic_problems(result) + apply_problems(result)


def mid_traffic_part():
    stim = Stimulus(core_cycles=FIRST_CYCLES, seed=104)
    edge = stim.power_on(sync_at=4, core_release=40, ring_release=2)
    edge = stim.configure(edge, SETTINGS)

    stim.samples(40, stim.core_cycles)
    stim.pilot(0, stim.core_cycles, PILOT_TURNS, sine_jitter(0.02, 180.0))

    # an unapplied shadow write that the ring reset discards
    stim.ring_write(100, RATIO + 1, 0x0800)

    # ring reset alone in mid-traffic, released before ring edge 120
    stim.ring_reset(110, 120)
    stim.ring_write(118, RATIO + 2, 0x0400)
    stim.ring_write(120, RATIO + 3, 0x0400)
    stim.ring_read(121, OFFSET)
    stim.ring_read(123, RATIO + 1)
    stim.ring_read(124, OFFSET)
    stim.ring_read(125, RATIO + 1)
    stim.ring_read(126, STATUS)
    stim.ring_access(127, 1, 0x3A5, 0x12345678)

    # software restores the same set, so the lanes see no change
    edge = stim.configure(140, SETTINGS)

    # ring reset while the apply handshake is in flight
    stim.ring_write(200, APPLY, 0)
    stim.ring_reset(201, 204)
    stim.ring_read(207, STATUS)
    stim.ring_read(208, STATUS)
    edge = stim.configure(230, SETTINGS)
    for edge in range(280, 300, 4):
        stim.ring_read(edge, STATUS)

    for index, ring_edge in enumerate(SHORT_RESETS):
        stim.sync(10 * ring_edge - 8 + index)
        stim.ring_reset(ring_edge, ring_edge + 1)
        for read_edge in range(ring_edge + 2, ring_edge + 12):
            stim.ring_read(read_edge, STATUS)
    return stim


def mid_traffic_problems(result):
    problems = []
    if result.valid_lane_cycles(800, 3400) != 4 * 2600:
        problems.append("the lanes were interrupted around a ring reset")
    held_back = [cycle for cycle, probe in enumerate(result.probes[:FIRST_CYCLES])
                 if probe["ring_node_rst"] and probe["ring_status_request"] and not probe["ring_status_ack"]]
    if not any(cycle >= 10 * SHORT_RESETS[0] for cycle in held_back):
        problems.append("no status request reached the ring while its handshake was in reset")
    last_edge = SHORT_RESETS[-1] + 11
    reads = dict(result.ring_reads(STATUS))
    if not reads.get(last_edge, 0) & 1:
        problems.append(f"STATUS at ring edge {last_edge} does not show the configuration valid")
    return problems


# applies right after one-edge ring resets

def apply_part():
    stim = Stimulus(core_cycles=APPLY_CYCLES, seed=116)
    stim.sync(SYNC)
    stim.configure(4, SETTINGS)
    stim.samples(0, stim.core_cycles)
    stim.pilot(0, stim.core_cycles, PILOT_TURNS, sine_jitter(0.02, 190.0))

    # an apply of the reset shadows turns the lanes off
    for reset, apply in DISABLING_APPLIES:
        stim.ring_reset(reset, reset + 1)
        stim.ring_write(reset + 1 + apply, APPLY, 0)
        for edge in range(reset + 2 + apply, reset + 2 + apply + READ_EDGES):
            stim.ring_read(edge, STATUS)
        stim.ring_read(reset + 20, CONTROL)
        stim.configure(reset + 40, SETTINGS)

    # an APPLY in the last edge of the node's reset is dropped, and the lanes run on
    stim.ring_reset(DROPPED_RESET, DROPPED_RESET + 1)
    stim.ring_write(DROPPED_RESET + 1 + DROPPED_APPLY, APPLY, 0)
    for edge in range(DROPPED_RESET + 2 + DROPPED_APPLY, DROPPED_RESET + 2 + DROPPED_APPLY + READ_EDGES):
        stim.ring_read(edge, STATUS)

    # enable applied with the other shadows at reset
    stim.ring_reset(ENABLING_RESET, ENABLING_RESET + 1)
    stim.ring_write(ENABLING_RESET + 1 + ENABLE_WRITE, CONTROL, 1)
    stim.ring_write(ENABLING_RESET + 1 + ENABLING_APPLY, APPLY, 0)
    for edge in range(ENABLING_RESET + 2 + ENABLING_APPLY, ENABLING_RESET + 2 + ENABLING_APPLY + READ_EDGES):
        stim.ring_read(edge, STATUS)
    stim.ring_read(ENABLING_RESET + 20, OFFSET + 3)
    return stim


def apply_problems(result):
    problems = []
    start = APPLY_START
    end = start + APPLY_CYCLES
    probes = result.probes
    status = dict(result.ring_reads(STATUS))

    for reset, apply in DISABLING_APPLIES + ((DROPPED_RESET, DROPPED_APPLY), (ENABLING_RESET, ENABLING_APPLY)):
        edge = start // RING_RATIO + reset + 1 + apply + READ_EDGES
        if status.get(edge) is None or (status[edge] >> 3) & 1:
            problems.append(f"apply_busy still set at ring edge {edge}, STATUS {status.get(edge)}")

    # these land with enable 0 and the reset offsets
    for reset, apply in DISABLING_APPLIES:
        before = start + 10 * reset
        after = start + 10 * (reset + 20)
        if probes[before]["offsets"] != list(OFFSETS) or probes[after]["offsets"] != RESET_OFFSETS:
            problems.append(f"the apply at q+{apply} did not load the reset offsets")
        if result.valid_lane_cycles(after + 100, start + 10 * (reset + 40)) != 0:
            problems.append(f"lanes still valid after the apply at q+{apply} cleared enable")

    # the dropped one leaves the active set and the lanes as they were
    before = start + 10 * DROPPED_RESET
    after = start + 10 * (DROPPED_RESET + 20)
    if probes[before]["offsets"] != list(OFFSETS) or probes[after]["offsets"] != list(OFFSETS):
        problems.append(f"the apply at q+{DROPPED_APPLY} was not dropped")
    if result.valid_lane_cycles(before, start + 10 * ENABLING_RESET) != 4 * (10 * (ENABLING_RESET - DROPPED_RESET)):
        problems.append(f"the lanes were interrupted around the apply at q+{DROPPED_APPLY}")

    # the last lands with enable 1 and the reset offsets
    before = start + 10 * ENABLING_RESET
    after = start + 10 * (ENABLING_RESET + 20)
    if probes[before]["offsets"] != list(OFFSETS) or probes[after]["offsets"] != RESET_OFFSETS:
        problems.append(f"the apply at q+{ENABLING_APPLY} did not load the reset offsets")
    if result.valid_lane_cycles(after + 100, end) != 4 * (end - after - 100):
        problems.append(f"lanes not full after the apply at q+{ENABLING_APPLY} set enable")
    return problems
