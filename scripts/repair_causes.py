#!/usr/bin/env python3
"""Hold cells and setup and slew repair cells of the layout by cause."""

import argparse
import collections
import csv
import fnmatch
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_classes  # noqa: E402

HOLD = "hold buffers and delay cells"
REPAIR = "setup and slew repair"
PORT_BUFFERS = "port buffers"
SCENARIOS = [("func", "fast"), ("shift", "fast"), ("func", "slow"), ("shift", "slow")]
CORNER_NAMES = {"fast": "FF", "slow": "SS"}

# Inputs that carry no data: clocks, scan controls and resets
CONTROL_PORTS = ["core_clk", "noc_clk", "scan_en", "scan_in[*]", "core_rst_n", "noc_rst_n"]
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
FLOP = re.compile(r"^(SDF|DFF)")
SYNCHRONIZER = re.compile(r"meta_q|sync_q")
MACRO_TREE = re.compile(r"_clock_(driver|repeater|delay)\d*$")
GATE_BUFFER = re.compile(r"_gclk_buffer\d*$")

# Fixed orders of the table rows
END_ORDER = ["scan input (SI)", "scan enable (SE)", "synchronizer (D)", "port register (D)", "functional data (D)",
             "output port"]
PARTING_ORDER = ["same leaf", "same clock gate", "other branch", "across a macro trunk", "launched from an input port",
                 "captured at an output port", "different clock trees"]
CAUSE_ORDER = ["macro pin", "port", "fanout", "long wire", "other"]
NEED_ORDER = ["misses 0 ps", "misses only", "over-repaired", "no hold path"]

# Earlier databases, in flow order, and the repair step that a cell first seen in each stands for
STAGES = [("place", "placement"), ("cts", "after the tree"), ("global_route", "global routing")]
LAST_STAGE = "extracted routes"


class Failure(Exception):
    pass


def progress(text):
    print(f"repair_causes: {text}", flush=True)


def scenario_name(mode, corner):
    return f"{mode} {CORNER_NAMES[corner]}"


def number(text, source, line_number):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{source}:{line_number}: '{text}' is no number") from None


def read_sections(path, header_keys, sections):
    """Header values and the records of each named section, with every line accounted for."""
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")
    header = {}
    records = {}
    current = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                raise Failure(f"{path}:{line_number}: empty line")
            if current is None:
                if words[0] == "section" and len(words) == 2 and words[1] in sections:
                    if words[1] in records:
                        raise Failure(f"{path}:{line_number}: section {words[1]} repeats")
                    current = words[1]
                    records[current] = []
                elif words[0] in header_keys and words[0] not in header and not records:
                    header[words[0]] = words[1:]
                else:
                    raise Failure(f"{path}:{line_number}: unparsed line: {line.rstrip()[:120]}")
            elif words == ["end", current]:
                current = None
            elif words[0] in sections[current] and len(words) == sections[current][words[0]]:
                records[current].append((line_number, words))
            else:
                raise Failure(f"{path}:{line_number}: unparsed line in section {current}: {line.rstrip()[:120]}")
    if current is not None:
        raise Failure(f"{path}: section {current} has no end, the file is cut short")
    for key in header_keys:
        if key not in header:
            raise Failure(f"{path}: no '{key}' line")
    for section in sections:
        if section not in records:
            raise Failure(f"{path}: no section {section}")
    return header, records


class Netlist:
    """Cells, nets and pin places of the layout."""

    def __init__(self, path):
        header, records = read_sections(path, ["design", "database"], {
            "masters": {"master": 6},
            "instances": {"instance": 5},
            "pins": {"port": 6, "pin": 7},
        })
        self.design = header["design"][0]
        self.database = header["database"][0]
        self.masters = {}
        for line_number, words in records["masters"]:
            _, name, width, height, kind, block = words
            self.masters[name] = (number(width, path, line_number) * number(height, path, line_number), kind, block == "1")
        self.instances = {}
        for line_number, words in records["instances"]:
            _, name, master, _, _ = words
            if master not in self.masters:
                raise Failure(f"{path}:{line_number}: master {master} of {name} is not listed")
            self.instances[name] = master
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.net_of = {}
        self.place = {}
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.ports = {}
        for line_number, words in records["pins"]:
            if words[0] == "port":
                _, net, name, direction, x, y = words
                key = name
                self.ports[name] = direction
                drives = direction == "INPUT"
            else:
                _, net, inst, pin, direction, x, y = words
                if inst not in self.instances:
                    raise Failure(f"{path}:{line_number}: instance {inst} is not listed")
                key = f"{inst}/{pin}"
                drives = direction == "OUTPUT"
                (self.outputs if drives else self.inputs)[inst].append(pin)
            if direction not in ("INPUT", "OUTPUT"):
                raise Failure(f"{path}:{line_number}: pin direction {direction} is not handled")
            self.net_of[key] = net
            self.place[key] = (number(x, path, line_number), number(y, path, line_number))
            if drives:
                if net in self.driver:
                    raise Failure(f"{path}:{line_number}: net {net} has a second driver {key}")
                self.driver[net] = key
            else:
                self.sinks[net].append(key)

    def master(self, inst):
        return self.instances[inst]

    def area(self, inst):
        return self.masters[self.instances[inst]][0]

    def is_macro(self, inst):
        return self.masters[self.instances[inst]][2]

    def cell_class(self, inst):
        master = self.instances[inst]
        lef_class = self.masters[master][1].replace("_", " ")
        return cell_classes.classify(inst, master, lef_class)[0]


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def hpwl(netlist, pins):
    places = [netlist.place[pin] for pin in pins]
    xs = [x for x, _ in places]
    ys = [y for _, y in places]
    return max(xs) - min(xs) + max(ys) - min(ys)


def pass_through(netlist, classes, kinds):
    """Cells of the given classes with a single connected input, which a walk may cross."""
    return {inst for inst, label in classes.items() if label in kinds and len(netlist.inputs[inst]) == 1}


def leaves(netlist, net, crossable):
    """Pins beyond a net, through the crossable cells."""
    found = []
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for sink in netlist.sinks[net]:
            inst = instance_of(sink)
            if inst in crossable:
                stack.extend(netlist.net_of[f"{inst}/{pin}"] for pin in netlist.outputs[inst])
            else:
                found.append(sink)
    return found


def root(netlist, net, crossable):
    """Net and driver pin ahead of a net, back through the crossable cells, and the cells crossed."""
    crossed = []
    for _ in range(10000):
        driver = netlist.driver.get(net)
        inst = instance_of(driver) if driver else None
        if inst not in crossable:
            return net, driver, crossed
        crossed.append(inst)
        net = netlist.net_of[f"{inst}/{netlist.inputs[inst][0]}"]
    raise Failure(f"net {net}: a loop of buffers")


def clock_pin(netlist, inst, start_pin):
    """Clock pin of a launching flop or macro."""
    if FLOP.match(netlist.master(inst)) or netlist.master(inst).startswith("ICG"):
        return f"{inst}/CLK"
    clocks = [pin for pin in netlist.inputs[inst] if pin.lower().endswith("clk")]
    for name in ("clk", "rclk"):
        if name in clocks:
            return f"{inst}/{name}"
    if clocks:
        return f"{inst}/{clocks[0]}"
    raise Failure(f"{start_pin}: no clock pin on {inst}")


def clock_chain(netlist, pin):
    """Nets and their drivers from a clock pin up to the clock port."""
    chain = []
    net = netlist.net_of.get(pin)
    while net is not None and len(chain) < 64:
        driver = netlist.driver.get(net)
        chain.append((net, driver))
        inst = instance_of(driver) if driver else None
        if inst is None:
            break
        inputs = netlist.inputs[inst]
        upstream = "CLK" if "CLK" in inputs else inputs[0] if len(inputs) == 1 else None
        if upstream is None:
            raise Failure(f"clock of {pin}: {inst} ({netlist.master(inst)}) has no clock input to follow")
        net = netlist.net_of[f"{inst}/{upstream}"]
    return chain


def parting(netlist, start, capture):
    """Where the launch and capture clocks of a path part, and the common point."""
    if "/" not in start:
        return "launched from an input port", start
    if capture == "-":
        return "captured at an output port", "-"
    launch = clock_chain(netlist, clock_pin(netlist, instance_of(start), start))
    captured = clock_chain(netlist, capture)
    launch_nets = [net for net, _ in launch]
    common = next((index for index, (net, _) in enumerate(captured) if net in launch_nets), None)
    if common is None:
        return "different clock trees", "-"
    below = captured[:common] + launch[:launch_nets.index(captured[common][0])]
    if any(driver and MACRO_TREE.search(instance_of(driver) or "") for _, driver in below):
        return "across a macro trunk", captured[common][1] or "-"
    if common == 0 and launch_nets[0] == captured[0][0]:
        return "same leaf", captured[0][1] or "-"
    for _, driver in captured[common:]:
        inst = instance_of(driver) if driver else None
        if inst and (netlist.master(inst).startswith("ICG") or GATE_BUFFER.search(inst)):
            return "same clock gate", captured[common][1] or "-"
    depth = len(captured) - 1 - common
    point = instance_of(captured[common][1] or "") or ""
    kind = "at the clock port" if depth == 0 else "at a leaf buffer" if point.startswith("clkbuf_leaf_") else "at a tree buffer"
    return f"other branch, parting at depth {depth} {kind}", captured[common][1] or "-"


def read_timing(path, served):
    """Worst hold path of every served pin in one scenario, and the hold cells' arc delays."""
    header, records = read_sections(path, ["scenario", "database", "spef", "scenes", "margins"], {
        "ends": {"endpoint": 9, "unconstrained": 2},
        "through": {"through": 9, "unconstrained": 2},
        "cells": {"cell": 4},
    })
    paths = {}
    for section in ("ends", "through"):
        for line_number, words in records[section]:
            key = words[1]
            if key in paths:
                raise Failure(f"{path}:{line_number}: {key} is listed twice")
            if words[0] == "unconstrained":
                paths[key] = None
                continue
            _, _, slack, start, capture, end, chain, count, cells = words
            on_path = []
            if cells != "-":
                for item in cells.split(","):
                    name, _, delay = item.partition(":")
                    on_path.append((name, number(delay, path, line_number)))
            if len(on_path) != number(count, path, line_number):
                raise Failure(f"{path}:{line_number}: {count} hold cells announced, {len(on_path)} listed")
            paths[key] = {"slack": number(slack, path, line_number), "start": start, "capture": capture, "end": end,
                          "chain": number(chain, path, line_number), "cells": on_path}
    delays = {}
    for line_number, words in records["cells"]:
        delays[words[1]] = (number(words[2], path, line_number) + number(words[3], path, line_number)) / 2
    missing = served - set(paths)
    extra = set(paths) - served
    if missing or extra:
        raise Failure(f"{path}: the timer's served pins differ from the netlist's: {len(missing)} missing "
                      f"(such as {sorted(missing)[:2]}), {len(extra)} extra (such as {sorted(extra)[:2]})")
    return header, paths, delays


def read_names(path):
    """Hold and repair cells of an earlier stage."""
    _, records = read_sections(path, ["database"], {"cells": {"cell": 4}})
    return {words[1] for _, words in records["cells"]}


def read_power(path):
    """Total power in watts of each instance, from sign-off's table."""
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")
    power = {}
    masters = {}
    with open(path) as handle:
        head = handle.readline().rstrip("\n")
        if head != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise Failure(f"{path}:1: unexpected header: {head[:120]}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{line_number}: unparsed line: {line.rstrip()[:120]}")
            parts = [number(field, path, line_number) for field in fields[2:]]
            if abs(parts[0] + parts[1] + parts[2] - parts[3]) > 1e-6 * max(abs(parts[3]), 1e-12) + 1e-15:
                raise Failure(f"{path}:{line_number}: the parts do not add up to the total")
            power[fields[0]] = parts[3]
            masters[fields[0]] = fields[1]
    if not power:
        raise Failure(f"{path}: no instance rows")
    return power, masters


def majority(labels, order):
    """Most common label, ties broken by the table order."""
    counts = collections.Counter(labels)
    rank = {label: index for index, label in enumerate(order)}
    return min(counts, key=lambda label: (-counts[label], rank.get(label, len(order)), label))


def end_class(netlist, pin, port_cone):
    """Class of a pin that hold cells serve."""
    inst = instance_of(pin)
    if inst is None:
        return "output port"
    name = pin.rsplit("/", 1)[1]
    master = netlist.master(inst)
    if netlist.is_macro(inst):
        group = re.sub(r"\[\d+\]$", "", name)
        return f"macro {group}"
    if FLOP.match(master):
        if name == "SI":
            return "scan input (SI)"
        if name == "SE":
            return "scan enable (SE)"
        if name == "D":
            if SYNCHRONIZER.search(inst):
                return "synchronizer (D)"
            if pin in port_cone:
                return "port register (D)"
            return "functional data (D)"
        return f"other: flop pin {name}"
    if master.startswith("ICG"):
        return f"other: clock gate pin {name}"
    return None


def port_cone(netlist):
    """Input pins reached from the data input ports through logic."""
    data_ports = [port for port, direction in netlist.ports.items() if direction == "INPUT"
                  and not any(fnmatch.fnmatchcase(port, pattern) for pattern in CONTROL_PORTS)]
    reached = set()
    stack = [netlist.net_of[port] for port in data_ports]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for sink in netlist.sinks[net]:
            inst = instance_of(sink)
            if inst is None:
                continue
            reached.add(sink)
            if not SEQUENTIAL.match(netlist.master(inst)) and not netlist.is_macro(inst):
                stack.extend(netlist.net_of[f"{inst}/{pin}"] for pin in netlist.outputs[inst])
    return data_ports, reached


def render(title, rows, order, power_note, extra=None, always=()):
    """Table of classes with counts, area and power, and their shares."""
    groups = collections.defaultdict(list)
    for label in always:
        groups[label] = []
    for label, item in rows:
        groups[label].append(item)
    labels = sorted(groups, key=lambda label: (next((index for index, prefix in enumerate(order) if label.startswith(prefix)), len(order)), label))
    total_cells = sum(len(items) for items in groups.values())
    total_area = sum(item["area"] for items in groups.values() for item in items)
    have_power = power_note is None
    total_power = sum(item["power"] for items in groups.values() for item in items) if have_power else None
    width = max([len(label) for label in labels] + [len("total")]) + 2
    heads = f"{'class':<{width}}{'cells':>7}{'share':>8}{'area um2':>11}{'share':>8}{'power mW':>11}{'share':>8}"
    if extra:
        heads += "".join(f"{name:>{size}}" for name, size, _ in extra)
    out = [title, heads]

    # Print one class or the total
    def line(label, items):
        area = sum(item["area"] for item in items)
        text = f"{label:<{width}}{len(items):>7}{100 * len(items) / total_cells:>7.1f}%{area:>11.2f}{100 * area / total_area:>7.1f}%"
        if have_power:
            power = sum(item["power"] for item in items)
            text += f"{power * 1e3:>11.4f}{100 * power / total_power:>7.1f}%"
        else:
            text += f"{'':>11}{'':>8}"
        if extra:
            text += "".join(f"{function(items) if items else '-':>{size}}" for _, size, function in extra)
        out.append(text)

    for label in labels:
        line(label, groups[label])
    line("total", [item for items in groups.values() for item in items])
    if not have_power:
        out.append(f"power left empty: {power_note}")
    return "\n".join(out) + "\n"


def write_csv(path, rows, fields):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore")
        writer.writeheader()
        for row in rows:
            writer.writerow(row)
    progress(f"wrote {path}, {len(rows)} rows")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder with structure.txt and timing_MODE_CORNER.txt from repair_causes.tcl")
    parser.add_argument("--power", help="sign-off's power/instances.tsv")
    parser.add_argument("--no-power", metavar="REASON", help="leave the power columns empty, for this reason")
    parser.add_argument("--out", help="folder for the tables and CSV files (default: --dir)")
    parser.add_argument("--fanout", type=int, default=16, help="loads of a net before repair from which a split counts as fanout repair")
    parser.add_argument("--long-wire", type=float, default=100.0, help="span in um (HPWL of driver and loads) from which a net counts as long")
    arguments = parser.parse_args()
    if bool(arguments.power) == bool(arguments.no_power):
        sys.exit("repair_causes: FAIL give exactly one of --power and --no-power")
    out_dir = arguments.out or arguments.dir
    started = time.time()
    try:
        report = run(arguments, out_dir)
    except (Failure, OSError) as failure:
        sys.exit(f"repair_causes: FAIL {failure}")
    with open(os.path.join(out_dir, "repair_causes.txt"), "w") as handle:
        handle.write(report)
    print(report, end="")
    progress(f"wrote {os.path.join(out_dir, 'repair_causes.txt')}, {time.time() - started:.0f} s")


def run(arguments, out_dir):
    progress(f"reading {arguments.dir}/structure.txt")
    netlist = Netlist(os.path.join(arguments.dir, "structure.txt"))
    classes = {inst: netlist.cell_class(inst) for inst in netlist.instances}
    hold_cells = sorted(inst for inst, label in classes.items() if label == HOLD)
    repair_cells = sorted(inst for inst, label in classes.items() if label == REPAIR)
    progress(f"{len(netlist.instances)} cells, {len(netlist.driver)} driven nets, {len(hold_cells)} hold cells, "
             f"{len(repair_cells)} setup and slew repair cells")
    if not hold_cells or not repair_cells:
        raise Failure("no hold cells or no repair cells in the netlist")

    # Follow the hold cells to the pins they serve
    crossable = pass_through(netlist, classes, {HOLD, REPAIR, PORT_BUFFERS})
    served_by = {}
    for inst in hold_cells:
        served_by[inst] = sorted(set(leaves(netlist, netlist.net_of[f"{inst}/{netlist.outputs[inst][0]}"], crossable)))
    served = set(pin for pins in served_by.values() for pin in pins)
    progress(f"{len(hold_cells)} hold cells serve {len(served)} pins through {len(crossable)} single-input buffers")

    # Find the stage that added each cell
    stage_of = {}
    for stage, label in reversed(STAGES):
        path = os.path.join(arguments.dir, f"names_{stage}.txt")
        progress(f"reading {path}")
        for name in read_names(path):
            stage_of[name] = label

    # Read the four scenarios
    timing = {}
    margins = None
    delays_ff = None
    for mode, corner in SCENARIOS:
        path = os.path.join(arguments.dir, f"timing_{mode}_{corner}.txt")
        progress(f"reading {path}")
        header, paths, delays = read_timing(path, served)
        if header["scenario"] != [mode, corner] or header["scenes"] != [corner]:
            raise Failure(f"{path}: scenario {header['scenario']} with scenes {header['scenes']}, not {mode} {corner} alone")
        if header["database"] != [netlist.database]:
            raise Failure(f"{path}: timed {header['database']}, the netlist came from {netlist.database}")
        if margins is None:
            margins = tuple(float(value) for value in header["margins"])
        if set(delays) != set(hold_cells):
            raise Failure(f"{path}: arc delays of {len(delays)} cells, the netlist has {len(hold_cells)} hold cells")
        if (mode, corner) == ("func", "fast"):
            delays_ff = delays
        timing[(mode, corner)] = paths
    hold_margin, macro_extra = margins

    # Class every served pin
    data_ports, cone = port_cone(netlist)
    progress(f"{len(data_ports)} data input ports reach {sum(1 for pin in cone if pin.endswith('/D'))} flop D pins")
    ends = {}
    beyond = collections.Counter()
    for pin in sorted(served):
        row = {"pin": pin}
        label = end_class(netlist, pin, cone)
        row["kind"] = "end" if label is not None else "inside logic"
        _, _, crossed = root(netlist, netlist.net_of[pin], crossable)
        chain = [inst for inst in crossed if classes[inst] == HOLD]
        row["hold_cells"] = len(chain)
        row["chain"] = " ".join(reversed(chain))

        # Take off the delays of the pin's own chain, which every path to the pin crosses
        estimates = {}
        for scenario in SCENARIOS:
            path = timing[scenario][pin]
            name = scenario_name(*scenario)
            if path is None:
                row[f"slack {name}"] = row[f"chain delay {name}"] = row[f"without chain {name}"] = ""
                continue
            on_path = dict(path["cells"])
            if any(inst not in on_path for inst in chain):
                raise Failure(f"{pin}: the worst {name} path misses hold cells of the pin's own chain {chain}")
            if len(on_path) > len(chain):
                beyond[scenario] += 1
            delay = sum(on_path[inst] for inst in chain)
            estimates[scenario] = path["slack"] - delay
            row[f"slack {name}"] = f"{path['slack']:.3f}"
            row[f"chain delay {name}"] = f"{delay:.3f}"
            row[f"without chain {name}"] = f"{estimates[scenario]:.3f}"
        if not estimates:
            row.update(end_class=label or "other: logic input, no path", binding="", parting="unconstrained",
                       common="", need="no hold path in any scenario", margin="", path_end="")
            ends[pin] = row
            continue
        binding = min(estimates, key=lambda scenario: (estimates[scenario], SCENARIOS.index(scenario)))
        path = timing[binding][pin]
        end_inst = instance_of(path["end"])
        margin = hold_margin + (macro_extra if end_inst and netlist.is_macro(end_inst) else 0)
        if label is None:
            end_label = end_class(netlist, path["end"], cone) or "other"
            label = f"other: logic input on the way to {end_label}"
        row["end_class"] = label
        row["path_end"] = path["end"]
        row["binding"] = scenario_name(*binding)
        row["margin"] = f"{margin:g}"
        row["parting"], row["common"] = parting(netlist, path["start"], path["capture"])
        row["start"] = path["start"]
        below_zero = [scenario_name(*scenario) for scenario in SCENARIOS if scenario in estimates and estimates[scenario] < 0]
        below_margin = [scenario_name(*scenario) for scenario in SCENARIOS
                        if scenario in estimates and 0 <= estimates[scenario] < margin]
        row["misses 0 ps"] = ", ".join(below_zero)
        row["misses margin only"] = ", ".join(below_margin)
        if below_zero:
            row["need"] = f"misses 0 ps in {' + '.join(below_zero)}"
        elif below_margin:
            row["need"] = f"misses only the {margin:g} ps margin in {' + '.join(below_margin)}"
        else:
            row["need"] = "over-repaired"
        row["rank"] = (0 if below_zero else 1 if below_margin else 2, estimates[binding] - margin)
        ends[pin] = row
    progress(f"classed {len(ends)} served pins; paths with hold cells ahead of the pin's own chain: "
             + ", ".join(f"{scenario_name(*scenario)} {beyond[scenario]}" for scenario in SCENARIOS))

    # Read the power
    power_note = None
    power = {}
    if arguments.power:
        progress(f"reading {arguments.power}")
        power, power_masters = read_power(arguments.power)
        for inst in netlist.instances:
            if inst not in power:
                raise Failure(f"{arguments.power}: no row for {inst}")
            if power_masters[inst] != netlist.master(inst):
                raise Failure(f"{arguments.power}: {inst} is {power_masters[inst]} there and {netlist.master(inst)} in the layout")
        progress(f"{len(power)} instances in the power table, {sum(power.values()) * 1e3:.3f} mW, every cell of the layout among them")
    else:
        power_note = arguments.no_power

    # Give each hold cell the class of the pins it serves
    cells = []
    for inst in hold_cells:
        pins = served_by[inst]
        rows = [ends[pin] for pin in pins]
        timed = [row for row in rows if "rank" in row]
        neediest = min(timed, key=lambda row: row["rank"]) if timed else rows[0]
        cells.append({
            "cell": inst, "master": netlist.master(inst), "area": netlist.area(inst), "power": power.get(inst, 0.0),
            "power_mw": f"{power[inst] * 1e3:.6f}" if inst in power else "",
            "delay_ff": delays_ff[inst], "delay FF ps": f"{delays_ff[inst]:.3f}", "served pins": len(pins),
            "end_class": majority([row["end_class"] for row in rows], END_ORDER),
            "parting": majority([row["parting"] for row in rows], PARTING_ORDER),
            "need": neediest["need"], "neediest pin": neediest["pin"], "first pin": pins[0],
            "stage": stage_of.get(inst, LAST_STAGE),
        })
    forks = sum(1 for cell in cells if cell["served pins"] > 1)
    mixed_class = sum(1 for inst in hold_cells if len({ends[pin]["end_class"] for pin in served_by[inst]}) > 1)
    mixed_parting = sum(1 for inst in hold_cells if len({ends[pin]["parting"] for pin in served_by[inst]}) > 1)
    mixed_need = sum(1 for inst in hold_cells if len({need_group(ends[pin]["need"]) for pin in served_by[inst]}) > 1)
    progress(f"{forks} hold cells serve more than one pin: {mixed_class} of them pins of several classes, "
             f"{mixed_parting} of several partings, {mixed_need} of several needs")

    # Class the setup and slew repair cells
    repair_crossable = pass_through(netlist, classes, {HOLD, REPAIR})
    original = {}
    repairs = []
    for inst in repair_cells:
        kind = re.match(r"^(rebuffer|remap|load_slew)", inst).group(1)
        output_net = netlist.net_of.get(f"{inst}/{netlist.outputs[inst][0]}") if netlist.outputs[inst] else None
        if output_net is None:
            raise Failure(f"{inst} drives no net")
        own = leaves(netlist, output_net, repair_crossable)
        if inst in repair_crossable:
            top_net, top_driver, _ = root(netlist, netlist.net_of[f"{inst}/{netlist.inputs[inst][0]}"], repair_crossable)
            drivers = [top_driver]
        else:
            top_net, top_driver = output_net, f"{inst}/{netlist.outputs[inst][0]}"
            drivers = [root(netlist, netlist.net_of[f"{inst}/{pin}"], repair_crossable)[1] for pin in netlist.inputs[inst]]
        if top_net not in original:
            original[top_net] = leaves(netlist, top_net, repair_crossable)
        loads = original[top_net]
        span = hpwl(netlist, ([top_driver] if top_driver else []) + loads)
        own_span = hpwl(netlist, [f"{inst}/{netlist.outputs[inst][0]}"] + netlist.sinks[output_net])

        # Take the first cause that holds
        if None in drivers:
            raise Failure(f"{inst}: a net ahead of it has no driver")
        owners = [instance_of(pin) for pin in drivers + own]
        macro = any(owner is not None and netlist.is_macro(owner) for owner in owners)
        port = any(owner is None or classes[owner] == PORT_BUFFERS for owner in owners)
        fanout = len(loads) >= arguments.fanout and (len(own) < len(loads) or inst not in repair_crossable)
        long_wire = span >= arguments.long_wire
        cause = "macro pin" if macro else "port" if port else "fanout" if fanout else "long wire" if long_wire else "other"
        repairs.append({
            "cell": inst, "kind": kind, "master": netlist.master(inst), "area": netlist.area(inst),
            "power": power.get(inst, 0.0), "power_mw": f"{power[inst] * 1e3:.6f}" if inst in power else "",
            "cause": cause, "root driver": top_driver or "-", "loads before repair": len(loads), "loads taken": len(own),
            "span before repair um": f"{span:.2f}", "own net span um": f"{own_span:.2f}", "span": span, "own_span": own_span,
            "macro": int(macro), "port": int(port), "fanout": int(fanout), "long wire": int(long_wire),
            "stage": stage_of.get(inst, LAST_STAGE),
        })
    progress(f"classed {len(repairs)} setup and slew repair cells")

    # Write the rows
    os.makedirs(out_dir, exist_ok=True)
    scenario_fields = [f"{what} {scenario_name(*scenario)}" for scenario in SCENARIOS
                       for what in ("slack", "chain delay", "without chain")]
    write_csv(os.path.join(out_dir, "hold_ends.csv"), list(ends.values()),
              ["pin", "kind", "end_class", "path_end", "hold_cells", "chain", "start", "binding", "parting", "common",
               "margin", "need", "misses 0 ps", "misses margin only"] + scenario_fields)
    write_csv(os.path.join(out_dir, "hold_cells.csv"), cells,
              ["cell", "master", "area", "delay FF ps", "power_mw", "stage", "served pins", "end_class", "parting", "need",
               "neediest pin", "first pin"])
    write_csv(os.path.join(out_dir, "repair_cells.csv"), repairs,
              ["cell", "kind", "master", "area", "power_mw", "stage", "cause", "root driver", "loads before repair", "loads taken",
               "span before repair um", "own net span um", "macro", "port", "fanout", "long wire"])

    # Render the hold tables
    delay_column = [("delay FF ps", 13, lambda items: f"{sum(item['delay_ff'] for item in items):.1f}")]
    stages = [label for _, label in STAGES] + [LAST_STAGE]
    out = [f"Hold and repair cells of {netlist.design} ({netlist.database})", ""]
    out.append(f"{forks} hold cells serve more than one pin: {mixed_class} of them serve pins of several classes, "
               f"{mixed_parting} of several partings, {mixed_need} of several needs\n")
    out.append(render(f"Hold cells by the class of the pins they serve ({len(served)} pins; a cell serving several "
                      f"takes the class of most of them)",
                      [(cell["end_class"], cell) for cell in cells], END_ORDER, power_note, delay_column, END_ORDER))
    out.append(counts_line("Served pins by class", [row["end_class"] for row in ends.values()]))
    out.append(render("Hold cells by where the launch and capture clocks of the worst hold path part (binding scenario)",
                      [(cell["parting"], cell) for cell in cells], PARTING_ORDER, power_note, delay_column,
                      PARTING_ORDER[:2] + PARTING_ORDER[3:6]))
    out.append(render(f"Hold cells by the scenarios that would miss hold without the chain (margin {hold_margin:g} ps, "
                      f"{hold_margin + macro_extra:g} ps at macro inputs; a cell takes the neediest pin it serves)",
                      [(cell["need"], cell) for cell in cells], NEED_ORDER, power_note, delay_column, ["over-repaired"]))
    out.append(counts_line("Served pins by need", [row["need"] for row in ends.values()]))
    out.append(crosstab("Hold cells by need and by the repair that added them", cells,
                        lambda cell: need_group(cell["need"]), lambda cell: cell["stage"], stages))
    out.append(crosstab("Over-repaired hold cells by class and by the repair that added them",
                        [cell for cell in cells if cell["need"] == "over-repaired"],
                        lambda cell: cell["end_class"], lambda cell: cell["stage"], stages, END_ORDER))
    histogram = collections.Counter(row["hold_cells"] for row in ends.values())
    out.append("Hold cells in the chain ahead of each served pin")
    out.append(f"{'cells':>7}{'pins':>8}")
    for count in sorted(histogram):
        out.append(f"{count:>7}{histogram[count]:>8}")
    out.append("")

    # Render the repair tables with the net lengths
    def median(values):
        values = sorted(values)
        return values[len(values) // 2]
    span_columns = [
        ("median span", 13, lambda items: f"{median([item['span'] for item in items]):.1f}"),
        ("max span", 10, lambda items: f"{max(item['span'] for item in items):.1f}"),
        ("median own", 12, lambda items: f"{median([item['own_span'] for item in items]):.1f}"),
        ("median loads", 14, lambda items: f"{median([item['loads before repair'] for item in items])}"),
    ]
    out.append(render(f"Setup and slew repair cells by cause (fanout: {arguments.fanout} loads or more before repair; "
                      f"long wire: span of {arguments.long_wire:g} um or more; spans in um, HPWL of the net before "
                      f"repair and of the cell's own output net)",
                      [(item["cause"], item) for item in repairs], CAUSE_ORDER, power_note, span_columns, CAUSE_ORDER))
    out.append(crosstab("Setup and slew repair cells by cause and name", repairs, lambda item: item["cause"],
                        lambda item: item["kind"], ["rebuffer", "load_slew", "remap"], CAUSE_ORDER))
    out.append(crosstab("Setup and slew repair cells by cause and by the repair that added them", repairs,
                        lambda item: item["cause"], lambda item: item["stage"], stages, CAUSE_ORDER))
    loose = [item for item in repairs if item["cause"] in ("fanout", "long wire", "other")]
    load_edges = [2, 4, 8, 16, 32, 64]
    span_edges = [25, 50, 100, 200]
    out.append(crosstab("Setup and slew repair cells off macro and port nets by loads and span before repair", loose,
                        lambda item: bucket(item["loads before repair"], load_edges, "loads"),
                        lambda item: bucket(item["span"], span_edges, "um"), bucket_labels(span_edges, "um"),
                        bucket_labels(load_edges, "loads")))
    return "\n".join(out) + "\n"


def need_group(need):
    return need.split(" in ")[0]


def bucket(value, edges, unit):
    """Label of the range that holds a value."""
    for low, high in zip([None] + edges, edges):
        if value < high:
            return f"under {high} {unit}" if low is None else f"{low} to {high} {unit}"
    return f"{edges[-1]} {unit} and up"


def bucket_labels(edges, unit):
    return [bucket(value, edges, unit) for value in [edges[0] - 1] + edges]


def counts_line(title, labels):
    counts = collections.Counter(labels)
    return f"{title}: " + ", ".join(f"{label} {count}" for label, count in sorted(counts.items(), key=lambda item: -item[1])) + "\n"


def crosstab(title, items, row_key, column_key, columns, row_order=()):
    """Counts of cells by two keys."""
    counts = collections.Counter((row_key(item), column_key(item)) for item in items)
    rows = sorted({row for row, _ in counts}, key=lambda row: (row_order.index(row) if row in row_order else len(row_order), row))
    extra = sorted({column for _, column in counts} - set(columns))
    columns = columns + extra
    width = max([len(row) for row in rows] + [len("total")]) + 2
    size = max(len(column) for column in columns) + 2
    out = [title, f"{'':<{width}}" + "".join(f"{column:>{size}}" for column in columns) + f"{'total':>8}"]
    for row in rows + ["total"]:
        values = [sum(count for (one, other), count in counts.items() if (row == "total" or one == row) and other == column)
                  for column in columns]
        out.append(f"{row:<{width}}" + "".join(f"{value:>{size}}" for value in values) + f"{sum(values):>8}")
    return "\n".join(out) + "\n"


if __name__ == "__main__":
    main()
