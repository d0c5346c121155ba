
import argparse
import concurrent.futures
import os
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(SCRIPTS)
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
LEVELS = ("top", "partition")
ROLES = {"SS": "slow", "FF": "fast"}

# the partition's minimum port delays in func mode, in ps from its mean register clock
INPUT_MIN_PS = -35.0
OUTPUT_MIN_PS = -65.0
# the largest mean skew of a divider flop's crossing pairs, in ps (specification, Clock plan)
DIVIDER_WINDOW_PS = 20.0


def corner_file(pattern, corner):
    return pattern.format(corner=corner, role=ROLES[corner]) if pattern else ""


def run_session(script, environment, log):
    environment = dict(os.environ, **environment)
    with open(log, "w") as stream:
        process = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                 cwd=PROJECT, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    return process.returncode


def read_result(path):
    rows = []
    if os.path.exists(path):
        with open(path) as stream:
            rows = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    return rows


def sessions(arguments, script, scopes, modes):
    os.makedirs(arguments.out, exist_ok=True)
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for mode in modes:
            for corner in arguments.corners:
                for scope in scopes:
                    name = f"{scope}.{mode}.{corner}"
                    level_sdc = "jc_top" if scope != "partition" else "jc_subcarrier"
                    sdc = arguments.sdc.get((scope, mode)) or os.path.join(
                        PROJECT, "constraints", f"{level_sdc}.{mode}.sdc")
                    environment = {
                        "FLAT_SCOPE": scope,
                        "FLAT_CORNER": corner,
                        "FLAT_MODE": mode,
                        "FLAT_CLOCKS": arguments.clocks,
                        "FLAT_SDC": os.path.abspath(sdc),
                        "FLAT_TOP_NETLIST": os.path.abspath(arguments.top_netlist),
                        "FLAT_PARTITION_NETLIST": os.path.abspath(arguments.partition_netlist),
                        "FLAT_TOP_SPEF": os.path.abspath(corner_file(arguments.top_spef, corner))
                        if arguments.top_spef else "",
                        "FLAT_PARTITION_SPEF": os.path.abspath(corner_file(arguments.partition_spef, corner))
                        if arguments.partition_spef else "",
                        "FLAT_PARTITION_LIB": os.path.abspath(corner_file(arguments.partition_lib, corner))
                        if arguments.partition_lib else "",
                        "FLAT_RESULT": os.path.join(os.path.abspath(arguments.out), name + ".tsv"),
                    }
                    if os.path.exists(environment["FLAT_RESULT"]):
                        os.remove(environment["FLAT_RESULT"])
                    log = os.path.join(arguments.out, name + ".log")
                    jobs[name] = (pool.submit(run_session, script, environment, log),
                                  environment["FLAT_RESULT"], log)
    results = {}
    for name, (future, result, log) in jobs.items():
        rows = read_result(result)
        status = future.result()
        if status not in (0, 1) or not rows or rows[-1] != ["done"]:
            results[name] = None
            print(f"FAIL session {name}: did not finish (exit {status}), see {log}")
        else:
            results[name] = rows[:-1]
    return results


def describe_inputs(arguments):
    lines = [f"netlists: {arguments.top_netlist}, {arguments.partition_netlist} at u_sc0 to u_sc3"]
    if arguments.top_spef and arguments.partition_spef:
        estimate = "" if arguments.parasitics == "extracted" else ", figures are estimates"
        lines.append(f"parasitics: {arguments.top_spef}, {arguments.partition_spef} "
                     f"({arguments.parasitics}{estimate})")
    else:
        lines.append("parasitics: none (wire load zero), figures are estimates")
    if arguments.clocks == "ideal":
        lines.append("clocks: ideal, because the data has no clock tree; figures are estimates")
    else:
        lines.append("clocks: propagated")
    return lines


def figures(rows):
    found = {}
    for row in rows:
        if row[0] in ("setup_wns", "setup_tns", "hold_wns", "setup_wns_timer", "setup_tns_timer",
                      "hold_wns_timer"):
            found[(row[0], row[1])] = float(row[2])
    return found


def flat_timing(arguments):
    script = os.path.join(SCRIPTS, "flat_timing.tcl")
    results = sessions(arguments, script, ("flat",) + LEVELS, arguments.modes)
    failures = sum(1 for rows in results.values() if rows is None)
    report = ["flat timing of jc_top"] + describe_inputs(arguments) + [""]

    # slack by level, flat against each level alone
    header = (f"{'mode':6} {'corner':6} {'level':10} {'WNS':>8} {'TNS':>10} {'hold':>8}"
              f"   {'alone WNS':>9} {'TNS':>10} {'hold':>8}   {'diff WNS':>8} {'TNS':>10} {'hold':>8}")
    report += ["slack in ps, flat and each level alone", header]
    for mode in arguments.modes:
        for corner in arguments.corners:
            flat = results.get(f"flat.{mode}.{corner}")
            if flat is None:
                continue
            flat_figures = figures(flat)
            levels_seen = {level for (_, level) in flat_figures}

            # the per-endpoint scan must agree with the timer's own totals
            scanned_wns = min(value for (key, _), value in flat_figures.items() if key == "setup_wns")
            scanned_hold = min(value for (key, _), value in flat_figures.items() if key == "hold_wns")
            scanned_tns = sum(value for (key, _), value in flat_figures.items() if key == "setup_tns")
            if (abs(scanned_wns - flat_figures[("setup_wns_timer", "all")]) > 0.2
                    or abs(scanned_hold - flat_figures[("hold_wns_timer", "all")]) > 0.2
                    or abs(scanned_tns - flat_figures[("setup_tns_timer", "all")]) > 1.0):
                report.append(f"FAIL {mode} {corner}: endpoint scan disagrees with the timer's totals")
                failures += 1

            for level in LEVELS:
                names = ["top"] if level == "top" else sorted(n for n in levels_seen if n.startswith("u_sc"))
                if not names:
                    report.append(f"FAIL {mode} {corner} {level}: no endpoint found in the flat run")
                    failures += 1
                    continue
                wns = min(flat_figures[("setup_wns", n)] for n in names)
                tns = sum(flat_figures[("setup_tns", n)] for n in names)
                hold = min(flat_figures[("hold_wns", n)] for n in names)
                alone = results.get(f"{level}.{mode}.{corner}")
                if alone is None:
                    alone_text = f"{'-':>9} {'-':>10} {'-':>8}   {'-':>8} {'-':>10} {'-':>8}"
                else:
                    alone_figures = figures(alone)
                    alone_wns = alone_figures[("setup_wns", level)]
                    alone_tns = alone_figures[("setup_tns", level)]
                    alone_hold = alone_figures[("hold_wns", level)]
                    alone_text = (f"{alone_wns:9.1f} {alone_tns:10.1f} {alone_hold:8.1f}   "
                                  f"{wns - alone_wns:+8.1f} {tns - alone_tns:+10.1f} {hold - alone_hold:+8.1f}")
                label = level if level == "top" else "partition"
                report.append(f"{mode:6} {corner:6} {label:10} {wns:8.1f} {tns:10.1f} {hold:8.1f}   {alone_text}")
                if wns < 0 or hold < 0:
                    failures += 1

    # worst flat endpoints
    report += ["", "worst flat endpoints"]
    for mode in arguments.modes:
        for corner in arguments.corners:
            flat = results.get(f"flat.{mode}.{corner}")
            if flat is None:
                continue
            for kind in ("setup_wns", "hold_wns"):
                worst = min((row for row in flat if row[0] == kind), key=lambda row: float(row[2]))
                report.append(f"{mode:6} {corner:6} {kind[:-4]:6} {float(worst[2]):8.1f}  {worst[3]}")

    # partition port budgets
    if "func" not in arguments.modes:
        report += ["", "partition port budgets: not measured, because func mode was not run"]
    report += ["", "partition port budgets against flat paths (func), in ps from the partition's mean clock arrival",
               f"{'corner':6} {'partition':9} {'input':>7} {'budget':>6}  {'input min':>9}  "
               f"{'output':>7} {'budget':>6}  {'output hold':>11}  worst ports"]
    for corner in arguments.corners:
        flat = results.get(f"flat.func.{corner}")
        if flat is None:
            continue
        # the partitions as the flat session found them, one clock_mean row each
        for partition in [row[1] for row in flat if row[0] == "clock_mean"]:
            inputs = [row for row in flat if row[0] == "input" and row[1] == partition]
            outputs = [row for row in flat if row[0] == "output" and row[1] == partition]
            untimed = [row[2] for row in inputs + outputs if row[3] == "untimed"]
            if untimed or not inputs or not outputs:
                report.append(f"FAIL {corner} {partition}: untimed ports {', '.join(untimed[:5]) or '(none found)'}")
                failures += 1
                continue
            worst_input = max(inputs, key=lambda row: float(row[3]))
            worst_input_min = min(inputs, key=lambda row: float(row[5]))
            worst_output = max(outputs, key=lambda row: float(row[3]))
            worst_hold = max(outputs, key=lambda row: float(row[5]))
            missed = (float(worst_input[3]) > float(worst_input[4]) or float(worst_input_min[5]) < INPUT_MIN_PS
                      or float(worst_output[3]) > float(worst_output[4]) or float(worst_hold[5]) > -OUTPUT_MIN_PS)
            failures += missed
            names = ", ".join(row[2].split("/", 1)[1] for row in (worst_input, worst_input_min, worst_output, worst_hold))
            report.append(f"{corner:6} {partition:9} {float(worst_input[3]):7.1f} {float(worst_input[4]):6.0f}  "
                          f"{float(worst_input_min[5]):9.1f}  {float(worst_output[3]):7.1f} "
                          f"{float(worst_output[4]):6.0f}  {float(worst_hold[5]):11.1f}  {names}"
                          + ("  MISSED" if missed else ""))
    report.append(f"input min must be at least {INPUT_MIN_PS:.0f} and output hold at most {-OUTPUT_MIN_PS:.0f} "
                  "(the partition's minimum port delays)")

    verdict = "FAIL" if failures else "PASS"
    if not failures and (tuple(arguments.modes) != MODES or tuple(arguments.corners) != CORNERS):
        verdict = "PARTIAL"
        failures = 1
        report.append(f"only {', '.join(arguments.modes)} at {', '.join(arguments.corners)} were run")
    report += ["", f"flat timing: {verdict}"]
    return report, failures


def divider_table(mode, dividers, corners):
    corners = [corner for corner in corners if corner in dividers]
    if not corners:
        return []
    lines = ["", f"divider output flops ({mode}), clock arrival in ps from the clk_core pin, midpoint of early and late",
             f"{'flop':34} {'level':6}" + "".join(
                 f"   {corner + ' arrival':>10} {'mean':>6} {'offset':>7} {'intended':>8} {'pairs':>5}" for corner in corners)]
    names = sorted({row[1] for corner in corners for row in dividers[corner]})
    checks = []
    for name in names:
        text = None
        for corner in corners:
            row = next((row for row in dividers[corner] if row[1] == name), None)
            if row is None:
                return [f"FAIL divider flop {name} missing at {corner}"]
            if text is None:
                text = f"{name:34} {row[2]:6}"
            text += f"   {row[3]:>10} {row[4]:>6} {row[5]:>7} {row[6]:>8} {row[7]:>5}"
            if mode == "func":
                gap = float(row[5]) - float(row[6])
                verdict = "PASS" if abs(gap) <= DIVIDER_WINDOW_PS else "FAIL"
                checks.append(f"{verdict} divider {name} {corner}: mean pair skew {gap:+.1f} ps "
                              f"(within {DIVIDER_WINDOW_PS:.0f} either way)")
        lines.append(text)
    lines += [
        "mean is the mean clk_core arrival at the flops of the level (top or partition copy), offset the",
        "flop's arrival less that mean. Each flop is clocked from an early tap of the clk_core tree so that",
        "the divided clock it launches reaches its registers when clk_core reaches the registers it crosses",
        "with. The flops are therefore left out of the clk_core skew above.",
    ]
    if mode == "func":
        lines += [
            "intended is the offset at which the divided clock's mean arrival at the crossing registers equals",
            "clk_core's at their partners. offset less intended is the mean skew of the flop's crossing pairs.",
        ]
    else:
        lines.append("in shift the test clock muxes bypass the flops, so no intended offset applies.")
    return lines + checks


def clock_report(arguments):
    script = os.path.join(SCRIPTS, "clock_report.tcl")
    results = sessions(arguments, script, ("flat",), arguments.modes)
    failures = sum(1 for rows in results.values() if rows is None)
    report = [f"clock insertion and skew of jc_top, flat, {' and '.join(arguments.modes)} mode"
              + ("s" if len(arguments.modes) > 1 else "")] + describe_inputs(arguments)
    for mode in arguments.modes:
        dividers = {}
        for corner in arguments.corners:
            rows = results.get(f"flat.{mode}.{corner}")
            if rows is None:
                continue
            report += ["", f"{mode} mode, corner {corner}"]
            for row in rows:
                if row[0] == "divider" and len(row) == 8:
                    dividers.setdefault(corner, []).append(row)
                    continue
                if row[0] != "line":
                    report.append("FAIL unread line: " + " ".join(row))
                    failures += 1
                    continue
                report.append(" ".join(row[1:]))
                failures += row[1] == "FAIL"
            if len(dividers.get(corner, [])) != 5:
                report.append(f"FAIL {mode} {corner}: {len(dividers.get(corner, []))} divider output flops listed, expected 5")
                failures += 1
        table = divider_table(mode, dividers, arguments.corners)
        failures += sum(line.startswith("FAIL") for line in table)
        report += table
    verdict = "FAIL" if failures else "PASS"
    if not failures and (tuple(arguments.corners) != CORNERS or tuple(arguments.modes) != MODES):
        verdict = "PARTIAL"
        failures = 1
        report.append(f"only {', '.join(arguments.modes)} at {', '.join(arguments.corners)} were run")
    report += ["", f"clock report: {verdict}"]
    return report, failures


def divider_paths(arguments):
    script = os.path.join(SCRIPTS, "divider_path.tcl")
    results = sessions(arguments, script, ("flat",), ("func",))
    failures = sum(1 for rows in results.values() if rows is None)
    report = ["clk_d2 paths of jc_top, flat, func mode: the worst lane word hold path and the latest div_sync path of each partition"] \
        + describe_inputs(arguments)
    for corner in arguments.corners:
        rows = results.get(f"flat.func.{corner}")
        if rows is not None:
            report += [""] + ["\t".join(row) for row in rows]
    report += ["", f"divider paths: {'FAIL' if failures else 'written'}"]
    return report, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("what", choices=("timing", "clocks", "paths"))
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-spef", help="path, with {corner} (SS, FF) or {role} (slow, fast)")
    parser.add_argument("--partition-spef", help="path, with {corner} (SS, FF) or {role} (slow, fast)")
    parser.add_argument("--parasitics", default="extracted", help="how the parasitics were made")
    parser.add_argument("--partition-lib", help="the partition's timing view, with {corner} or {role}, for the top alone")
    parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated")
    parser.add_argument("--sdc", action="append", default=[], metavar="SCOPE:MODE=FILE",
                        help="constraints in place of the project's, for one scope (flat, top, partition) and mode")
    parser.add_argument("--out", default=os.path.join(PROJECT, "build", "own_scripts", "flat"))
    parser.add_argument("--report", help="file for the text report")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    arguments = parser.parse_args()

    overrides = {}
    for item in arguments.sdc:
        key, _, path = item.partition("=")
        scope, _, mode = key.partition(":")
        overrides[(scope, mode)] = path
    arguments.sdc = overrides
    if arguments.what == "timing" and not arguments.partition_lib:
        parser.error("timing needs --partition-lib for the top alone")
    if bool(arguments.top_spef) != bool(arguments.partition_spef):
        parser.error("give parasitics for both levels or for neither")

    report, failures = {"timing": flat_timing, "clocks": clock_report, "paths": divider_paths}[arguments.what](arguments)
    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as stream:
            stream.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
