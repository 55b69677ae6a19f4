#!/usr/bin/env python3
# Which mask layers a metal revision changed: a hierarchical XOR of the old
# and the new GDS (KLayout's strmxor), with each GDS layer named from the
# kit's layer properties. A metal revision may change only the metal and via
# layers (Metal1 to Metal5, TopMetal1 and TopMetal2, Via1 to Via4, TopVia1
# and TopVia2); any other layer with a difference fails the check.
#
# usage: mask_diff.py OLD.gds NEW.gds LAYER_PROPERTIES.lyp REPORT
#
# Exit status 0 only if strmxor ran, its summary was read whole, and every
# layer that differs is a metal or via layer.

import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

METAL_OR_VIA = re.compile(r"^(Metal[1-5]|TopMetal[12]|Via[1-4]|TopVia[12])$")


def layer_names(properties):
    names = {}
    for node in ElementTree.parse(properties).getroot().iter("properties"):
        name = node.findtext("name")
        source = node.findtext("source")
        if not name or not source:
            continue
        match = re.match(r"^(\d+)/(\d+)", source.strip())
        if match:
            names.setdefault(f"{match.group(1)}/{match.group(2)}", name.strip())
    return names


def main():
    if len(sys.argv) != 5:
        print("usage: mask_diff.py OLD.gds NEW.gds LAYER_PROPERTIES.lyp REPORT", file=sys.stderr)
        return 2
    old, new, properties, report = sys.argv[1:]
    names = layer_names(properties)
    if not names:
        print(f"mask_diff: no layer names in {properties}", file=sys.stderr)
        return 1
    try:
        result = subprocess.run(["strmxor", "-u", old, new], capture_output=True, text=True)
    except OSError as error:
        print(f"mask_diff: strmxor could not run: {error}", file=sys.stderr)
        return 1
    text = result.stdout + result.stderr
    lines = text.splitlines()
    # strmxor: exit 0 with "No differences found", exit 1 with a summary
    # table of the layers that differ.
    rows = []
    if result.returncode == 0 and any("No differences found" in line for line in lines):
        pass
    elif result.returncode == 1 and any(line.startswith("Result summary") for line in lines):
        start = next(i for i, line in enumerate(lines) if line.startswith("Result summary"))
        body = [line for line in lines[start + 1:] if line.strip()]
        if len(body) < 2 or not body[0].strip().startswith("Layer") or not set(body[1].strip()) <= {"-"}:
            print(f"mask_diff: strmxor's summary has no table:\n{text}", file=sys.stderr)
            return 1
        row = re.compile(r"^\s+(\d+/\d+)\s+(\S+)\s+(\d+)\s+/\s+(\d+)\s*$")
        for line in body[2:]:
            match = row.match(line)
            if not match:
                print(f"mask_diff: strmxor line not read: {line!r}", file=sys.stderr)
                return 1
            rows.append((match.group(1), int(match.group(3)), int(match.group(4))))
        if not rows:
            print(f"mask_diff: strmxor found differences but listed no layer:\n{text}", file=sys.stderr)
            return 1
    else:
        print(f"mask_diff: strmxor exit {result.returncode}:\n{text}", file=sys.stderr)
        return 1

    out = [f"mask_diff: hierarchical XOR (strmxor -u) of {old} and {new}",
           f"layer names from {properties}", ""]
    failed = 0
    if not rows:
        out.append("no layer differs")
    else:
        out.append(f"{'layer':8} {'name':24} {'differences':>12}  verdict")
        for layer, hierarchical, flat in rows:
            name = names.get(layer, "(not in the layer properties)")
            mask = name.split(".")[0]
            allowed = bool(METAL_OR_VIA.match(mask))
            failed += 0 if allowed else 1
            verdict = "metal or via layer" if allowed else "FAIL: not a metal or via layer"
            out.append(f"{layer:8} {name:24} {flat:>12}  {verdict}")
    out.append("")
    out.append(f"{len(rows)} layers differ, {failed} of them outside the metal and via layers")
    out.append("PASS: only metal and via layers changed" if failed == 0 else "FAIL: a base layer changed")
    with open(report, "w") as file:
        file.write("\n".join(out) + "\n")
    print("\n".join(out))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
