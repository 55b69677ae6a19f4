#!/usr/bin/env python3
# MANIFEST of a release folder: checkout, sign-off verdicts, and every file
#
# usage: release_manifest.py FOLDER NAME --file PATH=SOURCE ... --level LEVEL REPORT_JSON DATABASE ...
#        [--sdc PATH CHECK_LOG ...]

import argparse
import hashlib
import json
import os
import subprocess
import sys


def fail(message):
    print(f"release_manifest: {message}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    try:
        result = subprocess.run(["git", *args], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(args)} failed: {error}")
    return result.stdout


def checkout_lines():
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    lines = [f"commit {commit}"]
    if changed:
        lines.append(f"the checkout differs from that commit in {len(changed)} files: " + ", ".join(changed))
    else:
        lines.append("the checkout has no change against that commit")
    return lines


# One line for a level: its verdict, and whether sign-off judged the
# database that the release holds.
def signoff_line(level, report_path, database, database_hash):
    if not os.path.exists(report_path):
        return f"{level}: no sign-off run ({report_path} does not exist)"
    try:
        with open(report_path) as file:
            report = json.load(file)
        verdict = report["verdict"]
        inputs = report.get("inputs", {})
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{report_path} has no readable verdict: {error!r}")
    if not isinstance(verdict, str) or not verdict:
        fail(f"{report_path} has no readable verdict")

    if database_hash in inputs.values():
        judged = f"on the released {database}"
    else:
        others = [f"{path} sha256 {digest}" for path, digest in inputs.items() if path.endswith(".odb")]
        judged = f"on another database ({', '.join(others) or 'no database among its inputs'}), " \
                 f"not on the released {database}"
    line = f"{level}: SIGNOFF {verdict}, {report_path}, {judged}"
    if report.get("early"):
        line += ", an early run"
    if report.get("not_run"):
        line += f", checks not run: {', '.join(report['not_run'])}"
    return line


# One line for a written SDC: the corner that its first line names, and the
# verdict of its own check as the check's log gives it.
def sdc_line(folder, path, log_path):
    with open(os.path.join(folder, path)) as file:
        heading = file.readline().strip()
    if not heading.startswith("# ") or not heading.endswith(" only"):
        fail(f"{path} does not open with the line that names its corner")
    heading = heading[2:]
    if not os.path.exists(log_path):
        return f"{path}: {heading}; no check run ({log_path} does not exist)"
    with open(log_path) as file:
        verdicts = [line.strip() for line in file if line.startswith("check_sdc: ")]
    if not verdicts:
        return f"{path}: {heading}; the check in {log_path} did not finish"
    return f"{path}: {heading}; {verdicts[-1]}, {log_path}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("name")
    parser.add_argument("--file", action="append", default=[], metavar="PATH=SOURCE")
    parser.add_argument("--level", action="append", nargs=3, default=[],
                        metavar=("LEVEL", "REPORT_JSON", "DATABASE"))
    parser.add_argument("--sdc", action="append", nargs=2, default=[], metavar=("PATH", "CHECK_LOG"))
    options = parser.parse_args()

    sources = {}
    for pair in options.file:
        path, _, source = pair.partition("=")
        if not path or not source:
            fail(f"--file {pair} is not PATH=SOURCE")
        sources[path] = source

    found = set()
    for directory, _, names in os.walk(options.folder):
        for name in names:
            found.add(os.path.relpath(os.path.join(directory, name), options.folder))
    found.discard("MANIFEST")
    if found != set(sources):
        fail(f"folder and file list differ: not listed {sorted(found - set(sources))}, "
             f"not in the folder {sorted(set(sources) - found)}")

    rows = []
    hashes = {}
    for path in sorted(found):
        full = os.path.join(options.folder, path)
        size = os.path.getsize(full)
        if size == 0:
            fail(f"{path} is empty")
        hashes[path] = sha256(full)
        rows.append(f"{hashes[path]}  {size:>12}  {path}  {sources[path]}")

    levels = []
    for level, report_path, database in options.level:
        if database not in hashes:
            fail(f"database {database} of {level} is not in the release")
        levels.append(signoff_line(level, report_path, database, hashes[database]))

    constraints = []
    for path, log_path in options.sdc:
        if path not in hashes:
            fail(f"written SDC {path} is not in the release")
        constraints.append(sdc_line(options.folder, path, log_path))

    with open(os.path.join(options.folder, "MANIFEST"), "w") as file:
        print(f"{options.name}, written by scripts/release_manifest.py", file=file)
        print("", file=file)
        for line in checkout_lines():
            print(line, file=file)
        print("", file=file)
        print("sign-off verdict of each level, from its report.json", file=file)
        for line in levels:
            print(line, file=file)
        print("", file=file)
        if constraints:
            print("written SDC of each level, mode and corner, and its check alone in sta against the project SDC",
                  file=file)
            for line in constraints:
                print(line, file=file)
            print("", file=file)
        print("sha256                                                                   bytes  path  source",
              file=file)
        for row in rows:
            print(row, file=file)
    print(f"release_manifest: {len(rows)} files in {options.folder}/MANIFEST")


if __name__ == "__main__":
    main()
