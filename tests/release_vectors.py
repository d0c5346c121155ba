#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
RELEASE = "3e6cb39"
SOURCES = ("model", "tests", "rtl/jc_subcarrier.sv")
PLAIN_FILES = ("meta.hex", "core_in.hex", "lanes.hex")
RING_FILES = ("ring_in.hex", "ring_out.hex")
LOP_LIMIT = 0x00F
PILOT_MIN_BITS = 0xFF00


def git(*args, **kwargs):
    return subprocess.run(["git", "-C", str(ROOT), *args], **kwargs)


def release_vectors(commit, folder):
    tree = folder / "tree"
    tree.mkdir()
    archive = git("archive", commit, *SOURCES, stdout=subprocess.PIPE)
    if archive.returncode:
        sys.exit(f"git archive {commit} failed")
    subprocess.run(["tar", "-x", "-C", str(tree)], input=archive.stdout, check=True)
    vectors = folder / "vectors"
    subprocess.run([sys.executable, str(tree / "tests" / "gen_vectors.py"), "--out", str(vectors)], check=True,
                   stdout=subprocess.DEVNULL)
    return vectors


def clear_pilot_min(line):
    # The release's stimulus put reserved-bit noise into LOP_LIMIT[15:8], which is pilot_min now and is
    # written as 0. Writes to it, and their forwarded copies, differ from the release in those bits only.
    word = int(line, 16)
    valid = (word >> 45) & 1
    write = (word >> 44) & 1
    addr = (word >> 32) & 0xFFF
    if valid and write and addr == LOP_LIMIT and word & PILOT_MIN_BITS:
        return f"{word & ~PILOT_MIN_BITS:012x}", 1
    return line, 0


def compare_run(release, head):
    problems = []
    cleared = dict.fromkeys(RING_FILES, 0)
    for name in PLAIN_FILES + RING_FILES:
        old_path = release / name
        new_path = head / name
        if not new_path.is_file():
            problems.append(f"{new_path} is missing")
            continue
        old_lines = old_path.read_text().splitlines()
        new_lines = new_path.read_text().splitlines()
        if name in RING_FILES:
            lines = []
            for line in old_lines:
                line, count = clear_pilot_min(line) if not line.startswith("//") else (line, 0)
                lines.append(line)
                cleared[name] += count
            old_lines = lines
        if len(old_lines) != len(new_lines):
            problems.append(f"{name} has {len(new_lines)} lines, release 1.2 has {len(old_lines)}")
            continue
        for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
            if old != new:
                problems.append(f"{name} line {number} is {new}, release 1.2 has {old}")
                break
    return problems, cleared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", default=RELEASE)
    parser.add_argument("--head", default=str(ROOT / "build" / "vectors"))
    args = parser.parse_args()

    if git("cat-file", "-e", f"{args.commit}^{{commit}}", stderr=subprocess.DEVNULL).returncode:
        sys.exit(f"release commit {args.commit} is not in this checkout, so its vectors cannot be built; "
                 f"fetch the release history or name the commit with --commit")
    head = pathlib.Path(args.head)
    if not head.is_dir():
        sys.exit(f"no vectors in {head}: run make vectors first")

    failed = []
    with tempfile.TemporaryDirectory() as scratch:
        release = release_vectors(args.commit, pathlib.Path(scratch))
        runs = sorted(path.name for path in release.iterdir() if path.is_dir())
        for run in runs:
            problems, cleared = compare_run(release / run, head / run)
            for problem in problems:
                print(f"{run}: DIFFERS: {problem}")
            if problems:
                failed.append(run)
            else:
                print(f"{run}: equal to release 1.2, with bits [15:8] of LOP_LIMIT writes cleared in "
                      f"{cleared['ring_in.hex']} ring_in and {cleared['ring_out.hex']} ring_out words")
    for path in sorted(head.iterdir()):
        if path.is_dir() and path.name not in runs:
            print(f"{path.name}: not in release 1.2, not compared")
    if failed:
        sys.exit(f"vectors differ from release {args.commit} in {', '.join(failed)}")
    print(f"all {len(runs)} runs of release {args.commit} equal")


if __name__ == "__main__":
    main()
