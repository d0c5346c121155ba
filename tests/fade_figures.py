#!/usr/bin/env python3
import argparse
import math
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

from gen_vectors import simulate  # noqa: E402
from model.estimator import wrap16  # noqa: E402
from stimulus import Stimulus, base_settings, preset_for, sine_jitter  # noqa: E402

PILOT_TURNS = 0.05
FULL = 100.0
NOISE = 2.0
JITTER = (0.02, 240.0)
LOP_LIMIT_GROUPS = 8
FADE_START = 2000
CYCLES = 5200

# from a group's first sample at the pin to its estimate in the loop filter
LATENCY = 28
SETTLED = 100
AFTER = 400


def run(fade_cycles, faded, pilot_min, seed):
    stim = Stimulus(core_cycles=CYCLES, seed=seed)
    edge = stim.power_on()
    stim.configure(edge, base_settings(preset=preset_for(PILOT_TURNS), lop_limit=LOP_LIMIT_GROUPS,
                                       pilot_min=pilot_min))
    end = FADE_START + fade_cycles

    def amplitude(cycle):
        return faded if FADE_START <= cycle < end else FULL

    stim.pilot(0, CYCLES, PILOT_TURNS, sine_jitter(*JITTER), amplitude=amplitude, noise=NOISE)
    # one entry per clk_d4 period, taken in its phase-0 cycle
    return {cycle: probe for cycle, probe in enumerate(simulate(stim, probes=True).probes) if probe["ph4"] == 0}


def figures(fade_cycles, faded, pilot_min, seed):
    reference = run(0, faded, pilot_min, seed)
    if any(probe["low_group"] for probe in reference.values()):
        sys.exit(f"pilot_min {pilot_min} finds low groups in the full pilot")
    faded_run = run(fade_cycles, faded, pilot_min, seed)
    start = FADE_START + LATENCY
    end = start + fade_cycles
    error = {cycle: wrap16(faded_run[cycle]["est"]) - wrap16(reference[cycle]["est"]) for cycle in faded_run}
    during = [error[cycle] for cycle in error if start <= cycle < end]
    after = sorted(cycle for cycle in error if end <= cycle < end + AFTER)
    late = [cycle for cycle in after if abs(error[cycle]) >= SETTLED]
    first = min(after)
    return {
        "during_rms": math.sqrt(sum(value * value for value in during) / len(during)),
        "during_peak": max(abs(value) for value in during),
        "after_peak": max(abs(error[cycle]) for cycle in after),
        "settle_periods": (max(late) - first) // 4 + 1 if late else 0,
        "phase_offset": wrap16((faded_run[first]["pred"] - reference[first]["pred"]) >> 8),
        "lost": int(any(faded_run[cycle]["loss_of_pilot"] for cycle in faded_run if start <= cycle < end + 8)),
        "reference_rms": math.sqrt(sum(wrap16(reference[cycle]["est"]) ** 2 for cycle in reference
                                       if start <= cycle < end) / len(during)),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faded", type=float, default=6.0, help="pilot amplitude in the fade")
    parser.add_argument("--pilot-min", type=int, default=40)
    parser.add_argument("--fades", type=int, nargs="*", default=[24, 800], help="fade lengths in core cycles")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    print(f"pilot {PILOT_TURNS} turn per clk_d4 period at amplitude {FULL:g}, faded to {args.faded:g}, "
          f"noise {NOISE:g} rms on I and Q, jitter {JITTER[0]} turn over {JITTER[1]:g} core cycles, "
          f"lop_limit {LOP_LIMIT_GROUPS}, seed {args.seed}")
    print("fade cycles  pilot_min  lost  during rms  during peak  after peak  settle periods  phase offset"
          "  reference rms")
    for fade_cycles in args.fades:
        for pilot_min in (0, args.pilot_min):
            result = figures(fade_cycles, args.faded, pilot_min, args.seed)
            print(f"{fade_cycles:11d}  {pilot_min:9d}  {result['lost']:4d}  {result['during_rms']:10.0f}  "
                  f"{result['during_peak']:11d}  {result['after_peak']:10d}  {result['settle_periods']:14d}  "
                  f"{result['phase_offset']:12d}  {result['reference_rms']:13.0f}")


if __name__ == "__main__":
    main()
