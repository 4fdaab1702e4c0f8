#!/usr/bin/env python3
"""Routing tracks that signal wires take where they cross a horizontal cut through the spine of a routed top-level DEF.

The spine is the gap between the west and the east column of partitions. At each cut, every
routed signal segment that runs across it on a vertical track of a layer counts once, and the
layer's tracks in the spine are counted from the DEF's TRACKS statements. Power straps are not
counted as wires and not taken off the tracks. It judges nothing and stops with an error where
the DEF lacks what it needs.
"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
TRACKS = re.compile(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
SEGMENT = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+)(?: \d+)? (\( .*)$")


class DefError(Exception):
    pass


def read(path, block_cell, block_width, block_height):
    units = None
    tracks = {}
    blocks = []
    wires = []  # (layer, x, y_low, y_high)
    section = None
    with open(path) as def_file:
        for line in def_file:
            if section is None:
                match = UNITS.match(line)
                if match:
                    units = int(match.group(1))
                match = TRACKS.match(line)
                if match:
                    start, count, step, layer = match.groups()
                    tracks[layer] = (int(start), int(count), int(step))
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match and match.group(2) == block_cell:
                    blocks.append((match.group(1), int(match.group(3)), int(match.group(4))))
            elif section == "nets":
                match = SEGMENT.match(line)
                if not match:
                    continue
                layer, rest = match.groups()
                points = POINT.findall(rest.split(" RECT ")[0])
                if len(points) != 2:
                    continue
                (x1, y1), (x2, y2) = points
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                if x1 == x2 and y1 != y2:
                    low, high = sorted((int(y1), int(y2)))
                    wires.append((layer, int(x1), low, high))
    if units is None or not tracks or not blocks or not wires:
        raise DefError(f"{path}: units, tracks, {block_cell} instances or routed nets missing")
    width = round(block_width * units)
    height = round(block_height * units)
    return units, tracks, [(name, x, y, x + width, y + height) for name, x, y in blocks], wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--block", default="rtr_port", help="the partitions' cell")
    parser.add_argument("--size", nargs=2, type=float, required=True, metavar=("W", "H"),
                        help="the partitions' outline in um")
    parser.add_argument("--layers", nargs="+", default=["M3", "M5", "M7"], help="the vertical signal layers")
    options = parser.parse_args()
    try:
        units, tracks, blocks, wires = read(options.def_file, options.block, *options.size)
    except (OSError, DefError) as error:
        print(f"spine_tracks: {error}", file=sys.stderr)
        return 2

    xs = sorted({x for _, x, _, _, _ in blocks})
    west = max(right for _, x, _, right, _ in blocks if x == xs[0])
    east = min(x for _, x, _, _, _ in blocks if x == xs[-1])
    if east <= west:
        print("spine_tracks: no gap between the partition columns", file=sys.stderr)
        return 2
    rows = sorted({(y, top) for _, x, y, _, top in blocks if x == xs[0]})
    cuts = [("row " + str(index + 1) + " middle", (low + high) // 2) for index, (low, high) in enumerate(rows)]
    cuts += [("gap " + str(index + 1) + "-" + str(index + 2), (rows[index][1] + rows[index + 1][0]) // 2) for index in range(len(rows) - 1)]
    cuts.sort(key=lambda cut: cut[1])

    print(f"spine from x {west / units:.2f} to {east / units:.2f} um, {len(blocks)} partitions in {len(rows)} rows, numbered from the south")
    header = "".join(f"{layer:>18}" for layer in options.layers)
    print(f"{'cut':<18}{'y um':>8}{header}{'all':>18}")
    for label, y in cuts:
        cells = []
        used_all = 0
        total_all = 0
        for layer in options.layers:
            if layer not in tracks:
                print(f"spine_tracks: no vertical tracks of {layer}", file=sys.stderr)
                return 2
            start, count, step = tracks[layer]
            total = sum(1 for index in range(count) if west < start + index * step < east)
            used = len({x for wire_layer, x, low, high in wires
                        if wire_layer == layer and west < x < east and low < y < high})
            used_all += used
            total_all += total
            cells.append(f"{used:>6} of {total:<5} {100.0 * used / total:3.0f}%" if total else f"{'no track':>18}")
        print(f"{label:<18}{y / units:>8.2f}" + "".join(f"{cell:>18}" for cell in cells)
              + f"{used_all:>6} of {total_all:<5} {100.0 * used_all / total_all:3.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
