#!/usr/bin/env python3
# Connection points of the ECO revision in the base netlist

import argparse
import collections
import gzip
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
from scan_netlist import FLAVOR, parse_kit, parse_netlist  # noqa: E402

LIST_REGISTERS = re.compile(r"^u_topk\.(valid_q|block_q|score_q)\[")
OFFER_REGISTER = "u_topk.sel_valid_q$_DFFE_PP_"
SCORE_VALID = "u_scorer.score_valid_q$_DFFE_PP_"
SCORE_LAST = "u_scorer.score_last_q$_DFFE_PP_"
SCORE_BLOCK = "u_scorer.score_block_q[%d]$_DFFE_PP_"
COUNT = "u_engine.u_gather.count_q[%d]$_DFF_P_"
GATHER_BLOCK = "u_engine.u_gather.block_q[%d]$_DFF_P_"
GATHER_SLOT_VALID = "u_engine.u_gather.slot_valid_q[%d]$_DFF_P_"
MACRO_OUTPUTS = {"rd_out", "rdata_out"}


class Netlist:
    def __init__(self, path, kit_folder):
        with open(path) as handle:
            text = handle.read()
        self.instances, _ = parse_netlist(text)
        self.kit = parse_kit(kit_folder)
        self.by_name = {instance.name: instance for instance in self.instances}
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for instance in self.instances:
            outputs = self.outputs(instance)
            for pin, net in instance.pins.items():
                if pin in outputs:
                    self.driver[net] = (instance, pin)
                else:
                    self.sinks[net].append((instance, pin))
        self.reached = {}

    def outputs(self, instance):
        match = FLAVOR.match(instance.cell)
        if match:
            return self.kit.get(match.group(1) + "_ASAP7_75t_R", ([], set()))[1]
        if instance.cell.startswith("fake"):
            return MACRO_OUTPUTS
        return set()

    def instance(self, name):
        if name not in self.by_name:
            sys.exit("eco: no instance %s in the base netlist" % name)
        return self.by_name[name]

    def reach(self, net):
        """Registers whose functional inputs (not SI or SE) the net reaches through logic and clock gates."""
        if net in self.reached:
            return self.reached[net]
        self.reached[net] = frozenset()
        found = set()
        for instance, pin in self.sinks.get(net, []):
            if instance.cell.startswith(("SDF", "DFF")):
                if pin not in ("SI", "SE"):
                    found.add(instance.name)
            elif instance.cell.startswith("fake"):
                found.add(instance.name)
            else:
                for output in self.outputs(instance):
                    if output in instance.pins:
                        found |= self.reach(instance.pins[output])
        self.reached[net] = frozenset(found)
        return self.reached[net]

    def source(self, net):
        """The net ahead of any hold or repair buffers that drive it."""
        while net in self.driver and re.match(r"^(HB\dx|BUFx)", self.driver[net][0].cell):
            net = self.driver[net][0].pins["A"]
        return net

    def back_registers(self, net, depth=4):
        """Registers whose output reaches the net through at most depth inverters or buffers."""
        found = set()
        front = [(net, 0)]
        while front:
            current, level = front.pop()
            if current not in self.driver:
                continue
            instance, _ = self.driver[current]
            if instance.cell.startswith("SDF"):
                found.add(instance.name)
            elif level < depth and re.match(r"^(INVx|BUFx|HB\dx)", instance.cell):
                front.append((instance.pins["A"], level + 1))
        return found


def main():
    parser = argparse.ArgumentParser(description="Find the ECO revision's connection points in the base netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file with the capture muxes' functions")
    parser.add_argument("--patch", required=True, help="SystemVerilog file of the patch logic to write")
    parser.add_argument("--out", required=True, help="JSON file of the points")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.kit)
    inputs = {}
    moves = []

    # Find the selector's insert enable where it splits between the list and the offer
    valid_net = netlist.instance(SCORE_VALID).pins["QN"]
    list_side = lambda registers: any(LIST_REGISTERS.match(name) for name in registers)
    splits = []
    for instance, pin in netlist.sinks[valid_net]:
        for output in netlist.outputs(instance):
            net = instance.pins.get(output)
            if net and list_side(netlist.reach(net)) and OFFER_REGISTER in netlist.reach(net):
                splits.append((instance, net))
            elif net and list_side(netlist.reach(net)):
                sys.exit("eco: %s reaches the list without the offer" % instance.name)
    if len(splits) != 1:
        sys.exit("eco: expected one gate that splits the insert enable, found %d" % len(splits))
    split, enable_net = splits[0]
    if not re.match(r"^OR2x", split.cell):
        sys.exit("eco: the insert enable gate %s is %s, not an OR2" % (split.name, split.cell))
    print("eco: insert enable (low active) %s from %s (%s)" % (enable_net, split.name, split.cell))
    inputs["insert_valid_n"] = enable_net

    # Move the sinks of the enable that reach only the list
    for instance, pin in netlist.sinks[enable_net]:
        reached = set()
        for output in netlist.outputs(instance):
            if output in instance.pins:
                reached |= netlist.reach(instance.pins[output])
        if instance.cell.startswith(("SDF", "DFF", "ICG")):
            reached.add(instance.name)
        on_list = list_side(reached)
        on_offer = OFFER_REGISTER in reached
        if on_list and on_offer:
            sys.exit("eco: %s/%s reaches both the list and the offer" % (instance.name, pin))
        if on_list:
            moves.append((instance.name, pin, "rank_n"))
    print("eco: %d list sinks of the insert enable move to rank_n" % len(moves))

    # Take the block number and the last flag from the scorer's registers
    for bit in range(6):
        inputs["insert_block_n[%d]" % bit] = netlist.instance(SCORE_BLOCK % bit).pins["QN"]
    inputs["insert_last_n"] = netlist.instance(SCORE_LAST).pins["QN"]

    # Take the snapshot count where the gather controller captures it
    for bit in range(11):
        inputs["count[%d]" % bit] = netlist.source(netlist.instance(COUNT % bit).pins["D"])

    # Feed slots 6 and 7 of the group context from the ECO logic through copies of their capture muxes.
    # The muxes' outputs also select the block in the cycle that takes the selection, and the ECO logic
    # waits on the snapshot count, so only the registers move to the copies. Slot 6 always captures
    # block 0, so its block bits keep only the mux's hold term, an AND of its inputs without a tie cell.
    clones = []
    captures = [(GATHER_BLOCK % (36 + bit), None) for bit in range(6)]
    captures += [(GATHER_BLOCK % (42 + bit), "newest_block[%d]" % bit) for bit in range(6)]
    captures += [(GATHER_SLOT_VALID % 6, "block0_used"), (GATHER_SLOT_VALID % 7, "newest_used")]
    for register, port in captures:
        flop = netlist.instance(register)
        data_net = flop.pins["D"]
        gate, _ = netlist.driver[data_net]
        if not re.match(r"^AO32x", gate.cell):
            sys.exit("eco: %s is driven by %s (%s), not an AO32 capture mux" % (register, gate.name, gate.cell))
        selection = [pin for pin, net in gate.pins.items()
                     if pin != "Y" and any(name.startswith("u_topk.") for name in netlist.back_registers(net))]
        holding = [pin for pin, net in gate.pins.items()
                   if pin != "Y" and register in netlist.back_registers(net)]
        if not selection or not holding or set(selection) & set(holding):
            sys.exit("eco: cannot tell the selection from the hold input of %s" % gate.name)
        if port is None:
            term = "A" if holding[0].startswith("A") else "B"
            hold_nets = sorted({net for pin, net in gate.pins.items() if pin.startswith(term)})
            if len(hold_nets) not in (2, 3):
                sys.exit("eco: the hold term of %s has %d inputs" % (gate.name, len(hold_nets)))
            master = "AND%dx%d_ASAP7_75t_L" % (len(hold_nets), 2 if len(hold_nets) == 2 else 1)
            clones.append((register, master, dict(zip("ABC", hold_nets))))
            print("eco: %s takes 0 from %s, the hold term of %s" % (register, master, gate.name))
        else:
            clones.append((register, gate.cell, {pin: (("port", port) if pin in selection else net)
                                                 for pin, net in gate.pins.items() if pin != "Y"}))
            print("eco: %s takes %s on %s of a copy of %s" % (register, port, "/".join(selection), gate.name))

    # Write the changed logic as one module over the base nets, the ECO logic and a copy of each capture mux's
    # function, for synthesis onto the spare types alone
    functions = liberty_functions(arguments.liberty)
    base_inputs = {}
    def patch_net(net):
        if isinstance(net, tuple):
            return net[1]
        if net not in base_inputs:
            base_inputs[net] = "base_%d" % len(base_inputs)
        return base_inputs[net]
    for net in inputs.values():
        patch_net(net)
    captures = []
    for index, (register, master, pins) in enumerate(clones):
        function = functions.get(master)
        if function is None:
            sys.exit("eco: no Liberty function for %s" % master)
        expression = re.sub(r"[A-Za-z]\w*", lambda match: patch_net(pins[match.group()]), function)
        expression = expression.replace("*", "&").replace("+", "|").replace("!", "~")
        captures.append((register, "capture_%d" % index, expression))
    with open(arguments.patch, "w") as out:
        out.write("// ECO patch logic, written by scripts/eco_points.py from %s\n\n" % os.path.basename(arguments.netlist))
        out.write("module eco_patch (\n")
        ports = ["  input  logic %s" % name for name in base_inputs.values()]
        ports += ["  output logic rank_n"] + ["  output logic %s" % name for _, name, _ in captures]
        out.write(",\n".join(ports) + "\n);\n\n")
        out.write("  logic insert_valid_n, insert_last_n, block0_used, newest_used;\n")
        out.write("  logic [5:0] insert_block_n, newest_block;\n  logic [10:0] count;\n\n")
        for port, net in inputs.items():
            out.write("  assign %s = %s;\n" % (port, base_inputs[net]))
        out.write("\n  attn_eco_slots u_slots (.*);\n\n")
        for _, name, expression in captures:
            out.write("  assign %s = %s;\n" % (name, expression))
        out.write("\nendmodule\n")

    # Write the points that join the patch to the base netlist
    points = {
        "inputs": {name: net for net, name in base_inputs.items()},
        "moves": [[instance, pin, "rank_n"] for instance, pin, _ in moves],
        "registers": [[register, name] for register, name, _ in captures],
    }
    with open(arguments.out, "w") as out:
        json.dump(points, out, indent=1)
    print("eco: %d base nets into the patch, %d moved pins and %d capture copies written to %s and %s" % (
        len(base_inputs), len(moves), len(captures), arguments.patch, arguments.out))


def liberty_functions(paths):
    """Output function of each cell of the Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and cell not in functions:
                    functions[cell] = match.group(1)
    return functions


if __name__ == "__main__":
    main()
