#!/usr/bin/env python3
# A metal revision carries the partition of an earlier release unchanged.
# This check holds the earlier release's package to its committed MANIFEST
# and the partition that this checkout builds to that package:
#
# * each partition file of the package must have the sha256 and size that
#   the earlier MANIFEST gives it;
# * each file that the build gives in its place must equal it: byte for byte
#   for the LEF, netlist, timing views and written SDC; for the GDS, per
#   object (strmcmp), since the GDS writer stamps the time of writing; for
#   the SPEF, in every line but its *DATE line; for the database, in every
#   byte outside the source file paths that the netlist's attributes carry,
#   which name the checkout's folder.
#
# usage: partition_same.py MANIFEST PACKAGE REPORT PATH=BUILD_FILE ...
#
# Every PATH must be a partition/ entry of the MANIFEST, and every partition/
# entry of the MANIFEST must be named. Exit status 0 only if every file
# passes; the report lists each file with its verdict.

import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from release_manifest import sha256  # noqa: E402  (the MANIFEST's own digest)


def manifest_entries(manifest):
    entries = {}
    row = re.compile(r"^([0-9a-f]{64})\s+(\d+)\s+(partition/\S+)\s+\S+$")
    with open(manifest) as file:
        for line in file:
            match = row.match(line.rstrip("\n"))
            if match:
                entries[match.group(3)] = (match.group(1), int(match.group(2)))
    return entries


# A source path in the database: a 32-bit length, then an absolute path
# that runs to a folder of the checkout (rtl/ or build/), then the rest of
# the path and its NUL. The length and the folder before rtl/ or build/ are
# dropped, so that two checkouts in different folders compare equal.
SOURCE_PATH = re.compile(rb"[\x00-\xff]{4}/[^\x00]{0,240}?/((?:rtl|build)/[^\x00]*)\x00")


def database_same(old, new):
    with open(old, "rb") as file:
        old_bytes = file.read()
    with open(new, "rb") as file:
        new_bytes = file.read()
    if old_bytes == new_bytes:
        return True, "equal to the byte"
    def relative(match):
        return b"<checkout>/" + match.group(1) + b"\x00"
    old_norm, old_count = SOURCE_PATH.subn(relative, old_bytes)
    new_norm, new_count = SOURCE_PATH.subn(relative, new_bytes)
    if old_count != new_count:
        return False, f"{old_count} and {new_count} source paths"
    if old_norm != new_norm:
        return False, "differs outside its source paths"
    return True, f"equal outside {old_count} source paths"


def spef_same(old, new):
    with open(old, "rb") as file:
        old_lines = file.read().split(b"\n")
    with open(new, "rb") as file:
        new_lines = file.read().split(b"\n")
    if len(old_lines) != len(new_lines):
        return False, f"{len(old_lines)} and {len(new_lines)} lines"
    dates = 0
    for number, (a, b) in enumerate(zip(old_lines, new_lines), 1):
        if a == b:
            continue
        if a.startswith(b"*DATE ") and b.startswith(b"*DATE "):
            dates += 1
            continue
        return False, f"line {number} differs"
    return True, "equal to the byte" if dates == 0 else "equal but its *DATE line"


def gds_same(old, new):
    try:
        result = subprocess.run(["strmcmp", old, new], capture_output=True, text=True)
    except OSError as error:
        return False, f"strmcmp could not run: {error}"
    if result.returncode != 0:
        first = (result.stdout + result.stderr).strip().splitlines()[:3]
        return False, f"strmcmp exit {result.returncode}: {' / '.join(first)}"
    with open(old, "rb") as a, open(new, "rb") as b:
        if a.read() == b.read():
            return True, "equal to the byte"
    return True, "equal per object (strmcmp), time stamps apart"


def main():
    if len(sys.argv) < 5:
        print("usage: partition_same.py MANIFEST PACKAGE REPORT PATH=BUILD_FILE ...", file=sys.stderr)
        return 2
    manifest, package, report = sys.argv[1:4]
    pairs = sys.argv[4:]
    if not os.path.isfile(manifest):
        print(f"partition_same: no MANIFEST {manifest}", file=sys.stderr)
        return 1
    entries = manifest_entries(manifest)
    if not entries:
        print(f"partition_same: {manifest} lists no partition file", file=sys.stderr)
        return 1

    lines = []
    failed = 0
    named = set()
    for pair in pairs:
        path, _, build_file = pair.partition("=")
        named.add(path)
        if path not in entries:
            lines.append(f"FAIL  {path}: not a partition file of {manifest}")
            failed += 1
            continue
        digest, size = entries[path]
        packaged = os.path.join(package, path)
        if not os.path.isfile(packaged):
            lines.append(f"FAIL  {path}: missing from {package}")
            failed += 1
            continue
        if os.path.getsize(packaged) != size or sha256(packaged) != digest:
            lines.append(f"FAIL  {path}: {packaged} does not have the MANIFEST's sha256 and size")
            failed += 1
            continue
        if not os.path.isfile(build_file):
            lines.append(f"FAIL  {path}: the build has no {build_file}")
            failed += 1
            continue
        if path.endswith(".gds"):
            same, how = gds_same(packaged, build_file)
        elif path.endswith(".spef"):
            same, how = spef_same(packaged, build_file)
        elif path.endswith(".odb"):
            same, how = database_same(packaged, build_file)
        else:
            with open(packaged, "rb") as a, open(build_file, "rb") as b:
                same = a.read() == b.read()
            how = "equal to the byte" if same else "differs"
        verdict = "PASS" if same else "FAIL"
        failed += 0 if same else 1
        lines.append(f"{verdict}  {path}: MANIFEST sha256 {digest[:16]}; {build_file} {how}")
    for path in sorted(set(entries) - named):
        lines.append(f"FAIL  {path}: in {manifest} but not compared")
        failed += 1

    summary = (f"partition_same: {len(lines) - failed} of {len(lines)} partition files of {manifest} "
               f"pass against {package}")
    with open(report, "w") as file:
        print(summary, file=file)
        for line in lines:
            print(line, file=file)
    print(summary)
    for line in lines:
        print(line)
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
