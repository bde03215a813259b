#!/usr/bin/env python3
# ECO patch as wired in the layout netlist

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
from scan_netlist import parse_netlist  # noqa: E402

EDIT = re.compile(r"^\s*\{\{(\S+)\} (\S+) (\S+) \{(.*)\}\}\s*$")
TIE = re.compile(r"^spare_g\d+_tie0$")


def main():
    parser = argparse.ArgumentParser(description="Write the spares that the ECO wired as a module with the patch's ports")
    parser.add_argument("--netlist", required=True, help="layout netlist of the ECO revision")
    parser.add_argument("--edits", required=True, help="Tcl edits of the ECO stage, which name the spares used")
    parser.add_argument("--points", required=True, help="JSON of the points, which name the base nets of the patch")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    used = []
    with open(arguments.edits) as handle:
        for line in handle:
            match = EDIT.match(line)
            if match:
                used.append(match.group(1))
    with open(arguments.points) as handle:
        points = json.load(handle)
    port_of = {net: port for port, net in points["inputs"].items()}
    outputs = {"eco_rank_n": "rank_n"}
    for _, port in points["registers"]:
        outputs["eco_" + port] = port

    # Take the layout's instances of the spares used, wired as the layout has them
    with open(arguments.netlist) as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
    instances, _ = parse_netlist(text)
    by_name = {instance.name: instance for instance in instances}
    missing = [name for name in used if name not in by_name]
    if missing:
        sys.exit("eco_extract: spares missing from the netlist: %s" % " ".join(missing[:10]))
    internal = set()
    lines = []
    driven = set()
    for name in used:
        instance = by_name[name]
        pins = []
        for pin, net in sorted(instance.pins.items()):
            if net in outputs:
                value = outputs[net]
                driven.add(value)
            elif net in port_of:
                value = port_of[net]
            elif TIE.match(net):
                value = "1'b0"
            elif net.startswith("eco_"):
                value = "w_" + re.sub(r"\W", "_", net)
                internal.add(value)
            else:
                sys.exit("eco_extract: %s/%s is on %s, which is neither a port of the patch nor one of its nets" % (name, pin, net))
            pins.append(".%s(%s)" % (pin, value))
        lines.append("  %s %s (%s);" % (instance.cell, re.sub(r"\W", "_", name), ", ".join(pins)))
    undriven = sorted(set(outputs.values()) - driven)
    if undriven:
        sys.exit("eco_extract: no spare drives %s" % " ".join(undriven))

    with open(arguments.out, "w") as out:
        out.write("// ECO patch as wired in %s, written by scripts/eco_extract.py\n\n" % os.path.basename(arguments.netlist))
        ports = ["  input %s" % port for port in points["inputs"]] + ["  output %s" % port for port in sorted(set(outputs.values()))]
        out.write("module eco_patch (\n%s\n);\n\n" % ",\n".join(ports))
        for wire in sorted(internal):
            out.write("  wire %s;\n" % wire)
        out.write("\n" + "\n".join(lines) + "\n\nendmodule\n")
    print("eco_extract: %d spares with %d inner nets written to %s" % (len(used), len(internal), arguments.out))


if __name__ == "__main__":
    main()
