from stimulus import (APPLY, OFFSET, RATIO, STATUS, Stimulus, base_settings, preset_for,
                      sine_jitter)

PILOT_TURNS = 0.05
SETTINGS = base_settings(preset=preset_for(PILOT_TURNS))
PROBES = True

# one ring edge of ring reset each, with a divider move a few core cycles ahead of it, so that some
# status requests rise while the ring's handshake is still in reset
SHORT_RESETS = tuple(360 + 30 * index for index in range(8))


def build():
    stim = Stimulus(core_cycles=6000, seed=104)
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
    stim.ring_read(122, RATIO + 1)
    stim.ring_read(123, STATUS)
    stim.ring_access(124, 1, 0x3A5, 0x12345678)

    # software restores the same set, so the lanes see no change
    edge = stim.configure(140, SETTINGS)

    # ring reset while the apply handshake is in flight
    stim.ring_write(200, APPLY, 0)
    stim.ring_reset(201, 204)
    stim.ring_read(204, STATUS)
    stim.ring_read(205, STATUS)
    edge = stim.configure(230, SETTINGS)
    for edge in range(280, 300, 4):
        stim.ring_read(edge, STATUS)

    for index, ring_edge in enumerate(SHORT_RESETS):
        stim.sync(10 * ring_edge - 8 + index)
        stim.ring_reset(ring_edge, ring_edge + 1)
        for read_edge in range(ring_edge + 2, ring_edge + 12):
            stim.ring_read(read_edge, STATUS)
    return stim


def check(stim, result):
    problems = []
    if result.valid_lane_cycles(800, 3400) != 4 * 2600:
        problems.append("the lanes were interrupted around a ring reset")
    held_back = [cycle for cycle, probe in enumerate(result.probes)
                 if probe["ring_handshake_rst"] and probe["ring_status_request"] and not probe["ring_status_ack"]]
    if not any(cycle >= 10 * SHORT_RESETS[0] for cycle in held_back):
        problems.append("no status request reached the ring while its handshake was in reset")
    last_edge = SHORT_RESETS[-1] + 11
    reads = dict(result.ring_reads(STATUS))
    if not reads.get(last_edge, 0) & 1:
        problems.append(f"STATUS at ring edge {last_edge} does not show the configuration valid")
    return problems
