#!/usr/bin/env python3
# Masks that an ECO changes

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import (LAYER_ORDER, net_name, read_rules, read_vias, read_widths, split_def, unescape,  # noqa: E402
                       wiring_elements)


def layer_shapes(path, lef_text, widths_lef):
    """Shapes of every layer, by net, from the regular and special wiring and the components of a DEF."""
    with open(path) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = read_widths(widths_lef, dbu)
    rules = read_rules(text)
    vias = read_vias(lef_text, text)
    _, statements, _ = split_def(text)
    by_net = {}
    for statement in statements:
        shapes = collections.Counter()
        for element in wiring_elements(statement, widths, rules, vias):
            if element[0] == "via":
                for layer in vias[element[1]]:
                    shapes[(layer,) + element] += 1
            else:
                shapes[(element[1],) + element] += 1
        by_net[unescape(net_name(statement))] = shapes
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    return by_net, special.group(1) if special else "", components.group(1) if components else ""


def main():
    parser = argparse.ArgumentParser(description="Compare the wiring of an ECO layout with its base, layer by layer")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--out", help="file for the report")
    parser.add_argument("base")
    parser.add_argument("eco")
    arguments = parser.parse_args()

    with open(arguments.lef) as handle:
        lef_text = handle.read()
    base, base_special, base_components = layer_shapes(arguments.base, lef_text, arguments.lef)
    eco, eco_special, eco_components = layer_shapes(arguments.eco, lef_text, arguments.lef)
    print("eco_masks: %d nets in the base, %d in the ECO layout" % (len(base), len(eco)))

    # Count the shapes that differ on each layer, and the nets whose wiring differs
    added = collections.Counter()
    removed = collections.Counter()
    rerouted = []
    for name in sorted(set(base) | set(eco)):
        before = base.get(name, collections.Counter())
        after = eco.get(name, collections.Counter())
        if before == after:
            continue
        rerouted.append(name)
        for shape, count in (after - before).items():
            added[shape[0]] += count
        for shape, count in (before - after).items():
            removed[shape[0]] += count
    lines = ["layer  shapes added  shapes removed  mask"]
    changed = []
    for layer in LAYER_ORDER:
        state = "changed" if added[layer] or removed[layer] else "unchanged"
        if state == "changed":
            changed.append(layer)
        lines.append("%-6s %12d  %14d  %s" % (layer, added[layer], removed[layer], state))
    lines.append("supply nets: %s" % ("unchanged" if base_special == eco_special else "CHANGED"))
    lines.append("components (cells, places, fill): %s" % ("unchanged" if base_components == eco_components else "CHANGED"))
    lines.append("nets with changed wiring: %d" % len(rerouted))
    lines.append("masks changed: %s" % (" ".join(changed) if changed else "none"))
    lines.append("masks unchanged: %s" % " ".join(layer for layer in LAYER_ORDER if layer not in changed))
    report = "\n".join(lines)
    print(report)
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write("# Masks of the ECO layout against the base, written by scripts/eco_masks.py\n")
            out.write(report + "\n")
            out.write("rerouted: %s\n" % " ".join(rerouted))
    if base_special != eco_special or base_components != eco_components:
        sys.exit("eco_masks: FAIL, the ECO changes supply nets or cells")


if __name__ == "__main__":
    main()
