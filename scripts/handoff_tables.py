#!/usr/bin/env python3
"""Hand-off pin and clock tables"""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import handoff_collect  # noqa: E402
import handoff_views  # noqa: E402

LEVELS = ["dce_top", "dce_lane"]
EDGE_ORDER = ["north", "south", "west", "east", "inside"]
CLOCKS = {"dce_top": ["core_clk", "ring_clk", "cfg_clk"], "dce_lane": ["core_clk"]}


def bus_name(pin):
    match = re.match(r"(.*)\[(\d+)\]$", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


def pin_rows(pins, size):
    """One row a signal pin, in order along each edge."""
    rows = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        shape = pin["shapes"][0]
        edge, position = handoff_views.pin_edge(shape, size)
        rows.append({"pin": name, "direction": pin["direction"], "edge": edge, "layer": shape[0],
                     "x": (shape[1] + shape[3]) / 2, "y": (shape[2] + shape[4]) / 2, "position": position})
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]), row["position"]))
    for edge in EDGE_ORDER:
        index = 0
        for row in rows:
            if row["edge"] == edge:
                row["order"] = index
                index += 1
    return rows


def bit_order(bits):
    """How the bits of a bus follow each other along the edge."""
    indices = [bit for _, bit in sorted(bits)]
    if indices == sorted(indices):
        return "ascending"
    if indices == sorted(indices, reverse=True):
        return "descending"
    return "mixed"


def group_rows(rows):
    """Ports grouped by bus and edge, in the order of their first pin."""
    groups = {}
    for row in rows:
        base, bit = bus_name(row["pin"])
        group = groups.setdefault((row["edge"], base), {"layers": set(), "positions": [], "bits": []})
        group["layers"].add(row["layer"])
        group["positions"].append(row["position"])
        if bit is not None:
            group["bits"].append((row["position"], bit))
    ordered = sorted(groups.items(), key=lambda item: (EDGE_ORDER.index(item[0][0]), min(item[1]["positions"])))
    return ordered


def rst_table(title, header, body):
    lines = [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def read_tracks(path):
    """Track offset and pitch in um of each layer: {layer: {x: (offset, pitch), y: (offset, pitch)}}."""
    tracks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 10 and fields[0] == "make_tracks":
                values = dict(zip(fields[2::2], (float(value) for value in fields[3::2])))
                tracks.setdefault(fields[1], {"x": (values["-x_offset"], values["-x_pitch"]),
                                              "y": (values["-y_offset"], values["-y_pitch"])})
    return tracks


def orientation_rows(rows, size, tracks):
    """For each orientation, the origin offsets that put every signal pin on its track.

    A pin on the north or south edge is reached by a vertical wire, so its x must be on a track of its layer, and a
    pin on the west or east edge by a horizontal wire, so its y.
    """
    width, height = size
    transforms = {
        "R0": (lambda x: x, lambda y: y),
        "MX": (lambda x: x, lambda y: height - y),
        "MY": (lambda x: width - x, lambda y: y),
        "R180": (lambda x: width - x, lambda y: height - y),
    }
    body = []
    for name, (move_x, move_y) in transforms.items():
        found = []
        stranded = 0
        for axis, edges, move in (("x", ("north", "south"), move_x), ("y", ("west", "east"), move_y)):
            pins = [row for row in rows if row["edge"] in edges]
            if not pins:
                found.append(f"any {axis}")
                continue
            pitches = [tracks[row["layer"]][axis][1] for row in pins]
            period = math.lcm(*{round(pitch * 1000) for pitch in pitches})
            best = None
            for shift in range(period):
                off = 0
                for row in pins:
                    offset, pitch = tracks[row["layer"]][axis]
                    residue = (round(move(row[axis]) * 1000) + shift - round(offset * 1000)) % round(pitch * 1000)
                    off += residue != 0
                if best is None or off < best[1]:
                    best = (shift, off)
                if off == 0:
                    break
            stranded += best[1]
            pitch_list = sorted({round(pitch * 1000) for pitch in pitches})
            found.append(f"{axis} = {best[0] / 1000:.3f} um mod {', '.join(f'{pitch / 1000:.3f}' for pitch in pitch_list)}"
                         if best[1] == 0 else f"none in {axis}")
        body.append([name, found[0], found[1], str(stranded)])
    return body


def supply_rows(pins):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        rows.append([f"``{name}``", pin["use"].lower(), ", ".join(layers), str(len(pin["shapes"]))])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--tracks", type=Path, required=True, help="the platform's make_tracks.tcl")
    args = parser.parse_args()
    header, rows = handoff_views.manifest(args.handoff)
    tracks = read_tracks(args.tracks)
    if not tracks:
        print(f"handoff_tables: ERROR no make_tracks lines in {args.tracks}")
        return 1
    tables = args.handoff / "tables"
    tables.mkdir(exist_ok=True)
    run_of = {row["level"]: row["run"] for row in rows}
    text = ["Hand-off tables", "===============", "",
            f"Generated by scripts/handoff_tables.py from the LEF and Liberty views of commit {header.get('commit')}.", ""]
    written = []

    for level in LEVELS:
        lef = [row for row in rows if row["level"] == level and row["view"] == "lef"]
        libs = [row for row in rows if row["level"] == level and row["view"] == "lib"]
        if len(lef) != 1 or len(libs) != 3:
            print(f"handoff_tables: ERROR {level} needs one LEF and three Liberty views in the manifest")
            return 1
        print(f"handoff_tables: {level} pins from {lef[0]['file']}")
        _, size, pins = handoff_views.lef_macro(args.handoff / lef[0]["file"])
        signal_rows = pin_rows(pins, size)

        # Full pin list
        pin_file = tables / f"{level}_pins.tsv"
        with open(pin_file, "w") as handle:
            handle.write("pin\tdirection\tedge\tlayer\tx_um\ty_um\torder\n")
            for row in signal_rows:
                handle.write(f"{row['pin']}\t{row['direction']}\t{row['edge']}\t{row['layer']}\t{row['x']:.3f}\t"
                             f"{row['y']:.3f}\t{row['order']}\n")
        written.append((level, pin_file, args.handoff / lef[0]["file"], lef[0]["run"]))

        # Pins by edge
        text.append(f"{level} ({size[0]:.3f} x {size[1]:.3f} um, {run_of[level]})")
        text.append("-" * len(text[-1]))
        text.append("")
        body = []
        for (edge, base), group in group_rows(signal_rows):
            count = len(group["positions"])
            span = f"{min(group['positions']):.3f} to {max(group['positions']):.3f}"
            order = bit_order(group["bits"]) if group["bits"] else ""
            body.append([edge, f"``{base}``", str(count), ", ".join(sorted(group["layers"])), span, order])
        text += rst_table(f"Signal pins of {level}", ["Edge", "Port", "Pins", "Layers", "Span along the edge (um)",
                                                      "Bit order"], body)
        text += rst_table(f"Orientations of {level}", ["Orientation", "Origin x on the track grid",
                                                        "Origin y on the track grid", "Pins off track"],
                          orientation_rows(signal_rows, size, tracks))
        text += rst_table(f"Supply pins of {level}", ["Net", "Use", "Layers", "Shapes"], supply_rows(pins))

        # Clock insertion delay by corner
        body = []
        for lib in sorted(libs, key=lambda row: handoff_collect.CORNERS.index(row["corner"])):
            _, _, trees = handoff_views.liberty_cell(args.handoff / lib["file"])
            for clock in CLOCKS[level]:
                early = trees.get((clock, "min"))
                late = trees.get((clock, "max"))
                if not early or not late:
                    print(f"handoff_tables: ERROR {lib['file']} has no clock tree path for {clock}")
                    return 1
                body.append([f"``{clock}``", lib["corner"], f"{min(early):.1f}", f"{max(late):.1f}"])
        text += rst_table(f"Clock insertion delay of {level}",
                          ["Clock", "Corner", "Earliest register (ps)", "Latest register (ps)"], body)

    summary = tables / "integration_tables.rst"
    summary.write_text("\n".join(text))
    print(f"handoff_tables: wrote {summary}")

    # Record the tables
    for level, path, source, run in written:
        handoff_collect.record(args.handoff, level, "table", path, source, "scripts/handoff_tables.py", run)
    top_lef = [row for row in rows if row["level"] == "dce_top" and row["view"] == "lef"][0]
    handoff_collect.record(args.handoff, "dce_top", "table", summary, args.handoff / top_lef["file"],
                           "scripts/handoff_tables.py", top_lef["run"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
