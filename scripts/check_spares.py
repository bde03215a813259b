#!/usr/bin/env python3
"""Spare cells of a layout."""

import argparse
import collections
import re
import sys

from cell_classes import classify

# Bars of the specification, section "Spare cells"
REACH = 30.0
SHARE = 1.0

SPARE = re.compile(r"^spare_g(\d+)_(tie|[A-Za-z0-9]+_\d+)$")
KIT_SUFFIX = "_ASAP7_75t_L"
PLACED = ("PLACED", "FIXED", "COVER")
ROTATED = ("E", "W", "FE", "FW")
SHOWN = 10


class Failure(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.lef_class = None
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        self.port_net = {}


def read_settings(path):
    """Master and count of each type in a spare group, and the tie master, from the layout settings."""
    with open(path) as handle:
        text = handle.read()
    group = re.search(r"^set spare_group \{([^}]*)\}", text, re.MULTILINE)
    tie = re.search(r"^set spare_tie (\S+)", text, re.MULTILINE)
    if not group or not tie:
        raise Failure(f"{path} sets no spare_group or spare_tie")
    words = group.group(1).split()
    if not words or len(words) % 2:
        raise Failure(f"{path}: spare_group is not a list of masters and counts: {' '.join(words)}")
    plan = {}
    for master, count in zip(words[0::2], words[1::2]):
        if not count.isdigit() or int(count) < 1 or master in plan:
            raise Failure(f"{path}: spare_group has a bad entry {master} {count}")
        plan[master] = int(count)
    return plan, tie.group(1)


def read_clock_ports(path):
    """Ports that the SDC makes clocks."""
    ports = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("create_clock"):
                match = re.search(r"\[get_ports\s+\{?([^\]}]+)\}?\]", line)
                if match:
                    ports.update(match.group(1).split())
    if not ports:
        raise Failure(f"{path} creates no clock on a port")
    return ports


def read_lefs(paths):
    """Class, size and signal pins of every MACRO in the LEF files."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = [None, "SIGNAL"]
                elif pin and words[0] == "DIRECTION":
                    master.pins[pin][0] = words[1]
                elif pin and words[0] == "USE":
                    master.pins[pin][1] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin is None and words[0] == "CLASS" and master.lef_class is None:
                    master.lef_class = " ".join(words[1:]).rstrip(" ;")
                elif pin is None and words[0] == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    if master.lef_class is None or master.width is None:
                        raise Failure(f"{path}: MACRO {master.name} has no CLASS or SIZE")
                    masters[master.name] = master
                    master = None
    if not masters:
        raise Failure("no MACRO in the LEF files")
    return masters


def read_component(layout, statement):
    tokens = statement.split()
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise Failure(f"{layout.path}: unparsed component: {statement[:120]}")
    place = ("UNPLACED", None, None, None)
    for index, token in enumerate(tokens):
        if token in PLACED:
            if index + 5 >= len(tokens) or tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise Failure(f"{layout.path}: unparsed place of {tokens[1]}: {statement[:120]}")
            place = (token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
    layout.components[tokens[1]] = (tokens[2],) + place


def read_pin(layout, statement):
    tokens = statement.split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise Failure(f"{layout.path}: unparsed pin: {statement[:120]}")
    direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else None
    layout.ports[tokens[1]] = direction


def read_def(path):
    """Units, components, ports and the connections of every net of a DEF; wiring is skipped."""
    layout = Layout(path)
    section = None
    pending = []
    net = None
    wiring = False
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if line.startswith("END ") and line.split()[1] == section:
                if pending or net is not None:
                    raise Failure(f"{path}: statement without its semicolon at the end of {section}")
                section = None
                continue

            # Components and pins are short statements
            if section != "NETS":
                pending.append(line)
                if line.rstrip().endswith(";"):
                    statement = " ".join(pending)
                    pending = []
                    if section == "COMPONENTS":
                        read_component(layout, statement)
                    else:
                        read_pin(layout, statement)
                continue

            # Nets: connections up to the first attribute, then wiring up to the semicolon
            tokens = line.split()
            if net is None:
                if not tokens:
                    continue
                if tokens[0] != "-" or len(tokens) < 2:
                    raise Failure(f"{path}: unparsed net line: {line.strip()[:120]}")
                net = tokens[1]
                layout.nets[net] = []
                wiring = False
                tokens = tokens[2:]
            index = 0
            while not wiring and index < len(tokens):
                if tokens[index] == "(":
                    if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                        raise Failure(f"{path}: unparsed connection of net {net}: {line.strip()[:120]}")
                    layout.nets[net].append((tokens[index + 1], tokens[index + 2]))
                    index += 4
                elif tokens[index] in ("+", ";"):
                    wiring = True
                else:
                    raise Failure(f"{path}: unparsed connection of net {net}: {line.strip()[:120]}")
            if line.rstrip().endswith(";"):
                net = None
    if section is not None:
        raise Failure(f"{path} ends inside {section}")
    if layout.units is None or not layout.components or not layout.nets:
        raise Failure(f"{path} has no UNITS, COMPONENTS or NETS")

    # Index the connections by pin
    for name, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                layout.port_net[pin] = name
            elif instance not in layout.components:
                raise Failure(f"{path}: net {name} connects {instance}, which is no component")
            else:
                layout.pin_net[(instance, pin)] = name
    return layout


def read_spare_list(path):
    """Group, master and anchor of every spare and tie cell at insertion."""
    spares = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            match = SPARE.match(words[1]) if len(words) == 6 else None
            if not match or match.group(1) != words[0]:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
            spares[words[1]] = (int(words[0]), words[2], float(words[3]), float(words[4]))
    if not spares:
        raise Failure(f"{path} lists no spare")
    return spares


def type_name(master):
    return master[:-len(KIT_SUFFIX)] if master.endswith(KIT_SUFFIX) else master


def planned_members(group, plan):
    """{instance: master} of one group as planned, its tie cell apart."""
    return {f"spare_g{group}_{type_name(master)}_{index}": master
            for master, count in plan.items() for index in range(count)}


def centre(layout, masters, name):
    master, status, x, y, orientation = layout.components[name]
    width = masters[master].width * layout.units
    height = masters[master].height * layout.units
    if orientation in ROTATED:
        width, height = height, width
    return ((x + width / 2) / layout.units, (y + height / 2) / layout.units)


def fail(problems, message):
    print(f"spares: FAIL {message}")
    problems.append(message)


def show(lines):
    for line in lines[:SHOWN]:
        print(f"spares:   {line}")
    if len(lines) > SHOWN:
        print(f"spares:   and {len(lines) - SHOWN} more")


class Spares:
    """The spare groups found in one layout, with each spare's state."""

    def __init__(self, layout, masters, plan, tie_master, spare_list):
        self.layout = layout
        self.masters = masters
        self.plan = plan
        self.tie_master = tie_master
        self.spare_list = spare_list
        self.groups = sorted({group for group, *_ in spare_list.values()})
        self.names = {name for name in layout.components if SPARE.match(name)}
        self.complete = set()
        self.used = {}

    def tie_net(self, group):
        tie = f"spare_g{group}_tie"
        if tie not in self.layout.components:
            return None
        return self.layout.pin_net.get((tie, self.output_pin(tie)))

    def output_pin(self, name):
        pins = self.masters[self.layout.components[name][0]].signal_pins("OUTPUT")
        return pins[0] if pins else None

    def members(self, group):
        return [f"spare_g{group}_tie"] + sorted(planned_members(group, self.plan))


def check_inventory(spares, problems):
    """Every listed spare present, on its listed master and placed, and every group complete."""
    layout = spares.layout
    listed = set(spares.spare_list)
    unknown = sorted(spares.names - listed)
    missing = sorted(listed - spares.names)
    if unknown:
        fail(problems, f"{len(unknown)} spare cells of {layout.path} are not in the list of insertion")
        show(unknown)
    if missing:
        fail(problems, f"{len(missing)} spare cells of the list of insertion are missing from {layout.path}")
        show(missing)

    # Compare masters and places
    resized = []
    unplaced = []
    for name in sorted(listed & spares.names):
        master, status = layout.components[name][:2]
        if master != spares.spare_list[name][1]:
            resized.append(f"{name} is {master}, listed as {spares.spare_list[name][1]}")
        if status not in PLACED:
            unplaced.append(f"{name} is {status}")
    if resized:
        fail(problems, f"{len(resized)} spare cells resized against the list of insertion")
        show(resized)
    if unplaced:
        fail(problems, f"{len(unplaced)} spare cells not placed")
        show(unplaced)

    # Check every group's make-up against the plan and the list
    listed_groups = collections.defaultdict(dict)
    for name, (group, master, *_) in spares.spare_list.items():
        listed_groups[group][name] = master
    incomplete = []
    off_plan = []
    for group in spares.groups:
        expected = planned_members(group, spares.plan)
        expected[f"spare_g{group}_tie"] = spares.tie_master
        if listed_groups[group] != expected:
            off_plan.append(f"group {group}")
        lacking = [name for name, master in expected.items()
                   if name not in spares.names or layout.components[name][0] != master
                   or layout.components[name][1] not in PLACED]
        if lacking:
            incomplete.append(f"group {group} lacks {' '.join(sorted(lacking))}")
        else:
            spares.complete.add(group)
    if off_plan:
        fail(problems, f"{len(off_plan)} groups of the list of insertion do not follow the plan of the settings")
        show(off_plan)
    if incomplete:
        fail(problems, f"{len(incomplete)} of {len(spares.groups)} groups lack a planned type, its master or its place")
        show(incomplete)
    cells = sum(1 for name in spares.names if not name.endswith("_tie"))
    print(f"spares: {len(spares.groups)} groups listed, {len(spares.complete)} complete in {layout.path}, "
          f"{cells} spare cells and {len(spares.names) - cells} tie cells")


def design_cells(layout, masters):
    """Standard cells of the design: taps, fill, macros and spares apart."""
    cells = []
    for name, (master, *_) in layout.components.items():
        if master not in masters:
            raise Failure(f"{layout.path}: master {master} of {name} is in no LEF file")
        label, _ = classify(name, master, masters[master].lef_class)
        if label not in ("macros", "fill", "taps", "spares"):
            cells.append(name)
    return cells


def check_share(spares, cells, problems):
    count = sum(1 for name in spares.names if not name.endswith("_tie"))
    share = 100.0 * count / len(cells) if cells else 0.0
    print(f"spares: {count} spare cells are {share:.2f}% of the {len(cells)} standard cells "
          f"(taps, fill, macros, spares and their tie cells apart), at least {SHARE:.0f}% needed")
    if share < SHARE:
        fail(problems, f"spare cells are {share:.2f}% of the standard cells, under {SHARE:.0f}%")


def find_used(spares, base=None):
    """Used spares with the reason: an input off the group's tie net or an output on a net. A flop is used
    when its D leaves the tie net, or, against a base layout, when its SE moves or its QN gains a load."""
    layout = spares.layout
    for name in sorted(spares.names):
        if name.endswith("_tie") or name not in spares.spare_list:
            continue
        group = spares.spare_list[name][0]
        tie_net = spares.tie_net(group)
        master = spares.masters[layout.components[name][0]]
        flop = master.name.startswith("SDF")
        reasons = []
        for pin in master.signal_pins("INPUT"):
            if flop and pin in ("CLK", "SE", "SI"):
                continue
            net = layout.pin_net.get((name, pin))
            if tie_net is None or net != tie_net:
                reasons.append(f"{pin} on {net or 'no net'}")
        for pin in master.signal_pins("OUTPUT"):
            net = layout.pin_net.get((name, pin))
            if net is None:
                continue
            if not flop:
                reasons.append(f"{pin} drives {net}")
            elif base is not None:
                loads = {load for load in layout.nets[net] if load != (name, pin)}
                base_net = base.pin_net.get((name, pin))
                base_loads = set(base.nets[base_net]) if base_net else set()
                if loads - base_loads:
                    reasons.append(f"{pin} drives {net}, which gained loads")
        if flop and base is not None:
            if layout.pin_net.get((name, "SE")) != base.pin_net.get((name, "SE")):
                reasons.append(f"SE on {layout.pin_net.get((name, 'SE'))}")
        if reasons:
            spares.used[name] = reasons


def driver(layout, masters, net):
    """Instance and pin, or the port, that drives a net."""
    for instance, pin in layout.nets[net]:
        if instance == "PIN":
            if layout.ports.get(pin) == "INPUT":
                return instance, pin
        elif masters[layout.components[instance][0]].pins.get(pin, [None])[0] == "OUTPUT":
            return instance, pin
    return None


def scan_enable_nets(layout, masters):
    """Nets of the scan_en port and of the buffer tree behind it, in the port's sense."""
    start = layout.port_net.get("scan_en")
    if start is None:
        raise Failure(f"{layout.path}: port scan_en is on no net")
    sense = {start: True}
    queue = [start]
    while queue:
        net = queue.pop()
        for instance, pin in layout.nets[net]:
            if instance == "PIN":
                continue
            master = masters[layout.components[instance][0]]
            if master.pins.get(pin, [None])[0] != "INPUT" or not re.match(r"^(BUF|HB|DLY|INV)", master.name):
                continue
            for output in master.signal_pins("OUTPUT"):
                following = layout.pin_net.get((instance, output))
                if following and following not in sense:
                    sense[following] = sense[net] != master.name.startswith("INV")
                    queue.append(following)
    return {net for net, same in sense.items() if same}


def check_base(spares, clock_ports, problems):
    """Every spare input on its group's tie net, the flops' clock, scan enable and scan input apart, and
    every combinational output open."""
    layout = spares.layout
    masters = spares.masters
    tie_nets = {}
    for group in spares.groups:
        if f"spare_g{group}_tie" in layout.components:
            net = spares.tie_net(group)
            if net is None:
                fail(problems, f"tie cell spare_g{group}_tie drives no net")
            else:
                tie_nets[net] = group
    tie_drivers = {net for net in layout.nets
                   if (found := driver(layout, masters, net)) and found[0] != "PIN"
                   and masters[layout.components[found[0]][0]].lef_class.startswith("CORE TIE")}
    scan_enable = scan_enable_nets(layout, masters)
    clock_port_nets = {layout.port_net[port] for port in clock_ports if port in layout.port_net}
    print(f"spares: {len(tie_nets)} group tie nets, {len(scan_enable)} nets on the scan_en tree, "
          f"clock ports {' '.join(sorted(clock_ports))}")

    # Judge each pin of each spare
    wrong = []
    clocks = collections.Counter()
    for name in sorted(spares.names):
        if name.endswith("_tie") or name not in spares.spare_list:
            continue
        group = spares.spare_list[name][0]
        tie_net = spares.tie_net(group)
        master = masters[layout.components[name][0]]
        flop = master.name.startswith("SDF")
        for pin in master.signal_pins("INPUT"):
            net = layout.pin_net.get((name, pin))
            if flop and pin == "CLK":
                source = driver(layout, masters, net) if net else None
                by_tree = (source is not None and source[0] != "PIN"
                           and classify(source[0], layout.components[source[0]][0],
                                        masters[layout.components[source[0]][0]].lef_class)[0] in ("clock tree", "clock gates"))
                if net is None or net in tie_nets or net in tie_drivers or not (by_tree or net in clock_port_nets):
                    wrong.append(f"{name} CLK on {net or 'no net'}, driven by {source and ' '.join(source)}")
                else:
                    clocks["port" if net in clock_port_nets else "tree"] += 1
            elif flop and pin == "SE":
                if net not in scan_enable:
                    wrong.append(f"{name} SE on {net or 'no net'}, not on the scan_en tree")
            elif flop and pin == "SI":
                if net is None or net in tie_nets or net in tie_drivers:
                    wrong.append(f"{name} SI on {net or 'no net'}")
            elif tie_net is None or net != tie_net:
                wrong.append(f"{name} {pin} on {net or 'no net'}, not on its group's tie net {tie_net}")
        for pin in master.signal_pins("OUTPUT"):
            net = layout.pin_net.get((name, pin))
            if flop and (net is None or len(layout.nets[net]) < 2):
                wrong.append(f"{name} {pin} drives no scan input")
            elif not flop and net is not None:
                wrong.append(f"{name} output {pin} is on net {net}")
    if wrong:
        fail(problems, f"{len(wrong)} spare pins are not connected as the base revision needs")
        show(wrong)
    else:
        print(f"spares: every spare input is on its group's tie net, every combinational output is open, and the "
              f"flops' clocks come from the tree or its clock gates ({clocks['tree']}) or a clock port ({clocks['port']})")

    # Note loads of the tie nets that are no spares
    foreign = [f"{instance} {pin} on {net}" for net in tie_nets for instance, pin in layout.nets[net]
               if not SPARE.match(instance)]
    print(f"spares: {len(foreign)} pins of other cells on the group tie nets")
    show(foreign)


def check_coverage(spares, cells, eco, problems):
    """Distance of every placed standard cell to the farthest member of its nearest complete free group."""
    layout = spares.layout
    masters = spares.masters
    free = [group for group in sorted(spares.complete)
            if not any(name in spares.used for name in spares.members(group))]
    signs = ((1, 1), (1, -1), (-1, 1), (-1, -1))

    # Bin the groups by their members' box; a cell within reach lies within reach of the box centre on each axis
    reaches = {}
    bins = collections.defaultdict(list)
    for group in free:
        points = [centre(layout, masters, name) for name in spares.members(group)]
        reaches[group] = [max(-sx * x - sy * y for x, y in points) for sx, sy in signs]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        middle = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        bins[(int(middle[0] // REACH), int(middle[1] // REACH))].append(group)

    # Find each cell's nearest group and the groups that alone cover a cell
    def distance(group, x, y):
        return max(sx * x + sy * y + reach for (sx, sy), reach in zip(signs, reaches[group]))

    uncovered = []
    worst = (0.0, None, None)
    sole = collections.Counter()
    placed = 0
    for name in cells:
        if layout.components[name][1] not in PLACED:
            continue
        placed += 1
        x, y = centre(layout, masters, name)
        column, row = int(x // REACH), int(y // REACH)
        near = [(distance(group, x, y), group) for i in (-1, 0, 1) for j in (-1, 0, 1)
                for group in bins.get((column + i, row + j), ())]
        covering = [group for length, group in near if length <= REACH]
        if len(covering) == 1:
            sole[covering[0]] += 1
        if covering:
            length, group = min(near)
            if length > worst[0]:
                worst = (length, name, group)
        else:
            nearest = min(((distance(group, x, y), group) for group in free), default=(float("inf"), None))
            uncovered.append((nearest[0], name, nearest[1], x, y))

    print(f"spares: {len(free)} complete free groups; {placed - len(uncovered)} of {placed} placed standard cells "
          f"lie within {REACH:.0f} um of one, measured to its farthest member")
    if worst[1]:
        print(f"spares: the farthest covered cell is {worst[1]}, {worst[0]:.2f} um from group {worst[2]}")
    if sole:
        group, count = max(sole.items(), key=lambda item: (item[1], -item[0]))
        print(f"spares: group {group} alone covers {count} cells, the most of any group")
    if uncovered:
        uncovered.sort(reverse=True)
        lines = [f"{name} at ({x:.2f}, {y:.2f}) um, {length:.2f} um from group {group}"
                 for length, name, group, x, y in uncovered]
        if eco:
            print(f"spares: {len(uncovered)} placed standard cells lie further than {REACH:.0f} um from every "
                  f"complete free group (reported, not judged, in the ECO revision)")
            show(lines)
        else:
            fail(problems, f"{len(uncovered)} placed standard cells lie further than {REACH:.0f} um from every "
                           f"complete free group")
            show(lines)


def compare_eco(spares, base, problems):
    """Spares added, removed, moved or resized against the base layout."""
    layout = spares.layout
    base_names = {name for name in base.components if SPARE.match(name)}
    added = sorted(spares.names - base_names)
    removed = sorted(base_names - spares.names)
    changed = []
    for name in sorted(spares.names & base_names):
        before = base.components[name]
        after = layout.components[name]
        if before[0] != after[0]:
            changed.append(f"{name} resized from {before[0]} to {after[0]}")
        if before[1:] != after[1:]:
            changed.append(f"{name} moved from {' '.join(map(str, before[1:]))} to {' '.join(map(str, after[1:]))}")
    print(f"spares: {len(base_names)} spare and tie cells in the base, {len(spares.names)} in the ECO revision, "
          f"{len(added)} added, {len(removed)} removed, {len(changed)} moved or resized")
    for label, names in (("added", added), ("removed", removed), ("moved or resized", changed)):
        if names:
            fail(problems, f"{len(names)} spare cells {label} against the base")
            show(names)


def report_use(spares, list_path):
    """Used and free spares by type, each used spare, and the table of every spare."""
    layout = spares.layout
    counts = collections.defaultdict(collections.Counter)
    rows = []
    for name in sorted(spares.names, key=lambda name: (int(SPARE.match(name).group(1)), name)):
        if name.endswith("_tie"):
            continue
        master, status, x, y, orientation = layout.components[name]
        state = "used" if name in spares.used else "free"
        counts[type_name(master)][state] += 1
        place = f"{x / layout.units:.3f} {y / layout.units:.3f}" if x is not None else "- -"
        rows.append((name, type_name(master), place, state))
    print("spares: used and free spares by type: " + ", ".join(
        f"{kind} {counts[kind]['used']} used {counts[kind]['free']} free" for kind in sorted(counts)))
    used = [row for row in rows if row[3] == "used"]
    print(f"spares: {len(used)} used and {len(rows) - len(used)} free spares")
    for name, kind, place, _ in used:
        print(f"spares:   used {name} {kind} at {place} um: {'; '.join(spares.used[name])}")
    if list_path:
        with open(list_path, "w") as out:
            out.write(f"# Spare cells of {layout.path}, written by scripts/check_spares.py: "
                      f"instance type x_um y_um (placement origin) state\n")
            for row in rows:
                out.write(" ".join(row) + "\n")
        print(f"spares: wrote {list_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the base revision, checked alone without --eco")
    parser.add_argument("--eco", help="DEF of the ECO revision, checked against the base")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings with spare_group")
    parser.add_argument("--sdc", required=True, help="SDC whose create_clock commands name the clock ports")
    parser.add_argument("--spares", required=True, help="list of the spares at insertion")
    parser.add_argument("--list", help="file for the table of spares, each used or free")
    arguments = parser.parse_args()
    problems = []

    try:
        plan, tie_master = read_settings(arguments.settings)
        print(f"spares: plan of a group: {tie_master} and " +
              ", ".join(f"{count} x {type_name(master)}" for master, count in plan.items()))
        clock_ports = read_clock_ports(arguments.sdc)
        masters = read_lefs(arguments.lef)
        spare_list = read_spare_list(arguments.spares)
        print(f"spares: {len(spare_list)} spare and tie cells listed at insertion in {arguments.spares}")
        for name in {tie_master, *plan}:
            if name not in masters:
                raise Failure(f"planned master {name} is in no LEF file")
        print(f"spares: reading {arguments.base}")
        base = read_def(arguments.base)
        layout = base
        if arguments.eco:
            print(f"spares: reading {arguments.eco}")
            layout = read_def(arguments.eco)
        print(f"spares: {len(layout.components)} components and {len(layout.nets)} nets in {layout.path}")

        # Judge the spares of the revision
        spares = Spares(layout, masters, plan, tie_master, spare_list)
        check_inventory(spares, problems)
        cells = design_cells(layout, masters)
        check_share(spares, cells, problems)
        if arguments.eco:
            compare_eco(spares, base, problems)
            find_used(spares, base)
        else:
            find_used(spares)
            check_base(spares, clock_ports, problems)
        check_coverage(spares, cells, bool(arguments.eco), problems)
        report_use(spares, arguments.list)
    except (Failure, OSError, KeyError, ValueError) as failure:
        message = failure if isinstance(failure, Failure) else f"{type(failure).__name__} {failure}"
        print(f"spares: FAIL {message}")
        sys.exit(1)

    if problems:
        print(f"spares: FAIL {len(problems)} problems in {layout.path}")
        sys.exit(1)
    print(f"spares: PASS {layout.path}")


if __name__ == "__main__":
    main()
