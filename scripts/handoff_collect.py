#!/usr/bin/env python3
"""Hand-off view collection"""

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MANIFEST = "manifest.tsv"
COLUMNS = ["level", "view", "corner", "mode", "file", "bytes", "sha256", "generator", "source",
           "source_sha256", "expect", "run", "commit", "dirty"]
CORNERS = ["SS", "TT", "FF"]
ABSTRACT_CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
MODES = ["func", "shift"]

# Clock periods in ns by level and mode, from the constraints
PERIODS = {
    ("dce_lane", "func"): {"core_clk": 1.25},
    ("dce_lane", "shift"): {"core_clk": 10.0},
    ("dce_top", "func"): {"core_clk": 1.25, "ring_clk": 1.0, "cfg_clk": 10.0},
    ("dce_top", "shift"): {"core_clk": 10.0, "ring_clk": 10.0, "cfg_clk": 10.0},
}

# Scan chains of each level, from the flow settings
SCAN_CHAINS = {"dce_lane": 8, "dce_top": 20}

# Masters without function, which write_verilog leaves out
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL"}


class CollectError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise CollectError("git rev-parse HEAD failed: " + head.stderr.strip())
    status = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True)
    if status.returncode != 0:
        raise CollectError("git status failed: " + status.stderr.strip())
    return head.stdout.strip(), "yes" if status.stdout.strip() else "no"


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CollectError(f"no {what} at {path}")
    return path


def record(handoff, level, view, file, source, generator, run, corner="", mode="", expect=""):
    """Append one view to the manifest."""
    handoff = Path(handoff)
    file = Path(file)
    source = Path(source)
    need(file, view)
    need(source, f"source of {file.name}")
    head, dirty = commit()
    row = {
        "level": level, "view": view, "corner": corner, "mode": mode,
        "file": str(file.relative_to(handoff)), "bytes": str(file.stat().st_size), "sha256": sha256(file),
        "generator": generator, "source": str(source.resolve()), "source_sha256": sha256(source),
        "expect": expect, "run": run, "commit": head, "dirty": dirty,
    }
    with open(handoff / MANIFEST, "a") as manifest:
        manifest.write("\t".join(row[column].replace("\t", " ") for column in COLUMNS) + "\n")
    print(f"handoff: {row['file']} ({int(row['bytes']) / 1e6:.1f} MB) from {source}")


def copy(handoff, level, view, source, name, generator, run, **fields):
    source = need(source, view)
    target = Path(handoff) / level / view / name
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)
    record(handoff, level, view, target, source, generator, run, **fields)
    return target


def die_area(definition):
    """Die area of a DEF in um, from its header."""
    units = None
    with open(definition) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if not units:
                    raise CollectError(f"{definition}: DIEAREA before UNITS")
                return ",".join(f"{int(value) / units:.3f}" for value in match.groups())
            if line.startswith("COMPONENTS"):
                break
    raise CollectError(f"{definition}: no DIEAREA in the header")


def database_counts(export_log):
    """Instances of each master in the exported database, from sign-off's export log."""
    counts = {}
    functional = 0
    with open(export_log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0] == "MASTER":
                counts[fields[1]] = int(fields[3])
                if fields[2] not in PHYSICAL_TYPES:
                    functional += int(fields[3])
    if not counts:
        raise CollectError(f"{export_log}: no MASTER lines")
    return functional, counts


def signed_database(signoff, level, results):
    """Check that a sign-off run judged this routed database, and return its report."""
    report_path = need(Path(signoff) / "report.json", f"{level} sign-off report")
    report = json.loads(report_path.read_text())
    if report.get("top") != level:
        raise CollectError(f"{report_path} is a run of {report.get('top')}, not {level}")
    signed = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(f"{level}/base/6_final.odb")]
    if len(signed) != 1:
        raise CollectError(f"{report_path} names no single {level} 6_final.odb among its inputs")
    database = need(Path(results) / "6_final.odb", f"{level} routed database")
    if signed[0] != sha256(database):
        raise CollectError(f"the sign-off run in {signoff} judged another {level} database than {database}")
    print(f"handoff: {level} sign-off run {signoff} ({report.get('verdict')}) judged {database}")
    return report


def abstract_from_route(logs, corner):
    """The lane abstract of this corner must be written from the routed lane and its parasitics."""
    log = need(Path(logs) / f"abstract_{corner}.log", f"lane abstract log of {corner}")
    text = log.read_text()
    if not re.search(rf"abstract: corner {corner} from \S*/6_final\.odb", text) or "abstract: parasitics from" not in text:
        raise CollectError(f"{log}: the {corner} abstract was not written from 6_final.odb with parasitics")


def level_views(args, level):
    """GDS, netlists, constraints and parasitics of one level."""
    handoff, run = args.handoff, args.run
    results = Path(args.results)
    signoff = Path(args.signoff)
    report = signed_database(signoff, level, results)

    # Layout
    gds_expect = f"top={level} die={die_area(need(results / '6_final.def', f'{level} DEF'))}"
    if level == "dce_top":
        lane_gds = [digest for name, digest in report["inputs"].items() if name.endswith("dce_lane/base/6_final.gds")]
        gds_expect += f" lane_gds={lane_gds[0] if lane_gds else 'none'}"
    copy(handoff, level, "gds", results / "6_final.gds", f"{level}.gds", "OpenROAD-flow-scripts final stage (KLayout merge)",
         run, expect=gds_expect)

    # Netlists, as sign-off exported and timed them
    functional, counts = database_counts(need(signoff / "layout" / "export.log", f"{level} export log"))
    netlist = copy(handoff, level, "netlist", signoff / "layout" / "final.v", f"{level}.v",
                   "signoff layout export (write_verilog, physical cells removed)", run, expect=f"instances={functional}")
    copy(handoff, level, "netlist", signoff / "layout" / "final.pg.v", f"{level}.pg.v",
         "signoff layout export (write_verilog -include_pwr_gnd)", run, expect=f"instances={functional}")
    if level == "dce_top":
        lane_netlist = need(Path(args.handoff) / "dce_lane" / "netlist" / "dce_lane.v", "lane netlist in the hand-off")
        engine = netlist.parent / "dce_engine.v"
        with open(engine, "wb") as target:
            for part in (lane_netlist, netlist):
                with open(part, "rb") as handle:
                    shutil.copyfileobj(handle, target)
        record(handoff, level, "netlist", engine, netlist, "flow/handoff.mk (lane netlist, then top netlist)", run,
               expect=f"modules=dce_lane,dce_top lanes={counts.get('dce_lane', 0)}")

    # Scan chains in shift order
    stitcher = "flow/dce_top/scan_stitch.tcl" if level == "dce_top" else "flow/common/scan_stitch.tcl"
    copy(handoff, level, "scan", results / "scan_chains.txt", f"{level}_scan_chains.txt", f"{stitcher} (chain report)",
         run, expect=f"chains={SCAN_CHAINS[level]}")

    # Constraints of each mode as sign-off read them, one file a corner for the reference register
    for mode in MODES:
        clocks = ",".join(f"{clock}:{period}" for clock, period in PERIODS[(level, mode)].items())
        for corner in CORNERS:
            copy(handoff, level, "sdc", signoff / "timing" / mode / corner / "effective.sdc", f"{level}_{mode}_{corner}.sdc",
                 f"signoff timing (write_sdc of constraints/{level}.sdc)", run, corner=corner, mode=mode,
                 expect=f"clocks={clocks}")

    # Parasitics of each corner as sign-off extracted them
    for corner in CORNERS:
        copy(handoff, level, "spef", signoff / "parasitics" / f"{corner}.spef", f"{level}_{corner}.spef",
             "signoff parasitics (OpenRCX, platform rcx_patterns.rules)", run, corner=corner, expect=f"design={level}")
    return report


def lane(args):
    level_views(args, "dce_lane")

    # Abstract written by the lane flow from the routed lane
    abstract = Path(args.abstract)
    for corner in CORNERS:
        abstract_from_route(args.logs, ABSTRACT_CORNERS[corner])
    copy(args.handoff, "dce_lane", "lef", abstract / "dce_lane.lef", "dce_lane.lef",
         "flow/dce_lane/abstract.tcl (write_abstract_lef)", args.run, expect="cell=dce_lane")
    for corner in CORNERS:
        copy(args.handoff, "dce_lane", "lib", abstract / f"dce_lane_{ABSTRACT_CORNERS[corner]}.lib", f"dce_lane_{corner}.lib",
             "flow/dce_lane/abstract.tcl (write_timing_model)", args.run, corner=corner, expect="cell=dce_lane")


def signed_lane(report, name):
    """Checksum of the lane view that the top's sign-off run read."""
    found = [digest for path, digest in report["inputs"].items() if path.endswith(f"/{name}")]
    return f" lane_view={found[0]}" if found else " lane_view=none"


def top(args):
    report = level_views(args, "dce_top")

    # Abstract written from the signed-off top by flow/dce_top/abstract.tcl
    views = Path(args.handoff) / "dce_top"
    signoff = Path(args.signoff)
    record(args.handoff, "dce_top", "lef", views / "lef" / "dce_top.lef", signoff / "layout" / "final.odb",
           "flow/dce_top/abstract.tcl (write_abstract_lef)", args.run,
           expect="cell=dce_top" + signed_lane(report, "dce_lane.lef"))
    for corner in CORNERS:
        record(args.handoff, "dce_top", "lib", views / "lib" / f"dce_top_{corner}.lib", signoff / "parasitics" / f"{corner}.spef",
               "flow/dce_top/abstract.tcl (write_timing_model)", args.run, corner=corner,
               expect="cell=dce_top" + signed_lane(report, f"dce_lane_{ABSTRACT_CORNERS[corner]}.lib"))


def begin(args):
    handoff = Path(args.handoff)
    if handoff.exists():
        shutil.rmtree(handoff)
    handoff.mkdir(parents=True)
    head, dirty = commit()
    with open(handoff / MANIFEST, "w") as manifest:
        manifest.write("# Laudanum-DCE hand-off views\n")
        manifest.write(f"# commit\t{head}\n# dirty\t{dirty}\n")
        manifest.write("\t".join(COLUMNS) + "\n")
    print(f"handoff: {handoff} started at commit {head}{' (dirty tree)' if dirty == 'yes' else ''}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    start = commands.add_parser("begin")
    start.add_argument("handoff")
    for name in ("lane", "top"):
        level = commands.add_parser(name)
        level.add_argument("handoff")
        level.add_argument("--results", required=True, help="flow results folder with 6_final.odb, .def and .gds")
        level.add_argument("--signoff", required=True, help="sign-off run folder of the level")
        level.add_argument("--run", required=True, help="name of the run that built the layout")
        if name == "lane":
            level.add_argument("--abstract", required=True, help="lane abstract folder")
            level.add_argument("--logs", required=True, help="lane flow log folder, with the abstract logs")
    args = parser.parse_args()
    try:
        {"begin": begin, "lane": lane, "top": top}[args.command](args)
    except (CollectError, OSError) as error:
        print(f"handoff: ERROR {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
