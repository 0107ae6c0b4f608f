#!/usr/bin/env python3
"""Route guides per routing cell, by layer, from a global router's guide file.

The global router counts a track as used only where a route crosses a cell
edge, so the pin access of nets that end in a cell, and nets that stay inside
it, are not counted against its capacity. The detailed router has to fit
both. This report counts every net whose guide covers a cell on a layer, and
gives the share of cells in a window whose count passes a limit, with a map
of that share in blocks of cells.

    guide_density.py GUIDE_FILE [--cell 7.2] [--window X0 Y0 X1 Y1]
                     [--limit 22] [--layer Metal2] [--block 7]

Coordinates are in um; the guide file is in database units of 1/1000 um.
A line that is neither a net name, a bracket nor a five-field rectangle on a
known layer stops the report with an error.
"""
import argparse
import sys

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")


def read_guides(path, cell):
    counts = {layer: {} for layer in LAYERS}
    covered = None
    with open(path) as guide:
        for number, line in enumerate(guide, 1):
            fields = line.split()
            if not fields:
                continue
            if fields == ["("]:
                covered = {layer: set() for layer in LAYERS}
                continue
            if fields == [")"] and covered is not None:
                # A net counts once in a cell, however many of its guides overlap there
                for layer, cells in covered.items():
                    grid = counts[layer]
                    for key in cells:
                        grid[key] = grid.get(key, 0) + 1
                covered = None
                continue
            if covered is None and len(fields) == 1:
                continue
            if covered is not None and len(fields) == 5 and fields[4] in covered:
                try:
                    x0, y0, x1, y1 = (int(value) for value in fields[:4])
                except ValueError:
                    sys.exit(f"{path}:{number}: unparsed rectangle: {line.strip()}")
                covered[fields[4]].update((x, y) for y in range(y0 // cell, (y1 - 1) // cell + 1)
                                          for x in range(x0 // cell, (x1 - 1) // cell + 1))
                continue
            sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
    if covered is not None:
        sys.exit(f"{path}: the last net's guides are not closed")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("guide")
    parser.add_argument("--cell", type=float, default=7.2)
    parser.add_argument("--window", type=float, nargs=4, default=(362.88, 362.88, 2721.6, 2721.6))
    parser.add_argument("--limit", type=int, default=22)
    parser.add_argument("--layer", default="Metal2")
    parser.add_argument("--block", type=int, default=7)
    args = parser.parse_args()
    if args.layer not in LAYERS:
        sys.exit(f"unknown layer {args.layer}")

    cell = round(args.cell * 1000)
    counts = read_guides(args.guide, cell)
    x0, y0, x1, y1 = (round(value * 1000) // cell for value in args.window)
    cells = [(x, y) for y in range(y0, y1) for x in range(x0, x1)]

    print(f"guide file {args.guide}, cells of {args.cell} um, window {args.window} um")
    print(f"{'layer':10} {'mean':>6} {'p95':>5} {'p99':>5} {'max':>5} {'over ' + str(args.limit):>9}")
    for layer in LAYERS:
        values = sorted(counts[layer].get(key, 0) for key in cells)
        over = sum(1 for value in values if value > args.limit)
        print(f"{layer:10} {sum(values) / len(values):6.2f} {values[int(0.95 * len(values))]:5d} "
              f"{values[int(0.99 * len(values))]:5d} {values[-1]:5d} {over:9d}")

    grid = counts[args.layer]
    size = args.block
    print(f"\n{args.layer}: share of cells over {args.limit} in blocks of {size} cells "
          f"(' ' none, '@' 90% or more), north up; left column is the block's lower edge in um")
    for by in range(y1 - size, y0 - 1, -size):
        row = ""
        for bx in range(x0, x1, size):
            block = [grid.get((x, y), 0) for y in range(by, by + size) for x in range(bx, bx + size)]
            share = sum(1 for value in block if value > args.limit) / len(block)
            row += " .:-=+*#%@"[min(9, int(share * 10))]
        print(f"{by * cell / 1000:7.1f} {row}")


if __name__ == "__main__":
    main()
