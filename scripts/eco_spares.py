#!/usr/bin/env python3
# ECO patch mapped onto the base layout's spares

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
from scan_netlist import parse_netlist  # noqa: E402

SPARE = re.compile(r"^spare_g(\d+)_")
CONSTANT = re.compile(r"^1'b([01])$")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Places of the components, and the pins of each net, from a DEF."""
    places = {}
    masters = {}
    nets = {}
    section = None
    with open(path) as handle:
        statement = ""
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "components":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    name = unescape(match.group(1))
                    places[name] = (int(match.group(3)), int(match.group(4)))
                    masters[name] = match.group(2)
            else:
                match = re.match(r"- (\S+)", text)
                if not match:
                    continue
                head = text.split("+", 1)[0]
                pins = re.findall(r"\( (\S+) (\S+) \)", head)
                nets[unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in pins]
    return places, masters, nets


def main():
    parser = argparse.ArgumentParser(description="Give each gate of the mapped ECO patch the nearest free spare of its type")
    parser.add_argument("--mapped", required=True, help="netlist of the patch on spare types")
    parser.add_argument("--points", required=True, help="JSON of the points from scripts/eco_points.py")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the base layout")
    parser.add_argument("--out", required=True, help="Tcl file of the edits")
    parser.add_argument("--avoid", help="file of spares not to use, one a line, which --blame adds to")
    parser.add_argument("--blame", help="router markers on routed nets (net x_um y_um), whose nearest spare on such a net goes to --avoid")
    arguments = parser.parse_args()

    with open(arguments.points) as handle:
        points = json.load(handle)
    places, masters, nets = read_def(arguments.def_file)
    print("eco_spares: %d components and %d nets in the base layout" % (len(places), len(nets)))

    # Add the spare nearest to each router marker, among those on its net, to the spares to avoid
    avoid = set()
    if arguments.avoid and os.path.exists(arguments.avoid):
        avoid = {line.strip() for line in open(arguments.avoid) if line.strip()}
    if arguments.blame:
        if not arguments.avoid or not os.path.exists(arguments.out):
            sys.exit("eco_spares: --blame needs --avoid and the edits of the last try in --out")
        with open(arguments.def_file) as handle:
            dbu_scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", handle.read(4096)).group(1))
        on_net = {}
        with open(arguments.out) as handle:
            for line in handle:
                match = re.match(r"^\s*\{\{(\S+)\} \S+ \S+ \{(.*)\}\}\s*$", line)
                if match:
                    for net in re.findall(r"\{([^}]*)\}", match.group(2)):
                        on_net.setdefault(net, set()).add(match.group(1))
        for line in open(arguments.blame):
            net, x, y = line.split()
            candidates = on_net.get(net, set()) - avoid
            if not candidates:
                continue
            point = (float(x) * dbu_scale, float(y) * dbu_scale)
            nearest = min(candidates, key=lambda name: abs(places[name][0] - point[0]) + abs(places[name][1] - point[1]))
            avoid.add(nearest)
            print("eco_spares: %s avoided, nearest to a router marker on %s" % (nearest, net))
        with open(arguments.avoid, "w") as out:
            out.write("\n".join(sorted(avoid)) + "\n")

    # Free spares by type: those whose outputs are open, but the ones to avoid
    driven = {(inst, pin) for pins in nets.values() for inst, pin in pins}
    free = {}
    for name, master in masters.items():
        if SPARE.match(name) and not name.endswith("_tie") and not master.startswith("SDF"):
            outputs = [pin for pin in ("Y",) if (name, pin) in driven]
            if not outputs and name not in avoid:
                free.setdefault(master, []).append(name)
    print("eco_spares: free spares %s" % ", ".join("%s %d" % (master, len(names)) for master, names in sorted(free.items())))

    # The patch's cells and where its nets join the base
    with open(arguments.mapped) as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
    cells, aliases = parse_netlist(text)
    alias = dict(aliases)
    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net
    loads = {"rank_n": [tuple(move[:2]) for move in points["moves"]]}
    for register, port in points["registers"]:
        loads[port] = [(register, "D")]
    outputs = set(loads)
    for port in outputs:
        if resolve(port) != port:
            sys.exit("eco_spares: output %s of the patch is an alias of %s, which this script does not join" % (port, resolve(port)))

    def layout_net(net):
        net = resolve(net)
        if CONSTANT.match(net):
            return net
        if net in points["inputs"]:
            return points["inputs"][net]
        return "eco_" + re.sub(r"\W", "_", net).strip("_")

    # Points that pull each gate: the base pins of the nets it touches
    def base_points(net):
        net = resolve(net)
        if net in points["inputs"]:
            pins = nets.get(points["inputs"][net], [])
            found = []
            for inst, pin in pins:
                if inst in places and inst in masters and pin in ("Y", "QN", "Q", "L", "H", "CON", "SN"):
                    found.append(places[inst])
            if not found:
                found = [places[inst] for inst, _ in pins if inst in places]
            return found
        if net in loads:
            return [places[inst] for inst, _ in loads[net]]
        return []
    fixed = {}
    neighbours = {}
    by_net = {}
    for cell in cells:
        fixed[cell.name] = [point for net in cell.pins.values() for point in base_points(net)]
        for net in cell.pins.values():
            by_net.setdefault(resolve(net), []).append(cell.name)
    for cell in cells:
        neighbours[cell.name] = sorted({other for net in cell.pins.values() for other in by_net[resolve(net)] if other != cell.name})
    every = [point for found in fixed.values() for point in found]
    centre = (sum(x for x, _ in every) / len(every), sum(y for _, y in every) / len(every))
    estimate = {}
    for cell in cells:
        found = fixed[cell.name]
        estimate[cell.name] = (sum(x for x, _ in found) / len(found), sum(y for _, y in found) / len(found)) if found else centre
    for _ in range(20):
        for cell in cells:
            found = fixed[cell.name] + [estimate[other] for other in neighbours[cell.name]]
            estimate[cell.name] = (sum(x for x, _ in found) / len(found), sum(y for _, y in found) / len(found))

    # Give the gates with base pins their spares first, each the nearest free one of its type
    assigned = {}
    order = sorted(cells, key=lambda cell: -len(fixed[cell.name]))
    for cell in order:
        found = fixed[cell.name] + [places[assigned[other]] for other in neighbours[cell.name] if other in assigned]
        if found:
            target = (sum(x for x, _ in found) / len(found), sum(y for _, y in found) / len(found))
        else:
            target = estimate[cell.name]
        candidates = free.get(cell.cell, [])
        if not candidates:
            sys.exit("eco_spares: no free spare of type %s for %s" % (cell.cell, cell.name))
        best = min(candidates, key=lambda name: abs(places[name][0] - target[0]) + abs(places[name][1] - target[1]))
        candidates.remove(best)
        assigned[cell.name] = best

    # Write the edits
    dbu = 1000.0
    with open(arguments.def_file) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                dbu = float(match.group(1))
                break
    spares = []
    for cell in cells:
        pins = {}
        for pin, net in cell.pins.items():
            net = layout_net(net)
            constant = CONSTANT.match(net)
            if constant and constant.group(1) == "1":
                sys.exit("eco_spares: %s/%s is tied high, and the spares have only low ties" % (cell.name, pin))
            pins[pin] = "tie" if constant else net
        spares.append({"spare": assigned[cell.name], "master": cell.cell, "gate": cell.name, "pins": pins})
        x, y = places[assigned[cell.name]]
        print("eco_spares: %s %s at %.1f %.1f um" % (cell.name, assigned[cell.name], x / dbu, y / dbu))
    with open(arguments.out, "w") as out:
        out.write("# ECO edits on the base layout's spares, written by scripts/eco_spares.py\n")
        out.write("set eco_spares {\n")
        for spare in spares:
            out.write("  {{%s} %s %s {%s}}\n" % (spare["spare"], spare["master"], spare["gate"],
                                             " ".join("%s {%s}" % item for item in sorted(spare["pins"].items()))))
        out.write("}\nset eco_moves {\n")
        for inst, pin in loads["rank_n"]:
            out.write("  {{%s} %s {%s}}\n" % (inst, pin, layout_net("rank_n")))
        out.write("}\nset eco_registers {\n")
        for register, port in points["registers"]:
            out.write("  {{%s} {%s}}\n" % (register, layout_net(port)))
        out.write("}\n")
    used = {}
    for spare in spares:
        used[spare["master"]] = used.get(spare["master"], 0) + 1
    print("eco_spares: %d spares used, by type %s" % (len(spares), ", ".join("%s %d" % item for item in sorted(used.items()))))


if __name__ == "__main__":
    main()
