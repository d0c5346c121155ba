#!/usr/bin/env python3
"""Wall time of each flow step of one level, read from the flow's logs."""
import argparse
import pathlib
import re
import sys

ELAPSED = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec")


def seconds(log):
    total = None
    for line in log.read_text(errors="replace").splitlines():
        match = ELAPSED.search(line)
        if match:
            hours, minutes, secs = match.groups()
            total = (total or 0) + int(hours or 0) * 3600 + int(minutes) * 60 + float(secs)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", type=pathlib.Path, help="log folders, one per flow variant")
    args = parser.parse_args()

    logs = []
    for folder in args.logs:
        found = [log for log in folder.glob("*.log") if not log.name.endswith(".tmp.log")]
        if not found:
            sys.exit(f"stage times: FAIL, no logs in {folder}")
        logs += found
    logs.sort(key=lambda log: log.stat().st_mtime)

    # steps run through the flow's 'run' target print no elapsed time: the gap since the step
    # before stands in for it
    total = 0.0
    previous = None
    for log in logs:
        elapsed = seconds(log)
        source = ""
        if elapsed is None:
            if previous is None:
                sys.exit(f"stage times: FAIL, no elapsed time and no earlier step for {log}")
            elapsed = log.stat().st_mtime - previous
            source = " (file times)"
        previous = log.stat().st_mtime
        total += elapsed
        print(f"{log.parent.name}/{log.stem:32s} {elapsed:8.1f} s{source}")
    print(f"{'total':41s} {total:8.1f} s")

if __name__ == "__main__":
    main()
