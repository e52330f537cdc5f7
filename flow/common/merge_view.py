#!/usr/bin/env python3
# Block timing view over a range of input slews

import argparse
import re
import sys

PIN = re.compile(r'\n    pin\("([^"]+)"\) \{\n(.*?)\n    \}', re.S)
ARC = re.compile(r"      timing\(\) \{\n.*?\n      \}\n", re.S)
KIND = re.compile(r"timing_type : (\w+);")


def fail(message):
    print(f"merge_view: FAIL, {message}")
    sys.exit(1)


def pins(text):
    return {match.group(1): match for match in PIN.finditer(text)}


def setup_arcs(body):
    return [arc for arc in ARC.findall(body + "\n") if KIND.search(arc) and KIND.search(arc).group(1).startswith("setup_")]


def main():
    parser = argparse.ArgumentParser(description="Merge a block view written at no input slew with one written at the slew limit")
    parser.add_argument("sharp", help="view written with no input slew")
    parser.add_argument("slow", help="view written at the slew limit")
    parser.add_argument("slew", type=float, help="the slew limit, in the views' time unit")
    parser.add_argument("output")
    args = parser.parse_args()

    # Read both views and match their input pins
    try:
        sharp = open(args.sharp).read()
        slow = open(args.slow).read()
    except OSError as error:
        fail(str(error))
    sharp_pins = pins(sharp)
    slow_pins = pins(slow)
    if not sharp_pins or set(sharp_pins) != set(slow_pins):
        fail(f"the views name different pins ({len(sharp_pins)} and {len(slow_pins)})")

    # Take each input's setup arcs from the slow view and give it the slew limit
    # write_timing_model gives scalar constraints at the session's one input slew. A slower slew at an input pin
    # lengthens the block's input path, so setup grows and hold shrinks with it (lane run 6, slow corner: +58 ps
    # and -58 ps on average from 0 to 300 ps). Hold from the sharp view and setup from the slow one are then
    # both pessimistic at any slew up to the limit, which the top must keep.
    edits = []
    arcs = 0
    limited = 0
    for name, match in sharp_pins.items():
        body = match.group(2)
        if "direction : input;" not in body or "related_pin" not in body:
            continue
        new_arcs = setup_arcs(slow_pins[name].group(2))
        old_arcs = setup_arcs(body)
        if len(old_arcs) != len(new_arcs):
            fail(f"pin {name} has {len(old_arcs)} setup arcs in {args.sharp} and {len(new_arcs)} in {args.slow}")
        for old, new in zip(old_arcs, new_arcs):
            if re.search(r'related_pin : "[^"]+"', old).group(0) != re.search(r'related_pin : "[^"]+"', new).group(0):
                fail(f"pin {name}: setup arcs against different clock pins")
            body = body.replace(old.rstrip("\n"), new.rstrip("\n"), 1)
            arcs += 1
        if "max_transition" in body:
            fail(f"pin {name} already has a max_transition")
        body = body.replace("direction : input;", f"direction : input;\n      max_transition : {args.slew:g};", 1)
        limited += 1
        edits.append((match.start(2), match.end(2), body))
    if not arcs:
        fail("no setup arc found")

    # Write the merged view
    text = sharp
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"merge_view: {arcs} setup arcs at {args.slew:g}, max_transition on {limited} inputs, wrote {args.output}")


if __name__ == "__main__":
    main()
