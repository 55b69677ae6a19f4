#!/usr/bin/env python3
"""Fits per-layer wire resistance and capacitance of the routed top to its
extraction, and writes them as OpenROAD set_layer_rc commands.

usage: scripts/fit_layer_rc.py ROUTED.def EXTRACTED.spef RUN OUT.tcl

For every signal net, the routed length on each metal layer and the number
of vias are read from the DEF, and the total wire capacitance and the sum of
the resistors from the SPEF. A least-squares fit over all nets gives the
capacitance per micron of each layer (the estimator has no via capacitance,
so the layers take it up) and the resistance per micron of each layer and
per via. The fit is refused if a net of the SPEF is missing from the DEF or
if a layer's coefficient comes out negative or without data.
"""
import collections
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def read_def(path):
    units = None
    lengths, vias = {}, {}
    net = layer = prev = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "-":
                net = tokens[1].replace("\\", "")
                lengths[net] = collections.Counter()
                vias[net] = 0
                layer = prev = None
                continue
            i = 0
            while i < len(tokens):
                token = tokens[i]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer, prev = tokens[i + 1], None
                    i += 2
                    continue
                if token == "RECT":
                    i += 7
                    continue
                if token == "(" and layer is not None:
                    x, y = tokens[i + 1], tokens[i + 2]
                    end = i + 3 if tokens[i + 3] == ")" else i + 4
                    if prev is None:
                        prev = (int(x), int(y))
                    else:
                        point = (prev[0] if x == "*" else int(x), prev[1] if y == "*" else int(y))
                        lengths[net][layer] += abs(point[0] - prev[0]) + abs(point[1] - prev[1])
                        prev = point
                    i = end + 1
                    continue
                if layer is not None and token not in (")", "MASK") and re.match(r"(?i).*via", token):
                    vias[net] += 1
                i += 1
    if units is None:
        sys.exit("fit_layer_rc: no UNITS DISTANCE MICRONS in the DEF")
    return units, lengths, vias


def read_spef(path):
    names, caps, resistance = {}, {}, collections.Counter()
    section = net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if re.match(r"\*\d", line):
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, cap = line.split()
                net = names.get(key, key.replace("\\", ""))
                caps[net] = float(cap)
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = "net"
            elif line.startswith("*END"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistance[net] += float(fields[3])
    return caps, resistance


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    def_path, spef_path, run, out = sys.argv[1:]
    units, lengths, vias = read_def(def_path)
    caps, resistance = read_spef(spef_path)
    missing = [net for net in caps if net not in lengths]
    if missing:
        sys.exit(f"fit_layer_rc: {len(missing)} SPEF nets not in the DEF, first {missing[0]}")
    rows, cap_values, res_values = [], [], []
    for net, cap in caps.items():
        length = lengths[net]
        if not sum(length[layer] for layer in LAYERS):
            continue
        rows.append([length[layer] / units for layer in LAYERS] + [length["Metal1"] / units, vias[net]])
        cap_values.append(cap)
        res_values.append(resistance[net])
    matrix = np.array(rows)
    cap_fit = np.linalg.lstsq(matrix[:, :5], np.array(cap_values), rcond=None)[0]
    res_fit = np.linalg.lstsq(matrix, np.array(res_values), rcond=None)[0]
    for index, layer in enumerate(LAYERS):
        if not matrix[:, index].sum() or cap_fit[index] <= 0 or res_fit[index] <= 0:
            sys.exit(f"fit_layer_rc: no usable fit on {layer}")
    if res_fit[5] <= 0:
        sys.exit("fit_layer_rc: no usable via resistance")
    predicted = matrix[:, :5] @ cap_fit
    error = np.median(np.abs(predicted - cap_values) / np.maximum(cap_values, 1e-6))
    with open(out, "w") as handle:
        handle.write(
            "# Generated by scripts/fit_layer_rc.py; do not edit.\n"
            f"# Fitted to the routed top of run {run} and its extraction with the\n"
            f"# platform's rules, over {len(rows)} signal nets; median error of the\n"
            f"# fitted net capacitance {error * 100:.0f}%. Units: kohm and pF per um,\n"
            "# kohm per via.\n")
        for index, layer in enumerate(LAYERS):
            handle.write(f"set_layer_rc -layer {layer} -resistance {res_fit[index] * 1e-3:.4e}"
                         f" -capacitance {cap_fit[index]:.4e}\n")
        for via in ("Via1", "Via2", "Via3", "Via4"):
            handle.write(f"set_layer_rc -via {via} -resistance {res_fit[5] * 1e-3:.4e}\n")
    print(open(out).read(), end="")


if __name__ == "__main__":
    main()
