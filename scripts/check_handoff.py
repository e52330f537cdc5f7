#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import handoff_views  # noqa: E402

LEVELS = ["dce_lane", "dce_top"]
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1", "reg", "tri"}


class Check:
    def __init__(self):
        self.failures = 0

    def fail(self, item, text):
        self.failures += 1
        print(f"check_handoff: FAIL {item} {text}")

    def note(self, text):
        print(f"check_handoff: {text}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def expectations(row):
    return dict(field.split("=", 1) for field in row["expect"].split() if "=" in field)


def netlist_modules(path):
    """Instances of each module of a structural netlist: {module: {master: count}}."""
    modules = {}
    current = None
    pattern = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\S+?)\s*[(;]", line)
            if match:
                current = modules.setdefault(match.group(1), {})
                continue
            match = pattern.match(line)
            if match and current is not None and match.group(1) not in KEYWORDS:
                current[match.group(1)] = current.get(match.group(1), 0) + 1
    return modules


def gds_signature(cell, layout):
    """Own shapes by layer, and child cells, of one GDS cell."""
    layers = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.size():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = (shapes.size(), str(cell.bbox_per_layer(index)))
    children = sorted(layout.cell(child).name for child in cell.each_child_cell())
    return layers, children, cell.child_instances()


def check_gds(check, handoff, row, lef_size, lane_row):
    try:
        import klayout.db as kdb
    except ImportError:
        check.fail("gds", "the klayout Python module is not available (run with PYTHON_EXE)")
        return None
    layout = kdb.Layout()
    try:
        layout.read(str(handoff / row["file"]))
    except RuntimeError as error:
        check.fail("gds", f"{row['file']} cannot be read: {error}")
        return None
    expect = expectations(row)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [expect.get("top")]:
        check.fail("gds", f"{row['file']} has top cells {tops}, expected {expect.get('top')}")
        return layout
    box = layout.top_cell().dbbox()
    outline = [box.left, box.bottom, box.right, box.top]
    die = [float(value) for value in expect.get("die", "").split(",") if value]
    if len(die) != 4 or any(abs(a - b) > 0.001 for a, b in zip(outline, die)):
        check.fail("gds", f"{row['file']} outline {outline} differs from the DEF's die area {die}")
    elif lef_size and (abs(box.width() - lef_size[0]) > 0.001 or abs(box.height() - lef_size[1]) > 0.001):
        check.fail("gds", f"{row['file']} outline {box.width():.3f} x {box.height():.3f} differs from the LEF's SIZE")
    else:
        check.note(f"{row['file']}: top cell {tops[0]}, outline {box.width():.3f} x {box.height():.3f} um as the DEF")
    if row["level"] == "dce_top" and lane_row is not None:
        if expect.get("lane_gds") != lane_row["source_sha256"]:
            check.fail("gds", f"the top was signed off on another lane GDS than the hand-off's ({lane_row['source']})")
    return layout


def check_lane_in_top(check, top_layout, lane_layout):
    cell = top_layout.cell("dce_lane")
    if cell is None:
        check.fail("gds", "dce_top.gds has no dce_lane cell")
        return
    if cell.is_empty() or not cell.child_instances():
        check.fail("gds", "dce_top.gds holds dce_lane as an empty cell, so the lanes are not merged")
        return
    merged = gds_signature(cell, top_layout)
    own = gds_signature(lane_layout.top_cell(), lane_layout)
    if merged != own:
        differing = sorted(set(merged[0].items()) ^ set(own[0].items()))[:3]
        check.fail("gds", f"the dce_lane cell in dce_top.gds differs from dce_lane.gds (layers {differing})")
    else:
        check.note(f"dce_top.gds merges the lane of dce_lane.gds ({sum(count for count, _ in own[0].values())} shapes)")


def check_netlist(check, handoff, row):
    expect = expectations(row)
    modules = netlist_modules(handoff / row["file"])
    if "modules" in expect:
        wanted = expect["modules"].split(",")
        if sorted(modules) != sorted(wanted):
            check.fail("netlist", f"{row['file']} defines {sorted(modules)}, expected {wanted}")
            return
        lanes = modules["dce_top"].get("dce_lane", 0)
        if str(lanes) != expect.get("lanes"):
            check.fail("netlist", f"{row['file']}: dce_top instantiates {lanes} lanes, the database {expect.get('lanes')}")
        else:
            check.note(f"{row['file']}: dce_lane and dce_top, {lanes} lane instances")
        return
    if list(modules) != [row["level"]]:
        check.fail("netlist", f"{row['file']} defines {list(modules)}, expected {row['level']} alone")
        return
    count = sum(modules[row["level"]].values())
    if str(count) != expect.get("instances"):
        check.fail("netlist", f"{row['file']} has {count} instances, the final database {expect.get('instances')}")
    else:
        check.note(f"{row['file']}: {count} instances, as the final database")


def check_sdc(check, handoff, row):
    text = (handoff / row["file"]).read_text()
    for pair in expectations(row).get("clocks", "").split(","):
        clock, period = pair.split(":")
        match = re.search(rf"create_clock -name {clock} -period ([0-9.]+)", text)
        if not match or abs(float(match.group(1)) - float(period)) > 1e-6:
            check.fail("sdc", f"{row['file']}: {clock} is not created with period {period} ns")
            return
    check.note(f"{row['file']}: clocks {expectations(row).get('clocks')}")


def check_scan(check, handoff, row):
    text = (handoff / row["file"]).read_text()
    chains = set(re.findall(r"^chain (\d+)", text, re.MULTILINE))
    wanted = int(expectations(row).get("chains", "0"))
    if chains != {str(chain) for chain in range(wanted)}:
        check.fail("scan", f"{row['file']} lists chains {sorted(chains, key=int)[:5]}..., expected 0 to {wanted - 1}")
    else:
        check.note(f"{row['file']}: {wanted} chains")


def check_spef(check, handoff, row):
    design = None
    nets = 0
    with open(handoff / row["file"]) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*D_NET"):
                nets += 1
                break
    if design != expectations(row).get("design") or not nets:
        check.fail("spef", f"{row['file']}: design {design}, {'no' if not nets else 'some'} nets")
    else:
        check.note(f"{row['file']}: design {design}")


def check_abstract(check, handoff, level, rows, lane_rows):
    lef = [row for row in rows if row["view"] == "lef"]
    if len(lef) != 1:
        return None
    name, size, pins = handoff_views.lef_macro(handoff / lef[0]["file"])
    if name != level:
        check.fail("lef", f"{lef[0]['file']} holds {name}, not {level}")
    supplies = {pin for pin, data in pins.items() if data["use"] in ("POWER", "GROUND")}
    signals = set(pins) - supplies
    lane_views = {(row["view"], row["corner"]): row for row in lane_rows}
    for row in rows:
        wanted = expectations(row).get("lane_view")
        lane_row = lane_views.get((row["view"], row["corner"]))
        if wanted and (lane_row is None or wanted != lane_row["source_sha256"]):
            corner = f" {row['corner']}" if row["corner"] else ""
            view = {"lef": "LEF", "lib": "Liberty"}[row["view"]]
            check.fail(row["view"], f"the top was signed off on another lane {view}{corner} view than the hand-off's")
    for row in rows:
        if row["view"] != "lib":
            continue
        cell, lib_pins, _ = handoff_views.liberty_cell(handoff / row["file"])
        lib_pins -= supplies
        if cell != level:
            check.fail("lib", f"{row['file']} models {cell}, not {level}")
        only_lib = sorted(lib_pins - signals)
        only_lef = sorted(signals - lib_pins)
        if only_lib or only_lef:
            check.fail("lib", f"{row['file']} pins differ from the LEF: {len(only_lib)} only in the Liberty "
                              f"{only_lib[:3]}, {len(only_lef)} only in the LEF {only_lef[:3]}")
        else:
            check.note(f"{row['file']}: {len(lib_pins)} pins, as the LEF")
    return size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--delivered", action="store_true",
                        help="check a delivered copy: leave out the comparison with the build's sources")
    args = parser.parse_args()
    check = Check()
    handoff = args.handoff

    # Manifest
    try:
        header, rows = handoff_views.manifest(handoff)
    except OSError as error:
        print(f"check_handoff: FAIL manifest cannot be read: {error}")
        print("check_handoff: FAIL")
        return 1
    if "commit" not in header or not rows:
        check.fail("manifest", "has no commit or no views")
    check.note(f"{len(rows)} views, commit {header.get('commit')}, dirty tree {header.get('dirty')}")
    if header.get("dirty") != "no":
        check.note("the views were built from a tree with uncommitted changes")

    # Files against the manifest
    listed = set()
    for row in rows:
        path = handoff / row["file"]
        listed.add(path.resolve())
        if not path.is_file():
            check.fail("missing", f"{row['file']} is in the manifest and not in the folder")
            continue
        if str(path.stat().st_size) != row["bytes"] or sha256(path) != row["sha256"]:
            check.fail("changed", f"{row['file']} differs from the manifest's size or checksum")
        if row["commit"] != header.get("commit") or row["dirty"] != header.get("dirty"):
            check.fail("stale", f"{row['file']} was built at commit {row['commit'][:12]} (dirty tree {row['dirty']}), "
                                f"the manifest's is {header.get('commit', '')[:12]} (dirty tree {header.get('dirty')})")
        if args.delivered:
            continue
        source = Path(row["source"])
        if not source.is_file():
            check.fail("missing", f"{row['file']}: its source {source} is gone")
        elif path.stat().st_mtime < source.stat().st_mtime:
            check.fail("stale", f"{row['file']} is older than its source {source}")
        elif sha256(source) != row["source_sha256"]:
            check.fail("stale", f"{row['file']}: its source {source} has changed since the hand-off")
    for path in sorted(handoff.rglob("*")):
        if path.is_file() and path.name != handoff_views.MANIFEST and path.resolve() not in listed:
            check.fail("unlisted", f"{path.relative_to(handoff)} is not in the manifest")

    # Every view of each level
    for level in LEVELS:
        mine = [row for row in rows if row["level"] == level]
        wanted = {("gds", "", ""), ("lef", "", ""), ("netlist", "", ""), ("scan", "", "")}
        wanted |= {("spef", corner, "") for corner in CORNERS} | {("lib", corner, "") for corner in CORNERS}
        wanted |= {("sdc", corner, mode) for corner in CORNERS for mode in MODES}
        have = {(row["view"], row["corner"], row["mode"]) for row in mine}
        for view in sorted(wanted - have):
            check.fail("missing", f"{level} has no {' '.join(part for part in view if part)} view in the manifest")
        netlists = {Path(row["file"]).name for row in mine if row["view"] == "netlist"}
        needed = {f"{level}.v", f"{level}.pg.v"} | ({"dce_engine.v"} if level == "dce_top" else set())
        for name in sorted(needed - netlists):
            check.fail("missing", f"{level} has no netlist {name} in the manifest")

    # Read every view back
    present = [row for row in rows if (handoff / row["file"]).is_file()]
    sizes = {}
    for level in LEVELS:
        sizes[level] = check_abstract(check, handoff, level, [row for row in present if row["level"] == level],
                                      [row for row in rows if row["level"] == "dce_lane"] if level == "dce_top" else [])
    layouts = {}
    lane_gds = next((row for row in present if row["level"] == "dce_lane" and row["view"] == "gds"), None)
    for row in present:
        if row["view"] == "gds":
            layouts[row["level"]] = check_gds(check, handoff, row, sizes.get(row["level"]), lane_gds)
        elif row["view"] == "netlist":
            check_netlist(check, handoff, row)
        elif row["view"] == "sdc":
            check_sdc(check, handoff, row)
        elif row["view"] == "spef":
            check_spef(check, handoff, row)
        elif row["view"] == "scan":
            check_scan(check, handoff, row)
        elif row["view"] == "table" and (handoff / row["file"]).stat().st_size == 0:
            check.fail("table", f"{row['file']} is empty")
    if layouts.get("dce_top") is not None and layouts.get("dce_lane") is not None:
        check_lane_in_top(check, layouts["dce_top"], layouts["dce_lane"])

    if check.failures:
        print(f"check_handoff: FAIL ({check.failures} failures)")
        return 1
    print("check_handoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
