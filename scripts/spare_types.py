#!/usr/bin/env python3
# Spare cell types of the layout settings

import argparse
import gzip
import re
import sys


def spare_types(settings):
    """Masters of the spare group in the layout settings, in their order."""
    with open(settings) as handle:
        text = handle.read()
    match = re.search(r"^set spare_group \{([^}]*)\}", text, re.M)
    if not match:
        sys.exit("spare_types: no spare_group in %s" % settings)
    words = match.group(1).split()
    if len(words) % 2:
        sys.exit("spare_types: spare_group in %s is not pairs of master and count" % settings)
    return [(words[index], int(words[index + 1])) for index in range(0, len(words), 2)]


def liberty_cells(paths):
    cells = []
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cells.append(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser(description="List the spare types, or the Liberty cells that are no spare type")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--barred", action="store_true", help="print the cells of the Liberty files that are no spare type")
    parser.add_argument("liberty", nargs="*")
    arguments = parser.parse_args()
    types = [master for master, _ in spare_types(arguments.settings)]
    if not arguments.barred:
        print("\n".join(types))
        return
    cells = liberty_cells(arguments.liberty)
    missing = [master for master in types if master not in cells and not master.startswith("SDF")]
    if missing:
        sys.exit("spare_types: no Liberty cell for %s" % " ".join(missing))
    print("\n".join(cell for cell in cells if cell not in types))


if __name__ == "__main__":
    main()
