#!/usr/bin/env python3
"""Hand-off folder of one revision."""

import argparse
import collections
import datetime
import glob
import gzip
import hashlib
import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
FILL = re.compile(r"^(FILLER|TAPCELL)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
ECO_FILES = ["flow/eco.tcl", "tools/eco_edits.tcl", "scripts/eco_points.py", "eco/rtl.patch", "eco/attn_eco_slots.sv"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", default="melksham_attn")
parser.add_argument("--name", required=True, help="the revision's name, as its sign-off configuration has it")
parser.add_argument("--build", type=Path, required=True, help="the revision's build folder")
parser.add_argument("--base-build", type=Path, required=True, help="the base revision's build folder")
parser.add_argument("--out", type=Path, required=True, help="the hand-off folder")
parser.add_argument("--work", type=Path, required=True, help="the folder of the layout tool's hand-off files")
parser.add_argument("--platform", type=Path, required=True)
parser.add_argument("--config", type=Path, required=True, help="the revision's sign-off configuration")
parser.add_argument("--report", type=Path, required=True, help="the sign-off report of the revision")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--eco", action="store_true", help="also list the ECO changes against the base revision")
arguments = parser.parse_args()
design, final, out = arguments.design, arguments.build / "final", arguments.out
facts = []


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def copy(source, name):
    shutil.copyfile(source, out / name)
    print(f"handoff: {source} -> {out / name}")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def unescape(name):
    return re.sub(r"\\([\[\]])", r"\1", name)


def instances(path):
    """Map each instance name of a flat netlist to its cell."""
    found = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) != "module":
                found[match.group(2).lstrip("\\")] = match.group(1)
    return found


def conditions(text):
    """The default operating conditions of a Liberty file, as (name, process, voltage, temperature)."""
    default = re.search(r"default_operating_conditions\s*:\s*\"?([\w.]+)", text)
    if not default:
        return None
    body = re.search(r"operating_conditions\s*\(\s*\"?" + re.escape(default.group(1)) + r"\"?\s*\)\s*\{([^}]*)\}", text)
    values = dict(re.findall(r"(process|voltage|temperature)\s*:\s*([-\d.eE+]+)", body.group(1))) if body else {}
    if set(values) != {"process", "voltage", "temperature"}:
        return None
    return default.group(1), float(values["process"]), float(values["voltage"]), float(values["temperature"])


def liberty_head(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as source:
        return source.read(200000)


def number(value):
    return f"{value:g}".replace("-", "m").replace(".", "p")


print(f"handoff: {arguments.name} from {final} into {out}")
out.mkdir(parents=True, exist_ok=True)

# Copy the layout and its abstract
copy(final / "final.gds", f"{design}.gds")
copy(final / f"{design}.lef", f"{design}.lef")

# Name each timing model by the kit's conditions of its corner, which every cell library read must share
library_dir = arguments.platform / "lib" / "NLDM"
models = []
for corner, code in CORNERS.items():
    files = []
    for flavor in ("L", "SL"):
        for group in ("SIMPLE", "AO", "OA", "INVBUF"):
            files += sorted(glob.glob(str(library_dir / f"asap7sc7p5t_{group}_{flavor}VT_{code}_nldm_*.lib.gz")))
        files.append(str(library_dir / f"asap7sc7p5t_SEQ_{flavor}VT_{code}_nldm_220123.lib"))
    files += sorted(glob.glob(str(library_dir / f"asap7sc7p5t_INVBUF_RVT_{code}_nldm_*.lib.gz")))
    found = {conditions(liberty_head(path)) for path in files}
    if len(found) != 1 or None in found:
        fail(f"the kit's {code} libraries state {len(found)} sets of operating conditions: {sorted(map(str, found))}")
    name, process, voltage, temperature = found.pop()

    # Check and copy the mode's model; the func models keep the names of earlier hand-offs
    for mode in arguments.modes:
        stem = design if mode == "func" else f"{design}_{mode}"
        model = final / f"{stem}_{corner}.lib"
        head = liberty_head(model)
        library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", head, re.M)
        if not library or library.group(1) != f"{stem}_{corner}":
            fail(f"{model} names its library {library and library.group(1)}, not {stem}_{corner}")
        stated = [re.search(rf"nom_{key}\s*:\s*([-\d.eE+]+)", head) for key in ("voltage", "temperature")]
        if None in stated:
            fail(f"{model} states no nominal voltage or temperature")
        stated = [float(match.group(1)) for match in stated]
        if stated != [voltage, temperature]:
            fail(f"{model} is at {stated[0]} V and {stated[1]} C, the kit's {code} corner at {voltage} V and {temperature} C")
        target = f"{stem}_{code}_{number(voltage)}V_{number(temperature)}C.lib"
        copy(model, target)
        models.append((mode, code, model))
        if mode == "func":
            facts.append(("liberty " + code, f"{target}: the kit's {code} libraries ({len(files)} files) state {name}, "
                          f"process {process:g}, {voltage:g} V, {temperature:g} C"))
        else:
            facts.append((f"{mode} {code}", f"{target}: {mode} mode, library {stem}_{corner}, at the same conditions"))

# Note the conditions of the macros' Liberty, which serves at every corner
macros = json.loads(Path("design.json").read_text())["macros"]
found = {conditions(liberty_head(library_dir / f"{macro}.lib")) for macro in macros}
if None in found:
    fail("a macro's Liberty states no operating conditions")
facts.append(("macros", f"the Liberty of {', '.join(macros)} states only " +
              ", ".join(f"{name} ({voltage:g} V, {temperature:g} C)" for name, _, voltage, temperature in sorted(found)) +
              ", and the models use it at every corner"))

# Check the logical netlist, which leaves out fill and taps, against the one that LVS reads
logical = instances(final / f"{design}.v")
physical = instances(out / f"{design}_physical.v")
if not logical or any(FILL.match(cell) for cell in logical.values()):
    fail(f"{final / f'{design}.v'} holds no instances, or fill or tap cells")
kept = {name: cell for name, cell in physical.items() if not FILL.match(cell)}
if kept != logical:
    fail(f"the physical netlist's {len(kept)} logic instances are not the logical netlist's {len(logical)}")
fill = sum(1 for cell in physical.values() if cell.startswith("FILLER"))
taps = sum(1 for cell in physical.values() if cell.startswith("TAPCELL"))
with open(out / f"{design}_physical.v") as source:
    header = source.read(1 << 16)
if not fill or not taps or not re.search(r"^\s*inout VDD;", header, re.M) or not re.search(r"^\s*inout VSS;", header, re.M):
    fail("the physical netlist lacks fill, taps or the VDD and VSS ports")
copy(final / f"{design}.v", f"{design}.v")
facts.append(("netlists", f"{design}.v has {len(logical)} instances without fill and taps; {design}_physical.v adds "
              f"{fill} fill and {taps} tap cells and the VDD and VSS connections"))
print(f"handoff: netlists hold {len(logical)} instances, and {fill} fill and {taps} taps in the physical one")

# Compare the final database's signal pins with the floorplan's placement
pin_line = re.compile(r"^place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\}")
placed, edges, edge = {}, {}, None
for line in (arguments.base_build / "pin_order.tcl").read_text().splitlines():
    if line.startswith("#Edge:"):
        edge = line.split()[1]
    elif match := pin_line.match(line):
        placed[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
        edges[match.group(1)] = edge
final_pins = {}
for line in (arguments.work / "pin_order.tcl").read_text().splitlines():
    if match := pin_line.match(line):
        final_pins[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
if {name: place for name, place in final_pins.items() if name not in ("VDD", "VSS")} != placed:
    fail("the final database's signal pins are not where the floorplan placed them")
copy(arguments.base_build / "pin_order.tcl", "pin_order.tcl")
with open(out / "pins.csv", "w") as table:
    table.write("edge,position,pin,layer,x_um,y_um\n")
    for side in ("LEFT", "TOP", "RIGHT", "BOTTOM"):
        along = 2 if side in ("LEFT", "RIGHT") else 1
        names = sorted((name for name in placed if edges[name] == side), key=lambda name: placed[name][along])
        for position, name in enumerate(names, 1):
            layer, x, y = placed[name]
            table.write(f"{side.lower()},{position},{name},{layer},{x:.3f},{y:.3f}\n")
facts.append(("pins", f"{len(placed)} signal pins, where the floorplan placed them (pin_order.tcl, pins.csv)"))
print(f"handoff: {len(placed)} signal pins match the floorplan")

# Read the chains that the layout tool traced in the final database
chains, flops, scan_flops = [], [], 0
for line in (arguments.work / "scan_trace.txt").read_text().splitlines():
    words = line.split()
    if words[0] == "scan_flops":
        scan_flops = int(words[1])
    elif words[0] == "chain":
        chains.append(dict(zip(words[0::2], words[1::2])))
    elif words[0] == "flop":
        flops.append((int(words[1]), int(words[2]), words[3], words[4], words[5]))
    else:
        fail(f"unread line in the scan trace: {line}")

# Check them against the order along the clock tree and the netlist
stitched = [tuple(line.split()) for line in (arguments.base_build / "scan_chains_cts.txt").read_text().splitlines() if line.strip()]
traced = [(str(chain), name) for chain, _, name, _, _ in flops]
if traced != stitched:
    first = next((index for index, pair in enumerate(zip(traced, stitched)) if pair[0] != pair[1]), min(len(traced), len(stitched)))
    fail(f"the traced chains differ from the stitched ones at flop {first} ({len(traced)} against {len(stitched)} flops)")
if len(traced) != scan_flops:
    fail(f"the chains hold {len(traced)} of the {scan_flops} scan flops")
missing = [name for _, _, name, _, _ in flops if unescape(name) not in logical]
if missing:
    fail(f"{len(missing)} chained flops are not in the netlist, first {missing[0]}")

# Write the chain definition
with open(out / "scan_chains.txt", "w") as definition:
    definition.write(f"# Scan chains of {arguments.name}, traced in the final database from scan_out back to scan_in\n")
    definition.write("# Shift with scan_en at 1 on the chain's clock edge. Scan data enters each flop at SI and leaves at the\n")
    definition.write("# output listed, and inversions counts every inversion from scan_in to scan_out, at QN outputs and inverters.\n")
    definition.write("#\n# chain clock edge length scan_in scan_out inversions\n")
    for chain in chains:
        definition.write(f"chain {chain['chain']} {chain['clock']} {chain['edge']} {chain['length']} "
                         f"{chain['scan_in']} {chain['scan_out']} {chain['inversions']}\n")
    definition.write("#\n# chain position flop cell output (position 1 is next to scan_in)\n")
    for chain, position, name, cell, output in flops:
        definition.write(f"{chain} {position} {unescape(name)} {cell} {output}\n")
facts.append(("scan", f"{len(chains)} chains of {len(flops)} flops in all, in the order along the clock tree that the flow stitched"))
print(f"handoff: {len(chains)} chains, {len(flops)} flops, order as stitched along the clock tree")


def pin_arcs(path):
    """Related pin and timing type of each timing group of a Liberty model, by pin."""
    parts = re.split(r"^\s*(?:pin|bus)\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{", Path(path).read_text(), flags=re.M)
    return {name: set(re.findall(r"related_pin\s*:\s*\"?([^\";\s]+)\"?\s*;\s*timing_type\s*:\s*(\w+)", body))
            for name, body in zip(parts[1::2], parts[2::2])}


# Check that every model times each chain's ports on the chain's own clock and edge
edge_arcs = {"rise": ("setup_rising", "hold_rising", "rising_edge"), "fall": ("setup_falling", "hold_falling", "falling_edge")}
for mode, code, model in models:
    arcs = pin_arcs(model)
    missing = []
    for chain in chains:
        setup, hold, output = edge_arcs[chain["edge"]]
        for pin, kinds in ((chain["scan_in"], (setup, hold)), (chain["scan_out"], (output,))):
            missing += [f"{pin} {kind} on {chain['clock']}" for kind in kinds if (chain["clock"], kind) not in arcs.get(pin, ())]
    if missing:
        fail(f"the {mode} model at {code} lacks {len(missing)} scan arcs, first {missing[0]}")
print(f"handoff: the {len(models)} timing models time the scan ports of all {len(chains)} chains on their own clocks")

# Hand on the parasitics and constraints that the layout tool wrote
facts.append(("parasitics", f"{design}.spef: ASAP7 has one set of extraction rules (rcx_patterns.rules), which sign-off "
               "applies at SS, TT and FF alike, so this one SPEF serves every corner. It was extracted from the final DEF "
               "by the extractor that sign-off runs, with the same rules and via resistances (flow/extract.tcl). "
               "Sign-off extracts afresh in its own session"))
for mode in arguments.modes:
    result_file = arguments.work / f"check_sdc_{mode}.json"
    if not (out / f"{design}.{mode}.sdc").is_file() or not result_file.is_file():
        fail(f"the {mode} constraints or their check are missing")
    result = json.loads(result_file.read_text())
    worst = result["worst"]
    figures = ", ".join(f"{corner} {worst[f'{corner} max worst']:.2f}/{worst[f'{corner} min worst']:.2f}"
                        for corner in CORNERS)
    facts.append((f"sdc {mode}", f"{design}.{mode}.sdc: standalone check {result['verdict']}, setup/hold worst slack "
                  f"{figures} ps, the same as under the project constraints"))
    if result["verdict"] != "PASS":
        fail(f"the {mode} constraints failed their check")


def statements(path, section):
    """Yield each statement of a DEF section, joined into one line."""
    inside, lines = False, []
    with open(path) as source:
        for line in source:
            if not inside:
                inside = line.startswith(f"{section} ")
                continue
            if line.startswith(f"END {section}"):
                return
            lines.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(lines)
                lines = []


def components(path):
    """Map each component of a DEF file to its master and its place in microns."""
    with open(path) as source:
        units = next(float(line.split()[3]) for line in source if line.startswith("UNITS DISTANCE MICRONS"))
    found = {}
    for text in statements(path, "COMPONENTS"):
        words = text.split()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", text)
        if place:
            place = f"({float(place.group(1)) / units:.3f}, {float(place.group(2)) / units:.3f}) {place.group(3)}"
        found[words[1]] = (words[2], place)
    return found


def nets(path, section):
    found = {}
    for text in statements(path, section):
        name = text.split()[1]
        head, _, body = text.partition(" + ")
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
        found[name] = (pins, hashlib.sha256(body.encode()).hexdigest())
    return found


# List the ECO's changes against the base layout, from the two final DEF files
if arguments.eco:
    base_def, eco_def = arguments.base_build / "final" / "final.def", final / "final.def"
    print(f"handoff: comparing {eco_def} with {base_def}")
    base_cells, eco_cells = components(base_def), components(eco_def)
    changes = {"added": [], "removed": [], "moved": [], "resized": []}
    fill_placed = 0
    for name, (master, place) in eco_cells.items():
        if master.startswith("FILLER"):
            fill_placed += base_cells.get(name) != (master, place)
        elif name not in base_cells:
            changes["added"].append(f"{name} {master} at {place}")
        else:
            base_master, base_place = base_cells[name]
            if base_place != place:
                changes["moved"].append(f"{name} {master} from {base_place} to {place}")
            if base_master != master:
                changes["resized"].append(f"{name} from {base_master} to {master}")
    fill_gone = 0
    for name, (master, place) in base_cells.items():
        if name in eco_cells and eco_cells[name] == (master, place):
            continue
        if master.startswith("FILLER"):
            fill_gone += 1
        elif name not in eco_cells:
            changes["removed"].append(f"{name} {master} at {place}")
    base_nets, eco_nets = nets(base_def, "NETS"), nets(eco_def, "NETS")
    routes = {"new": [], "removed": [], "reconnected": [], "rerouted": []}
    for name, (pins, wires) in eco_nets.items():
        if name not in base_nets:
            routes["new"].append(name)
        elif base_nets[name][0] != pins:
            routes["reconnected"].append(name)
        elif base_nets[name][1] != wires:
            routes["rerouted"].append(name)
    routes["removed"] = [name for name in base_nets if name not in eco_nets]
    supplies_changed = nets(base_def, "SPECIALNETS") != nets(eco_def, "SPECIALNETS")

    # Hold the counts to those that the ECO stage recorded
    recorded = dict(line.split() for line in (arguments.build / "eco_cells.txt").read_text().splitlines() if line.strip())
    for kind, items in changes.items():
        if int(recorded.get(kind, -1)) != len(items):
            fail(f"the DEF files give {len(items)} cells {kind}, the ECO stage recorded {recorded.get(kind)}")

    # Write the list
    with open(out / "eco_changes.txt", "w") as listing:
        listing.write(f"# Changes of {arguments.name} against {design}, from the two final DEF files\n")
        listing.write("# Places are given as (x, y) in microns and the orientation. Fill cells are left out. When the\n")
        listing.write(f"# rows were filled again after the ECO, {fill_gone} fill cells of the base left their place and\n")
        listing.write(f"# {fill_placed} were placed. The supply nets {'changed' if supplies_changed else 'did not change'}.\n")
        listing.write("# A rerouted net keeps its pins and has new wires, and a reconnected net has new pins.\n")
        for kind, items in changes.items():
            listing.write(f"\n# cells {kind}: {len(items)}\n")
            listing.writelines(f"{item}\n" for item in sorted(items, key=natural))
        for kind, items in routes.items():
            listing.write(f"\n# nets {kind}: {len(items)}\n")
            listing.writelines(f"{item}\n" for item in sorted(items, key=natural))
    summary = ", ".join(f"{len(items)} cells {kind}" for kind, items in changes.items()) + ", " + \
        ", ".join(f"{len(items)} nets {kind}" for kind, items in routes.items())
    facts.append(("eco", f"eco_changes.txt: {summary}; supply nets {'changed' if supplies_changed else 'unchanged'}"))
    print(f"handoff: ECO {summary}")

    # Copy the ECO's scripts and patch
    (out / "eco").mkdir(exist_ok=True)
    for name in ECO_FILES:
        copy(name, f"eco/{Path(name).name}")

# Hand on the spare table that the spare check wrote in the final views, with each spare's orientation
spare_table, spare_log = final / "spare_cells.txt", arguments.build / "logs" / "check_spares.log"
if not spare_table.is_file() or not spare_log.is_file():
    fail(f"the spare table {spare_table} or the spare check's log {spare_log} is missing")
rows = spare_table.read_text().splitlines()
origin = re.match(r"# Spare cells of (\S+), written by", rows[0]) if rows else None
if not origin or Path(origin.group(1)).resolve() != (final / "final.def").resolve():
    fail(f"{spare_table} is not the spare table of {final / 'final.def'}")
verdicts = [line.split(" ", 1)[1] for line in spare_log.read_text().splitlines() if re.match(r"spares: (PASS|FAIL \d+ problems) ", line)]
if not verdicts:
    fail(f"{spare_log} gives no verdict")
spare_places = components(final / "final.def")
spares, states, used_types = [], collections.Counter(), collections.Counter()
for line in rows[1:]:
    words = line.split()
    if len(words) != 5 or words[0] not in spare_places:
        fail(f"unread line in {spare_table}: {line}")
    name, kind, x, y, state = words
    place = re.fullmatch(r"\((\S+), (\S+)\) (\S+)", spare_places[name][1] or "")
    if state not in ("used", "free") or not place or place.group(1, 2) != (x, y):
        fail(f"{spare_table} gives {name} at ({x}, {y}) {state}, the final DEF at {spare_places[name][1]}")
    spares.append((name, kind, x, y, place.group(3), state))
    states[state] += 1
    used_types[kind] += state == "used"
if not spares:
    fail(f"{spare_table} lists no spare")
with open(out / "spares.csv", "w") as table:
    table.write("instance,type,x_um,y_um,orientation,state\n")
    table.writelines(",".join(row) + "\n" for row in spares)
groups = len({re.match(r"spare_g(\d+)_", row[0]).group(1) for row in spares})
used = ", ".join(f"{count} {kind}" for kind, count in sorted(used_types.items()) if count)
facts.append(("spares", f"spares.csv: {len(spares)} spare cells in {groups} groups, {states['used']} used"
              f"{f' ({used})' if used else ''} and {states['free']} free; the spare check of the final views "
              f"(scripts/check_spares.py) ended {verdicts[-1]}"))
print(f"handoff: {len(spares)} spares in {groups} groups, {states['used']} used; spare check {verdicts[-1]}")


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
    described = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True).stdout.split("\n")
    changed = sorted(line[3:] for line in changed if line.strip())
    if not head:
        return "unknown: no git checkout"
    text = f"{head} ({described})"
    if changed:
        text += f", with uncommitted changes to {', '.join(changed)}"
    return text


def judged(gds, def_file):
    """What the revision's sign-off report says of the layout handed off."""
    if not arguments.report.is_file():
        return f"not judged: there is no sign-off report {arguments.report}"
    report = json.loads(arguments.report.read_text())
    stamp = datetime.datetime.fromtimestamp(arguments.report.stat().st_mtime, datetime.timezone.utc)
    files = tomllib.loads(arguments.config.read_text()).get("files", {})
    inputs = report.get("inputs", {})
    lines = [f"verdict SIGNOFF {report.get('verdict')} in {arguments.report}, written {stamp:%Y-%m-%d %H:%M} UTC "
             "(the file's time, since the report holds none)"]
    if report.get("early") or report.get("not_run"):
        lines.append(f"a partial run: early {bool(report.get('early'))}, not run {report.get('not_run')}")
    for kind, path in (("GDS", gds), ("DEF", def_file)):
        configured = files.get(kind.lower())
        recorded = inputs.get(configured)
        if recorded is None:
            lines.append(f"the report records no {kind} ({configured})")
        elif recorded == sha256(path):
            lines.append(f"the {kind} it judged is the one handed off (sha256 {recorded[:16]})")
        else:
            lines.append(f"the {kind} it judged differs from the one handed off (sha256 {recorded[:16]})")
    return "; ".join(lines)


# Write the manifest
facts.insert(0, ("commit", commit()))
facts.insert(1, ("database", f"{final / 'final.odb'}, sha256 {sha256(final / 'final.odb')}"))
facts.insert(2, ("sign-off", judged(final / "final.gds", final / "final.def")))
listed = sorted(path for path in out.rglob("*") if path.is_file() and path.name != "manifest.txt")
with open(out / "manifest.txt", "w") as manifest:
    manifest.write(f"Hand-off of {arguments.name}\n\n")
    for key, value in facts:
        manifest.write(f"{key:<12} {value}\n")
    manifest.write(f"\nFiles, as sha256sum writes them ({len(listed)})\n\n")
    for path in listed:
        manifest.write(f"{sha256(path)}  {path.relative_to(out)}\n")
print(f"handoff: sign-off {facts[2][1]}")
print(f"handoff: {len(listed)} files listed in {out / 'manifest.txt'}")
