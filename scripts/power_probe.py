#!/usr/bin/env python3
"""Net probe for the workload replay, and the activity of each copy from its counts."""

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|[A-Za-z_][\w$]*)\s*;")


def nets_of(netlist, module):
    """Every net bit of the module, as sta names it, with its Verilog reference."""
    nets = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith(f"module {module} ") or line.startswith(f"module {module}("):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = DECLARATION.match(line)
                if not match:
                    continue
                name = match.group(4).strip()
                if match.group(2) is None:
                    nets.append((name.lstrip("\\"), name + " " if name.startswith("\\") else name))
                    continue
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    nets.append((f"{name}[{bit}]", f"{name}[{bit}]"))
    if not nets:
        sys.exit(f"FAIL: no nets of module {module} in {netlist}")
    return nets


def probe(args):
    nets = nets_of(args.netlist, args.module)
    with open(args.names, "w") as names:
        for name, _ in nets:
            names.write(name + "\n")
    with open(args.bind, "w") as bind:
        bind.write(f"// written by scripts/power_probe.py for module {args.module}\n")
        bind.write(f"bind {args.module} power_probe #(.WIDTH({len(nets)})) u_power_probe (.nets({{\n")
        bind.write(",\n".join(f"    {reference}" for _, reference in reversed(nets)))
        bind.write("\n}));\n")
    print(f"{args.module}: {len(nets)} nets")


def activity(args):
    with open(args.names) as handle:
        names = handle.read().split("\n")[:-1]
    failed = False
    for copy in args.copies:
        path = f"{args.folder}/{args.parent}.{copy}.counts"
        try:
            with open(path) as handle:
                lines = handle.read().split("\n")[:-1]
        except OSError:
            print(f"FAIL: no counts for {copy} ({path})")
            failed = True
            continue
        try:
            length_ns = float(lines[0])
            counts = [(int(toggles), float(high)) for toggles, high in (line.split() for line in lines[1:])]
        except (ValueError, IndexError):
            print(f"FAIL: {path} has a line that is not a count")
            failed = True
            continue
        if len(counts) < len(names) or length_ns <= 0:
            print(f"FAIL: {path} has {len(counts)} counts over {length_ns} ns for {len(names)} nets")
            failed = True
            continue

        # Density in toggles per ns, the time unit of sta's commands
        with open(f"{args.folder}/{copy}.tcl", "w") as out:
            out.write(f"# written by scripts/power_probe.py from {path}\n")
            out.write(f"set replay_ns {length_ns:.4f}\n")
            out.write("array set replay_nets {\n")
            for name, (toggles, high) in zip(names, counts):
                word = re.sub(r'([\\$\[\]"{}])', r"\\\1", name)
                out.write(f'    "{word}" {{{toggles / length_ns:.6e} {high / length_ns:.6f}}}\n')
            out.write("}\n")
        busy = sum(1 for toggles, _ in counts[:len(names)] if toggles)
        print(f"{copy}: {len(names)} nets, {busy} toggle, {length_ns:.3f} ns")
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("probe")
    writer.add_argument("netlist")
    writer.add_argument("module")
    writer.add_argument("names")
    writer.add_argument("bind")
    writer.set_defaults(run=probe)
    reader = commands.add_parser("activity")
    reader.add_argument("names")
    reader.add_argument("folder")
    reader.add_argument("parent")
    reader.add_argument("copies", nargs="+")
    reader.set_defaults(run=activity)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
