#!/usr/bin/env python3
"""Detailed-route markers by layer, kind and place, from the router's report.

Reads the file that `detailed_route -output_drc` writes and counts its markers
by layer and kind, in a window of the core and in bins of the die, and draws
the bins as a grey-scale PNG (darker is more markers, north up).

    marker_map.py REPORT [--bin 100] [--window X0 Y0 X1 Y1] [--png FILE]
                  [--die 3084.48]

Coordinates are in um. A line that is neither a violation type, a source
list nor a box on a layer stops the report with an error, as does a report
with no marker or a marker without a box.
"""

import argparse
import collections
import re
import subprocess
import sys

TYPE = re.compile(r"\s*violation type:\s*(.+?)\s*$")
SOURCES = re.compile(r"\s*srcs:")
BOX = re.compile(r"\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) "
                 r"on Layer (\S+)\s*$")


def read_markers(path):
    markers = []
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = TYPE.match(line)
            if match:
                if kind is not None:
                    sys.exit(f"{path}:{number}: marker '{kind}' has no box")
                kind = match.group(1)
                continue
            if SOURCES.match(line):
                continue
            match = BOX.match(line)
            if match and kind is not None:
                x0, y0, x1, y1 = (float(match.group(i)) for i in range(1, 5))
                markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
                continue
            sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
    if kind is not None:
        sys.exit(f"{path}: the last marker '{kind}' has no box")
    if not markers:
        sys.exit(f"{path}: no marker found")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=100.0)
    parser.add_argument("--window", type=float, nargs=4, default=(806.0, 860.0, 1210.0, 1910.0))
    parser.add_argument("--png")
    parser.add_argument("--die", type=float, default=3084.48)
    args = parser.parse_args()

    markers = read_markers(args.report)
    layers = collections.Counter(layer for _, layer, _, _ in markers)
    kinds = collections.Counter((kind, layer) for kind, layer, _, _ in markers)
    wx0, wy0, wx1, wy1 = args.window
    inside = sum(1 for _, _, x, y in markers if wx0 <= x < wx1 and wy0 <= y < wy1)

    print(f"report {args.report}: {len(markers)} markers")
    print(f"window {args.window} um: {inside} markers ({100.0 * inside / len(markers):.1f}%)")
    print("by layer: " + ", ".join(f"{layer} {count}" for layer, count in layers.most_common()))
    print("by kind and layer:")
    for (kind, layer), count in kinds.most_common(10):
        print(f"  {kind:20} {layer:10} {count:8d}")

    size = int(args.die // args.bin) + 1
    bins = collections.Counter((int(x // args.bin), int(y // args.bin)) for _, _, x, y in markers)
    print(f"bins of {args.bin} um with the most markers (lower left corner in um):")
    for (bx, by), count in bins.most_common(10):
        print(f"  {bx * args.bin:7.1f} {by * args.bin:7.1f} {count:6d}")

    if args.png:
        # One grey pixel a bin, scaled up by ImageMagick as flow/congestion.py does
        peak = max(bins.values())
        level = bytes(255 - int(255 * bins.get((bx, by), 0) / peak)
                      for by in range(size - 1, -1, -1) for bx in range(size))
        with open(args.png + ".pgm", "wb") as image:
            image.write(f"P5 {size} {size} 255\n".encode())
            image.write(level)
        subprocess.run(["convert", args.png + ".pgm", "-filter", "point", "-resize", f"{size * 4}x{size * 4}",
                        args.png], check=True)
        print(f"map {args.png}: {size} x {size} bins, black is {peak} markers")


if __name__ == "__main__":
    main()
