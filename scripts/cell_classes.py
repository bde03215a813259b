#!/usr/bin/env python3
"""Cells of the layout stages by class."""

import argparse
import collections
import re
import sys

# Rules in the order they are tried: class, rule, what is matched and the pattern.
# Names go before hold-cell masters, because hold repair resizes port and repair buffers into hold cells.
# Spares go before the tie cells, scan flops and hold cells, whose masters they share.
RULES = [
    ("macros", "LEF class BLOCK (the SRAM macros)", "lef", r"^BLOCK$"),
    ("fill", "LEF class CORE SPACER (FILLER*, filler_placement in route.tcl)", "lef", r"^CORE SPACER$"),
    ("taps", "LEF class CORE WELLTAP (TAPCELL*, tapcell in floorplan.tcl: TAP_TAPCELL_ROW_*, PHY_EDGE_ROW_*)", "lef", r"^CORE WELLTAP$"),
    ("spares", "name spare_gN_TYPE_K or spare_gN_tie (spares.tcl), spare cells and their groups' tie cells", "name", r"^spare_g\d+_(tie|[A-Za-z0-9]+_\d+)$"),
    ("tie cells", "LEF class CORE TIEHIGH or TIELOW (TIEHI*, TIELO*), from synthesis or added by repair_design beside their loads", "lef", r"^CORE TIE(HIGH|LOW)$"),
    ("clock gates", "master ICG* (synthesis, clockgate$_N)", "master", r"^ICG"),
    ("scan flops", "master SDF* (scan.tcl swaps every flop for its scan twin)", "master", r"^SDF"),
    ("plain flops and latches", "master DFF*, DHL* or DLL*", "master", r"^(DFF|DHL|DLL)"),
    ("clock tree", "name clkbuf_* (clock_tree_synthesis)", "name", r"^clkbuf_"),
    ("clock tree", "name *_gclk_buffer, or clone_*_gclk_buffer* where the tree splits one (cts.tcl, a buffer behind each clock gate)", "name", r"_gclk_buffer\d*$"),
    ("clock tree", "name *_clock_driver, *_clock_repeater or *_clock_delay (cts.tcl, macro clock pins)", "name", r"_clock_(driver|repeater|delay)\d*$"),
    ("hold buffers and delay cells", "name holdN (repair_timing -hold, repair_routed_timing)", "name", r"^hold\d+$"),
    ("port buffers", "name inputN or outputN (buffer_ports in place.tcl)", "name", r"^(input|output)\d+$"),
    ("port buffers", "name scan_out_buffer_N (stitch.tcl)", "name", r"^scan_out_buffer_\d+$"),
    ("setup and slew repair", "name rebufferN or remapN (repair_timing)", "name", r"^(rebuffer|remap)\d+$"),
    ("setup and slew repair", "name load_slewN (repair_design)", "name", r"^load_slew\d+$"),
    ("synthesized logic", "name _N_ (synthesis), any master not taken above", "name", r"^_\d+_$"),
    ("hold buffers and delay cells", "master HB* or DLY* under a name that no rule above knows", "master", r"^(HB|DLY)"),
]
RULES = [(label, rule, field, re.compile(pattern)) for label, rule, field, pattern in RULES]
DESIGN_CLASSES = [
    "synthesized logic", "scan flops", "plain flops and latches", "clock gates", "clock tree",
    "hold buffers and delay cells", "port buffers", "setup and slew repair", "tie cells", "remainder",
]
CELL_CLASSES = DESIGN_CLASSES + ["spares"]
PHYSICAL_CLASSES = ["taps", "fill", "macros"]
HOLD_MASTER = re.compile(r"^(HB|DLY)")


class Failure(Exception):
    pass


def read_lefs(paths):
    """{master: (LEF class, area in um2)} of every MACRO in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        lef_class = None
        definitions = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or definitions:
                    definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    lef_class = None
                    width = height = None
                elif name is None:
                    continue
                elif words[0] == "CLASS" and lef_class is None:
                    lef_class = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    width, height = float(words[1]), float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    if lef_class is None or width is None:
                        raise Failure(f"{path}: MACRO {name} has no CLASS or SIZE")
                    masters[name] = (lef_class, width * height)
                    name = None
    if not masters:
        raise Failure("no MACRO in the LEF files")
    return masters


def read_components(lines, source):
    """Header count and (name, master) of each component of a DEF."""
    header = None
    components = []
    entry = []
    for line in lines:
        if header is None:
            match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
            if match:
                header = int(match.group(1))
            continue
        if line.startswith("END COMPONENTS"):
            if entry:
                raise Failure(f"{source}: unfinished component {' '.join(entry[:3])}")
            return header, components
        entry.extend(line.split())
        if entry and entry[-1].endswith(";"):
            if len(entry) < 3 or entry[0] != "-":
                raise Failure(f"{source}: unparsed component line: {' '.join(entry)[:120]}")
            components.append((entry[1], entry[2]))
            entry = []
    if header is None:
        raise Failure(f"{source}: no COMPONENTS section")
    raise Failure(f"{source}: no END COMPONENTS")


def classify(name, master, lef_class):
    """Class and rule index of one cell, or remainder."""
    leaf = name.replace("\\", "")
    for index, (label, rule, field, pattern) in enumerate(RULES):
        value = {"lef": lef_class, "master": master, "name": leaf}[field]
        if pattern.search(value):
            return label, index
    return "remainder", None


def count_stage(stage, lines, source, masters):
    """Counts and areas by class of one stage, with the checks that every cell has a class and the sum holds."""
    header, components = read_components(lines, source)
    cells = collections.Counter()
    area = collections.Counter()
    rule_hits = collections.Counter()
    hold_masters = collections.Counter()
    remainder = collections.defaultdict(list)
    for name, master in components:
        if master not in masters:
            raise Failure(f"{stage}: master {master} of {name} is in no LEF file")
        lef_class, master_area = masters[master]
        label, rule = classify(name, master, lef_class)
        cells[label] += 1
        area[label] += master_area
        rule_hits[rule] += 1
        if label not in ("hold buffers and delay cells", "remainder", "spares") and HOLD_MASTER.match(master):
            hold_masters[label] += 1
        if label == "remainder":
            remainder[master].append(name)
    total = sum(cells.values())
    print(f"cell_classes: {stage}: {header} components in the header, {len(components)} read, {total} in classes, "
          f"{cells['remainder']} in the remainder")
    problems = []
    if total != header or len(components) != header:
        problems.append(f"{stage}: the classes hold {total} cells of {len(components)} read, the header gives {header}")
    if remainder:
        problems.append(f"{stage}: {cells['remainder']} cells fall in no class")
    return {"cells": cells, "area": area, "rules": rule_hits, "hold_masters": hold_masters,
            "remainder": remainder, "header": header, "problems": problems}


def render(design, stages, results):
    """Table of counts and areas with a column per stage, the rules and the remainder."""
    out = []
    label_width = 36
    column = 20
    out.append(f"Cells of {design} by class, from the DEF of each stage (area in um2 from the LEF sizes)")
    out.append("")
    out.append(f"{'class':<{label_width}}" + "".join(f"{stage:>{column}}" for stage in stages))
    out.append(f"{'':<{label_width}}" + "".join(f"{'cells':>9}{'area':>11}" for _ in stages))

    # Print one row of counts and areas
    def row(label, classes):
        text = f"{label:<{label_width}}"
        for stage in stages:
            result = results[stage]
            count = sum(result["cells"][name] for name in classes)
            area = sum(result["area"][name] for name in classes)
            text += f"{count:>9}{area:>11.1f}"
        out.append(text)

    for label in DESIGN_CLASSES:
        row(label, [label])
    row("cells without spares, taps and fill", DESIGN_CLASSES)
    row("spares", ["spares"])
    row("cells without taps and fill", CELL_CLASSES)
    for label in PHYSICAL_CLASSES:
        row(label, [label])
    row("all components", CELL_CLASSES + PHYSICAL_CLASSES)
    out.append("")

    # List cells that keep another class's name on a hold-cell master
    out.append("Cells on a hold-cell master (HB*, DLY*) that count in another class, resized by hold repair")
    out.append(f"{'class':<{label_width}}" + "".join(f"{stage:>{column}}" for stage in stages))
    for label in CELL_CLASSES:
        if any(results[stage]["hold_masters"][label] for stage in stages):
            out.append(f"{label:<{label_width}}" + "".join(f"{results[stage]['hold_masters'][label]:>{column}}" for stage in stages))
    out.append("")

    # List the rules with their hits at each stage
    out.append("Rules, tried in this order; a cell takes the class of the first that matches")
    out.append(f"{'class':<{label_width}}" + "".join(f"{stage:>13}" for stage in stages) + "  rule")
    for index, (label, rule, field, pattern) in enumerate(RULES):
        out.append(f"{label:<{label_width}}" + "".join(f"{results[stage]['rules'][index]:>13}" for stage in stages) + f"  {rule}")
    out.append(f"{'remainder':<{label_width}}" + "".join(f"{results[stage]['rules'][None]:>13}" for stage in stages)
               + "  any cell that no rule matches, listed below by master")
    out.append("")

    # List the remainder by master
    for stage in stages:
        for master, names in sorted(results[stage]["remainder"].items()):
            out.append(f"remainder at {stage}: {len(names)} x {master}, such as {names[0]}")
    if not any(results[stage]["remainder"] for stage in stages):
        out.append("remainder: empty at every stage")
    return "\n".join(line.rstrip() for line in out) + "\n"


def run(stages, masters):
    """Results of every stage and the problems found."""
    results = {}
    problems = []
    for stage, path in stages:
        print(f"cell_classes: reading {path}")
        with open(path) as handle:
            results[stage] = count_stage(stage, handle, path, masters)
        problems += results[stage]["problems"]
    return results, problems


def selftest(stage, path, masters):
    """Three bad copies of one DEF, each of which must fail, and the good one, which must pass."""
    print(f"cell_classes: self-test on {path}")
    with open(path) as handle:
        lines = handle.readlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS"))
    synthesized = next(index for index in range(start + 1, len(lines)) if re.match(r"^\s*- _\d+_ ", lines[index]))

    # Make a copy with an unknown master, one with a name no rule knows and one whose header is one too high
    unknown_master = list(lines)
    unknown_master[synthesized] = re.sub(r"^(\s*- \S+ )\S+", r"\1SPAREx1_ASAP7_75t_L", lines[synthesized])
    unknown_name = list(lines)
    unknown_name[synthesized] = re.sub(r"^(\s*- )\S+", r"\1spare_cell_0", lines[synthesized])
    header_off = list(lines)
    header_off[start] = re.sub(r"\d+", lambda match: str(int(match.group(0)) + 1), lines[start], count=1)
    cases = [
        ("good copy", lines, None),
        ("unknown master", unknown_master, "is in no LEF file"),
        ("cell in no class", unknown_name, "fall in no class"),
        ("header one too high", header_off, "the header gives"),
    ]
    passed = True
    for label, case_lines, expected in cases:
        try:
            result = count_stage(stage, case_lines, f"{path} ({label})", masters)
            message = "; ".join(result["problems"])
        except Failure as failure:
            message = str(failure)
        if expected is None:
            ok = message == ""
            print(f"cell_classes: self-test {label}: {'passes' if ok else 'FAIL ' + message}")
        else:
            ok = expected in message
            print(f"cell_classes: self-test {label}: {'fails as it must: ' + message if ok else 'FAIL passed or failed otherwise: ' + message}")
        passed = passed and ok
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="melksham_attn")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF", help="stage name and its DEF, in flow order")
    parser.add_argument("--out", help="file for the table")
    parser.add_argument("--selftest", action="store_true", help="check that bad copies of the first stage's DEF fail")
    arguments = parser.parse_args()

    stages = []
    for stage in arguments.stage:
        name, separator, path = stage.partition("=")
        if not separator or not name or not path:
            sys.exit(f"cell_classes: FAIL --stage {stage} is not NAME=DEF")
        stages.append((name, path))

    try:
        masters = read_lefs(arguments.lef)
        print(f"cell_classes: {len(masters)} masters in {len(arguments.lef)} LEF files")
        if arguments.selftest:
            if not selftest(*stages[0], masters):
                sys.exit("cell_classes: FAIL self-test")
            print("cell_classes: self-test passes, every bad copy failed")
            return
        results, problems = run(stages, masters)
    except (Failure, OSError) as failure:
        sys.exit(f"cell_classes: FAIL {failure}")

    # Write the table, then judge
    table = render(arguments.design, [stage for stage, _ in stages], results)
    print(table, end="")
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(table)
        print(f"cell_classes: wrote {arguments.out}")
    for problem in problems:
        print(f"cell_classes: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("cell_classes: every cell has a class and the classes add up at every stage")


if __name__ == "__main__":
    main()
