#!/usr/bin/env python3
"""Block boundary of one layout against another's: outline, pins, supply grid and macro places.

Chip integration takes a new release of the block in place of the old one only if what it
sees of the block is the same: the die area, every pin's shape, layer and place, the supply
nets' wiring and vias, and the macros' places. This compares those sections of two DEF files
(for example the power-grid DEF of release 1.0 and the final DEF of release 1.1) line by line
and exits 1 if any differs or is missing. --selftest also checks that a copy of the second
DEF with one pin moved and a copy with one macro moved are found to differ.
"""

import argparse
import re
import sys
import tempfile

MACRO_MASTER = re.compile(r"^(fakeram|fakeregfile)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(.*);\s*$")


def sections(path):
    """The boundary sections of one DEF: header lines, PINS and SPECIALNETS text, macro places."""
    found = {"UNITS": None, "DIEAREA": None, "PINS": None, "SPECIALNETS": None, "MACROS": None}
    pins, special, macros = [], [], {}
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            word = text.split(" ", 1)[0]
            if current is None:
                if word in ("UNITS", "DIEAREA"):
                    found[word] = text.strip()
                elif word in ("PINS", "SPECIALNETS", "COMPONENTS"):
                    current = word
                    if word == "PINS":
                        pins.append(text)
                    elif word == "SPECIALNETS":
                        special.append(text)
                continue
            if text.startswith("END " + current):
                if current == "PINS":
                    pins.append(text)
                    found["PINS"] = pins
                elif current == "SPECIALNETS":
                    special.append(text)
                    found["SPECIALNETS"] = special
                else:
                    found["MACROS"] = macros
                current = None
                continue
            if current == "PINS":
                pins.append(text)
            elif current == "SPECIALNETS":
                special.append(text)
            else:
                match = COMPONENT.match(text)
                if match and MACRO_MASTER.match(match.group(2)):
                    macros[match.group(1)] = (match.group(2), " ".join(match.group(3).split()))
    return found


def compare(reference_path, candidate_path, quiet=False):
    """Print one line for each section and return the number of sections that differ or miss."""
    reference = sections(reference_path)
    candidate = sections(candidate_path)
    failures = 0
    for name in ("UNITS", "DIEAREA", "PINS", "SPECIALNETS", "MACROS"):
        left, right = reference[name], candidate[name]
        if left is None or right is None:
            missing = reference_path if left is None else candidate_path
            print(f"boundary: FAIL {name} section missing in {missing}")
            failures += 1
            continue
        if name == "MACROS" and not left:
            print(f"boundary: FAIL no macro in {reference_path}")
            failures += 1
            continue
        if left == right:
            if name in ("PINS", "SPECIALNETS"):
                detail = f"{len(left)} lines"
                if name == "PINS":
                    detail += f", {left[0].split()[1]} pins"
            elif name == "MACROS":
                detail = f"{len(left)} macros"
            else:
                detail = left
            if not quiet:
                print(f"boundary: {name} identical ({detail})")
            continue
        failures += 1
        if name == "MACROS":
            differing = sorted(set(left) ^ set(right) | {key for key in set(left) & set(right) if left[key] != right[key]})
            print(f"boundary: FAIL {name} differ: {len(differing)} macros, first {differing[0]}")
        elif isinstance(left, list):
            first = next((index for index, (a, b) in enumerate(zip(left, right)) if a != b), min(len(left), len(right)))
            print(f"boundary: FAIL {name} differ from line {first + 1} of the section ({len(left)} and {len(right)} lines)")
        else:
            print(f"boundary: FAIL {name} differ: {left} and {right}")
    return failures


def selftest(reference_path, candidate_path):
    """A copy with one pin moved and a copy with one macro moved must both be found to differ."""
    with open(candidate_path) as handle:
        lines = handle.readlines()
    results = []
    for label, pattern in (("one pin moved", r"^(\s*\+ PLACED \( )(\d+)"), ("one macro moved", r"^(\s*- \S+ (?:fakeram|fakeregfile)\S* \+ FIXED \( )(\d+)")):
        changed = list(lines)
        in_pins = False
        for index, line in enumerate(changed):
            if line.startswith("PINS"):
                in_pins = True
            if label == "one pin moved" and not in_pins:
                continue
            match = re.match(pattern, line)
            if match:
                changed[index] = line[:match.start(2)] + str(int(match.group(2)) + 54) + line[match.end(2):]
                break
        else:
            print(f"boundary: FAIL self-test found nothing to change for {label}")
            return False
        with tempfile.NamedTemporaryFile("w", suffix=".def") as copy:
            copy.writelines(changed)
            copy.flush()
            failures = compare(reference_path, copy.name, quiet=True)
        print(f"boundary: self-test, {label}: {'found' if failures else 'NOT found'}")
        results.append(failures > 0)
    return all(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="DEF of the earlier release")
    parser.add_argument("candidate", help="DEF of the new layout")
    parser.add_argument("--selftest", action="store_true", help="also check that moved pins and macros are found")
    arguments = parser.parse_args()
    failures = compare(arguments.reference, arguments.candidate)
    if arguments.selftest and not selftest(arguments.reference, arguments.candidate):
        print("boundary: FAIL the self-test did not find a change")
        return 1
    if failures:
        print(f"boundary: FAIL {failures} sections differ")
        return 1
    print("boundary: outline, pins, supply nets and macro places identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
