from stimulus import CONTROL, LOP_LIMIT, STATUS, Stimulus, base_settings, preset_for, sine_jitter

PILOT_TURNS = 0.05
LOP_LIMIT_GROUPS = 6

# At 0.05 turn per period a group sums to about 3.98 times the amplitude, so the full pilot is near
# level 82 and the faded one near level 16. The apply during the fade lowers pilot_min to 40.
FULL = 100.0
FADED = 20.0
PILOT_MIN = 48
PILOT_MIN_IN_FADE = 40

# a short fade that the loop coasts through, and a long one past the loss-of-pilot count
SHORT_FADE = (800, 812)
LONG_FADE = (1500, 1700, 2100, 2300)
PROBES = True

# ring edges of the applies and the STATUS reads that the check looks at
CLEAR_APPLY = 100
FADE_APPLY = 190
RESTART_APPLY = 270
AFTER_SHORT_FADE = 95
AFTER_CLEAR = 120
IN_FADE = 180
AFTER_FADE_APPLY = 205
AFTER_RETURN = 262
AFTER_RESTART = 285
BEFORE_RING_RESET = 295
RING_RESET = (300, 304)
END = 340


def amplitude(cycle):
    if SHORT_FADE[0] <= cycle < SHORT_FADE[1]:
        return FADED
    down, low, up, back = LONG_FADE
    if down <= cycle < low:
        return FULL - (FULL - FADED) * (cycle - down) / (low - down)
    if low <= cycle < up:
        return FADED
    if up <= cycle < back:
        return FADED + (FULL - FADED) * (cycle - up) / (back - up)
    return FULL


def build():
    stim = Stimulus(core_cycles=3600, seed=112)
    edge = stim.power_on(sync_at=4, core_release=40, ring_release=2)
    edge = stim.configure(edge, base_settings(preset=preset_for(PILOT_TURNS), lop_limit=LOP_LIMIT_GROUPS,
                                              pilot_min=PILOT_MIN))
    stim.samples(40, stim.core_cycles)
    stim.pilot(0, stim.core_cycles, PILOT_TURNS, sine_jitter(0.02, 240.0), amplitude=amplitude)

    stim.ring_read(AFTER_SHORT_FADE, STATUS)
    stim.configure(CLEAR_APPLY, [(CONTROL, 1)])
    stim.ring_read(AFTER_CLEAR, STATUS)
    for edge in range(IN_FADE, IN_FADE + 4):
        stim.ring_read(edge, STATUS)

    # the apply during the fade meets low groups, which keep the flag set
    stim.configure(FADE_APPLY, [(LOP_LIMIT, (PILOT_MIN_IN_FADE << 8) | LOP_LIMIT_GROUPS)])
    stim.ring_read(AFTER_FADE_APPLY, STATUS)
    stim.ring_read(AFTER_RETURN, STATUS)

    # restart with the pilot back: the load clears the flag and the loop acquires again
    stim.configure(RESTART_APPLY, [(CONTROL, 3)])
    for edge in range(AFTER_RESTART, AFTER_RESTART + 3):
        stim.ring_read(edge, STATUS)

    # a ring reset returns the shadow pilot_min to 0, and the active set keeps its own
    stim.ring_read(BEFORE_RING_RESET, LOP_LIMIT)
    stim.ring_reset(*RING_RESET)
    stim.read_all(END)
    return stim


def status_bits(word):
    return {"lop": (word >> 2) & 1, "acquiring": (word >> 1) & 1, "pilot_low": (word >> 4) & 1,
            "restarts": word >> 8}


def check(stim, result):
    problems = []
    probes = result.probes
    reads = {edge: status_bits(word) for edge, word in result.ring_reads(STATUS)}

    def expect(edge, **bits):
        seen = reads.get(edge)
        if seen is None:
            problems.append(f"no STATUS read at ring edge {edge}")
            return
        for name, value in bits.items():
            if seen[name] != value:
                problems.append(f"STATUS {name} at ring edge {edge} is {seen[name]}, expected {value}")

    # coast through the short fade
    short = range(SHORT_FADE[0], SHORT_FADE[0] + 60)
    if not any(probes[cycle]["low_group"] for cycle in short):
        problems.append("no low group in the short fade")
    if any(probes[cycle]["loss_of_pilot"] or probes[cycle]["mode"] != "run" for cycle in short):
        problems.append("the loop did not coast through the short fade")
    expect(AFTER_SHORT_FADE, pilot_low=1, lop=0, acquiring=0)
    expect(AFTER_CLEAR, pilot_low=0, lop=0)

    # loss of pilot in the long fade, and the apply that lands in it
    down, low, up, back = LONG_FADE
    if not any(probes[cycle]["loss_of_pilot"] for cycle in range(down, back)):
        problems.append("no loss of pilot in the long fade")
    expect(IN_FADE + 3, pilot_low=1, lop=1)
    load = next((cycle for cycle in range(down, back) if probes[cycle]["pilot_min"] == PILOT_MIN_IN_FADE), None)
    if load is None or not probes[load]["low_group"]:
        problems.append("the apply during the fade did not load while groups were low")
    expect(AFTER_FADE_APPLY, pilot_low=1)

    # reacquired, still flagged until the restart apply clears it
    expect(AFTER_RETURN, pilot_low=1, lop=0, acquiring=0, restarts=1)
    expect(AFTER_RESTART, pilot_low=0, acquiring=1, restarts=2)
    expect(END + 1, pilot_low=0, lop=0, acquiring=0, restarts=2)
    limits = dict(result.ring_reads(LOP_LIMIT))
    if limits.get(BEFORE_RING_RESET) != (PILOT_MIN_IN_FADE << 8) | LOP_LIMIT_GROUPS or limits.get(END + 13) != 8:
        problems.append(f"LOP_LIMIT reads {limits}, expected pilot_min {PILOT_MIN_IN_FADE} before the ring reset")
    if probes[-1]["pilot_min"] != PILOT_MIN_IN_FADE:
        problems.append("the ring reset changed the active pilot_min")
    if any(probe["low_group"] for probe in probes[back + 100:]):
        problems.append("low groups after the pilot came back")
    return problems
