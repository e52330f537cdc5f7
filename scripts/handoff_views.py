"""Hand-off view readers"""

import csv
import re
from pathlib import Path

MANIFEST = "manifest.tsv"


def manifest(handoff):
    """Header fields and rows of a hand-off manifest."""
    header = {}
    lines = []
    with open(Path(handoff) / MANIFEST) as handle:
        for line in handle:
            if line.startswith("#"):
                fields = line[1:].strip().split("\t")
                if len(fields) == 2:
                    header[fields[0].strip()] = fields[1].strip()
            elif line.strip():
                lines.append(line)
    return header, list(csv.DictReader(lines, delimiter="\t", quoting=csv.QUOTE_NONE))


def lef_macro(path):
    """Name, size and pins of the one macro of a LEF: {pin: {direction, use, shapes: [(layer, x0, y0, x1, y1)]}}."""
    name = None
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                if name is not None:
                    raise ValueError(f"{path}: more than one MACRO")
                name = fields[1]
            elif fields[0] == "SIZE" and pin is None:
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = fields[1]
                pins[pin] = {"direction": "", "use": "SIGNAL", "shapes": []}
            elif pin and fields[0] == "DIRECTION":
                pins[pin]["direction"] = fields[1]
            elif pin and fields[0] == "USE":
                pins[pin]["use"] = fields[1]
            elif pin and fields[0] == "LAYER":
                layer = fields[1]
            elif pin and fields[0] == "RECT":
                pins[pin]["shapes"].append((layer, *(float(value) for value in fields[1:5])))
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    if name is None or size is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return name, size, pins


def liberty_cell(path):
    """Cell name, signal pins and clock tree paths of a timing model.

    Returns (cell, pins, trees), where trees is {(pin, min|max): [rise, fall]} in the library's time unit.
    """
    cell = None
    pins = set()
    trees = {}
    current = None
    tree = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                current = match.group(1)
                pins.add(current)
                continue
            match = re.match(r"\s*timing_type\s*:\s*(min|max)_clock_tree_path", line)
            if match:
                tree = trees.setdefault((current, match.group(1)), [])
                continue
            match = re.match(r'\s*values\s*\(\s*"([-0-9.eE]+)"\s*\)', line)
            if match and tree is not None:
                tree.append(float(match.group(1)))
                if len(tree) == 2:
                    tree = None
    if cell is None:
        raise ValueError(f"{path}: no cell")
    return cell, pins, trees


def pin_edge(shape, size):
    """Edge that a pin shape touches, and its position along that edge in um."""
    _, x0, y0, x1, y1 = shape
    width, height = size
    tolerance = 0.001
    if y1 >= height - tolerance:
        return "north", (x0 + x1) / 2
    if y0 <= tolerance:
        return "south", (x0 + x1) / 2
    if x0 <= tolerance:
        return "west", (y0 + y1) / 2
    if x1 >= width - tolerance:
        return "east", (y0 + y1) / 2
    return "inside", (x0 + x1) / 2
