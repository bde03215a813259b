#!/usr/bin/env python3
"""Supply feed points on the block's M7 straps, printed as the [power] sources of the sign-off file."""

import argparse
import re
import sys


def straps(def_path, layer):
    """{net: [(x, y_low, y_high)]} of the upright supply straps on one layer, in microns."""
    found = {}
    net = None
    scale = 1000.0
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                shape = re.search(rf"\b{layer}\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if shape and net:
                    x1, y1, x2, y2 = (int(value) / scale for value in shape.groups())
                    if x1 == x2:
                        found.setdefault(net, []).append((x1, min(y1, y2), max(y1, y2)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--pitch", type=float, default=50.0, help="pitch of one rail's bumps and M8 straps, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
    parser.add_argument("--model", choices=("straps", "bumps"), default="straps",
                        help="straps: the chip's M8 straps land on every M7 strap of their net that they cross; "
                             "bumps: only the M7 straps under each bump's pad are fed")
    parser.add_argument("--shift", type=float, default=0.0,
                        help="move the chip's strap and bump pattern north by this many um (negative: south); "
                             "rows are then laid at every pitch that falls on the straps")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    arguments = parser.parse_args()

    found = straps(arguments.def_file, arguments.layer)
    for net in (arguments.power, arguments.ground):
        if not found.get(net):
            sys.exit(f"power_sources: no {arguments.layer} straps of {net} in {arguments.def_file}")
    left = min(x for lines in found.values() for x, _, _ in lines)
    right = max(x for lines in found.values() for x, _, _ in lines)
    bottom = min(low for lines in found.values() for _, low, _ in lines)
    top = max(high for lines in found.values() for _, _, high in lines)

    # Power rows and bumps on a square grid, ground on the same grid shifted by half a pitch both ways
    half = arguments.pitch / 2
    for net, offset in ((arguments.power, half), (arguments.ground, arguments.pitch)):
        points = []
        y = bottom + offset + arguments.shift
        while y - arguments.pitch >= bottom:
            y -= arguments.pitch
        while y < top:
            if arguments.model == "straps":
                points.extend((strap_x, y) for strap_x, low, high in found[net] if low <= y <= high)
            else:
                x = left + offset
                while x < right:
                    for strap_x, low, high in found[net]:
                        if abs(strap_x - x) <= arguments.pad / 2 and low <= y <= high:
                            points.append((strap_x, y))
                    x += arguments.pitch
            y += arguments.pitch
        rows = sorted({round(y, 3) for _, y in points})
        print(f"# {net}: {len(points)} points, {arguments.model} model at a {arguments.pitch:g} um pitch, "
              f"shift {arguments.shift:g} um, rows at y = {', '.join(f'{y:.3f}' for y in rows)}", file=sys.stderr)
        listed = ", ".join(f'["{arguments.layer}", {x:.3f}, {y:.3f}]' for x, y in sorted(points, key=lambda p: (p[1], p[0])))
        print(f"sources.{net} = [{listed}]")


if __name__ == "__main__":
    main()
