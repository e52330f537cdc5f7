#!/usr/bin/env python3
# Block hold view from its timing view

import argparse
import re
import sys

PIN = re.compile(r'\n    pin\("([^"]+)"\) \{\n(.*?)\n    \}', re.S)
ARC = re.compile(r"      timing\(\) \{\n.*?\n      \}\n", re.S)
KIND = re.compile(r"timing_type : (\w+);")
TABLE = {"rise": re.compile(r'(cell_rise\([^)]*\) \{.*?values\(")([^"]*)("\))', re.S),
         "fall": re.compile(r'(cell_fall\([^)]*\) \{.*?values\(")([^"]*)("\))', re.S)}


def fail(message):
    print(f"hold_view: FAIL, {message}")
    sys.exit(1)


def read_shifts(path):
    shifts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4 or fields[1] not in ("rise", "fall"):
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                early, late = float(fields[2]), float(fields[3])
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            if early > late + 1e-3:
                fail(f"{path}:{number}: shortest path {early} is longer than the longest {late}")
            shifts[(fields[0], fields[1])] = early - late
    if not shifts:
        fail(f"{path} holds no arrival")
    return shifts


def shift_values(text, shift):
    values = []
    for value in text.split(","):
        value = value.strip()
        try:
            values.append(f"{float(value) + shift:.6g}")
        except ValueError:
            fail(f"cannot read table value '{value}'")
    return ", ".join(values)


def main():
    parser = argparse.ArgumentParser(description="Move each output's clock-to-output arcs to its shortest path")
    parser.add_argument("view", help="timing view from write_timing_model, longest paths")
    parser.add_argument("arrivals", help="lines of: output pin, rise or fall, shortest and longest arrival")
    parser.add_argument("output")
    parser.add_argument("delays", help="lines of: clock pin, output pin, rise or fall, delay at the smallest load")
    args = parser.parse_args()

    try:
        text = open(args.view).read()
    except OSError as error:
        fail(str(error))
    shifts = read_shifts(args.arrivals)

    # Move the delay tables of each clock-to-output arc by the output's own difference
    # write_timing_model gives an output one arc, from its longest path, so a top reads that as the shortest
    # too and sees hold met where it fails. Slew tables stay as they are.
    edits = []
    arcs = 0
    used = set()
    delays = []
    for match in PIN.finditer(text):
        name, body = match.group(1), match.group(2)
        if "direction : output;" not in body:
            continue
        new_body = body
        for arc in ARC.findall(body + "\n"):
            kind = KIND.search(arc)
            if not kind or kind.group(1) not in ("rising_edge", "falling_edge"):
                continue
            new_arc = arc
            clock = re.search(r'related_pin : "([^"]+)"', arc)
            if not clock:
                fail(f"pin {name} has a clock-to-output arc without a related pin")
            for edge, table in TABLE.items():
                found = table.search(new_arc)
                if not found:
                    continue
                if (name, edge) not in shifts:
                    fail(f"pin {name} has a {edge} clock-to-output arc and no arrival")
                used.add((name, edge))
                shift = shifts[(name, edge)]
                moved = shift_values(found.group(2), shift)
                new_arc = new_arc[:found.start(2)] + moved + new_arc[found.end(2):]
                delays.append(f"{clock.group(1)} {name} {edge} {moved.split(',')[0].strip()}")
            if new_arc != arc:
                new_body = new_body.replace(arc.rstrip("\n"), new_arc.rstrip("\n"), 1)
                arcs += 1
        if new_body != body:
            edits.append((match.start(2), match.end(2), new_body))
    if not arcs:
        fail("no clock-to-output arc found")
    unused = sorted(set(shifts) - used)
    if unused:
        fail(f"{len(unused)} arrivals name no clock-to-output arc, first {unused[0]}")

    # Write the hold view under a library name of its own, since a second library of the same name is not read
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    text, renamed = re.subn(r"^library \((\w+)\) \{", r"library (\1_hold) {", text, count=1)
    if not renamed:
        fail(f"no library line in {args.view}")
    with open(args.output, "w") as handle:
        handle.write(text)
    with open(args.delays, "w") as handle:
        handle.write("\n".join(delays) + "\n")
    largest = min(shifts.values())
    print(f"hold_view: {arcs} clock-to-output arcs moved, by up to {largest:.1f}, wrote {args.output}")


if __name__ == "__main__":
    main()
