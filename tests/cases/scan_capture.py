from stimulus import (CONTROL, LOOP_GAIN, LOP_LIMIT, OFFSET, PRESET_FREQ, RATIO, STATUS, TIMING_SCALE,
                      Stimulus, q312)

PROBES = True
HALF_MASK = (1 << 64) - 1
LANE_MASK = (1 << 128) - 1
RING_FIELDS = (("ring_in_valid", "ring_out_valid"), ("ring_in_write", "ring_out_write"),
               ("ring_in_addr", "ring_out_addr"), ("ring_in_data", "ring_out_data"))

SYNC = 4
CORE_RELEASE = 40
RING_RELEASE = 2

# the sync forces ph4 to 1 at edge SYNC + 2, so pilot groups start at edges SYNC + 5 + 4P
GROUP_START = (SYNC + 5) % 4
PILOT = (100, 37)

# ratios that turn a half-turn estimate into phase words a quarter turn apart
RATIOS = (1.0, 0.5, -0.25, 1.5)
STEP_WORDS = (0x8000, 0xC000, 0x2000, 0x4000)

# four invalid groups, which the estimator sees as 16 invalid updates at the core rate
PILOT_GAP = (201, 217)
LOP_LIMIT_VALUE = 8

PILOT_STEP = 401
CORE_RESET = (600, 620)
RING_RESET = (800, 805)
CORE_CYCLES = 1000


def settings():
    values = [(RATIO + index, q312(ratio)) for index, ratio in enumerate(RATIOS)]
    values += [(OFFSET + index, offset) for index, offset in enumerate((34, 2, 127, 60))]
    values += [(LOOP_GAIN, (6 << 8) | 2), (PRESET_FREQ, 0), (TIMING_SCALE, 0), (LOP_LIMIT, LOP_LIMIT_VALUE)]
    values.append((CONTROL, 3))
    return values


def build():
    # scan capture with clk_ring stopped, so every clock multiplexer passes clk_core
    stim = Stimulus(core_cycles=CORE_CYCLES, seed=111, capture=True)
    stim.power_on(sync_at=SYNC, core_release=CORE_RELEASE, ring_release=RING_RELEASE)

    # the last access that the ring node's reset drops, and the first one that it takes
    stim.ring_write(RING_RELEASE + 3, RATIO, 0x0123)
    edge = stim.configure(RING_RELEASE + 4, settings())
    stim.read_all(edge + 1)

    # status on every edge through reset release, apply and acquisition
    for edge in range(36, 140):
        stim.ring_read(edge, STATUS)

    stim.samples(CORE_RELEASE, stim.core_cycles)
    stim.pilot_vector(0, stim.core_cycles, *PILOT)

    # pilot gap, loss of pilot and reacquisition
    for cycle in range(*PILOT_GAP):
        stim.core["pilot_valid"][cycle] = 0
    for edge in range(195, 290):
        stim.ring_read(edge, STATUS)

    # transactions for other nodes on consecutive edges
    for edge in range(300, 310):
        stim.ring_access(edge, edge % 2, 0x100 + edge, stim.rng.getrandbits(32))

    # half-turn step of the pilot
    stim.pilot_vector(PILOT_STEP, stim.core_cycles, -PILOT[0], -PILOT[1])
    for edge in range(PILOT_STEP, PILOT_STEP + 40, 3):
        stim.ring_read(edge, STATUS)

    # core reset alone in mid-traffic
    stim.core_reset(*CORE_RESET)
    for edge in range(CORE_RESET[0] - 4, CORE_RESET[1] + 80, 2):
        stim.ring_read(edge, STATUS)

    # ring reset alone in mid-traffic, with the last access that it drops and the first that it takes
    stim.ring_reset(*RING_RESET)
    stim.ring_write(RING_RESET[1] + 3, RATIO + 1, 0x0456)
    stim.ring_write(RING_RESET[1] + 4, RATIO + 2, 0x0789)
    stim.read_all(RING_RESET[1] + 5)
    for edge in range(RING_RESET[1] + 20, RING_RESET[1] + 60, 2):
        stim.ring_read(edge, STATUS)
    return stim


def status_reads(result, first, last):
    return [(edge, data) for edge, data in result.ring_reads(STATUS) if first <= edge < last]


def plain_words(stim, lane):
    # with phase words and timing offsets of 0 a lane word is two consecutive pin halves
    halves = [(data >> (64 * lane)) & HALF_MASK for data in stim.core["sample_data"]]
    return {(high << 64) | low for low, high in zip(halves, halves[1:])}


def first_rotated(stim, result, first, last):
    plain = [plain_words(stim, lane) for lane in range(4)]
    for cycle in range(first, last):
        for lane in range(4):
            word = (result.lane_data[cycle] >> (128 * lane)) & LANE_MASK
            if (result.lane_valid[cycle] >> lane) & 1 and word not in plain[lane]:
                return cycle
    return None


def check(stim, result):
    problems = []
    if (PILOT_GAP[0] - GROUP_START) % 4 or (PILOT_GAP[1] - GROUP_START) % 4 or (PILOT_STEP - GROUP_START) % 4:
        problems.append("the pilot gap or step does not fall on group boundaries")

    # the ring node takes and forwards on clk_core edges
    for edge in (RING_RELEASE + 1, RING_RESET[1] + 1):
        if result.ring_out[edge]["ring_out_valid"]:
            problems.append(f"the ring access at edge {edge}, first after a ring reset, was taken")
    for edge in range(300, 310):
        if any(result.ring_out[edge][port_out] != stim.ring[port_in][edge] for port_in, port_out in RING_FIELDS):
            problems.append(f"the ring transaction of edge {edge} is not forwarded at that edge")
    after = [data for edge, data in result.ring_reads(RATIO + 1) if edge > RING_RESET[1]]
    if after[:1] != [0x1000]:
        problems.append("RATIO1 does not read its reset value after the ring reset")
    after = [data for edge, data in result.ring_reads(RATIO + 2) if edge > RING_RESET[1]]
    if after[:1] != [0x789]:
        problems.append("the write in the second cycle after the ring reset was lost")

    # A restart needs a seed, a skip and 16 valid updates, which is 18 core edges here and
    # 72 with the estimator on the divided clock.
    counted = [edge for edge, data in status_reads(result, 36, 140) if data >> 8 == 1]
    acquired = [edge for edge, data in status_reads(result, 36, 140) if data == 0x101]
    if not counted or not acquired or acquired[0] - counted[0] >= 72:
        problems.append("STATUS does not show acquisition within 72 edges of the restart")

    # 16 invalid updates pass the limit of 8, which four invalid clk_d4 periods would not
    if not any(data & 0x4 for _, data in status_reads(result, PILOT_GAP[0], PILOT_GAP[1] + 40)):
        problems.append("no loss of pilot during the four-group gap")
    if status_reads(result, 280, 290)[-1][1] != 0x101:
        problems.append("not acquired again after the pilot gap")

    # The estimator stages from D0 to the scaler load at every edge, so the step reaches the
    # hand-off at (P+3,1), 13 edges after it, instead of (P+8,1).
    for cycle in range(PILOT_STEP, PILOT_STEP + 13):
        if any(result.probes[cycle]["est_phase"]):
            problems.append(f"phase words other than 0 at edge {cycle}, before the step can reach them")
            break
    if tuple(result.probes[PILOT_STEP + 13]["est_phase"]) != STEP_WORDS:
        problems.append(f"phase words {result.probes[PILOT_STEP + 13]['est_phase']} at edge {PILOT_STEP + 13}")

    # the first rotated sample is in P1 at the step plus 15 and reaches a lane port 11 to 13 edges later
    if first_rotated(stim, result, stim.compare_start, PILOT_STEP) is not None:
        problems.append("lane words before the step are not the pin halves")
    rotated = first_rotated(stim, result, PILOT_STEP, PILOT_STEP + 40)
    if rotated is None or not PILOT_STEP + 26 <= rotated <= PILOT_STEP + 28:
        problems.append(f"first rotated lane word at edge {rotated}")

    # The lane registers clock on every core edge, so the core reset clears the lanes at an
    # edge that would not be a clk_d2 edge in func mode.
    if (CORE_RESET[0] - SYNC - 3) % 2 == 0:
        problems.append("the core reset starts at a clk_d2 edge")
    if result.lane_valid[CORE_RESET[0] - 1] != 0xF or result.lane_valid[CORE_RESET[0]] != 0:
        problems.append("lanes not cleared at the first edge of the core reset")

    # the lanes are full again before the ring reset, which leaves them alone
    first = RING_RESET[0] - 20
    if result.valid_lane_cycles(first, stim.core_cycles) != 4 * (stim.core_cycles - first):
        problems.append("lanes not full after the core reset or interrupted by the ring reset")
    return problems
