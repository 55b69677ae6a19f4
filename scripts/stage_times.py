#!/usr/bin/env python3
"""Wall time by stage of a build, from its logs.

Each stage of both levels' flows, each sign-off run and each own check
writes a log under build/. A log is created when its stage starts and last
written when it ends, so its birth time and modification time bound the
stage. This script lists the stages under the given folder, with each one's start
relative to the first log, its wall time and its name, as a
reStructuredText table. A flow stage is one log (its path below the
folder); a sign-off run (signoff/NAME), an own check (own_checks/NAME,
handoff, sdc) and a synthesis (the logs under orfs/) are one row each,
from their first log's start to their last log's end.

    scripts/stage_times.py BUILD [--min SECONDS] [--exclude PREFIX ...]

Rows shorter than --min seconds (default 30) are counted in one line.
It fails if the file system gives no birth time, since the start of a stage
would then be unknown.
"""
import argparse
import os
import subprocess
import sys


def birth(path):
    """Birth time by stat(1); None where the file system gives none."""
    out = subprocess.run(["stat", "-L", "-c", "%W", path], capture_output=True, text=True, check=True)
    value = int(out.stdout.strip())
    return None if value == 0 else float(value)


def stage_of(name):
    parts = name.split(os.sep)
    if parts[0] in ("signoff", "signoff_release", "own_checks") and len(parts) > 2:
        return os.sep.join(parts[:2])
    if parts[0] in ("handoff", "sdc"):
        return parts[0]
    if "orfs" in parts:
        return os.sep.join(parts[:parts.index("orfs")]) + " synthesis"
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--min", type=float, default=30.0)
    parser.add_argument("--end", type=float)
    parser.add_argument("--exclude", action="append", default=[])
    args = parser.parse_args()

    rows = []
    for folder, _, files in os.walk(args.build, followlinks=True):
        for name in files:
            if not name.endswith(".log"):
                continue
            path = os.path.join(folder, name)
            start = birth(path)
            if start is None:
                sys.exit(f"stage_times: no birth time for {path}")
            end = os.stat(path).st_mtime
            name = os.path.relpath(path, args.build)
            if any(name.startswith(prefix) for prefix in args.exclude):
                continue
            rows.append((start, end, stage_of(name)))
    groups = {}
    for start, end, name in rows:
        first, last = groups.get(name, (start, end))
        groups[name] = (min(first, start), max(last, end))
    rows = [(start, end, name) for name, (start, end) in groups.items()]
    if not rows:
        sys.exit(f"stage_times: no log under {args.build}")
    rows.sort()
    first = rows[0][0]
    last = max(args.end or 0, max(end for _, end, _ in rows))
    short = [row for row in rows if row[1] - row[0] < args.min]
    long = [row for row in rows if row[1] - row[0] >= args.min]

    def clock(seconds):
        seconds = int(round(seconds))
        return f"{seconds // 3600}:{seconds // 60 % 60:02d}:{seconds % 60:02d}"

    width = max([len(name) for _, _, name in long] + [40])
    rule = f"{'=' * 8} {'=' * 8} {'=' * width}"
    print(rule)
    print(f"{'start':8} {'wall':8} stage (below build/)")
    print(rule)
    for start, end, name in long:
        print(f"{clock(start - first):8} {clock(end - start):8} {name}")
    total_short = sum(end - start for start, end, _ in short)
    print(f"{'':8} {clock(total_short):8} {len(short)} stages under {int(args.min)} s each")
    print(rule)
    print(f"\nfirst log to last write: {clock(last - first)}")


if __name__ == "__main__":
    main()
