"""Collect the hand-off views of both levels and write their manifest."""

import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = {"slow": "SS", "fast": "FF", "typ": "TT"}
SOURCES = "sources.json"


def deliverables(arguments):
    """Destination, source, kind, corner, mode and the step that wrote the source."""
    part, top = "jc_subcarrier", "jc_top"
    rows = [
        (f"{part}/{part}.gds", f"{arguments.part_results}/6_final.gds", "GDS", "", "", "jc_subcarrier flow 6_final"),
        (f"{part}/{part}.lef", f"{arguments.part_views}/{part}.lef", "LEF", "", "", "views-part"),
        (f"{part}/{part}.v", f"{arguments.part_signoff}/layout/final.v", "netlist", "", "", "jc_subcarrier sign-off"),
        (f"{top}/{top}.gds", f"{arguments.top_results}/6_final.gds", "GDS with partitions merged", "", "",
         "jc_top flow 6_final"),
        (f"{top}/{top}.v", f"{arguments.top_signoff}/layout/final.v", "netlist", "", "", "jc_top sign-off"),
        (f"{top}/clock_report.txt", arguments.clock_report, "crossing skew and insertion report", "SS and FF", "func",
         "clock-report on the flat design"),
    ]
    for role, corner in CORNERS.items():
        rows.append((f"{part}/{part}_{role}.lib", f"{arguments.part_views}/{part}_{role}.lib", "Liberty", corner,
                     "func (views SDC)", "views-part"))
    for level, signoff in ((part, arguments.part_signoff), (top, arguments.top_signoff)):
        for corner in CORNERS.values():
            rows.append((f"{level}/{level}_{corner}.spef", f"{signoff}/parasitics/{corner}.spef", "SPEF", corner, "",
                         f"{level} sign-off"))
        for mode in ("func", "shift", "views"):
            rows.append((f"{level}/{level}.{mode}.sdc", os.path.join(PROJECT, "constraints", f"{level}.{mode}.sdc"),
                         "SDC", "", "func with clk_core only" if mode == "views" else mode, "constraints"))
    return rows


def collect(arguments):
    sources = {}
    missing = []
    for destination, source, kind, corner, mode, run in deliverables(arguments):
        if not os.path.isfile(source):
            missing.append(source)
            continue
        target = os.path.join(arguments.out, destination)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        sources[destination] = {"source": os.path.relpath(source, PROJECT), "kind": kind, "corner": corner,
                                "mode": mode, "run": run, "written": modified(source)}
    with open(os.path.join(arguments.out, SOURCES), "w") as stream:
        json.dump(sources, stream, indent=1)
    for path in missing:
        print(f"missing: {path}")
    print(f"collected {len(sources)} files into {arguments.out}")
    return 1 if missing else 0


def modified(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M")


def digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def recorded_files(paths):
    """Files that the given sign-off runs wrote into the tree with --record.

    Each run's report notes them in its record check ("... written to
    runs/signoff.csv, not compared"); a run without --record notes none.
    """
    files = set()
    for path in paths:
        with open(os.path.join(path, "report.json")) as stream:
            report = json.load(stream)
        for note in report.get("checks", {}).get("record", {}).get("notes", []):
            files.update(re.findall(r"written to (\S+?),? ", note + " "))
    return files


def git(*args):
    return subprocess.run(["git", *args], cwd=PROJECT, capture_output=True, text=True, check=True).stdout.strip()


def signoff_runs(paths):
    """Verdict and input hashes of each sign-off run."""
    runs = {}
    for path in paths:
        with open(os.path.join(path, "report.json")) as stream:
            report = json.load(stream)
        runs[os.path.relpath(path, PROJECT)] = (report["verdict"], set(report.get("inputs", {}).values()))
    return runs


def verdict(path):
    with open(path) as stream:
        lines = [line.strip() for line in stream if line.strip()]
    match = re.search(r": (PASS|FAIL|PARTIAL)\b", lines[-1]) if lines else None
    return match.group(1) if match else "unread"


def write_manifest(arguments):
    with open(os.path.join(arguments.out, SOURCES)) as stream:
        sources = json.load(stream)
    # the sign-off record is written into the tree by the release run itself
    commit = git("rev-parse", "--short", "HEAD")
    # Porcelain lines are "XY path"; the status letters may start with a
    # space, so the output is split per line without stripping it first.
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=PROJECT,
                            capture_output=True, text=True, check=True).stdout
    changed = [line[3:] for line in status.splitlines() if line.strip()]
    written = sorted(recorded_files([arguments.part_signoff, arguments.top_signoff]))
    others = [name for name in changed if name not in written]
    if others:
        commit += " with uncommitted changes to " + ", ".join(others)
    runs = signoff_runs([arguments.part_signoff, arguments.top_signoff])

    rows = []
    for destination in sorted(sources):
        entry = sources[destination]
        path = os.path.join(arguments.out, destination)
        sha = digest(path)
        judged = [f"{name} {result}" for name, (result, hashes) in runs.items() if sha in hashes]
        rows.append([destination, entry["kind"], entry["corner"], entry["mode"], entry["run"], entry["source"],
                     entry["written"], commit, "; ".join(judged) or "", sha])

    # views and reports written by the hand-off itself
    for folder in sorted(os.listdir(arguments.out)):
        if not os.path.isdir(os.path.join(arguments.out, folder)):
            continue
        for name in sorted(os.listdir(os.path.join(arguments.out, folder))):
            destination = f"{folder}/{name}"
            path = os.path.join(arguments.out, destination)
            if destination in sources or not os.path.isfile(path):
                continue
            corner = next((value for role, value in CORNERS.items() if name.endswith(f"_{role}.lib")), "")
            source = ""
            if name.endswith(".lib"):
                kind, mode, run = "Liberty", "func (views SDC)", "handoff top_views.tcl"
            elif name.endswith(".lef"):
                kind, mode, run = "LEF", "", "handoff top_views.tcl"
            elif name.endswith(".resolved.sdc"):
                level, mode = name.split(".")[:2]
                kind, corner, run = "SDC with port references resolved", "SS", "handoff resolve_sdc.tcl"
                source = f"constraints/{level}.{mode}.sdc"
            elif folder == "checks":
                kind, mode, run = f"check report {verdict(path)}", "", "handoff checks"
            else:
                continue
            rows.append([destination, kind, corner, mode, run, source, modified(path), commit, "", digest(path)])

    for name in written:
        same = "differs from" if name in changed else "equals"
        rows.append([name, f"written into the tree by the run, {same} the commit's", "", "", "signoff --record", "",
                     modified(os.path.join(PROJECT, name)), commit, "", digest(os.path.join(PROJECT, name))])

    with open(os.path.join(arguments.out, "manifest.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "kind", "corner", "mode", "run", "source", "written", "commit",
                         "sign-off run that judged it", "sha256"])
        writer.writerows(rows)
    print(f"manifest of {len(rows)} files: {os.path.join(arguments.out, 'manifest.csv')}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("collect", "manifest"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--part-results", required=True)
    parser.add_argument("--part-views", required=True)
    parser.add_argument("--part-signoff", required=True)
    parser.add_argument("--top-results", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--clock-report", required=True)
    arguments = parser.parse_args()
    if arguments.action == "collect":
        return collect(arguments)
    return write_manifest(arguments)


if __name__ == "__main__":
    sys.exit(main())
