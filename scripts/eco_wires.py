#!/usr/bin/env python3
# Held wires of a metal-only ECO

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def unescape(name):
    return name.replace("\\", "")


def split_def(text):
    """The DEF as head, NETS statements, tail, and the SPECIALNETS section's statements."""
    start = re.search(r"^NETS (\d+) ;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        sys.exit("eco_wires: no NETS section")
    body = text[start.end():end.start()]
    statements = [part.strip() + " ;" for part in re.split(r";\s*\n", body) if part.strip()]
    return text[:start.start()], statements, text[end.end():]


def net_name(statement):
    match = re.match(r"-\s+(\S+)", statement)
    if not match:
        sys.exit("eco_wires: unreadable net statement '%s'" % statement[:80])
    return match.group(1)


def read_widths(lef_path, dbu):
    widths = {}
    layer = None
    with open(lef_path) as handle:
        for line in handle:
            match = re.match(r"\s*LAYER\s+(\S+)", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
            if match and layer and layer not in widths:
                widths[layer] = int(round(float(match.group(1)) * dbu))
            if re.match(r"\s*END\s+", line):
                layer = None
    return widths


def read_rules(text):
    """Wire widths of each non-default rule of the DEF, by layer."""
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if not section:
        return rules
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        rules[match.group(1)] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", statement)}
    return rules


LAYER_ORDER = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]


def read_vias(lef_text, def_text):
    """Bottom metal, cut and top metal of each via of the technology LEF and of the DEF's VIAS section."""
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", lef_text, re.M | re.S):
        layers = re.findall(r"^\s*LAYER (\S+) ;", body, re.M)
        vias[name] = sorted(set(layers), key=LAYER_ORDER.index)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)", statement)
            if not match:
                continue
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            if layers:
                names = list(layers.groups())
            else:
                names = re.findall(r"\+ (?:RECT|POLYGON) (\S+)", statement)
            vias[match.group(1)] = sorted(set(names), key=LAYER_ORDER.index)
    for name, layers in vias.items():
        if len(layers) != 3:
            sys.exit("eco_wires: via %s has layers %s" % (name, " ".join(layers)))
    return vias


def wiring_elements(statement, widths, rules, vias):
    """Wires, vias and patches of the regular wiring of a net statement, with absolute coordinates."""
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
    layer_widths = dict(widths)
    if rule:
        if rule.group(1) not in rules:
            sys.exit("eco_wires: no non-default rule %s" % rule.group(1))
        layer_widths.update(rules[rule.group(1)])
    elements = []
    for match in re.finditer(r"\+ (?:ROUTED|FIXED|COVER)\s(.*?)(?=\+ [A-Z]+|;\s*$)", statement, re.S):
        tokens = re.findall(r"\([^()]*\)|[^\s()]+", match.group(1))
        layer = None
        last = None
        extension = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "NEW":
                layer = tokens[index + 1]
                last = None
                index += 2
                continue
            if layer is None:
                layer = token
                index += 1
                continue
            if token in ("TAPER",):
                index += 1
                continue
            if token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
                continue
            if token == "VIRTUAL":
                point = POINT.match(tokens[index + 1])
                last = resolve(point, last)
                extension = None
                index += 2
                continue
            if token == "RECT":
                numbers = [int(value) for value in tokens[index + 1].strip("()").split()]
                elements.append(("rect", layer, last[0] + numbers[0], last[1] + numbers[1], last[0] + numbers[2], last[1] + numbers[3]))
                index += 2
                continue
            if token.startswith("("):
                point = POINT.match(token)
                if not point:
                    sys.exit("eco_wires: unreadable point %s" % token)
                new = resolve(point, last)
                new_extension = int(point.group(3)) if point.group(3) else None
                if last is not None and new != last:
                    width = layer_widths.get(layer)
                    if width is None:
                        sys.exit("eco_wires: no width for layer %s" % layer)
                    elements.append(("wire", layer, width, last[0], last[1], new[0], new[1],
                                     width // 2 if extension is None else extension,
                                     width // 2 if new_extension is None else new_extension))
                last = new
                extension = new_extension
                index += 1
                continue
            if token in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
                continue
            if token not in vias:
                sys.exit("eco_wires: unknown via or keyword %s" % token)
            elements.append(("via", token, last[0], last[1]))
            bottom, _, top = vias[token]
            layer = top if layer == bottom else bottom
            extension = None
            index += 1
    return elements


def special_wiring(elements, widths, vias):
    """Special wiring that draws the same shapes as the elements."""
    parts = []
    for element in elements:
        if element[0] == "wire":
            _, layer, width, x1, y1, x2, y2, first, second = element
            parts.append("%s %d ( %d %d %d ) ( %d %d %d )" % (layer, width, x1, y1, first, x2, y2, second))
        elif element[0] == "via":
            _, name, x, y = element
            bottom = vias[name][0]
            parts.append("%s %d ( %d %d ) %s" % (bottom, widths[bottom], x, y, name))
        else:
            _, layer, x1, y1, x2, y2 = element
            x1, x2 = sorted((x1, x2))
            y1, y2 = sorted((y1, y2))
            if x2 - x1 >= y2 - y1:
                middle = (y1 + y2) // 2
                width = 2 * min(middle - y1, y2 - middle)
                parts.append("%s %d ( %d %d 0 ) ( %d %d 0 )" % (layer, max(width, 2), x1, middle, x2, middle))
            else:
                middle = (x1 + x2) // 2
                width = 2 * min(middle - x1, x2 - middle)
                parts.append("%s %d ( %d %d 0 ) ( %d %d 0 )" % (layer, max(width, 2), middle, y1, middle, y2))
    return parts


def resolve(point, last):
    x = last[0] if point.group(1) == "*" else int(point.group(1))
    y = last[1] if point.group(2) == "*" else int(point.group(2))
    return (x, y)


def hold(arguments):
    """Move every net that is not to be routed into SPECIALNETS, its wiring as special wiring."""
    with open(arguments.def_file) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = read_widths(arguments.lef, dbu)
    rules = read_rules(text)
    with open(arguments.lef) as handle:
        vias = read_vias(handle.read(), text)
    routed = {line.strip() for line in open(arguments.route) if line.strip()}
    head, statements, tail = split_def(text)
    kept = []
    held = []
    shapes = 0
    for statement in statements:
        name = net_name(statement)
        if unescape(name) in routed:
            kept.append(statement)
            continue
        head_part = re.split(r"\+ ", statement, maxsplit=1)[0].rstrip()
        use = re.search(r"\+ USE (\S+)", statement)
        wiring = special_wiring(wiring_elements(statement, widths, rules, vias), widths, vias)
        shapes += len(wiring)
        lines = ["    " + head_part]
        if use:
            lines.append("      + USE %s" % use.group(1))
        if wiring:
            lines.append("      + ROUTED " + wiring[0])
            lines.extend("      NEW " + part for part in wiring[1:])
        held.append("\n".join(lines) + " ;")
    missing = routed - {unescape(net_name(statement)) for statement in kept}
    if missing:
        sys.exit("eco_wires: nets to route that the DEF lacks: %s" % " ".join(sorted(missing)[:10]))

    # Add the held nets to the special nets
    special = re.search(r"^SPECIALNETS (\d+) ;\s*$", head + tail, re.M)
    if not special:
        sys.exit("eco_wires: no SPECIALNETS section")
    count = int(special.group(1)) + len(held)
    def add(section_text):
        section_text = re.sub(r"^SPECIALNETS \d+ ;", "SPECIALNETS %d ;" % count, section_text, count=1, flags=re.M)
        return re.sub(r"^END SPECIALNETS", "\n".join(held) + "\nEND SPECIALNETS", section_text, count=1, flags=re.M)
    if "SPECIALNETS" in head:
        head = add(head)
    else:
        tail = add(tail)
    with open(arguments.out, "w") as out:
        out.write(head)
        out.write("NETS %d ;\n" % len(kept))
        out.write("\n".join("    " + statement for statement in kept))
        out.write("\nEND NETS")
        out.write(tail)
    print("eco_wires: %d nets left to route, %d held as special nets with %d paths, written to %s" % (
        len(kept), len(held), shapes, arguments.out))


def splice(arguments):
    """Put the routed nets of the scratch DEF into the patched DEF, every other net as it was."""
    routed = {line.strip() for line in open(arguments.route) if line.strip()}
    with open(arguments.routed) as handle:
        _, scratch, _ = split_def(handle.read())
    new = {unescape(net_name(statement)): statement for statement in scratch}
    missing = routed - set(new)
    if missing:
        sys.exit("eco_wires: routed nets missing from the scratch DEF: %s" % " ".join(sorted(missing)[:10]))
    unrouted = [name for name in routed if "ROUTED" not in new[name] and len(re.findall(r"\( \S+ \S+ \)", new[name].split("+")[0])) > 1]
    if unrouted:
        sys.exit("eco_wires: nets without wires in the scratch DEF: %s" % " ".join(sorted(unrouted)[:10]))
    with open(arguments.def_file) as handle:
        head, statements, tail = split_def(handle.read())
    replaced = 0
    out_statements = []
    for statement in statements:
        name = unescape(net_name(statement))
        if name in routed:
            out_statements.append(new[name])
            replaced += 1
        else:
            out_statements.append(statement)
    if replaced != len(routed):
        sys.exit("eco_wires: %d of %d routed nets found in the patched DEF" % (replaced, len(routed)))
    with open(arguments.out, "w") as out:
        out.write(head)
        out.write("NETS %d ;\n" % len(out_statements))
        out.write("\n".join("    " + statement for statement in out_statements))
        out.write("\nEND NETS")
        out.write(tail)
    print("eco_wires: %d routed nets spliced into %s, %d nets as they were" % (replaced, arguments.out, len(statements) - replaced))


def main():
    parser = argparse.ArgumentParser(description="Hold the wires of an ECO's unchanged nets, and splice its routed nets back")
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold", help="write a scratch DEF whose unchanged nets are special nets")
    hold_parser.add_argument("--def", dest="def_file", required=True)
    hold_parser.add_argument("--lef", required=True, help="technology LEF, for the default wire widths")
    hold_parser.add_argument("--route", required=True, help="file of the nets to route, one a line")
    hold_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice", help="put the routed nets of the scratch DEF into the patched DEF")
    splice_parser.add_argument("--def", dest="def_file", required=True)
    splice_parser.add_argument("--routed", required=True, help="routed scratch DEF")
    splice_parser.add_argument("--route", required=True)
    splice_parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "hold":
        hold(arguments)
    else:
        splice(arguments)


if __name__ == "__main__":
    main()
