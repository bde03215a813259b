#!/usr/bin/env python3
# Faulty copies of the ECO netlist for the equivalence self-test

import argparse
import re
import sys

EDIT = re.compile(r"^\s*\{\{(\S+)\} (\S+) (\S+) \{(.*)\}\}\s*$")
OTHER_FUNCTION = {"NAND2x1_ASAP7_75t_L": "NOR2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L": "NAND2x1_ASAP7_75t_L"}
SWAPS = {"AO21x1_ASAP7_75t_L": ("A1", "B"), "OA21x2_ASAP7_75t_L": ("A1", "B"), "AO22x1_ASAP7_75t_L": ("A1", "B1")}


def read_edits(path):
    spares = []
    with open(path) as handle:
        for line in handle:
            match = EDIT.match(line)
            if match:
                words = re.findall(r"(\S+) \{([^}]*)\}", match.group(4))
                spares.append((match.group(1), match.group(2), dict(words)))
    if not spares:
        sys.exit("eco_mutant: no spare edits in %s" % path)
    return spares


def rank_cone(spares, output):
    """Spares in the fan-in of a net within the patch, nearest first."""
    driver = {pins["Y"]: (name, master, pins) for name, master, pins in spares if "Y" in pins}
    cone = []
    front = [output]
    seen = set()
    while front:
        net = front.pop(0)
        if net not in driver or net in seen:
            continue
        seen.add(net)
        name, master, pins = driver[net]
        cone.append((name, master, pins))
        front.extend(value for pin, value in sorted(pins.items()) if pin != "Y")
    return cone


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the ECO netlist with one spare miswired")
    parser.add_argument("--edits", required=True, help="Tcl edits of the ECO stage")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kind", required=True, choices=["function", "swap"])
    parser.add_argument("--net", default="eco_rank_n", help="net whose fan-in holds the spare to change")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cone = rank_cone(read_edits(arguments.edits), arguments.net)
    if arguments.kind == "function":
        choices = [spare for spare in cone if spare[1] in OTHER_FUNCTION]
    else:
        choices = [spare for spare in cone if spare[1] in SWAPS and spare[2][SWAPS[spare[1]][0]] != spare[2][SWAPS[spare[1]][1]]]
    if not choices:
        sys.exit("eco_mutant: no spare in the fan-in of %s for a %s change" % (arguments.net, arguments.kind))
    name, master, pins = choices[0]

    with open(arguments.netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"^(\s*)(%s) (\\?%s )\((.*?)\);" % (re.escape(master), re.escape(name)), re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit("eco_mutant: no instance %s of %s in %s" % (name, master, arguments.netlist))
    if arguments.kind == "function":
        replacement = "%s%s %s(%s);" % (match.group(1), OTHER_FUNCTION[master], match.group(3), match.group(4))
        said = "%s made a %s in place of a %s" % (name, OTHER_FUNCTION[master], master)
    else:
        first, second = SWAPS[master]
        body = match.group(4)
        one = re.search(r"\.%s\(([^()]*)\)" % first, body)
        two = re.search(r"\.%s\(([^()]*)\)" % second, body)
        if not one or not two:
            sys.exit("eco_mutant: %s lacks pin %s or %s" % (name, first, second))
        body = body.replace(one.group(0), ".%s(@TWO@)" % first).replace(two.group(0), ".%s(@ONE@)" % second)
        body = body.replace("@TWO@", two.group(1)).replace("@ONE@", one.group(1))
        replacement = "%s%s %s(%s);" % (match.group(1), master, match.group(3), body)
        said = "%s (%s) with pins %s and %s exchanged" % (name, master, first, second)
    with open(arguments.out, "w") as out:
        out.write(text[:match.start()] + replacement + text[match.end():])
    print("eco_mutant: %s, in the fan-in of %s, written to %s" % (said, arguments.net, arguments.out))


if __name__ == "__main__":
    main()
