#!/usr/bin/env python3
"""Frozen macros, supply grid and registers of an ECO layout."""

import argparse
import collections
import re
import sys

REGISTER = re.compile(r"^(ASYNC_)?(S?DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
SEGMENT_ATTRIBUTES = {"SHAPE", "STYLE", "MASK"}
SHOWN = 5


class Layout:
    def __init__(self, path):
        self.path = path
        self.sections = set()
        self.macros = {}
        self.registers = {}
        self.clock_gates = set()
        self.supply_wires = {}
        self.supply_pins = {}
        self.vias = {}


def fail(message):
    print(f"frozen: FAIL {message}")
    sys.exit(1)


def wire_segments(tokens):
    """Split a special net's tokens into its header and one entry for each wire, via or shape."""
    segments = [[]]
    for index, token in enumerate(tokens):
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "NEW" or (token == "+" and following not in SEGMENT_ATTRIBUTES):
            segments.append([])
        segments[-1].append(token)
    return [" ".join(segment) for segment in segments if segment]


def read_component(layout, statement, macros):
    tokens = statement.split()
    if len(tokens) < 3 or tokens[0] != "-":
        fail(f"unparsed component in {layout.path}: {statement[:120]}")
    name, master = tokens[1], tokens[2]
    if master in macros:
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and index + 5 < len(tokens):
                place = (token, tokens[index + 2], tokens[index + 3], tokens[index + 5])
        layout.macros[name] = (master, place)
    elif REGISTER.match(master):
        layout.registers[name] = master
    elif CLOCK_GATE.match(master):
        layout.clock_gates.add(name)


def read_def(path, macros, supplies):
    layout = Layout(path)
    section = None
    pending = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if section is None:
                words = line.split()
                if words and words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                    section = words[0]
                    layout.sections.add(section)
                continue
            if line.startswith("END ") and line.split()[1] == section:
                if pending:
                    fail(f"statement without its semicolon at the end of {section} in {path}")
                section = None
                continue
            pending.append(line)
            if not line.rstrip().endswith(";"):
                continue
            statement = " ".join(pending)
            pending = []
            tokens = statement.split()
            if section == "COMPONENTS":
                read_component(layout, statement, macros)
            elif section == "VIAS":
                layout.vias[tokens[1]] = " ".join(tokens[2:])
            elif section == "PINS" and tokens[1] in supplies:
                layout.supply_pins[tokens[1]] = " ".join(tokens)
            elif section == "SPECIALNETS" and tokens[1] in supplies:
                layout.supply_wires[tokens[1]] = collections.Counter(wire_segments(tokens[:-1]))
    if section is not None:
        fail(f"{path} ends inside {section}")
    return layout


def placement(macro):
    if macro is None:
        return "absent"
    master, place = macro
    if place is None:
        return f"{master} unplaced"
    status, x, y, orientation = place
    return f"{master} {status} at ({x} {y}) {orientation}"


def show(kind, names):
    for name in sorted(names)[:SHOWN]:
        print(f"frozen:   {kind} {name}")
    if len(names) > SHOWN:
        print(f"frozen:   and {len(names) - SHOWN} more")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the signed-off base layout")
    parser.add_argument("eco", help="DEF of the ECO layout")
    parser.add_argument("--macros", required=True, help="macro masters, separated by spaces")
    parser.add_argument("--supplies", default="VDD VSS", help="supply nets, separated by spaces")
    arguments = parser.parse_args()
    macros = set(arguments.macros.split())
    supplies = arguments.supplies.split()
    problems = []

    # Read both layouts
    layouts = []
    for path in (arguments.base, arguments.eco):
        print(f"frozen: reading {path}")
        layout = read_def(path, macros, supplies)
        missing = {"COMPONENTS", "SPECIALNETS"} - layout.sections
        if missing:
            fail(f"{path} has no {' or '.join(sorted(missing))} section")
        for net in supplies:
            if not layout.supply_wires.get(net):
                fail(f"{path} has no wiring of supply net {net}")
        if not layout.macros:
            fail(f"{path} places none of the macros {arguments.macros}")
        layouts.append(layout)
    base, eco = layouts

    # Compare every macro's place and orientation
    changed = []
    for name in sorted(base.macros.keys() | eco.macros.keys()):
        before = base.macros.get(name)
        after = eco.macros.get(name)
        if before != after:
            changed.append(name)
            print(f"frozen:   macro {name}: {placement(before)} in the base, {placement(after)} in the ECO layout")
    print(f"frozen: {len(base.macros)} macros in the base, {len(eco.macros)} in the ECO layout, {len(changed)} moved, turned or missing")
    if changed:
        problems.append(f"{len(changed)} macros")

    # Compare the supply wiring, its vias and pins
    for net in supplies:
        before = base.supply_wires[net]
        after = eco.supply_wires[net]
        lost = list((before - after).elements())
        added = list((after - before).elements())
        print(f"frozen: {net} has {sum(before.values())} wires and vias in the base and {sum(after.values())} in the ECO layout, "
              f"{len(lost)} lost and {len(added)} added")
        show("lost", lost)
        show("added", added)
        if lost or added:
            problems.append(f"{net} wiring")
        used = {token for segment in before for token in segment.split() if token in base.vias}
        redefined = [via for via in used if base.vias[via] != eco.vias.get(via)]
        if redefined:
            print(f"frozen: {net} uses {len(redefined)} vias whose definition changed")
            show("via", redefined)
            problems.append(f"{net} vias")
        if base.supply_pins.get(net) != eco.supply_pins.get(net):
            print(f"frozen: the pin shapes of {net} changed")
            problems.append(f"{net} pins")
        if not redefined and base.supply_pins.get(net) == eco.supply_pins.get(net):
            print(f"frozen: {net} keeps its pin shapes and the {len(used)} via definitions of the DEF that its wiring uses")

    # Compare the registers and clock gates
    added = eco.registers.keys() - base.registers.keys()
    removed = base.registers.keys() - eco.registers.keys()
    print(f"frozen: {len(base.registers)} registers in the base, {len(eco.registers)} in the ECO layout, "
          f"{len(added)} added, {len(removed)} removed")
    show("added register", added)
    show("removed register", removed)
    if added or removed:
        problems.append("registers")
    gates_added = eco.clock_gates - base.clock_gates
    gates_removed = base.clock_gates - eco.clock_gates
    print(f"frozen: {len(base.clock_gates)} clock gates in the base, {len(eco.clock_gates)} in the ECO layout, "
          f"{len(gates_added)} added, {len(gates_removed)} removed")
    show("added clock gate", gates_added)
    show("removed clock gate", gates_removed)
    if gates_added or gates_removed:
        problems.append("clock gates")

    if problems:
        fail("changed: " + ", ".join(problems))
    print("frozen: PASS")


if __name__ == "__main__":
    main()
