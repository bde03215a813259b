#!/usr/bin/env python3
"""Flow parasitics against sign-off's extraction."""

import argparse
import collections
import hashlib
import multiprocessing
import os
import pickle
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

import numpy

LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
CUTS = ("V1", "V2", "V3", "V4", "V5", "V6")
CORNERS = ("fast", "slow")
MODES = ("func", "shift")
MACRO_CLOCK_PINS = ("clk", "rclk", "wclk")
MACRO_CLOCK_CELL = re.compile(r"_clock_(repeater|delay|driver)\d+$")
TREE_CELL = re.compile(r"^clkbuf_")
CLASSES = ("macro", "register") + tuple(f"signal_{layer}" for layer in LAYERS[1:])
LONG_RESISTOR = 200.0
CACHE_VERSION = 3
START = time.time()

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF of the layout")
parser.add_argument("--spef", action="append", required=True, metavar="NAME=PATH",
                    help="a SPEF of the layout; flow= and signoff= are required")
parser.add_argument("--work", type=Path, required=True, help="folder for the cache, sessions and tables")
parser.add_argument("--db", type=Path, help="routed database for the timing sessions")
parser.add_argument("--layout", help="the layout tool's command line; without it the sessions' files are reused")
parser.add_argument("--platform", type=Path,
                    help="the kit's platform folder; default PLATFORM_DIR, else the one under FLOW_HOME")
parser.add_argument("--trial", action="append", default=[], metavar="NAME=LAYER:QUANTITY:FACTOR,...",
                    help="extraction with scaled rules; QUANTITY is coupling, ground or resistance")
parser.add_argument("--trunk-length", type=float, default=50.0, help="least length of a register tree trunk, um")
parser.add_argument("--per-layer", type=int, default=20, help="longest signal nets taken per layer")
parser.add_argument("--random", type=int, default=5, help="random signal nets added per layer")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--hold-rows", type=int, default=100, help="worst hold endpoints listed")
parser.add_argument("--tolerance", type=float, default=5.0, help="largest difference counted as agreement, ps")
arguments = parser.parse_args()


def progress(text):
    print(f"parasitics_correlation: [{time.time() - START:5.0f} s] {text}", flush=True)


def fail(text):
    print(f"parasitics_correlation: FAIL {text}", file=sys.stderr, flush=True)
    sys.exit(1)


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# SPEF

UNIT_SCALES = {b"PF": 1e3, b"FF": 1.0, b"OHM": 1.0, b"KOHM": 1e3}
HEADER_KEYS = {b"*SPEF", b"*DESIGN", b"*DATE", b"*VENDOR", b"*PROGRAM", b"*VERSION", b"*DESIGN_FLOW",
               b"*DIVIDER", b"*DELIMITER", b"*BUS_DELIMITER", b"*T_UNIT", b"*L_UNIT", b"*POWER_NETS",
               b"*GROUND_NETS"}


def read_spef(path):
    """Summary of every net: capacitance in fF, resistance in ohms, counts, file offset and connections."""
    scale = {}
    names = {}
    nets = {}
    state = "header"
    name = None
    with open(path, "rb") as stream:
        offset = 0
        for number, line in enumerate(stream, 1):
            start = offset
            offset += len(line)
            words = line.split()
            if not words:
                continue
            first = words[0]
            try:
                if state == "cap" and first[:1].isdigit():
                    if len(words) == 3:
                        ground += float(words[2])
                        nodes.add(words[1])
                    elif len(words) == 4:
                        coupling += float(words[3])
                    else:
                        raise ValueError
                    continue
                if state == "res" and first[:1].isdigit():
                    if len(words) != 4:
                        raise ValueError
                    value = float(words[3])
                    resistance += value
                    resistors += 1
                    largest = max(largest, value)
                    nodes.add(words[1])
                    nodes.add(words[2])
                    continue
                if state == "conn" and first in (b"*I", b"*P"):
                    if len(words) < 3 or words[2] not in (b"I", b"O", b"B"):
                        raise ValueError
                    connections.append((spef_pin(words[1], names, first == b"*P"), words[2].decode(), first == b"*P"))
                    continue
                if state == "map" and first[:1] == b"*" and first[1:2].isdigit():
                    if len(words) != 2:
                        raise ValueError
                    names[first] = plain(words[1].decode())
                    continue
                if state == "ports" and not first.startswith(b"*D_NET"):
                    if len(words) < 2 or words[1] not in (b"I", b"O", b"B"):
                        raise ValueError
                    continue
                if first == b"*D_NET":
                    if state not in ("map", "ports", "nets") or len(words) != 3:
                        raise ValueError
                    if set(scale) != {b"C", b"R"}:
                        raise InputError(f"{path}:{number}: no *C_UNIT or *R_UNIT line ahead of the first net")
                    name = names.get(words[1], plain(words[1].decode()))
                    total = float(words[2]) * scale[b"C"]
                    ground = coupling = resistance = largest = 0.0
                    resistors = 0
                    nodes = set()
                    connections = []
                    net_start = start
                    state = "net"
                elif first == b"*CONN" and state == "net":
                    state = "conn"
                elif first == b"*CAP" and state == "conn":
                    state = "cap"
                elif first == b"*RES" and state == "cap":
                    state = "res"
                elif first == b"*END" and state in ("cap", "res"):
                    nets[name] = (total, ground * scale[b"C"], coupling * scale[b"C"], resistance * scale[b"R"],
                                  resistors, len(nodes), largest * scale[b"R"], net_start, tuple(connections))
                    state = "nets"
                elif state == "header" and first in (b"*C_UNIT", b"*R_UNIT"):
                    if len(words) != 3 or words[2].upper() not in UNIT_SCALES:
                        raise ValueError
                    scale[first[1:2]] = float(words[1]) * UNIT_SCALES[words[2].upper()]
                elif state == "header" and first in HEADER_KEYS:
                    pass
                elif state == "header" and first == b"*NAME_MAP":
                    state = "map"
                elif state in ("header", "map") and first == b"*PORTS":
                    state = "ports"
                else:
                    raise ValueError
            except (ValueError, KeyError, IndexError):
                text = line.decode(errors="replace").strip()[:120]
                raise InputError(f"{path}:{number}: unparsed line in {state} section: {text}")
    if state != "nets":
        where = f" of net {name}" if name else ""
        raise InputError(f"{path}: ends in the {state} section{where}, not after a net")
    if set(scale) != {b"C", b"R"}:
        raise InputError(f"{path}: no *C_UNIT or *R_UNIT line")
    return {"scale": scale, "nets": nets}


def spef_pin(token, names, port):
    """The design's name of a SPEF pin: inst/pin, or the port's name."""
    if port:
        return names.get(token, plain(token.decode()))
    head, colon, pin = token.partition(b":")
    if not colon:
        raise ValueError
    return f"{names.get(head, plain(head.decode()))}/{pin.decode()}"


def read_network(path, offset, scale, connections, pin_loads):
    """Resistors and node capacitances of one net, and the Elmore delay to each load in ps, with and without the
    loads' pin capacitance (fF by pin name)."""
    ground = collections.Counter()
    coupling = collections.Counter()
    edges = collections.defaultdict(list)
    tokens = []
    with open(path, "rb") as stream:
        stream.seek(offset)
        words = stream.readline().split()
        if words[0] != b"*D_NET":
            raise InputError(f"{path}: no net at offset {offset}")
        own = words[1] + b":"
        state = None
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in (b"*CONN", b"*CAP", b"*RES"):
                state = words[0]
            elif words[0] == b"*END":
                break
            elif state == b"*CONN":
                tokens.append(words[1])
            elif state == b"*CAP" and len(words) == 3:
                ground[words[1]] += float(words[2]) * scale[b"C"]
            elif state == b"*CAP" and len(words) == 4:
                mine = words[1] if words[1].startswith(own) or words[1] in tokens else words[2]
                if not (mine.startswith(own) or mine in tokens):
                    raise InputError(f"{path}: coupling {line.decode().strip()} touches no node of its net")
                coupling[mine] += float(words[3]) * scale[b"C"]
            elif state == b"*RES":
                a, b, value = words[1], words[2], float(words[3]) * scale[b"R"]
                edges[a].append((b, value))
                edges[b].append((a, value))
            else:
                raise InputError(f"{path}: unparsed line in a net: {line.decode().strip()}")
    if len(tokens) != len(connections):
        raise InputError(f"{path}: the net at offset {offset} changed its connections")
    named = dict(zip(tokens, connections))
    drivers = [token for token, (pin, direction, port) in named.items() if (direction == "O") != port]
    loads = [token for token in tokens if token not in drivers]
    if len(drivers) != 1:
        raise InputError(f"{path}: the net at offset {offset} has {len(drivers)} drivers")
    driver = drivers[0]
    parent = {driver: (None, 0.0)}
    order = [driver]
    stack = [driver]
    while stack:
        node = stack.pop()
        for other, value in edges[node]:
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
                stack.append(other)
    nodes = set(edges) | set(ground) | set(coupling) | {driver}
    resistors = sum(len(links) for links in edges.values()) // 2
    result = {"nodes": len(nodes), "loops": resistors - (len(parent) - 1),
              "stray": sum(ground[node] + coupling[node] for node in nodes if node not in parent), "loads": {},
              "long": [0, 0.0, 0.0, 0.0, 0.0]}
    for node, (up, value) in parent.items():
        if up is not None and value > LONG_RESISTOR:
            result["long"][0] += 1
            result["long"][1] += coupling[node]
            result["long"][2] += coupling[up]
            result["long"][3] += ground[node]
            result["long"][4] += ground[up]
    missing = [named[token][0] for token in loads if named[token][0] not in pin_loads]
    if missing:
        raise InputError(f"the timer gave no pin load for {missing[0]}")
    pins = collections.Counter({token: pin_loads[named[token][0]] for token in loads})
    for part, capacitance in (("all", ground + coupling + pins), ("ground", ground), ("coupling", coupling)):
        below = collections.Counter()
        for node in reversed(order):
            below[node] += capacitance[node]
            up = parent[node][0]
            if up is not None:
                below[up] += below[node]
        delay = {driver: 0.0}
        for node in order[1:]:
            up, value = parent[node]
            delay[node] = delay[up] + value * below[node] / 1000.0
        for token in loads:
            result["loads"].setdefault(named[token][0], {})[part] = delay.get(token)
    return result


# DEF

def read_def(path):
    """Routed length by layer in um and via counts by cut layer of every net."""
    units = None
    vias = {}
    nets = {}
    seen = set()
    with open(path) as stream:
        numbered = enumerate(stream, 1)
        for number, line in numbered:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(words) < 4:
                    raise InputError(f"{path}:{number}: unparsed UNITS line")
                units = float(words[3])
                seen.add("UNITS")
            elif words[0] == "VIAS":
                for start, text in statements(numbered, "VIAS", path):
                    name, cut, cuts = def_via(text, path, start)
                    vias[name] = (cut, cuts)
                seen.add("VIAS")
            elif words[0] == "NETS":
                if units is None:
                    raise InputError(f"{path}:{number}: NETS ahead of UNITS")
                for start, text in statements(numbered, "NETS", path):
                    name, entry = def_net(text, units, vias, path, start)
                    nets[name] = entry
                seen.add("NETS")
                break
    missing = {"UNITS", "NETS"} - seen
    if missing:
        raise InputError(f"{path}: no {' or '.join(sorted(missing))} section")
    return {"units": units, "nets": nets}


def statements(numbered, section, path):
    """Yield (line number, text) of each '- ... ;' statement up to END of the section."""
    text, start = [], None
    for number, line in numbered:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped == f"END {section}":
            if text:
                raise InputError(f"{path}:{start}: statement not ended before END {section}")
            return
        if not text:
            if not stripped.startswith("- "):
                raise InputError(f"{path}:{number}: unparsed line in {section}: {stripped[:120]}")
            start = number
        text.append(stripped)
        if stripped.endswith(";"):
            yield start, " ".join(text)
            text = []
    raise InputError(f"{path}: no END {section}")


def def_via(text, path, number):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    name = words[1]
    if "LAYERS" in words:
        cut = words[words.index("LAYERS") + 2]
        cuts = 1
        if "ROWCOL" in words:
            at = words.index("ROWCOL")
            cuts = int(words[at + 1]) * int(words[at + 2])
        return name, cut, cuts
    cut_rects = [words[at + 1] for at, word in enumerate(words) if word == "RECT" and words[at + 1].startswith("V")]
    if not cut_rects or len(set(cut_rects)) != 1:
        raise InputError(f"{path}:{number}: via {name} has no single cut layer")
    return name, cut_rects[0], len(cut_rects)


def via_cut(name, vias):
    if name in vias:
        return vias[name]
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    if match:
        return f"V{min(match.groups())}", 1
    return None


def def_net(text, units, vias, path, number):
    words = text.replace("(", " ( ").replace(")", " ) ").split()

    def bad(what):
        return InputError(f"{path}:{number}: {what} in net {words[1]}")

    name = plain(words[1])
    at = 2
    while words[at] == "(":
        if words[at + 3] != ")":
            raise bad("unparsed connection")
        at += 4
    use, rule = "SIGNAL", None
    lengths = collections.Counter()
    via_count = collections.Counter()
    cut_share = collections.Counter()
    while words[at] != ";":
        if words[at] != "+":
            raise bad(f"unexpected '{words[at]}'")
        key = words[at + 1]
        if key == "USE":
            use = words[at + 2]
            at += 3
        elif key == "NONDEFAULTRULE":
            rule = words[at + 2]
            at += 3
        elif key in ("ROUTED", "FIXED", "COVER"):
            at += 2
            while True:
                layer = words[at]
                if not re.fullmatch(r"M\d+", layer):
                    raise bad(f"no layer but '{layer}' in a wire")
                at += 1
                if words[at] == "TAPER":
                    at += 1
                last = None
                after_via = False
                while words[at] not in ("NEW", "+", ";"):
                    if words[at] == "(":
                        close = words.index(")", at)
                        if close - at not in (3, 4) or after_via:
                            raise bad("unparsed point")
                        x = last[0] if words[at + 1] == "*" else int(words[at + 1])
                        y = last[1] if words[at + 2] == "*" else int(words[at + 2])
                        if last is not None:
                            lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                        last = (x, y)
                        at = close + 1
                    elif words[at] == "RECT":
                        if words[at + 1] != "(" or words[at + 6] != ")":
                            raise bad("unparsed patch")
                        at += 7
                    else:
                        cut = via_cut(words[at], vias)
                        if cut is None:
                            raise bad(f"unknown via or keyword '{words[at]}'")
                        via_count[cut[0]] += 1
                        cut_share[cut[0]] += 1.0 / cut[1]
                        after_via = True
                        at += 1
                if words[at] != "NEW":
                    break
                at += 1
        else:
            raise bad(f"unparsed '+ {key}'")
    return name, (use, rule, dict(lengths), dict(via_count), dict(cut_share))


# Cache and parallel reading

def cached(kind, path, work):
    stat = path.stat()
    key = (CACHE_VERSION, kind, str(path.resolve()), stat.st_size, stat.st_mtime_ns)
    cache = work / "cache" / f"{kind}_{hashlib.sha1(str(path.resolve()).encode()).hexdigest()[:12]}.pickle"
    if cache.exists():
        with open(cache, "rb") as stream:
            stored_key, data = pickle.load(stream)
        if stored_key == key:
            return data, True
    data = read_def(path) if kind == "def" else read_spef(path)
    cache.parent.mkdir(parents=True, exist_ok=True)
    with open(cache.with_suffix(".tmp"), "wb") as stream:
        pickle.dump((key, data), stream, protocol=pickle.HIGHEST_PROTOCOL)
    os.replace(cache.with_suffix(".tmp"), cache)
    return data, False


def read_job(job):
    kind, label, path, work = job
    began = time.time()
    try:
        data, hit = cached(kind, path, work)
    except InputError as error:
        return label, None, str(error)
    count = len(data["nets"])
    return label, data, f"{label}: {count} nets from {path} ({'cache' if hit else f'{time.time() - began:.0f} s'})"


def read_all(jobs):
    for kind, label, path, work in jobs:
        if not path.is_file():
            fail(f"missing file {path}")
    results = {}
    with multiprocessing.Pool(min(4, len(jobs))) as pool:
        for label, data, message in pool.imap_unordered(read_job, jobs):
            if data is None:
                fail(message)
            progress(message)
            results[label] = data
    return results


# Net selection

def connections_of(spef):
    drivers, loads, inputs = {}, {}, collections.defaultdict(list)
    for net, entry in spef["nets"].items():
        for pin, direction, port in entry[8]:
            if (direction == "O") != port:
                drivers[net] = (pin, port)
            else:
                loads.setdefault(net, []).append(pin)
                if not port:
                    inputs[pin.rpartition("/")[0]].append((pin, net))
    return drivers, loads, inputs


def select_nets(layout, spefs):
    signoff = spefs["signoff"]
    drivers, loads, inputs = connections_of(signoff)
    pin_net = {pin: net for pins in inputs.values() for pin, net in pins}
    in_all = set.intersection(*(set(spef["nets"]) for spef in spefs.values()))
    chosen = {}
    paths = {}

    # Trace each macro clock pin back to the register tree
    macro_pins = sorted(pin for pin in pin_net
                        if pin.rpartition("/")[0].endswith("u_macro") and pin.rpartition("/")[2] in MACRO_CLOCK_PINS)
    if not macro_pins:
        fail("no macro clock pins in sign-off's SPEF")
    for pin in macro_pins:
        net = pin_net[pin]
        path = []
        while True:
            path.append(net)
            chosen.setdefault(net, "macro")
            driver, port = drivers[net]
            instance = driver.rpartition("/")[0]
            if port or not MACRO_CLOCK_CELL.search(instance):
                break
            if len(inputs[instance]) != 1:
                fail(f"macro clock cell {instance} has {len(inputs[instance])} inputs")
            net = inputs[instance][0][1]
        paths[pin] = path

    # Take the register tree's long nets
    for net, (driver, port) in drivers.items():
        route = layout["nets"].get(net)
        if not port and route and TREE_CELL.match(driver) and net not in chosen:
            if sum(route[2].values()) > arguments.trunk_length:
                chosen[net] = "register"

    # Take signal nets that lie mostly on one layer, longest first, and a few at random
    rng = random.Random(arguments.seed)
    short = {}
    for layer in LAYERS[1:]:
        candidates = []
        for net, (use, rule, lengths, vias, shares) in layout["nets"].items():
            total = sum(lengths.values())
            if use != "SIGNAL" or total < 2.0 or lengths.get(layer, 0.0) < 0.8 * total:
                continue
            if net not in in_all or net not in drivers or drivers[net][1] or not loads.get(net):
                continue
            candidates.append((total, net))
        candidates.sort(key=lambda item: (-item[0], item[1]))
        longest = candidates[:arguments.per_layer]
        rest = candidates[arguments.per_layer:]
        picked = longest + rng.sample(rest, min(arguments.random, len(rest)))
        if len(picked) < arguments.per_layer + arguments.random:
            short[layer] = len(picked)
        for total, net in picked:
            chosen.setdefault(net, f"signal_{layer}")
    missing = [net for net in chosen if net not in in_all]
    if missing:
        fail(f"{len(missing)} chosen nets are missing from a SPEF, first {missing[0]}")
    return chosen, paths, drivers, loads, short


# Sessions and their timing files

def run_sessions(work, sources, trials, nets_file):
    if arguments.db is None or not arguments.db.is_file():
        fail(f"missing database {arguments.db}")
    platform = arguments.platform or os.environ.get("PLATFORM_DIR") or (
        os.environ.get("FLOW_HOME") and Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7")
    if not platform or not Path(platform).is_dir():
        fail(f"missing platform folder {platform}; give --platform or PLATFORM_DIR")
    repository = Path(__file__).resolve().parents[1]
    script = Path(__file__).resolve().with_suffix(".tcl")
    for mode in MODES:
        for corner in CORNERS:
            environment = dict(os.environ, PLATFORM_DIR=str(platform), CORRELATION_DIR=str(work.resolve()),
                               CORRELATION_CORNER=corner, CORRELATION_MODE=mode,
                               CORRELATION_DB=str(arguments.db.resolve()),
                               CORRELATION_SPEFS=" ".join(f"{label} {sources[label].resolve()}"
                                                          for label in ("signoff", "flow")),
                               CORRELATION_TRIALS=" ".join(f"{label} {{{' '.join(scales)}}}"
                                                           for label, scales in trials.items()),
                               CORRELATION_WRITE_SPEF="1" if (mode, corner) == ("func", "fast") else "0")
            if mode == "func":
                environment["CORRELATION_NETS"] = str(nets_file.resolve())
            log = work / f"session_{mode}_{corner}.log"
            progress(f"session {mode} {corner} (log {log})")
            with open(log, "w") as stream:
                status = subprocess.run(shlex.split(arguments.layout) + [str(script)], cwd=repository,
                                        env=environment, stdout=stream, stderr=subprocess.STDOUT)
            if status.returncode != 0:
                fail(f"session {mode} {corner} ended with status {status.returncode}, see {log}")


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e20 else None


def read_timing(path):
    if not path.is_file():
        fail(f"missing session output {path}")
    data = {"macro": collections.defaultdict(dict), "hold": collections.defaultdict(dict), "setup": {},
            "arrival": collections.defaultdict(lambda: collections.defaultdict(list))}
    ended = False
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                ended = True
            elif fields[0] == "macro" and len(fields) == 6:
                data["macro"][fields[1]][fields[2]] = (fields[3], number(fields[4]), number(fields[5]))
            elif fields[0] == "hold" and len(fields) == 4 and number(fields[3]) is not None:
                slack = number(fields[3])
                previous = data["hold"][fields[1]].get(fields[2])
                if previous is None or slack < previous:
                    data["hold"][fields[1]][fields[2]] = slack
            elif fields[0] == "setup" and len(fields) == 4:
                data["setup"][fields[1]] = (number(fields[2]), number(fields[3]))
            elif fields[0] == "arrival" and len(fields) == 8:
                values = (number(fields[5]), number(fields[6]), number(fields[7]))
                data["arrival"][fields[1]][fields[2]].append((fields[3], fields[4], *values))
            else:
                fail(f"{path}:{line_number}: unparsed line: {line.strip()[:120]}")
    if not ended:
        fail(f"{path}: no end line, the session stopped early")
    return data


def stage_delay(entries, clock):
    """Late arrival at the worst load less that at the driver's input; rising edges only on a clock net."""
    def late(rise, fall):
        values = [value for value in ((rise,) if clock else (rise, fall)) if value is not None]
        return max(values) if values else None

    inputs = [late(rise, fall) for role, pin, rise, fall, load in entries if role == "input"]
    loads = [late(rise, fall) for role, pin, rise, fall, load in entries if role == "load"]
    inputs = [value for value in inputs if value is not None]
    loads = [value for value in loads if value is not None]
    if not inputs or not loads:
        return None
    return max(loads) - max(inputs)


def wire_delay(entries, load):
    driver = [rise for role, pin, rise, fall, _ in entries if role == "driver"]
    at_load = [rise for role, pin, rise, fall, _ in entries if role == "load" and pin == load]
    if not driver or not at_load or driver[0] is None or at_load[0] is None:
        return None
    return at_load[0] - driver[0]


# Tables

def ratio(a, b):
    return a / b if a is not None and b not in (None, 0) else None


def show(value, digits=1, width=8):
    if value is None:
        return f"{'-':>{width}}"
    return f"{value:{width}.{digits}f}"


def table(lines, title, header, rows):
    lines.append("")
    lines.append(title)
    if header:
        lines.append(header)
        lines.append("-" * len(header))
    lines.extend(rows)


def layer_text(lengths):
    return " ".join(f"{layer}:{lengths[layer]:.0f}" for layer in sorted(lengths, key=lambda item: -lengths[item])
                    if lengths[layer] >= 0.5)


def macro_tables(lines, timing, trials):
    for corner in CORNERS:
        macro = timing["func", corner]["macro"]
        header = (f"{'pin':48} {'clock':8} {'early so':>8} {'flow':>8} {'so-flow':>8} "
                  f"{'late so':>8} {'flow':>8} {'so-flow':>8}")
        header += "".join(f" {'early ' + label[:9]:>16} {'late ' + label[:9]:>16}" for label in trials)
        rows = []
        for pin in sorted(macro["signoff"]):
            clock, early, late = macro["signoff"][pin]
            _, flow_early, flow_late = macro["flow"][pin]
            row = (f"{pin:48} {clock:8} {show(early)} {show(flow_early)} {show(early - flow_early)} "
                   f"{show(late)} {show(flow_late)} {show(late - flow_late)}")
            for label in trials:
                _, trial_early, trial_late = macro[label][pin]
                row += f" {show(trial_early)}{show(early - trial_early)} {show(trial_late)}{show(late - trial_late)}"
            rows.append(row)
        table(lines, f"Macro clock pins, func at {corner}: arrival of the rising edge in ps (so = sign-off's SPEF; "
                     f"each trial gives its arrival and sign-off's less it)", header, rows)


def hold_tables(lines, timing, comparisons):
    worst_difference = collections.defaultdict(float)
    near_difference = collections.defaultdict(float)
    for mode in MODES:
        for corner in CORNERS:
            hold = timing[mode, corner]["hold"]
            signoff = hold["signoff"]
            for label in comparisons:
                if set(hold[label]) != set(signoff):
                    fail(f"{mode} {corner}: the endpoints timed with {label} differ from sign-off's")
            worst = sorted(signoff, key=lambda end: (signoff[end], end))[:arguments.hold_rows]
            width = max(len(end) for end in worst)
            header = f"{'endpoint':{width}} {'so':>8} " + " ".join(f"{label[:8]:>8} {'so-' + label[:5]:>8}"
                                                                 for label in comparisons)
            rows = [f"{end:{width}} {show(signoff[end])} " + " ".join(
                f"{show(hold[label][end])} {show(signoff[end] - hold[label][end])}" for label in comparisons)
                for end in worst]
            near = [end for end in signoff if signoff[end] < 30.0]
            for label in comparisons:
                differences = [signoff[end] - hold[label][end] for end in worst]
                near_differences = [signoff[end] - hold[label][end] for end in near]
                apart = sum(abs(value) > arguments.tolerance for value in near_differences)
                beyond = sum(abs(value) > arguments.tolerance for value in differences)
                rows.append(f"{label}: the worst {len(worst)} differ by {min(differences):+.1f} to "
                            f"{max(differences):+.1f} ps, {beyond} by more than {arguments.tolerance:g} ps; "
                            f"of all {len(signoff)} endpoints, {len(near)} are under 30 ps at sign-off, {apart} of "
                            f"these differ by more than {arguments.tolerance:g} ps, by {min(near_differences):+.1f} "
                            f"to {max(near_differences):+.1f} ps")
                worst_difference[label] = max(worst_difference[label], max(abs(value) for value in differences))
                near_difference[label] = max(near_difference[label], max(abs(value) for value in near_differences))
            table(lines, f"Hold slack in ps, {mode} at {corner}, the {len(worst)} worst endpoints by sign-off's SPEF",
                  header, rows)
    return worst_difference, near_difference


def setup_table(lines, timing, timed_sources):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            setup = timing[mode, corner]["setup"]
            rows.append(f"{mode:6} {corner:6} " + " ".join(f"{show(setup[label][0])} {show(setup[label][1], 1, 10)}"
                                                           for label in timed_sources))
    header = f"{'mode':6} {'corner':6} " + " ".join(f"{'WNS ' + label[:7]:>8} {'TNS ' + label[:7]:>10}"
                                                    for label in timed_sources)
    table(lines, "Setup slack in ps, for the record of the trials' late side", header, rows)


def net_tables(lines, layout, spefs, timing, chosen, spef_sources, timed_sources, comparisons):
    fast, slow = timing["func", "fast"], timing["func", "slow"]
    width = max(len(net) for net in chosen)
    summary = collections.defaultdict(lambda: collections.defaultdict(list))
    for kind in CLASSES:
        rows = []
        for net in sorted((net for net, value in chosen.items() if value == kind),
                          key=lambda net: (-sum(layout["nets"][net][2].values()), net)):
            lengths = layout["nets"][net][2]
            clock = kind in ("macro", "register")
            values = {}
            for label in spef_sources:
                entry = spefs[label]["nets"][net]
                values[label] = [entry[3], entry[0], entry[2] / entry[0] if entry[0] else 0.0]
            for label in timed_sources:
                values.setdefault(label, [None, None, None])
                values[label] += [stage_delay(fast["arrival"][label][net], clock),
                                  stage_delay(slow["arrival"][label][net], clock)]
            row = f"{net:{width}} {sum(lengths.values()):7.0f} {layer_text(lengths)[:34]:34}"
            for index, digits in ((0, 0), (1, 2), (2, 2), (3, 1), (4, 1)):
                row += " " + "".join(show(values[label][index], digits, 7) for label in ("signoff", "flow"))
            for label in comparisons:
                for index in range(5):
                    summary[kind, label][index].append(ratio(values["signoff"][index], values[label][index]))
            rows.append(row)
        header = (f"{'net':{width}} {'length':>7} {'layers, um':34} {'R so':>7}{'flow':>7} {'C so':>7}{'flow':>7} "
                  f"{'cc so':>7}{'flow':>7} {'FF so':>7}{'flow':>7} {'SS so':>7}{'flow':>7}")
        table(lines, f"Nets of class {kind}: R in ohms, C in fF, coupling share, stage delay (driver input to worst "
                     f"load, late) in ps at FF and SS", header, rows)

    rows = []
    for kind in CLASSES:
        for label in comparisons:
            parts = summary[kind, label]
            row = f"{kind:16} {label:10} {len(parts[0]):5d} "
            for index in range(5):
                values = [value for value in parts[index] if value is not None]
                if values:
                    worst = max(values, key=lambda value: abs(value - 1.0))
                    row += f" {sum(values) / len(values):10.3f} {worst:10.3f}"
                else:
                    row += f" {'-':>10} {'-':>10}"
            rows.append(row)
    header = f"{'class':16} {'source':10} {'nets':>5} " + " ".join(f"{name + ' mean':>10} {name + ' worst':>10}"
                                                                   for name in ("R", "C", "cc", "FF", "SS"))
    table(lines, "Sign-off's value over each source's, by class (cc = coupling share; FF and SS = stage delay)",
          header, rows)


def elmore_tables(lines, layout, spefs, timing, chosen, networks):
    fast, slow = timing["func", "fast"], timing["func", "slow"]
    def length(net):
        return sum(layout["nets"][net][2].values())

    long_nets = sorted((net for net, kind in chosen.items()
                        if kind in ("macro", "register") and length(net) >= arguments.trunk_length),
                       key=lambda net: (chosen[net], -length(net), net))
    width = max(len(net) for net in long_nets)
    rows = []
    ratios = collections.defaultdict(list)
    for net in long_nets:
        signoff_loads = networks[net, "signoff"]["loads"]
        load = max(signoff_loads, key=lambda pin: (signoff_loads[pin]["all"] or 0.0, pin))
        row = f"{chosen[net]:8} {net:{width}} {sum(layout['nets'][net][2].values()):6.0f}"
        for label in ("signoff", "flow"):
            result = networks[net, label]
            elmore = result["loads"][load]
            row += (f" {result['nodes']:5d}{spefs[label]['nets'][net][6]:6.0f}{show(elmore['all'], 2, 7)}"
                    f"{show(elmore['ground'], 2, 7)}{show(elmore['coupling'], 2, 7)}"
                    f"{show(wire_delay(fast['arrival'][label][net], load), 2, 7)}"
                    f"{show(wire_delay(slow['arrival'][label][net], load), 2, 7)}")
        for part in ("all", "ground", "coupling"):
            ratios[chosen[net], part].append(ratio(networks[net, "signoff"]["loads"][load][part],
                                                   networks[net, "flow"]["loads"][load][part]))
        ratios[chosen[net], "wire FF"].append(ratio(wire_delay(fast["arrival"]["signoff"][net], load),
                                                    wire_delay(fast["arrival"]["flow"][net], load)))
        rows.append(row)
    for (kind, part), values in sorted(ratios.items()):
        values = [value for value in values if value is not None]
        rows.append(f"{kind} nets, sign-off over flow, {part}: mean {numpy.mean(values):.3f}, "
                    f"{min(values):.3f} to {max(values):.3f}")
    for kind in ("macro", "register"):
        for label in ("signoff", "flow"):
            pairs = []
            for net in (net for net in long_nets if chosen[net] == kind):
                for load, parts in networks[net, label]["loads"].items():
                    wire = wire_delay(fast["arrival"][label][net], load)
                    if wire is not None and parts["all"] and parts["all"] > 1.0:
                        pairs.append(wire / parts["all"])
            rows.append(f"{kind} nets, {label}: the timer's late wire delay at FF over Elmore, {len(pairs)} loads "
                        f"over 1 ps: mean {numpy.mean(pairs):.2f}, {min(pairs):.2f} to {max(pairs):.2f}")
    column = f"{'nodes':>5}{'Rmax':>6}{'Elm':>7}{'gnd':>7}{'cc':>7}{'wireFF':>7}{'wireSS':>7}"
    header = f"{'class':8} {'net':{width}} {'length':>6} so:{column} flow:{column}"
    table(lines, f"Clock nets over {arguments.trunk_length:g} um: nodes, largest resistor (ohms), Elmore delay from "
                 f"the driver to the worst load (Elm with the wire and the FF pin loads, gnd and cc with the "
                 f"wire's ground and coupling capacitance alone), and the timer's late wire delay to that load at FF "
                 f"and SS, ps",
          header, rows)

    rows = []
    for label in spefs:
        totals = numpy.zeros(5)
        for net, kind in chosen.items():
            if kind in ("macro", "register"):
                totals += numpy.array(networks[net, label]["long"])
        rows.append(f"{label:10} {totals[0]:10.0f} " + " ".join(f"{value:12.1f}" for value in totals[1:]))
    header = f"{'source':10} {'resistors':>10} {'cc down':>12} {'cc up':>12} {'ground down':>12} {'ground up':>12}"
    table(lines, f"Capacitance at the two ends of every resistor over {LONG_RESISTOR:g} ohms on the clock nets, fF "
                 f"(down = the end away from the driver)", header, rows)


def fit_table(lines, layout, spefs, spef_sources):
    fitted = [net for net, entry in layout["nets"].items()
              if entry[0] in ("SIGNAL", "CLOCK") and sum(entry[2].values()) >= 1.0
              and all(net in spefs[label]["nets"] for label in spef_sources)]
    rows_c, rows_r = [], []
    for net in fitted:
        use, rule, lengths, vias, shares = layout["nets"][net]
        length_row = [lengths.get(layer, 0.0) for layer in LAYERS]
        rows_c.append(length_row + [sum(vias.values()), 1.0])
        rows_r.append(length_row + [shares.get(cut, 0.0) for cut in CUTS])
    rows_c, rows_r = numpy.array(rows_c), numpy.array(rows_r)
    fits = {}
    for label in spef_sources:
        capacitance = numpy.array([spefs[label]["nets"][net][0] for net in fitted])
        resistance = numpy.array([spefs[label]["nets"][net][3] for net in fitted])
        fits[label] = (numpy.linalg.lstsq(rows_c, capacitance, rcond=None)[0],
                       numpy.linalg.lstsq(rows_r, resistance, rcond=None)[0])
    rows = []
    for index, layer in enumerate(LAYERS):
        rows.append(f"{layer + ' per um':12} " + " ".join(f"{fits[label][0][index]:10.4f} {fits[label][1][index]:10.3f}"
                                                          for label in spef_sources))
    for index, cut in enumerate(CUTS):
        rows.append(f"{cut + ' per cut':12} " + " ".join(f"{'':10} {fits[label][1][len(LAYERS) + index]:10.3f}"
                                                         for label in spef_sources))
    rows.append(f"{'via':12} " + " ".join(f"{fits[label][0][len(LAYERS)]:10.4f} {'':10}" for label in spef_sources))
    rows.append(f"{'net':12} " + " ".join(f"{fits[label][0][len(LAYERS) + 1]:10.4f} {'':10}" for label in spef_sources))
    header = f"{'term':12} " + " ".join(f"{'C ' + label[:8]:>10} {'R ' + label[:8]:>10}" for label in spef_sources)
    table(lines, f"Least-squares fits over {len(fitted)} routed nets: C in fF per um, per via and per net, "
                 f"R in ohms per um and per cut (multi-cut vias count as a fraction of a cut)", header, rows)


def main():
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    sources = {}
    for item in arguments.spef:
        label, equals, path = item.partition("=")
        if not equals:
            fail(f"--spef {item} is not NAME=PATH")
        sources[label] = Path(path)
    if "flow" not in sources or "signoff" not in sources:
        fail("--spef flow=PATH and --spef signoff=PATH are required")
    trials = {}
    for item in arguments.trial:
        label, equals, text = item.partition("=")
        scales = []
        for part in text.split(","):
            fields = part.split(":")
            if not equals or len(fields) != 3 or fields[1] not in ("coupling", "ground", "resistance"):
                fail(f"--trial {item} is not NAME=LAYER:QUANTITY:FACTOR,...")
            scales += [fields[0], fields[1], str(float(fields[2]))]
        trials[label] = scales
    timed_sources = ["signoff", "flow"] + list(trials)
    comparisons = timed_sources[1:]

    # Read the DEF and the SPEFs
    progress(f"reading {arguments.def_file} and {len(sources)} SPEF files on up to 4 processes")
    read = read_all([("def", "def", arguments.def_file, work)] +
                    [("spef", label, path, work) for label, path in sources.items()])
    layout = read.pop("def")
    spefs = read

    # Choose the nets and write them for the sessions
    chosen, paths, drivers, loads, short = select_nets(layout, {label: spefs[label] for label in ("flow", "signoff")})
    counts = collections.Counter(chosen.values())
    progress("nets chosen: " + ", ".join(f"{name} {counts[name]}" for name in CLASSES))
    nets_file = work / "nets.tsv"
    with open(nets_file, "w") as stream:
        for net, kind in chosen.items():
            stream.write(f"{kind}\t{net}\t{drivers[net][0]}\t{' '.join(loads[net])}\n")

    # Time the SPEFs and the trials, one session per corner and mode
    if arguments.layout:
        run_sessions(work, sources, trials, nets_file)
    timing = {(mode, corner): read_timing(work / f"timing_{mode}_{corner}.tsv") for mode in MODES for corner in CORNERS}
    for (mode, corner), data in timing.items():
        for label in timed_sources:
            if label not in data["hold"] or label not in data["macro"] or label not in data["setup"]:
                fail(f"the {mode} {corner} session has no timing for {label}")

    # Read the trials' SPEF for the net tables
    trial_spefs = {label: work / f"trial_{label}.spef" for label in trials}
    if trial_spefs:
        spefs.update(read_all([("spef", label, path, work) for label, path in trial_spefs.items()]))
    spef_paths = dict(sources, **trial_spefs)
    spef_sources = ["signoff", "flow"] + [label for label in spefs if label not in ("signoff", "flow")]

    # Work out the Elmore delays to every load of the sampled nets, with the pin loads of the FF Liberty
    progress("Elmore delays of the sampled nets")
    pin_loads = {net: {pin: load for role, pin, rise, fall, load in entries if role == "load" and load is not None}
                 for net, entries in timing["func", "fast"]["arrival"]["signoff"].items()}
    networks = {}
    for net in chosen:
        for label in spef_sources:
            entry = spefs[label]["nets"][net]
            try:
                networks[net, label] = read_network(spef_paths[label], entry[7], spefs[label]["scale"], entry[8],
                                                    pin_loads[net])
            except (InputError, ValueError, IndexError) as error:
                fail(f"{spef_paths[label]}: net {net}: {error}")
    with open(work / "elmore.tsv", "w") as stream:
        stream.write("class\tnet\tload\tsource\telmore\tground\tcoupling\twire_fast\twire_slow\n")
        for (net, label), result in sorted(networks.items()):
            for load, parts in sorted(result["loads"].items()):
                wires = [wire_delay(timing["func", corner]["arrival"][label][net], load) if label in timed_sources
                         else None for corner in CORNERS]
                stream.write("\t".join([chosen[net], net, load, label] + [
                    "" if value is None else f"{value:.4f}"
                    for value in (parts["all"], parts["ground"], parts["coupling"], *wires)]) + "\n")

    # Print the tables
    lines = []
    macro_tables(lines, timing, trials)
    worst_hold, near_hold = hold_tables(lines, timing, comparisons)
    setup_table(lines, timing, timed_sources)
    net_tables(lines, layout, spefs, timing, chosen, spef_sources, timed_sources, comparisons)
    elmore_tables(lines, layout, spefs, timing, chosen, networks)
    fit_table(lines, layout, spefs, spef_sources)

    rows = []
    for label in comparisons:
        macro = max(abs(arrivals["signoff"][pin][side] - arrivals[label][pin][side])
                    for arrivals in (timing["func", corner]["macro"] for corner in CORNERS)
                    for pin in arrivals["signoff"] for side in (1, 2))
        within = macro <= arguments.tolerance and worst_hold[label] <= arguments.tolerance
        rows.append(f"{label:12} {macro:12.1f} {worst_hold[label]:12.1f}   {'yes' if within else 'no':14} "
                    f"{near_hold[label]:14.1f}")
    table(lines, f"Largest difference from sign-off's SPEF in ps: macro clock pins (early and late, FF and SS), "
                 f"the {arguments.hold_rows} worst hold endpoints and all endpoints under 30 ps hold slack at "
                 f"sign-off (both modes, FF and SS)",
          f"{'source':12} {'macro pins':>12} {'worst hold':>12}   {f'both within {arguments.tolerance:g} ps':14} "
          f"{'under 30 ps':>14}", rows)

    notes = []
    if short:
        notes.append("layers with fewer sampled signal nets than asked: " +
                     ", ".join(f"{layer} {count}" for layer, count in short.items()))
    looped = sorted({net for (net, label), result in networks.items() if result["loops"]})
    stray = sorted({net for (net, label), result in networks.items() if result["stray"] > 0.01})
    if looped:
        notes.append(f"{len(looped)} sampled nets have resistor loops; their Elmore delays follow a spanning tree")
    if stray:
        notes.append(f"{len(stray)} sampled nets have capacitance off the driver's resistor tree")
    for pin, path in sorted(paths.items()):
        notes.append(f"clock path of {pin}: " + " <- ".join(path))
    table(lines, "Notes", None, notes)

    text = "\n".join(lines) + "\n"
    (work / "tables.txt").write_text(text)
    print(text, end="")
    progress(f"tables written to {work / 'tables.txt'}")


if __name__ == "__main__":
    main()
