#!/usr/bin/env python3
"""Standalone check of a hand-off SDC."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# Commands that an expanded SDC may hold
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "current_design", "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_nets", "get_pins",
    "get_ports", "group_path", "set_case_analysis", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_data_check",
    "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_ideal_latency", "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_capacitance", "set_max_delay",
    "set_max_fanout", "set_max_time_borrow", "set_max_transition", "set_min_delay", "set_min_pulse_width",
    "set_multicycle_path", "set_operating_conditions", "set_output_delay", "set_propagated_clock",
    "set_sense", "set_timing_derate", "set_units", "set_wire_load_mode", "set_wire_load_model",
}
CORNERS = ("slow", "typical", "fast")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("sdc", type=Path, help="the SDC to check")
parser.add_argument("--mode", required=True, help="the mode whose project constraints it must equal")
parser.add_argument("--design", default="melksham_attn")
parser.add_argument("--netlist", type=Path, required=True, help="the logical netlist of the hand-off")
parser.add_argument("--spef", type=Path, required=True, help="the parasitics of the hand-off")
parser.add_argument("--layout", required=True, help="the layout tool's command line")
parser.add_argument("--logs", type=Path, required=True, help="folder for the session logs")
parser.add_argument("--result", type=Path, help="JSON file for the outcome")
arguments = parser.parse_args()
failures = []


def commands(text):
    """Yield (line number, command line) with continuations joined and comments left out."""
    pending, start = "", 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
            if line.lstrip().startswith("#") or not line.strip():
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield start, pending + line
        pending = ""
    if pending:
        yield start, pending


# Read the file as an integrator would, with nothing beside it
print(f"check_sdc: reading {arguments.sdc} ({arguments.mode})")
text = arguments.sdc.read_text()
counted = 0
for number, line in commands(text):
    counted += 1
    words = line.split()
    if words[0] == "source":
        failures.append(f"line {number} sources another file: {line.strip()[:120]}")
    elif words[0] not in SDC_COMMANDS:
        failures.append(f"line {number} runs {words[0]}, which is no SDC command")
    for path in re.findall(r"(?:^|[\s{\"\[])(/[\w.+-]+(?:/[\w.+-]+)+)", line):
        failures.append(f"line {number} names the file {path}")
if "/opt/signoff" in text or "sdc.tcl" in text:
    failures.append("the file names the sign-off installation or its sdc.tcl")
if not counted:
    failures.append("the file holds no command")
print(f"check_sdc: {counted} commands read, {len(failures)} text faults")
for failure in failures[:10]:
    print(f"check_sdc:   {failure}")


def session(name, sdc, tree_built, corners):
    """Run the slack session and return its figures, or None when it fails."""
    log = arguments.logs / f"check_sdc_{arguments.mode}_{name}.log"
    environment = dict(os.environ, CHECK_NETLIST=str(arguments.netlist), CHECK_SPEF=str(arguments.spef),
                       CHECK_SDC=str(sdc), CHECK_TREE_BUILT=str(int(tree_built)), CHECK_CORNERS=" ".join(corners))
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(arguments.layout) + ["scripts/check_sdc.tcl"], env=environment,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    figures = {}
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("check_sdc: slack "):
            corner, side, _, worst, _, total = line.split()[2:]
            figures[f"{corner} {side} worst"] = float(worst)
            figures[f"{corner} {side} total"] = float(total)
        elif line.startswith("check_sdc: endpoint "):
            _, _, endpoint, _, slack_max, _, slack_min = line.split()
            figures[f"endpoint {endpoint}"] = (slack_max, slack_min)
    expected = 4 * len(corners)
    found = sum(1 for key in figures if not key.startswith("endpoint "))
    endpoints = len(figures) - found
    if status != 0 or found != expected or (len(corners) > 1 and not endpoints):
        print(f"check_sdc: {name} session failed (exit {status}, {found} of {expected} slack figures, "
              f"{endpoints} endpoints), see {log}")
        return None
    print(f"check_sdc: {name} session done, " +
          ", ".join(f"{corner} setup {figures[f'{corner} max worst']:.2f} hold {figures[f'{corner} min worst']:.2f} ps"
                    for corner in corners))
    return figures


def compare(name, reference, figures, endpoints):
    """Add a failure for each figure of the session that differs from the project constraints'."""
    if reference is None or figures is None:
        failures.append(f"the {name} session gave no figures")
        return
    keys = [key for key in figures if endpoints or not key.startswith("endpoint ")]
    if endpoints:
        keys += [key for key in reference if key not in figures]
    differ = [key for key in keys if not same(reference.get(key), figures.get(key))]
    for key in differ[:5]:
        failures.append(f"{name}: {key} is {figures.get(key)} against {reference.get(key)}")
    if len(differ) > 5:
        failures.append(f"{name}: {len(differ) - 5} more figures differ")
    print(f"check_sdc: {name}: {len(keys) - len(differ)} of {len(keys)} figures equal the project constraints'")


def same(first, second):
    if isinstance(first, float) and isinstance(second, float):
        return abs(first - second) <= 0.001
    return first == second


# Time the netlist under the project constraints, as sign-off reads them, and under the file alone
arguments.logs.mkdir(parents=True, exist_ok=True)
project_sdc = Path("constraints") / f"{arguments.design}.{arguments.mode}.sdc"
reference = session("project", project_sdc, True, CORNERS)
if reference is None:
    failures.append("the project constraints could not be timed")
compare("all corners", reference, session("standalone", arguments.sdc, False, CORNERS), True)
for corner in CORNERS:
    compare(f"{corner} alone", reference, session(f"standalone_{corner}", arguments.sdc, False, (corner,)), False)

# Give the verdict
verdict = "FAIL" if failures else "PASS"
if arguments.result:
    arguments.result.write_text(json.dumps({
        "sdc": str(arguments.sdc), "mode": arguments.mode, "verdict": verdict, "failures": failures,
        "worst": {key: value for key, value in (reference or {}).items() if key.endswith("worst")},
    }, indent=1) + "\n")
for failure in failures:
    print(f"check_sdc: FAIL {failure}")
print(f"check_sdc: {verdict} {arguments.sdc} ({arguments.mode})")
sys.exit(1 if failures else 0)
