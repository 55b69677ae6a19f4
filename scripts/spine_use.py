#!/usr/bin/env python3
"""Global-route use of the spine where it crosses one vertical line.

usage: spine_use.py GUIDES X Y_LOW Y_HIGH [LABEL]

Counts the nets whose route guides on each horizontal routing layer (Metal3,
Metal5) cross x = X (um) between Y_LOW and Y_HIGH, against the layer's
tracks there at a pitch of 0.42 um. Fails on a guide file with no guides or
with a line that it can not read.
"""
import sys

PITCH_UM = 0.42
LAYERS = ("Metal3", "Metal5")


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    path = sys.argv[1]
    cut, low, high = (float(value) * 1000 for value in sys.argv[2:5])
    label = sys.argv[5] if len(sys.argv) == 6 else path
    nets = {layer: set() for layer in LAYERS}
    guides = 0
    name = None
    with open(path, encoding="ascii") as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if words == ["("] or words == [")"]:
                continue
            if len(words) == 1:
                name = words[0]
                continue
            if len(words) != 5 or name is None:
                sys.exit(f"FAIL: {path}:{number}: unread line: {line.strip()}")
            try:
                x1, y1, x2, y2 = (int(word) for word in words[:4])
            except ValueError:
                sys.exit(f"FAIL: {path}:{number}: unread line: {line.strip()}")
            guides += 1
            layer = words[4]
            if layer in nets and x1 < cut < x2 and y2 > low and y1 < high:
                nets[layer].add(name)
    if guides == 0:
        sys.exit(f"FAIL: no guides in {path}")
    tracks = int((high - low) / 1000 / PITCH_UM)
    total = 0
    for layer in LAYERS:
        count = len(nets[layer])
        total += count
        print(f"{label}: {layer} {count} nets across x {cut / 1000:.2f} um, "
              f"{100.0 * count / tracks:.0f}% of {tracks} tracks")
    crossing = len(nets[LAYERS[0]] | nets[LAYERS[1]])
    print(f"{label}: {crossing} nets cross, {100.0 * total / (len(LAYERS) * tracks):.0f}% "
          f"of {len(LAYERS) * tracks} tracks on {' and '.join(LAYERS)}")


if __name__ == "__main__":
    main()
