#!/usr/bin/env python3
"""Share of SLVT cells in a netlist, held to the specification's limit."""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
arguments = parser.parse_args()

# Count the instances of each threshold flavor
print(f"slvt: reading {arguments.netlist}")
flavors = collections.Counter()
cell = re.compile(r"^\s*\w+_ASAP7_75t_(\w+)\s+\S+\s*\(")
with open(arguments.netlist) as netlist:
    for line in netlist:
        match = cell.match(line)
        if match:
            flavors[match.group(1)] += 1
cells = sum(flavors.values())
if not cells:
    sys.exit("slvt: FAIL no standard cells found")

# Judge the share
share = 100.0 * flavors["SL"] / cells
counts = ", ".join(f"{flavor} {count}" for flavor, count in sorted(flavors.items()))
print(f"slvt: {cells} cells ({counts})")
print(f"slvt: SLVT share {share:.1f}% against a limit of {arguments.limit:g}%")
if share > arguments.limit:
    print("slvt: FAIL")
    sys.exit(1)
print("slvt: PASS")
